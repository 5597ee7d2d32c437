// ============================================================================
// ring_reset_update_switch_tb.sv : update across ring reset and a switch
// ============================================================================

// As in the plain ring reset test, an UPDATE transfer of subchannel 1 is
// requested behind a read burst and a ring reset lands before it is applied.
// The PHY side applies it once the reads have left, and the ring side then
// drops its request and clears the transfer copy one ring cycle later. A
// switch to LOW is started at a different point of that handshake in each
// round, because the PHY clock stops for a few ns during the switch. The
// value copied at the start must be in force afterwards (Yambol-DFI
// Specification, sections 9 and 12, and Yambol-DFI Interface Specification,
// sections 8.1 and 9).

`timescale 1ps/1ps

module ring_reset_update_switch_tb;

  gearbox_harness h ();

  localparam int          SUB          = 1;
  localparam logic [31:0] OLD_DELAY    = 32'h0000_1F1F;
  localparam logic [31:0] NEW_DELAY    = 32'h0000_0505;
  localparam int          BURST        = 24;
  localparam int          RESET_AFTER  = 4;
  localparam int          RESET_CYCLES = 30;
  localparam int          ROUNDS       = 12;
  localparam int          FIRST_SWITCH = 50;
  localparam logic [1:0]  HIGH         = 2'b10;
  localparam logic [1:0]  LOW          = 2'b01;

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic program_delay(logic [31:0] value, int round);
    bit closed;
    h.ring_write(h.segment(SUB, 8'h02), value);
    h.ring_write(h.segment(SUB, 8'h07), 32'h1);
    h.wait_update(SUB, 40, closed);
    if (!closed) h.report_error($sformatf("round %0d: UPDATE.pending stuck at 1", round));
  endtask

  task automatic check_delay(int expected, string when);
    int cycles;
    h.read_delay(SUB, cycles);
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

  // Raises init_start, and lowers it once every init_complete is back
  task automatic switch_to(logic [1:0] ratio, int round);
    bit risen;
    h.dfi_freq_ratio = {4{ratio}};
    h.dfi_init_start = 4'hF;
    fork : fall_or_time_out
      wait (h.dfi_init_complete === 4'h0);
      #(50_000) h.report_error($sformatf("round %0d: init_complete did not fall", round));
    join_any
    disable fall_or_time_out;
    for (int c = 0; c < 4; c++) begin
      h.wait_init(c, h.READY_PS, risen);
      if (!risen) h.report_error($sformatf("round %0d: dfi%0d_init_complete did not rise", round, c));
    end
    if (ratio == HIGH) @(negedge h.dfi_clk_h);
    else               @(negedge h.dfi_clk_l);
    h.dfi_init_start = '0;
  endtask

  // ==========================================================================
  // One round
  // ==========================================================================
  task automatic round_at(int round, int switch_after);
    bit closed;

    program_delay(OLD_DELAY, round);

    // new shadow, then UPDATE.apply right behind the last read
    h.ring_write(h.segment(SUB, 8'h02), NEW_DELAY);
    read_burst();
    fork
      begin
        repeat (switch_after) @(negedge h.dfi_clk_h);
        switch_to(LOW, round);
      end
      begin
        h.ring_in_valid = 1'b1;
        h.ring_in_write = 1'b1;
        h.ring_in_addr  = h.segment(SUB, 8'h07);
        h.ring_in_wdata = 32'h1;
        @(negedge h.ring_clk);
        h.ring_in_valid = 1'b0;
        h.ring_in_write = 1'b0;
        h.ring_in_addr  = '0;
        h.ring_in_wdata = '0;
        repeat (RESET_AFTER - 1) @(negedge h.ring_clk);
        h.rst_ring_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge h.ring_clk);
        h.rst_ring_n = 1'b1;
        repeat (h.RING_IGNORED + 1) @(negedge h.ring_clk);
      end
    join

    h.wait_update(SUB, 40, closed);
    if (!closed) h.report_error($sformatf("round %0d: UPDATE.pending stuck after the ring reset", round));
    @(negedge h.dfi_clk_l);
    switch_to(HIGH, round);
    repeat (10) @(negedge h.dfi_clk_h);
    check_delay(5, $sformatf("in round %0d, switch %0d DFI cycles after the reads", round, switch_after));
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

    for (int round = 0; round < ROUNDS; round++) begin
      round_at(round, FIRST_SWITCH + round);
    end
    $display("INFO %0t ps: %0d rounds done", $time, ROUNDS);

    h.finish_bench();
  end

  initial begin
    #(30_000_000);
    h.report_error("watchdog");
    h.finish_bench();
  end

endmodule
