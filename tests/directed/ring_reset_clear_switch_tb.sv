// ============================================================================
// ring_reset_clear_switch_tb.sv : sticky bit after a clear held by ring reset
// ============================================================================

// A write 1 to clear DOUBLE_POP of subchannel 3 is followed by a long ring
// reset. The PHY side answers the clear early in the reset, and a second
// double pop then sets the bit again. Once the handshake has closed the bit
// must read its new value 1, so STATUS is read in every ring cycle from the
// release and every response must read 0x1 (Yambol-DFI Interface Specification,
// sections 7, 8.1 and 9). A switch to LOW is started at a different point
// of the release in each round, because the PHY clock stops for a few ns
// during the switch and stretches the PHY side's part of the handshake.

`timescale 1ps/1ps

module ring_reset_clear_switch_tb;

  gearbox_harness h ();

  localparam int          SUB          = 3;
  localparam logic [11:0] STATUS_ADDR  = 12'h408;
  localparam int          RESET_AFTER  = 3;
  localparam int          RESET_CYCLES = 24;
  localparam int          EVENT_AFTER  = 8;
  localparam int          POLL_CYCLES  = 16;
  localparam int          ROUNDS       = 24;
  localparam logic [1:0]  HIGH         = 2'b10;
  localparam logic [1:0]  LOW          = 2'b01;

  // ==========================================================================
  // STATUS polling
  // ==========================================================================
  bit          polling = 1'b0;
  logic [31:0] replies [$];

  always @(negedge h.ring_clk) begin
    if (h.ring_out_valid === 1'b1) begin
      replies.push_back(h.ring_out_rdata);
    end
    if (polling) begin
      h.ring_in_valid = 1'b1;
      h.ring_in_write = 1'b0;
      h.ring_in_addr  = STATUS_ADDR;
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic check_status(logic [31:0] expected, string when);
    logic [31:0] value;
    h.ring_read(STATUS_ADDR, value);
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

  task automatic start_switch(logic [1:0] ratio);
    h.dfi_freq_ratio = {4{ratio}};
    h.dfi_init_start = 4'hF;
  endtask

  // Lowers init_start once every init_complete is back
  task automatic finish_switch(logic [1:0] ratio, int round);
    bit risen;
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
    repeat (20) @(negedge h.ring_clk);
  endtask

  // ==========================================================================
  // One round
  // ==========================================================================
  task automatic round_at(int round, int switch_after);
    int wrong_reads;

    double_pop();
    check_status(32'h1, $sformatf("in round %0d after the double pop", round));

    // write 1 to clear, then a ring reset while the handshake is open
    @(negedge h.ring_clk);
    h.ring_in_valid = 1'b1;
    h.ring_in_write = 1'b1;
    h.ring_in_addr  = STATUS_ADDR;
    h.ring_in_wdata = 32'h1;
    @(negedge h.ring_clk);
    h.ring_in_valid = 1'b0;
    h.ring_in_write = 1'b0;
    h.ring_in_addr  = '0;
    h.ring_in_wdata = '0;
    repeat (RESET_AFTER - 1) @(negedge h.ring_clk);
    h.rst_ring_n = 1'b0;

    // new event while the ring side is still in reset
    fork
      repeat (RESET_CYCLES) @(negedge h.ring_clk);
      begin
        repeat (EVENT_AFTER) @(negedge h.ring_clk);
        double_pop();
      end
    join

    // release, STATUS polled from the release on
    replies.delete();
    polling = 1'b1;
    h.rst_ring_n = 1'b1;
    fork
      begin
        repeat (switch_after) @(negedge h.dfi_clk_h);
        start_switch(LOW);
        finish_switch(LOW, round);
      end
      begin
        repeat (POLL_CYCLES) @(negedge h.ring_clk);
        polling = 1'b0;
        @(negedge h.ring_clk);
        h.ring_in_valid = 1'b0;
        h.ring_in_addr  = '0;
        repeat (h.RING_LATENCY + 1) @(negedge h.ring_clk);
      end
    join

    wrong_reads = 0;
    foreach (replies[i]) begin
      if (replies[i] !== 32'h1) begin
        wrong_reads++;
        if (wrong_reads == 1) begin
          h.report_error($sformatf("round %0d: STATUS reads %h in reply %0d after the ring reset, 1 expected",
                                   round, replies[i], i));
        end
      end
    end
    $display("INFO %0t ps: round %0d, switch %0d DFI cycles after the release, %0d of %0d reads wrong",
             $time, round, switch_after, wrong_reads, replies.size());
    if (replies.size() == 0) begin
      h.report_error($sformatf("round %0d: no STATUS response after the ring reset", round));
    end

    // back to HIGH for the next round
    @(negedge h.dfi_clk_l);
    start_switch(HIGH);
    finish_switch(HIGH, round);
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

    for (int round = 0; round < ROUNDS; round++) begin
      round_at(round, 6 + round);
    end

    h.finish_bench();
  end

  initial begin
    #(20_000_000);
    h.report_error("watchdog");
    h.finish_bench();
  end

endmodule
