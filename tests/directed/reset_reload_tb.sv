// ============================================================================
// reset_reload_tb.sv : init_complete and reload after power-up and PHY reset
// ============================================================================

// Every subchannel must raise init_complete within 100 ns of the last reset
// release at power-up, in four-state simulation with no register preset.
// Subchannel 3 is then reset while rank 0 reads at the longest read delay
// are in flight, and must come back within the same time with the delay
// reloaded from its shadow (Yambol-DFI Specification, section 12).

`timescale 1ps/1ps

module reset_reload_tb;

  gearbox_harness h ();

  localparam int          SUB        = 3;
  localparam logic [31:0] DELAY      = 32'h0000_001F;
  localparam int          BURST      = 16;
  localparam int          RESET_EDGE = 10;

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic check_ready(int c, longint release_time);
    bit risen;
    h.wait_init(c, h.READY_PS - ($time - release_time), risen);
    if (!risen) begin
      h.report_error($sformatf("dfi%0d_init_complete not high within 100 ns of the release (%b)",
                               c, h.dfi_init_complete[c]));
    end
  endtask

  task automatic check_update_closed(int c);
    bit closed;
    h.wait_update(c, 10, closed);
    if (!closed) h.report_error($sformatf("sub %0d: UPDATE.pending stuck at 1", c));
  endtask

  task automatic check_delay(int expected, string when);
    int cycles;
    h.read_delay(SUB, cycles);
    $display("INFO %0t ps: read window %0d PHY cycles after its command %s", $time, cycles, when);
    if (cycles != expected) begin
      h.report_error($sformatf("read window after %0d cycles %s, %0d expected", cycles, when, expected));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    longint release_time;

    // power-up
    #(200_000);
    h.release_resets();
    release_time = $time;
    for (int c = 0; c < 4; c++) begin
      check_ready(c, release_time);
    end
    $display("INFO %0t ps: init_complete %b, %0d ps after the last release", $time,
             h.dfi_init_complete, $time - release_time);
    for (int c = 0; c < 4; c++) begin
      check_update_closed(c);
    end

    // longest rank 0 read delay
    h.ring_write(h.segment(SUB, 8'h02), DELAY);
    h.ring_write(h.segment(SUB, 8'h07), 32'h1);
    check_update_closed(SUB);
    check_delay(31, "before the PHY reset");

    // PHY reset in the middle of a read burst
    fork
      begin
        @(negedge h.dfi_clk_h);
        for (int k = 0; k < BURST; k++) begin
          h.dfi_cs[SUB][0]      = 2'b01;
          h.dfi_address[SUB][0] = 14'(16'h0600 + k);
          h.dfi_rddata_en[SUB]  = 4'hF;
          h.dfi_rddata_cs[SUB]  = 2'b01;
          @(negedge h.dfi_clk_h);
        end
        h.dfi_cs[SUB][0]      = 2'b00;
        h.dfi_address[SUB][0] = '0;
        h.dfi_rddata_en[SUB]  = 4'h0;
        h.dfi_rddata_cs[SUB]  = 2'b00;
      end
      begin
        repeat (RESET_EDGE) @(negedge h.phy_clk_h[SUB]);
        h.rst_phy_n[SUB] = 1'b0;
        @(negedge h.phy_clk_h[SUB]);
        h.rst_phy_n[SUB] = 1'b1;
        release_time = $time;
      end
    join
    wait (h.dfi_init_complete[SUB] === 1'b0);
    check_ready(SUB, release_time);
    $display("INFO %0t ps: sub %0d ready %0d ps after its PHY reset", $time, SUB, $time - release_time);
    check_update_closed(SUB);
    check_delay(31, "after the PHY reset");

    h.finish_bench();
  end

  initial begin
    #(5_000_000);
    h.report_error("watchdog");
    h.finish_bench();
  end

endmodule
