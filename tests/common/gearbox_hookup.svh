// ============================================================================
// gearbox_hookup.svh : bench nets and top instance for harnesses
// ============================================================================

// A bench that idles write data at another value defines this first
`ifndef GEARBOX_WRDATA_IDLE
`define GEARBOX_WRDATA_IDLE '0
`endif

// Ports of subchannel c, bound to the bench arrays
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
  logic [3:0][319:0]     dfi_wrdata     = `GEARBOX_WRDATA_IDLE;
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

`undef GEARBOX_WRDATA_IDLE
