// ============================================================================
// ring_reset_update_tb.sv : update transfer completes across a ring reset
// ============================================================================

// A ring reset lands while an UPDATE transfer of subchannel 1 is requested
// but not yet applied, because reads issued before the UPDATE.apply write
// still keep the path busy. The transfer must still complete with the values
// copied at its start (Yambol-DFI Specification, section 12, and Yambol-DFI
// Interface Specification, section 9, "rst_ring_n during a transfer").

`timescale 1ps/1ps

module ring_reset_update_tb;

  gearbox_harness h ();

  localparam int          SUB          = 1;
  localparam logic [31:0] OLD_DELAY    = 32'h0000_1F1F;
  localparam logic [31:0] NEW_DELAY    = 32'h0000_0505;
  localparam int          BURST        = 24;
  localparam int          RESET_AFTER  = 4;
  localparam int          RESET_CYCLES = 4;

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic program_delay(logic [31:0] value);
    bit closed;
    h.ring_write(h.segment(SUB, 8'h02), value);
    h.ring_write(h.segment(SUB, 8'h07), 32'h1);
    h.wait_update(SUB, 40, closed);
    if (!closed) h.report_error("UPDATE.pending stuck at 1");
  endtask

  task automatic check_delay(int expected, string when);
    int cycles;
    h.read_delay(SUB, cycles);
    $display("INFO %0t ps: read window %0d PHY cycles after its command %s", $time, cycles, when);
    if (cycles != expected) begin
      h.report_error($sformatf("read window after %0d cycles %s, %0d expected", cycles, when, expected));
    end
  endtask

  // Rank 0 reads that end in the DFI cycle before a ring falling edge
  task automatic read_burst();
    @(negedge h.ring_clk);
    repeat (5 - (BURST % 5)) @(negedge h.dfi_clk_h);
    for (int k = 0; k < BURST; k++) begin
      h.dfi_cs[SUB][0]      = 2'b01;
      h.dfi_address[SUB][0] = 14'(16'h0400 + k);
      h.dfi_rddata_en[SUB]  = 4'hF;
      h.dfi_rddata_cs[SUB]  = 2'b01;
      @(negedge h.dfi_clk_h);
    end
    h.dfi_cs[SUB][0]      = 2'b00;
    h.dfi_address[SUB][0] = '0;
    h.dfi_rddata_en[SUB]  = 4'h0;
    h.dfi_rddata_cs[SUB]  = 2'b00;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    bit          risen;
    bit          closed;
    logic [31:0] value;

    #(200_000);
    h.release_resets();
    for (int c = 0; c < 4; c++) begin
      h.wait_init(c, h.READY_PS, risen);
      if (!risen) h.report_error($sformatf("dfi%0d_init_complete did not rise", c));
    end

    // long read delay in force
    program_delay(OLD_DELAY);
    check_delay(31, "before the update");

    // new shadow, then UPDATE.apply right behind the last read
    h.ring_write(h.segment(SUB, 8'h02), NEW_DELAY);
    read_burst();
    h.ring_in_valid = 1'b1;
    h.ring_in_write = 1'b1;
    h.ring_in_addr  = h.segment(SUB, 8'h07);
    h.ring_in_wdata = 32'h1;
    @(negedge h.ring_clk);
    h.ring_in_valid = 1'b0;
    h.ring_in_write = 1'b0;
    h.ring_in_addr  = '0;
    h.ring_in_wdata = '0;

    // The reset must reach the segment after the transfer request is up and
    // while the reads still hold the PHY side off.
    repeat (RESET_AFTER - 1) @(negedge h.ring_clk);
    h.rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge h.ring_clk);
    h.rst_ring_n = 1'b1;
    repeat (h.RING_IGNORED + 1) @(negedge h.ring_clk);

    // transfer closed, shadow reset, copied value in force
    h.wait_update(SUB, 40, closed);
    if (!closed) h.report_error("UPDATE.pending stuck at 1 after the ring reset");
    h.ring_read(h.segment(SUB, 8'h02), value);
    if (value !== 32'h0) h.report_error($sformatf("RD_DELAY reads %h after the ring reset", value));
    if (h.dfi_init_complete[SUB] !== 1'b1) h.report_error("init_complete fell on a ring reset");
    check_delay(5, "after the ring reset");

    h.finish_bench();
  end

  initial begin
    #(5_000_000);
    h.report_error("watchdog");
    h.finish_bench();
  end

endmodule
