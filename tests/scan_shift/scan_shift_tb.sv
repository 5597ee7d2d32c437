// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int CHAINS     = 36;
  localparam int SCAN_PS    = 10000;
  localparam int HEAD_BITS  = 64;
  localparam int TAIL_BITS  = 64;
  localparam int PATTERN    = HEAD_BITS + TAIL_BITS;
  localparam int MAX_LENGTH = 4096;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        scan_clk  = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [35:0] scan_in   = '0;
  wire  [35:0] scan_out;

  // Functional clocks stay low: in test mode every clock mux passes scan_clk
  dfi_gearbox dut (
    .dfi_clk_h  (1'b0),
    .dfi_clk_l  (1'b0),
    .phy_clk_h0 (1'b0),
    .phy_clk_h1 (1'b0),
    .phy_clk_h2 (1'b0),
    .phy_clk_h3 (1'b0),
    .phy_clk_l0 (1'b0),
    .phy_clk_l1 (1'b0),
    .phy_clk_l2 (1'b0),
    .phy_clk_l3 (1'b0),
    .ring_clk   (1'b0),
    .scan_clk   (scan_clk),
    .rst_dfi_n  (1'b1),
    .rst_phy_n0 (1'b1),
    .rst_phy_n1 (1'b1),
    .rst_phy_n2 (1'b1),
    .rst_phy_n3 (1'b1),
    .rst_ring_n (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  // One line per chain: index, length in flops and 1 where the chain inverts
  // (ASAP7's scan flop has only QN). A length of 0 marks a chain not found.
  int   length [CHAINS];
  logic invert [CHAINS];

  task automatic read_lengths();
    string path;
    int    file;
    int    index;
    int    flops;
    int    flip;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      invert[k] = 1'b0;
    end
    while ($fscanf(file, "%d %d %d", index, flops, flip) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = flops;
        invert[index] = flip[0];
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // 0011 repeated, then zeros with a single one at a place of the chain's
  // own, so a shift by a few bits or two swapped chains both miscompare.
  function automatic logic pattern_bit(int chain, int position);
    if (position < HEAD_BITS) begin
      return position[1];
    end
    return (position - HEAD_BITS) == (chain * 7) % TAIL_BITS;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;
    int missing;

    read_lengths();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k]  = 0;
      checked[k] = 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("BENCH FAIL: longest chain %0d flops", longest);
      $fatal(1, "no usable chain");
    end
    cycles = longest + PATTERN;
    $display("INFO shifting %0d cycles of %0d ps, longest chain %0d flops", cycles, SCAN_PS, longest);

    // A bit that enters before rising edge j leaves before edge j + length,
    // so each cycle compares first and then drives the next bit.
    #(SCAN_PS);
    for (int j = 0; j < cycles; j++) begin
      for (int k = 0; k < CHAINS; k++) begin
        int position;
        logic expected;
        position = j - length[k];
        if (length[k] > 0 && position >= 0 && position < PATTERN) begin
          expected = pattern_bit(k, position) ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            errors[k]++;
            if (errors[k] <= 3) begin
              $display("ERROR chain %0d: bit %0d came out as %b, expected %b", k, position, scan_out[k],
                       expected);
            end
          end
        end
        scan_in[k] = (j < PATTERN) ? pattern_bit(k, j) : 1'b0;
      end
      #(SCAN_PS / 2) scan_clk = 1'b1;
      #(SCAN_PS / 2) scan_clk = 1'b0;
    end

    // ========================================================================
    // Results
    // ========================================================================
    failed  = 0;
    missing = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("FAIL chain %0d: not found in the netlist", k);
        missing++;
      end else if (errors[k] != 0 || checked[k] != PATTERN) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", k, length[k], errors[k], PATTERN);
        failed++;
      end else begin
        $display("PASS chain %0d: %0d flops%s", k, length[k], invert[k] ? ", inverting" : "");
      end
    end
    if (failed == 0 && missing == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d chains wrong, %0d missing", failed, missing);
    $fatal(1, "scan shift failed");
  end

endmodule
