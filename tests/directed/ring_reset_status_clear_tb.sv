// ============================================================================
// ring_reset_status_clear_tb.sv : sticky-bit clear completes across a ring reset
// ============================================================================

// DOUBLE_POP of subchannel 3 is set by a write enable with both rank bits
// set. A ring reset alone must keep the bit. A write 1 to clear followed by
// a ring reset while the clear handshake is open must still clear it
// (Yambol-DFI Specification, section 12, and Yambol-DFI Interface
// Specification, sections 8.1 and 9, "rst_ring_n during a transfer").

`timescale 1ps/1ps

module ring_reset_status_clear_tb;

  gearbox_harness h ();

  localparam int SUB          = 3;
  localparam int RESET_AFTER  = 4;
  localparam int RESET_CYCLES = 4;

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic ring_reset(int cycles);
    h.rst_ring_n = 1'b0;
    repeat (cycles) @(negedge h.ring_clk);
    h.rst_ring_n = 1'b1;
    repeat (h.RING_IGNORED + 1) @(negedge h.ring_clk);
  endtask

  task automatic check_status(logic [31:0] expected, string when);
    logic [31:0] value;
    h.ring_read(h.segment(SUB, 8'h08), value);
    $display("INFO %0t ps: STATUS reads %h %s", $time, value, when);
    if (value !== expected) begin
      h.report_error($sformatf("STATUS reads %h %s, %h expected", value, when, expected));
    end
  endtask

  // One word whose enables carry both rank bits (rule broken on purpose)
  task automatic double_pop();
    @(negedge h.dfi_clk_h);
    h.dfi_wrdata_en[SUB] = 4'hF;
    h.dfi_wrdata_cs[SUB] = 2'b11;
    h.dfi_cs[SUB][0]     = 2'b01;
    @(negedge h.dfi_clk_h);
    h.dfi_wrdata_en[SUB] = 4'h0;
    h.dfi_wrdata_cs[SUB] = 2'b00;
    h.dfi_cs[SUB][0]     = 2'b00;
    h.dfi_wrdata[SUB]    = {10{32'h5AC3_0F96}};
    @(negedge h.dfi_clk_h);
    h.dfi_wrdata[SUB]    = '0;
    repeat (60) @(negedge h.dfi_clk_h);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    bit risen;

    #(200_000);
    h.release_resets();
    for (int c = 0; c < 4; c++) begin
      h.wait_init(c, h.READY_PS, risen);
      if (!risen) h.report_error($sformatf("dfi%0d_init_complete did not rise", c));
    end
    repeat (h.RING_IGNORED + 2) @(negedge h.ring_clk);
    check_status(32'h0, "after power-up");

    double_pop();
    check_status(32'h1, "after the double pop");

    // the bit lives in the PHY domain
    ring_reset(RESET_CYCLES);
    check_status(32'h1, "after a ring reset");

    // write 1 to clear, then a ring reset while the handshake is open
    @(negedge h.ring_clk);
    h.ring_in_valid = 1'b1;
    h.ring_in_write = 1'b1;
    h.ring_in_addr  = h.segment(SUB, 8'h08);
    h.ring_in_wdata = 32'h1;
    @(negedge h.ring_clk);
    h.ring_in_valid = 1'b0;
    h.ring_in_write = 1'b0;
    h.ring_in_addr  = '0;
    h.ring_in_wdata = '0;
    repeat (RESET_AFTER - 1) @(negedge h.ring_clk);
    ring_reset(RESET_CYCLES);
    check_status(32'h0, "after the clear and ring reset");
    repeat (20) @(negedge h.ring_clk);
    check_status(32'h0, "20 ring cycles later");

    h.finish_bench();
  end

  initial begin
    #(5_000_000);
    h.report_error("watchdog");
    h.finish_bench();
  end

endmodule
