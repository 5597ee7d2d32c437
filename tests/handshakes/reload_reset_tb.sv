// ============================================================================
// reload_reset_tb.sv : second PHY-side reset during a reload
// ============================================================================
// A second PHY-side reset (rst_phy_n1 or rst_dfi_n) lands while subchannel 1
// reloads its working copy after a first rst_phy_n1. UPDATE must return to 0
// and stay there, and the shadows must be in force at the PHY pins
// (Yambol-DFI Specification, section 12, Reload, and Yambol-DFI Interface
// Specification, section 8.1).

`timescale 1ps/1ps

module reload_reset_tb;

  import handshake_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     SUB             = 1;
  localparam longint FIRST_WIDTH_PS  = 19_000;
  localparam longint SECOND_WIDTH_PS = 1_800;
  localparam longint READY_LIMIT_PS  = 100_000;
  localparam int     SETTLE_RING     = 10;
  localparam int     TRAFFIC_CYCLES  = 120;
  localparam longint WATCHDOG_PS     = 400_000_000;

  // Second reset from 2 ns to 16 ns after the first release in 0.5 ns steps,
  // of rst_phy_n1 and then of rst_dfi_n. The first reset is placed at a
  // fixed point of each ring clock position in FIRST_AT_PS.
  localparam int     STEPS                   = 29;
  localparam longint FIRST_OFFSET_PS         = 2_000;
  localparam longint STEP_PS                 = 500;
  localparam int     POSITIONS               = 4;
  localparam longint FIRST_AT_PS [POSITIONS] = '{3_700, 1_300, 0, 4_500};

  handshake_harness #(.SUB(SUB), .RESPONDER(1'b1)) h ();

  setting_t programmed;

  initial begin
    programmed.wr_delay  = {5'd9, 5'd6};
    programmed.rd_delay  = {5'd5, 5'd11};
    programmed.wr_offset = {{3'd4, 3'd0, 3'd6, 3'd2, 3'd5}, {3'd2, 3'd7, 3'd5, 3'd3, 3'd1}};
    programmed.rd_offset = {{3'd1, 3'd6, 3'd3, 3'd7, 3'd2}, {3'd5, 3'd1, 3'd4, 3'd6, 3'd3}};
  end

  // ==========================================================================
  // UPDATE reads
  // ==========================================================================
  // Every UPDATE read issued inside the window must return 0. The window
  // opens SETTLE_RING ring cycles after init_complete rose and closes
  // RING_LATENCY ring cycles before the next trial asserts its first reset,
  // because a read samples the register some cycles after it is issued.
  localparam int RING_LATENCY = 6;

  longint check_from_ps  = 64'h7FFF_FFFF_FFFF_FFFF;
  longint check_until_ps = 0;
  int     checked_reads  = 0;

  function automatic void on_read(ring_flight_t head, logic [31:0] rdata);
    if (head.addr != h.segment(8'h07)) return;
    if (rdata !== 32'h0 && rdata !== 32'h1) begin
      h.report_error($sformatf("UPDATE read %h", rdata));
    end
    if (head.issued_ps >= check_from_ps && head.issued_ps < check_until_ps) begin
      checked_reads++;
      if (rdata !== 32'h0) begin
        h.report_error($sformatf("UPDATE read %h, issued %0d ps after init_complete rose",
                                 rdata, head.issued_ps - check_from_ps + SETTLE_RING * RING_PS));
      end
    end
  endfunction

  always @(h.read_done) on_read(h.read_head, h.read_rdata);

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Rank 0 writes and reads on alternate DFI cycles, which keeps the command
  // and data path busy for the whole run.
  task automatic traffic(int cycles);
    for (int k = 0; k <= cycles; k++) begin
      @(negedge h.dfi_clk_h);
      h.dfi_wrdata[SUB]     = (h.dfi_wrdata_en[SUB] != 0) ? h.write_word() : '0;
      h.dfi_cs[SUB][0]      = (k < cycles) ? 2'b01 : 2'b00;
      h.dfi_address[SUB][0] = (k < cycles) ? 14'h0102 + 14'(k) : 14'h0;
      h.dfi_wrdata_en[SUB]  = (k < cycles && k % 2 == 0) ? 4'hF : 4'h0;
      h.dfi_wrdata_cs[SUB]  = (k < cycles && k % 2 == 0) ? 2'b01 : 2'b00;
      h.dfi_rddata_en[SUB]  = (k < cycles && k % 2 == 1) ? 4'hF : 4'h0;
      h.dfi_rddata_cs[SUB]  = (k < cycles && k % 2 == 1) ? 2'b01 : 2'b00;
    end
    @(negedge h.dfi_clk_h);
    h.dfi_wrdata[SUB] = '0;
  endtask

  longint ready_ps;

  always @(posedge h.dfi_init_complete[SUB]) ready_ps = $time;

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    longint     release_ps;
    longint     second_ps;
    longint     last_release_ps;
    int         errors_before;
    logic [3:0] mask;
    bit         second_dfi;

    h.power_up();
    h.wait_ready(4'hF);

    // programmed values, a little traffic, UPDATE back to 0
    h.write_shadows(programmed);
    h.ring_write(h.segment(8'h07), 32'h1);
    h.wait_update_low("bring-up");
    h.in_force = programmed;
    h.probe_all();
    h.wait_update_low("after bring-up traffic");
    $display("INFO %0t ps: programmed values in force", $time);

    h.poll_addr = h.segment(8'h07);
    h.poll_on   = 1'b1;
    h.trial     = 0;
    for (int position = 0; position < POSITIONS; position++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < STEPS; step++) begin
          second_dfi = (kind == 1);
          mask       = second_dfi ? 4'hF : 4'(1 << SUB);

          // first rst_phy_n1, released at R
          errors_before = h.error_count;
          @(posedge h.ring_clk);
          #(FIRST_AT_PS[position]);
          check_until_ps   = $time - RING_LATENCY * RING_PS;
          h.rst_phy_n[SUB] = 1'b0;
          #(FIRST_WIDTH_PS);
          h.rst_phy_n[SUB] = 1'b1;
          release_ps = $time;

          // second reset at R + offset
          #(FIRST_OFFSET_PS + step * STEP_PS);
          second_ps = $time - release_ps;
          if (second_dfi) h.rst_dfi_n = 1'b0;
          else            h.rst_phy_n[SUB] = 1'b0;
          #(SECOND_WIDTH_PS);
          if (second_dfi) h.rst_dfi_n = 1'b1;
          else            h.rst_phy_n[SUB] = 1'b1;
          last_release_ps = $time;

          // init_complete of the subchannel, then UPDATE at 0 for good
          #(5_000);
          h.wait_ready(mask);
          @(posedge h.dfi_clk_h);
          if (ready_ps - last_release_ps > READY_LIMIT_PS) begin
            h.report_error($sformatf("init_complete rose %0d ps after the last release", ready_ps - last_release_ps));
          end
          check_from_ps  = ready_ps + SETTLE_RING * RING_PS;
          check_until_ps = 64'h7FFF_FFFF_FFFF_FFFF;
          checked_reads  = 0;

          // Traffic is legal from the first cycle with init_complete at 1,
          // because a reload is not an UPDATE write. It starts at once, so
          // any transfer still waiting for an empty path holds UPDATE at 1.
          traffic(TRAFFIC_CYCLES);
          repeat (60) @(negedge h.dfi_clk_h);
          h.probe_all();
          repeat (8) @(posedge h.ring_clk);
          if (checked_reads < 40) begin
            h.report_error($sformatf("only %0d UPDATE reads checked", checked_reads));
          end
          $display("INFO trial %0d: first reset at ring edge + %0d ps, second %s at R+%0d ps, init_complete %0d ps after it, %0d UPDATE reads checked, %0d errors",
                   h.trial, FIRST_AT_PS[position], second_dfi ? "rst_dfi_n" : "rst_phy_n1", second_ps,
                   ready_ps - last_release_ps, checked_reads, h.error_count - errors_before);
          h.trial++;
        end
      end
    end
    h.poll_on = 1'b0;

    h.finish_bench("reload reset");
  end

  initial h.watchdog(WATCHDOG_PS, "reload reset");

endmodule
