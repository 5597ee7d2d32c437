// ============================================================================
// gearbox_harness.sv : top, clocks and ring access for directed tests
// ============================================================================

`timescale 1ps/1ps

`define SUBCHANNEL_PORTS(c) \
  .dfi``c``_address_p0    (dfi_address[c][0]), \
  .dfi``c``_address_p1    (dfi_address[c][1]), \
  .dfi``c``_address_p2    (dfi_address[c][2]), \
  .dfi``c``_address_p3    (dfi_address[c][3]), \
  .dfi``c``_cs_p0         (dfi_cs[c][0]), \
  .dfi``c``_cs_p1         (dfi_cs[c][1]), \
  .dfi``c``_cs_p2         (dfi_cs[c][2]), \
  .dfi``c``_cs_p3         (dfi_cs[c][3]), \
  .dfi``c``_wrdata_en_p0  (dfi_wrdata_en[c][0]), \
  .dfi``c``_wrdata_en_p1  (dfi_wrdata_en[c][1]), \
  .dfi``c``_wrdata_en_p2  (dfi_wrdata_en[c][2]), \
  .dfi``c``_wrdata_en_p3  (dfi_wrdata_en[c][3]), \
  .dfi``c``_rddata_en_p0  (dfi_rddata_en[c][0]), \
  .dfi``c``_rddata_en_p1  (dfi_rddata_en[c][1]), \
  .dfi``c``_rddata_en_p2  (dfi_rddata_en[c][2]), \
  .dfi``c``_rddata_en_p3  (dfi_rddata_en[c][3]), \
  .dfi``c``_wrdata_cs     (dfi_wrdata_cs[c]), \
  .dfi``c``_rddata_cs     (dfi_rddata_cs[c]), \
  .dfi``c``_wrdata        (dfi_wrdata[c]), \
  .dfi``c``_rddata        (dfi_rddata[c]), \
  .dfi``c``_rddata_valid  (dfi_rddata_valid[c]), \
  .dfi``c``_wrdata_credit (dfi_wrdata_credit[c]), \
  .dfi``c``_init_start    (dfi_init_start[c]), \
  .dfi``c``_freq_ratio    (dfi_freq_ratio[c]), \
  .dfi``c``_init_complete (dfi_init_complete[c]), \
  .phy``c``_ca_s0         (phy_ca[c][0]), \
  .phy``c``_ca_s1         (phy_ca[c][1]), \
  .phy``c``_ca_s2         (phy_ca[c][2]), \
  .phy``c``_ca_s3         (phy_ca[c][3]), \
  .phy``c``_cs_s0         (phy_cs[c][0]), \
  .phy``c``_cs_s1         (phy_cs[c][1]), \
  .phy``c``_cs_s2         (phy_cs[c][2]), \
  .phy``c``_cs_s3         (phy_cs[c][3]), \
  .phy``c``_ca_par        (phy_ca_par[c]), \
  .phy``c``_wrdata        (phy_wrdata[c]), \
  .phy``c``_wrdata_en     (phy_wrdata_en[c]), \
  .phy``c``_wrdata_cs     (phy_wrdata_cs[c]), \
  .phy``c``_rddata_en     (phy_rddata_en[c]), \
  .phy``c``_rddata_cs     (phy_rddata_cs[c]), \
  .phy``c``_rddata        (phy_rddata[c])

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

  // ==========================================================================
  // Clocks, resets and test inputs
  // ==========================================================================
  logic       dfi_clk_h  = 1'b0;
  logic       dfi_clk_l  = 1'b0;
  logic [3:0] phy_clk_h  = '0;
  logic [3:0] phy_clk_l  = '0;
  logic       ring_clk   = 1'b0;
  logic       scan_clk   = 1'b0;

  logic       rst_dfi_n  = 1'b0;
  logic [3:0] rst_phy_n  = '0;
  logic       rst_ring_n = 1'b0;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [35:0] scan_in   = '0;
  wire  [35:0] scan_out;

  // ==========================================================================
  // DFI, PHY and ring nets
  // ==========================================================================
  logic [3:0][3:0][13:0] dfi_address    = '0;
  logic [3:0][3:0][1:0]  dfi_cs         = '0;
  logic [3:0][3:0]       dfi_wrdata_en  = '0;
  logic [3:0][3:0]       dfi_rddata_en  = '0;
  logic [3:0][1:0]       dfi_wrdata_cs  = '0;
  logic [3:0][1:0]       dfi_rddata_cs  = '0;
  logic [3:0][319:0]     dfi_wrdata     = '0;
  logic [3:0]            dfi_init_start = '0;
  logic [3:0][1:0]       dfi_freq_ratio = {4{2'b10}};
  wire  [3:0][319:0]     dfi_rddata;
  wire  [3:0][3:0]       dfi_rddata_valid;
  wire  [3:0]            dfi_wrdata_credit;
  wire  [3:0]            dfi_init_complete;

  wire  [3:0][3:0][13:0] phy_ca;
  wire  [3:0][3:0][1:0]  phy_cs;
  wire  [3:0][3:0]       phy_ca_par;
  wire  [3:0][319:0]     phy_wrdata;
  wire  [3:0][39:0]      phy_wrdata_en;
  wire  [3:0][1:0]       phy_wrdata_cs;
  wire  [3:0][3:0]       phy_rddata_en;
  wire  [3:0][1:0]       phy_rddata_cs;
  wire  [3:0][319:0]     phy_rddata;

  logic                  ring_in_valid  = 1'b0;
  logic                  ring_in_write  = 1'b0;
  logic [11:0]           ring_in_addr   = '0;
  logic [31:0]           ring_in_wdata  = '0;
  wire                   ring_out_valid;
  wire  [31:0]           ring_out_rdata;

  // ==========================================================================
  // Design
  // ==========================================================================
  dfi_gearbox dut (
    .dfi_clk_h      (dfi_clk_h),
    .dfi_clk_l      (dfi_clk_l),
    .phy_clk_h0     (phy_clk_h[0]),
    .phy_clk_h1     (phy_clk_h[1]),
    .phy_clk_h2     (phy_clk_h[2]),
    .phy_clk_h3     (phy_clk_h[3]),
    .phy_clk_l0     (phy_clk_l[0]),
    .phy_clk_l1     (phy_clk_l[1]),
    .phy_clk_l2     (phy_clk_l[2]),
    .phy_clk_l3     (phy_clk_l[3]),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_dfi_n      (rst_dfi_n),
    .rst_phy_n0     (rst_phy_n[0]),
    .rst_phy_n1     (rst_phy_n[1]),
    .rst_phy_n2     (rst_phy_n[2]),
    .rst_phy_n3     (rst_phy_n[3]),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    `SUBCHANNEL_PORTS(0),
    `SUBCHANNEL_PORTS(1),
    `SUBCHANNEL_PORTS(2),
    `SUBCHANNEL_PORTS(3),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_wdata  (ring_in_wdata),
    .ring_out_valid (ring_out_valid),
    .ring_out_rdata (ring_out_rdata)
  );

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
