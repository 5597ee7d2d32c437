// ============================================================================
// reset_xcheck_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ps/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     PERIOD_H_PS   = 1000;
  localparam int     PERIOD_L_PS   = 1250;
  localparam int     RING_PS       = 5000;
  localparam int     SCAN_PS       = 10000;
  localparam int     PHASE_PS [4]  = '{0, 125, 375, 625};
  localparam longint RESET_HOLD_PS = 200_000;
  localparam int     SETTLE_EDGES  = 8;
  localparam int     WORDS         = 8;
  localparam longint READY_WAIT_PS = 2_000_000;
  localparam longint WATCHDOG_PS   = 20_000_000;
  localparam int     REPORT_LIMIT  = 40;

  // Write data idles at X
  `define GEARBOX_WRDATA_IDLE 'x
  `include "gearbox_hookup.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(PERIOD_H_PS / 2) dfi_clk_h = ~dfi_clk_h;
  always #(PERIOD_L_PS / 2) dfi_clk_l = ~dfi_clk_l;
  always #(RING_PS / 2)     ring_clk  = ~ring_clk;
  always #(SCAN_PS / 2)     scan_clk  = ~scan_clk;

  for (genvar c = 0; c < 4; c++) begin : g_phy_clock
    initial begin
      #(PHASE_PS[c]);
      forever #(PERIOD_H_PS / 2) phy_clk_h[c] = ~phy_clk_h[c];
    end
    initial begin
      #(PHASE_PS[c]);
      forever #(PERIOD_L_PS / 2) phy_clk_l[c] = ~phy_clk_l[c];
    end
  end

  // ==========================================================================
  // Error count
  // ==========================================================================
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endfunction

  // ==========================================================================
  // PHY read data
  // ==========================================================================
  // The PHY drives data only inside a read window and X elsewhere, so any
  // path from the data pins into control logic shows up as X.
  for (genvar c = 0; c < 4; c++) begin : g_phy
    assign phy_rddata[c] = (phy_rddata_en[c] != 4'h0) ? {40{8'h5A ^ 8'(c)}} : 'x;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Each group is sampled at the falling edge of its own clock, once that
  // clock has risen SETTLE_EDGES times after the resets were asserted.
  int dfi_edges  = 0;
  int ring_edges = 0;
  int phy_edges [4] = '{0, 0, 0, 0};

  int write_beats [4] = '{0, 0, 0, 0};
  int read_beats  [4] = '{0, 0, 0, 0};
  int ring_replies    = 0;

  always @(posedge dfi_clk_h) dfi_edges++;
  always @(posedge ring_clk)  ring_edges++;

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      if ($isunknown(ring_out_valid)) report_error("ring_out_valid is X or Z");
      if ($isunknown(ring_out_rdata)) report_error("ring_out_rdata is X or Z");
      if (ring_out_valid === 1'b1) ring_replies++;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_check
    always @(posedge phy_clk_h[c]) phy_edges[c]++;

    // DFI side
    always @(negedge dfi_clk_h) begin
      if (dfi_edges >= SETTLE_EDGES) begin
        if ($isunknown(dfi_init_complete[c])) report_error($sformatf("dfi%0d_init_complete is X or Z", c));
        if ($isunknown(dfi_wrdata_credit[c])) report_error($sformatf("dfi%0d_wrdata_credit is X or Z", c));
        if ($isunknown(dfi_rddata_valid[c]))  report_error($sformatf("dfi%0d_rddata_valid is X or Z", c));
        for (int phase = 0; phase < 4; phase++) begin
          if (dfi_rddata_valid[c][phase] === 1'b1) begin
            read_beats[c] += 2;
            for (int lane = 0; lane < 5; lane++) begin
              if ($isunknown(dfi_rddata[c][lane * 64 + phase * 16 +: 16])) begin
                report_error($sformatf("dfi%0d_rddata lane %0d phase %0d is X while valid", c, lane, phase));
              end
            end
          end
        end
      end
    end

    // PHY side
    always @(negedge phy_clk_h[c]) begin
      if (phy_edges[c] >= SETTLE_EDGES) begin
        for (int slot = 0; slot < 4; slot++) begin
          if ($isunknown(phy_ca[c][slot])) report_error($sformatf("phy%0d_ca_s%0d is X or Z", c, slot));
          if ($isunknown(phy_cs[c][slot])) report_error($sformatf("phy%0d_cs_s%0d is X or Z", c, slot));
        end
        if ($isunknown(phy_ca_par[c]))    report_error($sformatf("phy%0d_ca_par is X or Z", c));
        if ($isunknown(phy_wrdata_en[c])) report_error($sformatf("phy%0d_wrdata_en is X or Z", c));
        if ($isunknown(phy_wrdata_cs[c])) report_error($sformatf("phy%0d_wrdata_cs is X or Z", c));
        if ($isunknown(phy_rddata_en[c])) report_error($sformatf("phy%0d_rddata_en is X or Z", c));
        if ($isunknown(phy_rddata_cs[c])) report_error($sformatf("phy%0d_rddata_cs is X or Z", c));
        for (int lane = 0; lane < 5; lane++) begin
          for (int beat = 0; beat < 8; beat++) begin
            if (phy_wrdata_en[c][lane * 8 + beat] === 1'b1) begin
              write_beats[c]++;
              if ($isunknown(phy_wrdata[c][lane * 64 + beat * 8 +: 8])) begin
                report_error($sformatf("phy%0d_wrdata lane %0d beat %0d is X while enabled", c, lane, beat));
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic wait_ready(int c);
    fork : wait_or_time_out
      wait (dfi_init_complete[c] === 1'b1);
      begin
        #(READY_WAIT_PS);
        report_error($sformatf("dfi%0d_init_complete did not rise", c));
      end
    join_any
    disable wait_or_time_out;
  endtask

  // Enables in one cycle, the word in the next (tphy_wrdata = 1)
  task automatic write_words(int c);
    for (int k = 0; k <= WORDS; k++) begin
      @(negedge dfi_clk_h);
      dfi_wrdata[c]       = (k > 0) ? {10{32'hC3A5_0000 | 32'(c * 256 + k)}} : 'x;
      dfi_wrdata_en[c]    = (k < WORDS) ? 4'hF : 4'h0;
      dfi_wrdata_cs[c]    = (k < WORDS) ? 2'b01 : 2'b00;
      dfi_cs[c][0]        = (k < WORDS) ? 2'b01 : 2'b00;
      dfi_address[c][0]   = (k < WORDS) ? 14'(16'h0102 + k) : 14'h0;
    end
    @(negedge dfi_clk_h);
    dfi_wrdata[c] = 'x;
  endtask

  task automatic read_words(int c);
    for (int k = 0; k <= WORDS; k++) begin
      @(negedge dfi_clk_h);
      dfi_rddata_en[c]  = (k < WORDS) ? 4'hF : 4'h0;
      dfi_rddata_cs[c]  = (k < WORDS) ? 2'b01 : 2'b00;
      dfi_cs[c][1]      = (k < WORDS) ? 2'b01 : 2'b00;
      dfi_address[c][1] = (k < WORDS) ? 14'(16'h0206 + k) : 14'h0;
    end
  endtask

  task automatic ring_read(logic [11:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_addr  = address;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_addr  = '0;
  endtask

  task automatic traffic();
    fork
      begin write_words(0); read_words(0); end
      begin write_words(1); read_words(1); end
      begin write_words(2); read_words(2); end
      begin write_words(3); read_words(3); end
      begin
        ring_read(12'h000);
        ring_read(12'h003);
        for (int c = 0; c < 4; c++) begin
          ring_read({4'(c + 1), 8'h00});
        end
      end
    join
    repeat (60) @(negedge dfi_clk_h);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $display("INFO resets held %0d ps, outputs checked from rising edge %0d of their clock",
             RESET_HOLD_PS, SETTLE_EDGES);

    // first release, ring side ahead of the PHY and DFI sides
    #(RESET_HOLD_PS);
    rst_ring_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      #(370);
      rst_phy_n[c] = 1'b1;
    end
    #(610);
    rst_dfi_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      wait_ready(c);
    end
    $display("INFO %0t ps: init_complete high in every subchannel", $time);
    traffic();

    // one subchannel's PHY reset, then the ring reset, under running clocks
    @(negedge phy_clk_h[2]);
    rst_phy_n[2] = 1'b0;
    #(40_000);
    rst_phy_n[2] = 1'b1;
    wait_ready(2);
    #(1_337);
    rst_ring_n = 1'b0;
    #(40_000);
    rst_ring_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    $display("INFO %0t ps: PHY reset of subchannel 2 and ring reset done", $time);
    traffic();

    // Empty checks prove nothing, so every word must have reached its port
    for (int c = 0; c < 4; c++) begin
      $display("INFO sub %0d: %0d write beats and %0d read beats checked", c, write_beats[c],
               read_beats[c]);
      if (write_beats[c] != 2 * WORDS * 40) begin
        report_error($sformatf("sub %0d: %0d write beats, %0d expected", c, write_beats[c], 2 * WORDS * 40));
      end
      if (read_beats[c] != 2 * WORDS * 8) begin
        report_error($sformatf("sub %0d: %0d read beats, %0d expected", c, read_beats[c], 2 * WORDS * 8));
      end
    end
    $display("INFO %0d ring responses", ring_replies);
    if (ring_replies != 12) report_error($sformatf("%0d ring responses, 12 expected", ring_replies));

    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d errors", error_count);
    $fatal(1, "reset check failed");
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "reset check did not finish");
  end

endmodule
