// ============================================================================
// gearbox_harness.sv : top, clocks and ring access for directed tests
// ============================================================================

`timescale 1ps/1ps

module gearbox_harness;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     PERIOD_H_PS   = 1000;
  localparam int     PERIOD_L_PS   = 1250;
  localparam int     RING_PS       = 5000;
  localparam int     SCAN_PS       = 10000;
  localparam int     PHASE_PS [4]  = '{0, 125, 375, 625};
  localparam int     RING_LATENCY  = 6;
  localparam int     RING_IGNORED  = 5;
  localparam longint READY_PS      = 100_000;
  localparam int     REPORT_LIMIT  = 40;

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
  // PHY read data
  // ==========================================================================
  for (genvar c = 0; c < 4; c++) begin : g_phy
    assign phy_rddata[c] = (phy_rddata_en[c] != 4'h0) ? {40{8'hA5 ^ 8'(c)}} : '0;
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("directed test failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Releases are staggered so that no two land on the same edge
  task automatic release_resets();
    rst_ring_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      #(370);
      rst_phy_n[c] = 1'b1;
    end
    #(610);
    rst_dfi_n = 1'b1;
  endtask

  // Wait for init_complete, no longer than limit_ps
  task automatic wait_init(int c, longint limit_ps, output bit risen);
    risen = 1'b0;
    fork : wait_or_time_out
      begin
        wait (dfi_init_complete[c] === 1'b1);
        risen = 1'b1;
      end
      #(limit_ps);
    join_any
    disable wait_or_time_out;
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================
  // One request at a time, checked at its fixed latency
  task automatic ring_access(bit write, logic [11:0] address, logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr  = address;
    ring_in_wdata = wdata;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr  = '0;
    ring_in_wdata = '0;
    for (int cycle = 2; cycle <= RING_LATENCY; cycle++) begin
      if (ring_out_valid !== 1'b0) begin
        report_error($sformatf("ring response to %h after %0d cycles", address, cycle - 1));
      end
      @(negedge ring_clk);
    end
    if (ring_out_valid !== 1'b1) begin
      report_error($sformatf("no ring response to %h", address));
    end
    rdata = ring_out_rdata;
  endtask

  task automatic ring_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    ring_access(1'b1, address, wdata, ignored);
  endtask

  task automatic ring_read(logic [11:0] address, output logic [31:0] rdata);
    ring_access(1'b0, address, '0, rdata);
  endtask

  // Address of a subchannel register
  function automatic logic [11:0] segment(int c, logic [7:0] register);
    return {4'(c + 1), register};
  endfunction

  // Poll UPDATE.pending until it reads 0
  task automatic wait_update(int c, int limit, output bit closed);
    logic [31:0] value;
    closed = 1'b0;
    for (int poll = 0; poll < limit && !closed; poll++) begin
      ring_read(segment(c, 8'h07), value);
      closed = (value === 32'h0);
    end
  endtask

  // ==========================================================================
  // Read window
  // ==========================================================================
  // One rank 0 read in phase p0. The window delay is counted in PHY cycles
  // from the slot carrying the command's chip select.
  task automatic read_delay(int c, output int cycles);
    int count;
    cycles = -1;
    fork
      begin
        @(negedge dfi_clk_h);
        dfi_cs[c][0]        = 2'b01;
        dfi_address[c][0]   = 14'h0123;
        dfi_rddata_en[c][0] = 1'b1;
        dfi_rddata_cs[c]    = 2'b01;
        @(negedge dfi_clk_h);
        dfi_cs[c][0]        = 2'b00;
        dfi_address[c][0]   = '0;
        dfi_rddata_en[c][0] = 1'b0;
        dfi_rddata_cs[c]    = 2'b00;
      end
      begin : count_window
        count = -1;
        for (int edge_count = 0; edge_count < 200; edge_count++) begin
          @(negedge phy_clk_h[c]);
          if (count < 0 && phy_cs[c][0] == 2'b01) begin
            count = 0;
          end
          if (count >= 0 && phy_rddata_en[c] != 4'h0) begin
            cycles = count;
            break;
          end
          if (count >= 0) count++;
        end
      end
    join
    repeat (60) @(negedge dfi_clk_h);
  endtask

endmodule
