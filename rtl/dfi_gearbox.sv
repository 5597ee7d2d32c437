// ============================================================================
// dfi_gearbox.sv : DFI gearbox top with four subchannels
// ============================================================================

module dfi_gearbox
  import dfi_pkg::*;
(
  // Clocks
  input  logic           dfi_clk_h,
  input  logic           dfi_clk_l,
  input  logic           phy_clk_h0,
  input  logic           phy_clk_h1,
  input  logic           phy_clk_h2,
  input  logic           phy_clk_h3,
  input  logic           phy_clk_l0,
  input  logic           phy_clk_l1,
  input  logic           phy_clk_l2,
  input  logic           phy_clk_l3,
  input  logic           ring_clk,
  input  logic           scan_clk,

  // Resets
  input  logic           rst_dfi_n,
  input  logic           rst_phy_n0,
  input  logic           rst_phy_n1,
  input  logic           rst_phy_n2,
  input  logic           rst_phy_n3,
  input  logic           rst_ring_n,

  // Test
  input  logic           test_mode,
  input  logic           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]    scan_out,

  // DFI, subchannel 0
  input  logic [13:0]    dfi0_address_p0,
  input  logic [13:0]    dfi0_address_p1,
  input  logic [13:0]    dfi0_address_p2,
  input  logic [13:0]    dfi0_address_p3,
  input  logic [1:0]     dfi0_cs_p0,
  input  logic [1:0]     dfi0_cs_p1,
  input  logic [1:0]     dfi0_cs_p2,
  input  logic [1:0]     dfi0_cs_p3,
  input  logic           dfi0_wrdata_en_p0,
  input  logic           dfi0_wrdata_en_p1,
  input  logic           dfi0_wrdata_en_p2,
  input  logic           dfi0_wrdata_en_p3,
  input  logic           dfi0_rddata_en_p0,
  input  logic           dfi0_rddata_en_p1,
  input  logic           dfi0_rddata_en_p2,
  input  logic           dfi0_rddata_en_p3,
  input  logic [1:0]     dfi0_wrdata_cs,
  input  logic [1:0]     dfi0_rddata_cs,
  input  logic [319:0]   dfi0_wrdata,
  output logic [319:0]   dfi0_rddata,
  output logic [3:0]     dfi0_rddata_valid,
  output logic           dfi0_wrdata_credit,
  input  logic           dfi0_init_start,
  input  logic [1:0]     dfi0_freq_ratio,
  output logic           dfi0_init_complete,

  // DFI, subchannel 1
  input  logic [13:0]    dfi1_address_p0,
  input  logic [13:0]    dfi1_address_p1,
  input  logic [13:0]    dfi1_address_p2,
  input  logic [13:0]    dfi1_address_p3,
  input  logic [1:0]     dfi1_cs_p0,
  input  logic [1:0]     dfi1_cs_p1,
  input  logic [1:0]     dfi1_cs_p2,
  input  logic [1:0]     dfi1_cs_p3,
  input  logic           dfi1_wrdata_en_p0,
  input  logic           dfi1_wrdata_en_p1,
  input  logic           dfi1_wrdata_en_p2,
  input  logic           dfi1_wrdata_en_p3,
  input  logic           dfi1_rddata_en_p0,
  input  logic           dfi1_rddata_en_p1,
  input  logic           dfi1_rddata_en_p2,
  input  logic           dfi1_rddata_en_p3,
  input  logic [1:0]     dfi1_wrdata_cs,
  input  logic [1:0]     dfi1_rddata_cs,
  input  logic [319:0]   dfi1_wrdata,
  output logic [319:0]   dfi1_rddata,
  output logic [3:0]     dfi1_rddata_valid,
  output logic           dfi1_wrdata_credit,
  input  logic           dfi1_init_start,
  input  logic [1:0]     dfi1_freq_ratio,
  output logic           dfi1_init_complete,

  // DFI, subchannel 2
  input  logic [13:0]    dfi2_address_p0,
  input  logic [13:0]    dfi2_address_p1,
  input  logic [13:0]    dfi2_address_p2,
  input  logic [13:0]    dfi2_address_p3,
  input  logic [1:0]     dfi2_cs_p0,
  input  logic [1:0]     dfi2_cs_p1,
  input  logic [1:0]     dfi2_cs_p2,
  input  logic [1:0]     dfi2_cs_p3,
  input  logic           dfi2_wrdata_en_p0,
  input  logic           dfi2_wrdata_en_p1,
  input  logic           dfi2_wrdata_en_p2,
  input  logic           dfi2_wrdata_en_p3,
  input  logic           dfi2_rddata_en_p0,
  input  logic           dfi2_rddata_en_p1,
  input  logic           dfi2_rddata_en_p2,
  input  logic           dfi2_rddata_en_p3,
  input  logic [1:0]     dfi2_wrdata_cs,
  input  logic [1:0]     dfi2_rddata_cs,
  input  logic [319:0]   dfi2_wrdata,
  output logic [319:0]   dfi2_rddata,
  output logic [3:0]     dfi2_rddata_valid,
  output logic           dfi2_wrdata_credit,
  input  logic           dfi2_init_start,
  input  logic [1:0]     dfi2_freq_ratio,
  output logic           dfi2_init_complete,

  // DFI, subchannel 3
  input  logic [13:0]    dfi3_address_p0,
  input  logic [13:0]    dfi3_address_p1,
  input  logic [13:0]    dfi3_address_p2,
  input  logic [13:0]    dfi3_address_p3,
  input  logic [1:0]     dfi3_cs_p0,
  input  logic [1:0]     dfi3_cs_p1,
  input  logic [1:0]     dfi3_cs_p2,
  input  logic [1:0]     dfi3_cs_p3,
  input  logic           dfi3_wrdata_en_p0,
  input  logic           dfi3_wrdata_en_p1,
  input  logic           dfi3_wrdata_en_p2,
  input  logic           dfi3_wrdata_en_p3,
  input  logic           dfi3_rddata_en_p0,
  input  logic           dfi3_rddata_en_p1,
  input  logic           dfi3_rddata_en_p2,
  input  logic           dfi3_rddata_en_p3,
  input  logic [1:0]     dfi3_wrdata_cs,
  input  logic [1:0]     dfi3_rddata_cs,
  input  logic [319:0]   dfi3_wrdata,
  output logic [319:0]   dfi3_rddata,
  output logic [3:0]     dfi3_rddata_valid,
  output logic           dfi3_wrdata_credit,
  input  logic           dfi3_init_start,
  input  logic [1:0]     dfi3_freq_ratio,
  output logic           dfi3_init_complete,

  // PHY, subchannel 0
  output logic [13:0]    phy0_ca_s0,
  output logic [13:0]    phy0_ca_s1,
  output logic [13:0]    phy0_ca_s2,
  output logic [13:0]    phy0_ca_s3,
  output logic [1:0]     phy0_cs_s0,
  output logic [1:0]     phy0_cs_s1,
  output logic [1:0]     phy0_cs_s2,
  output logic [1:0]     phy0_cs_s3,
  output logic [3:0]     phy0_ca_par,
  output logic [319:0]   phy0_wrdata,
  output logic [39:0]    phy0_wrdata_en,
  output logic [1:0]     phy0_wrdata_cs,
  output logic [3:0]     phy0_rddata_en,
  output logic [1:0]     phy0_rddata_cs,
  input  logic [319:0]   phy0_rddata,

  // PHY, subchannel 1
  output logic [13:0]    phy1_ca_s0,
  output logic [13:0]    phy1_ca_s1,
  output logic [13:0]    phy1_ca_s2,
  output logic [13:0]    phy1_ca_s3,
  output logic [1:0]     phy1_cs_s0,
  output logic [1:0]     phy1_cs_s1,
  output logic [1:0]     phy1_cs_s2,
  output logic [1:0]     phy1_cs_s3,
  output logic [3:0]     phy1_ca_par,
  output logic [319:0]   phy1_wrdata,
  output logic [39:0]    phy1_wrdata_en,
  output logic [1:0]     phy1_wrdata_cs,
  output logic [3:0]     phy1_rddata_en,
  output logic [1:0]     phy1_rddata_cs,
  input  logic [319:0]   phy1_rddata,

  // PHY, subchannel 2
  output logic [13:0]    phy2_ca_s0,
  output logic [13:0]    phy2_ca_s1,
  output logic [13:0]    phy2_ca_s2,
  output logic [13:0]    phy2_ca_s3,
  output logic [1:0]     phy2_cs_s0,
  output logic [1:0]     phy2_cs_s1,
  output logic [1:0]     phy2_cs_s2,
  output logic [1:0]     phy2_cs_s3,
  output logic [3:0]     phy2_ca_par,
  output logic [319:0]   phy2_wrdata,
  output logic [39:0]    phy2_wrdata_en,
  output logic [1:0]     phy2_wrdata_cs,
  output logic [3:0]     phy2_rddata_en,
  output logic [1:0]     phy2_rddata_cs,
  input  logic [319:0]   phy2_rddata,

  // PHY, subchannel 3
  output logic [13:0]    phy3_ca_s0,
  output logic [13:0]    phy3_ca_s1,
  output logic [13:0]    phy3_ca_s2,
  output logic [13:0]    phy3_ca_s3,
  output logic [1:0]     phy3_cs_s0,
  output logic [1:0]     phy3_cs_s1,
  output logic [1:0]     phy3_cs_s2,
  output logic [1:0]     phy3_cs_s3,
  output logic [3:0]     phy3_ca_par,
  output logic [319:0]   phy3_wrdata,
  output logic [39:0]    phy3_wrdata_en,
  output logic [1:0]     phy3_wrdata_cs,
  output logic [3:0]     phy3_rddata_en,
  output logic [1:0]     phy3_rddata_cs,
  input  logic [319:0]   phy3_rddata,

  // Register ring
  input  logic           ring_in_valid,
  input  logic           ring_in_write,
  input  logic [11:0]    ring_in_addr,
  input  logic [31:0]    ring_in_wdata,
  output logic           ring_out_valid,
  output logic [31:0]    ring_out_rdata
);

  localparam int SUBCHANNELS = 4;

  logic                                        dfi_clk;
  logic [SUBCHANNELS-1:0]                      phy_clk;
  logic                                        ring_clock;
  logic                                        ratio_low;
  logic                                        dfi_h_active;
  logic                                        dfi_l_active;
  logic [SUBCHANNELS-1:0]                      phy_h_active;
  logic [SUBCHANNELS-1:0]                      phy_l_active;

  logic                                        rst_dfi;
  logic                                        rst_ring;
  logic [SUBCHANNELS-1:0]                      rst_n_combined;
  logic [SUBCHANNELS-1:0]                      rst_dfi_sub;
  logic [SUBCHANNELS-1:0]                      rst_phy_sub;

  logic [SUBCHANNELS-1:0][PHASES*CA_BITS-1:0]  address;
  logic [SUBCHANNELS-1:0][PHASES*RANKS-1:0]    cs;
  logic [SUBCHANNELS-1:0][PHASES-1:0]          wrdata_en;
  logic [SUBCHANNELS-1:0][PHASES-1:0]          rddata_en;
  logic [SUBCHANNELS-1:0][RANKS-1:0]           wrdata_cs;
  logic [SUBCHANNELS-1:0][RANKS-1:0]           rddata_cs;
  logic [SUBCHANNELS-1:0]                      push;
  logic [SUBCHANNELS-1:0][WORD_BITS-1:0]       push_data;
  logic [SUBCHANNELS-1:0]                      init_start;
  logic [SUBCHANNELS-1:0][1:0]                 freq_ratio;
  logic [SUBCHANNELS-1:0][WORD_BITS-1:0]       rddata;
  logic [SUBCHANNELS-1:0][PHASES-1:0]          rddata_valid;
  logic [SUBCHANNELS-1:0]                      credit;
  logic [SUBCHANNELS-1:0]                      init_complete;
  logic [SUBCHANNELS-1:0]                      init_complete_pin;

  logic [SUBCHANNELS-1:0]                      dfi_idle;
  logic [SUBCHANNELS-1:0]                      dfi_ready;
  logic [SUBCHANNELS-1:0]                      dfi_restart;
  logic [SUBCHANNELS-1:0]                      fifo_drained;
  logic [1:0]                                  freq_view;

  logic [SUBCHANNELS-1:0]                      wrfifo_pop;
  logic [SUBCHANNELS-1:0][WORD_BITS-1:0]       wrfifo_data;
  logic [SUBCHANNELS-1:0]                      empty_pop;
  logic [SUBCHANNELS-1:0]                      clear_request;
  logic [SUBCHANNELS-1:0]                      clear_ack;
  logic [SUBCHANNELS-1:0]                      clear_ready;

  logic [SUBCHANNELS-1:0]                      segment_valid;
  logic                                        segment_write;
  logic [7:0]                                  segment_addr;
  logic [RING_DATA_BITS-1:0]                   segment_wdata;
  logic [SUBCHANNELS-1:0]                      segment_out_valid;
  logic [SUBCHANNELS-1:0][RING_DATA_BITS-1:0]  segment_out_rdata;

  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [SUBCHANNELS-1:0][7:0]                 partition_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The five muxes share one select, so DFI and PHY clocks switch together.
  // Their select synchronizers come up on the HIGH side with rst_dfi_n,
  // the reset of the sequencer that drives the select.
  clock_mux u_dfi_clk_mux (
    .clk_h        (dfi_clk_h),
    .clk_l        (dfi_clk_l),
    .scan_clk     (scan_clk),
    .select       (ratio_low),
    .test_mode    (test_mode),
    .rst_n        (rst_dfi_n),
    .clk_out      (dfi_clk),
    .sel_h_active (dfi_h_active),
    .sel_l_active (dfi_l_active)
  );

  clock_mux u_phy_clk_mux0 (
    .clk_h        (phy_clk_h0),
    .clk_l        (phy_clk_l0),
    .scan_clk     (scan_clk),
    .select       (ratio_low),
    .test_mode    (test_mode),
    .rst_n        (rst_dfi_n),
    .clk_out      (phy_clk[0]),
    .sel_h_active (phy_h_active[0]),
    .sel_l_active (phy_l_active[0])
  );

  clock_mux u_phy_clk_mux1 (
    .clk_h        (phy_clk_h1),
    .clk_l        (phy_clk_l1),
    .scan_clk     (scan_clk),
    .select       (ratio_low),
    .test_mode    (test_mode),
    .rst_n        (rst_dfi_n),
    .clk_out      (phy_clk[1]),
    .sel_h_active (phy_h_active[1]),
    .sel_l_active (phy_l_active[1])
  );

  clock_mux u_phy_clk_mux2 (
    .clk_h        (phy_clk_h2),
    .clk_l        (phy_clk_l2),
    .scan_clk     (scan_clk),
    .select       (ratio_low),
    .test_mode    (test_mode),
    .rst_n        (rst_dfi_n),
    .clk_out      (phy_clk[2]),
    .sel_h_active (phy_h_active[2]),
    .sel_l_active (phy_l_active[2])
  );

  clock_mux u_phy_clk_mux3 (
    .clk_h        (phy_clk_h3),
    .clk_l        (phy_clk_l3),
    .scan_clk     (scan_clk),
    .select       (ratio_low),
    .test_mode    (test_mode),
    .rst_n        (rst_dfi_n),
    .clk_out      (phy_clk[3]),
    .sel_h_active (phy_h_active[3]),
    .sel_l_active (phy_l_active[3])
  );

  test_clock_mux u_ring_clk_mux (
    .clk_in    (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both sides of a subchannel's crossings reset together, from either of
  // its two raw resets
  assign rst_n_combined[0] = rst_dfi_n & rst_phy_n0;
  assign rst_n_combined[1] = rst_dfi_n & rst_phy_n1;
  assign rst_n_combined[2] = rst_dfi_n & rst_phy_n2;
  assign rst_n_combined[3] = rst_dfi_n & rst_phy_n3;

  reset_sync u_rst_dfi (
    .clk      (dfi_clk),
    .rst_n_in (rst_dfi_n),
    .rst      (rst_dfi)
  );

  reset_sync u_rst_ring (
    .clk      (ring_clock),
    .rst_n_in (rst_ring_n),
    .rst      (rst_ring)
  );

  reset_sync u_rst_dfi0 (
    .clk      (dfi_clk),
    .rst_n_in (rst_n_combined[0]),
    .rst      (rst_dfi_sub[0])
  );

  reset_sync u_rst_phy0 (
    .clk      (phy_clk[0]),
    .rst_n_in (rst_n_combined[0]),
    .rst      (rst_phy_sub[0])
  );

  reset_sync u_rst_dfi1 (
    .clk      (dfi_clk),
    .rst_n_in (rst_n_combined[1]),
    .rst      (rst_dfi_sub[1])
  );

  reset_sync u_rst_phy1 (
    .clk      (phy_clk[1]),
    .rst_n_in (rst_n_combined[1]),
    .rst      (rst_phy_sub[1])
  );

  reset_sync u_rst_dfi2 (
    .clk      (dfi_clk),
    .rst_n_in (rst_n_combined[2]),
    .rst      (rst_dfi_sub[2])
  );

  reset_sync u_rst_phy2 (
    .clk      (phy_clk[2]),
    .rst_n_in (rst_n_combined[2]),
    .rst      (rst_phy_sub[2])
  );

  reset_sync u_rst_dfi3 (
    .clk      (dfi_clk),
    .rst_n_in (rst_n_combined[3]),
    .rst      (rst_dfi_sub[3])
  );

  reset_sync u_rst_phy3 (
    .clk      (phy_clk[3]),
    .rst_n_in (rst_n_combined[3]),
    .rst      (rst_phy_sub[3])
  );

  // --------------------------------------------------------------------------
  // Frequency change
  // --------------------------------------------------------------------------

  freq_switch u_freq_switch (
    .clk           (dfi_clk),
    .rst           (rst_dfi),
    .init_start    (init_start),
    .freq_ratio    (freq_ratio),
    .dfi_idle      (dfi_idle),
    .fifo_drained  (fifo_drained),
    .dfi_ready     (dfi_ready),
    .dfi_h_active  (dfi_h_active),
    .dfi_l_active  (dfi_l_active),
    .phy_h_active  (phy_h_active),
    .phy_l_active  (phy_l_active),
    .ratio_low     (ratio_low),
    .dfi_restart   (dfi_restart),
    .init_complete (init_complete),
    .freq_view     (freq_view)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  ring_decoder u_ring_decoder (
    .clk               (ring_clock),
    .rst               (rst_ring),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_wdata     (ring_in_wdata),
    .ring_out_valid    (ring_out_valid),
    .ring_out_rdata    (ring_out_rdata),
    .segment_valid     (segment_valid),
    .segment_write     (segment_write),
    .segment_addr      (segment_addr),
    .segment_wdata     (segment_wdata),
    .segment_out_valid (segment_out_valid),
    .segment_out_rdata (segment_out_rdata),
    .freq_view         (freq_view),
    .init_complete     (init_complete_pin),
    .empty_pop         (empty_pop),
    .clear_ack         (clear_ack),
    .clear_ready       (clear_ready),
    .clear_request     (clear_request)
  );

  // --------------------------------------------------------------------------
  // Subchannel 0
  // --------------------------------------------------------------------------

  dfi_port_regs u_port_regs0 (
    .clk               (dfi_clk),
    .rst               (rst_dfi_sub[0]),
    .pin_address       ({dfi0_address_p3, dfi0_address_p2, dfi0_address_p1, dfi0_address_p0}),
    .pin_cs            ({dfi0_cs_p3, dfi0_cs_p2, dfi0_cs_p1, dfi0_cs_p0}),
    .pin_wrdata_en     ({dfi0_wrdata_en_p3, dfi0_wrdata_en_p2, dfi0_wrdata_en_p1, dfi0_wrdata_en_p0}),
    .pin_rddata_en     ({dfi0_rddata_en_p3, dfi0_rddata_en_p2, dfi0_rddata_en_p1, dfi0_rddata_en_p0}),
    .pin_wrdata_cs     (dfi0_wrdata_cs),
    .pin_rddata_cs     (dfi0_rddata_cs),
    .pin_wrdata        (dfi0_wrdata),
    .pin_init_start    (dfi0_init_start),
    .pin_freq_ratio    (dfi0_freq_ratio),
    .pin_rddata        (dfi0_rddata),
    .pin_rddata_valid  (dfi0_rddata_valid),
    .pin_wrdata_credit (dfi0_wrdata_credit),
    .pin_init_complete (init_complete_pin[0]),
    .address           (address[0]),
    .cs                (cs[0]),
    .wrdata_en         (wrdata_en[0]),
    .rddata_en         (rddata_en[0]),
    .wrdata_cs         (wrdata_cs[0]),
    .rddata_cs         (rddata_cs[0]),
    .push              (push[0]),
    .push_data         (push_data[0]),
    .init_start        (init_start[0]),
    .freq_ratio        (freq_ratio[0]),
    .rddata            (rddata[0]),
    .rddata_valid      (rddata_valid[0]),
    .wrdata_credit     (credit[0]),
    .init_complete     (init_complete[0])
  );

  assign dfi0_init_complete = init_complete_pin[0];

  write_fifo u_write_fifo0 (
    .clk_dfi       (dfi_clk),
    .rst_dfi       (rst_dfi_sub[0]),
    .push          (push[0]),
    .push_data     (push_data[0]),
    .credit        (credit[0]),
    .drained       (fifo_drained[0]),
    .clk_phy       (phy_clk[0]),
    .rst_phy       (rst_phy_sub[0]),
    .pop           (wrfifo_pop[0]),
    .pop_data      (wrfifo_data[0]),
    .empty_pop     (empty_pop[0]),
    .clear_request (clear_request[0]),
    .clear_ack     (clear_ack[0]),
    .clear_ready   (clear_ready[0]),
    .test_en       (test_mode)
  );

  dfi_subchannel u_subchannel0 (
    .dfi_clk          (dfi_clk),
    .phy_clk          (phy_clk[0]),
    .ring_clk         (ring_clock),
    .rst_dfi_n        (rst_dfi_n),
    .rst_phy_n        (rst_phy_n0),
    .rst_ring_n       (rst_ring_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:4]),
    .scan_out         (partition_scan_out[0]),
    .dfi_address_p0   (address[0][0*CA_BITS +: CA_BITS]),
    .dfi_address_p1   (address[0][1*CA_BITS +: CA_BITS]),
    .dfi_address_p2   (address[0][2*CA_BITS +: CA_BITS]),
    .dfi_address_p3   (address[0][3*CA_BITS +: CA_BITS]),
    .dfi_cs_p0        (cs[0][0*RANKS +: RANKS]),
    .dfi_cs_p1        (cs[0][1*RANKS +: RANKS]),
    .dfi_cs_p2        (cs[0][2*RANKS +: RANKS]),
    .dfi_cs_p3        (cs[0][3*RANKS +: RANKS]),
    .dfi_wrdata_en_p0 (wrdata_en[0][0]),
    .dfi_wrdata_en_p1 (wrdata_en[0][1]),
    .dfi_wrdata_en_p2 (wrdata_en[0][2]),
    .dfi_wrdata_en_p3 (wrdata_en[0][3]),
    .dfi_rddata_en_p0 (rddata_en[0][0]),
    .dfi_rddata_en_p1 (rddata_en[0][1]),
    .dfi_rddata_en_p2 (rddata_en[0][2]),
    .dfi_rddata_en_p3 (rddata_en[0][3]),
    .dfi_wrdata_cs    (wrdata_cs[0]),
    .dfi_rddata_cs    (rddata_cs[0]),
    .dfi_rddata       (rddata[0]),
    .dfi_rddata_valid (rddata_valid[0]),
    .dfi_ratio_low    (ratio_low),
    .dfi_restart      (dfi_restart[0]),
    .dfi_ready        (dfi_ready[0]),
    .dfi_idle         (dfi_idle[0]),
    .phy_ca_s0        (phy0_ca_s0),
    .phy_ca_s1        (phy0_ca_s1),
    .phy_ca_s2        (phy0_ca_s2),
    .phy_ca_s3        (phy0_ca_s3),
    .phy_cs_s0        (phy0_cs_s0),
    .phy_cs_s1        (phy0_cs_s1),
    .phy_cs_s2        (phy0_cs_s2),
    .phy_cs_s3        (phy0_cs_s3),
    .phy_ca_par       (phy0_ca_par),
    .phy_wrdata       (phy0_wrdata),
    .phy_wrdata_en    (phy0_wrdata_en),
    .phy_wrdata_cs    (phy0_wrdata_cs),
    .phy_rddata_en    (phy0_rddata_en),
    .phy_rddata_cs    (phy0_rddata_cs),
    .phy_rddata       (phy0_rddata),
    .wrfifo_pop       (wrfifo_pop[0]),
    .wrfifo_data      (wrfifo_data[0]),
    .ring_in_valid    (segment_valid[0]),
    .ring_in_write    (segment_write),
    .ring_in_addr     (segment_addr),
    .ring_in_wdata    (segment_wdata),
    .ring_out_valid   (segment_out_valid[0]),
    .ring_out_rdata   (segment_out_rdata[0])
  );

  // --------------------------------------------------------------------------
  // Subchannel 1
  // --------------------------------------------------------------------------

  dfi_port_regs u_port_regs1 (
    .clk               (dfi_clk),
    .rst               (rst_dfi_sub[1]),
    .pin_address       ({dfi1_address_p3, dfi1_address_p2, dfi1_address_p1, dfi1_address_p0}),
    .pin_cs            ({dfi1_cs_p3, dfi1_cs_p2, dfi1_cs_p1, dfi1_cs_p0}),
    .pin_wrdata_en     ({dfi1_wrdata_en_p3, dfi1_wrdata_en_p2, dfi1_wrdata_en_p1, dfi1_wrdata_en_p0}),
    .pin_rddata_en     ({dfi1_rddata_en_p3, dfi1_rddata_en_p2, dfi1_rddata_en_p1, dfi1_rddata_en_p0}),
    .pin_wrdata_cs     (dfi1_wrdata_cs),
    .pin_rddata_cs     (dfi1_rddata_cs),
    .pin_wrdata        (dfi1_wrdata),
    .pin_init_start    (dfi1_init_start),
    .pin_freq_ratio    (dfi1_freq_ratio),
    .pin_rddata        (dfi1_rddata),
    .pin_rddata_valid  (dfi1_rddata_valid),
    .pin_wrdata_credit (dfi1_wrdata_credit),
    .pin_init_complete (init_complete_pin[1]),
    .address           (address[1]),
    .cs                (cs[1]),
    .wrdata_en         (wrdata_en[1]),
    .rddata_en         (rddata_en[1]),
    .wrdata_cs         (wrdata_cs[1]),
    .rddata_cs         (rddata_cs[1]),
    .push              (push[1]),
    .push_data         (push_data[1]),
    .init_start        (init_start[1]),
    .freq_ratio        (freq_ratio[1]),
    .rddata            (rddata[1]),
    .rddata_valid      (rddata_valid[1]),
    .wrdata_credit     (credit[1]),
    .init_complete     (init_complete[1])
  );

  assign dfi1_init_complete = init_complete_pin[1];

  write_fifo u_write_fifo1 (
    .clk_dfi       (dfi_clk),
    .rst_dfi       (rst_dfi_sub[1]),
    .push          (push[1]),
    .push_data     (push_data[1]),
    .credit        (credit[1]),
    .drained       (fifo_drained[1]),
    .clk_phy       (phy_clk[1]),
    .rst_phy       (rst_phy_sub[1]),
    .pop           (wrfifo_pop[1]),
    .pop_data      (wrfifo_data[1]),
    .empty_pop     (empty_pop[1]),
    .clear_request (clear_request[1]),
    .clear_ack     (clear_ack[1]),
    .clear_ready   (clear_ready[1]),
    .test_en       (test_mode)
  );

  dfi_subchannel u_subchannel1 (
    .dfi_clk          (dfi_clk),
    .phy_clk          (phy_clk[1]),
    .ring_clk         (ring_clock),
    .rst_dfi_n        (rst_dfi_n),
    .rst_phy_n        (rst_phy_n1),
    .rst_ring_n       (rst_ring_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:12]),
    .scan_out         (partition_scan_out[1]),
    .dfi_address_p0   (address[1][0*CA_BITS +: CA_BITS]),
    .dfi_address_p1   (address[1][1*CA_BITS +: CA_BITS]),
    .dfi_address_p2   (address[1][2*CA_BITS +: CA_BITS]),
    .dfi_address_p3   (address[1][3*CA_BITS +: CA_BITS]),
    .dfi_cs_p0        (cs[1][0*RANKS +: RANKS]),
    .dfi_cs_p1        (cs[1][1*RANKS +: RANKS]),
    .dfi_cs_p2        (cs[1][2*RANKS +: RANKS]),
    .dfi_cs_p3        (cs[1][3*RANKS +: RANKS]),
    .dfi_wrdata_en_p0 (wrdata_en[1][0]),
    .dfi_wrdata_en_p1 (wrdata_en[1][1]),
    .dfi_wrdata_en_p2 (wrdata_en[1][2]),
    .dfi_wrdata_en_p3 (wrdata_en[1][3]),
    .dfi_rddata_en_p0 (rddata_en[1][0]),
    .dfi_rddata_en_p1 (rddata_en[1][1]),
    .dfi_rddata_en_p2 (rddata_en[1][2]),
    .dfi_rddata_en_p3 (rddata_en[1][3]),
    .dfi_wrdata_cs    (wrdata_cs[1]),
    .dfi_rddata_cs    (rddata_cs[1]),
    .dfi_rddata       (rddata[1]),
    .dfi_rddata_valid (rddata_valid[1]),
    .dfi_ratio_low    (ratio_low),
    .dfi_restart      (dfi_restart[1]),
    .dfi_ready        (dfi_ready[1]),
    .dfi_idle         (dfi_idle[1]),
    .phy_ca_s0        (phy1_ca_s0),
    .phy_ca_s1        (phy1_ca_s1),
    .phy_ca_s2        (phy1_ca_s2),
    .phy_ca_s3        (phy1_ca_s3),
    .phy_cs_s0        (phy1_cs_s0),
    .phy_cs_s1        (phy1_cs_s1),
    .phy_cs_s2        (phy1_cs_s2),
    .phy_cs_s3        (phy1_cs_s3),
    .phy_ca_par       (phy1_ca_par),
    .phy_wrdata       (phy1_wrdata),
    .phy_wrdata_en    (phy1_wrdata_en),
    .phy_wrdata_cs    (phy1_wrdata_cs),
    .phy_rddata_en    (phy1_rddata_en),
    .phy_rddata_cs    (phy1_rddata_cs),
    .phy_rddata       (phy1_rddata),
    .wrfifo_pop       (wrfifo_pop[1]),
    .wrfifo_data      (wrfifo_data[1]),
    .ring_in_valid    (segment_valid[1]),
    .ring_in_write    (segment_write),
    .ring_in_addr     (segment_addr),
    .ring_in_wdata    (segment_wdata),
    .ring_out_valid   (segment_out_valid[1]),
    .ring_out_rdata   (segment_out_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Subchannel 2
  // --------------------------------------------------------------------------

  dfi_port_regs u_port_regs2 (
    .clk               (dfi_clk),
    .rst               (rst_dfi_sub[2]),
    .pin_address       ({dfi2_address_p3, dfi2_address_p2, dfi2_address_p1, dfi2_address_p0}),
    .pin_cs            ({dfi2_cs_p3, dfi2_cs_p2, dfi2_cs_p1, dfi2_cs_p0}),
    .pin_wrdata_en     ({dfi2_wrdata_en_p3, dfi2_wrdata_en_p2, dfi2_wrdata_en_p1, dfi2_wrdata_en_p0}),
    .pin_rddata_en     ({dfi2_rddata_en_p3, dfi2_rddata_en_p2, dfi2_rddata_en_p1, dfi2_rddata_en_p0}),
    .pin_wrdata_cs     (dfi2_wrdata_cs),
    .pin_rddata_cs     (dfi2_rddata_cs),
    .pin_wrdata        (dfi2_wrdata),
    .pin_init_start    (dfi2_init_start),
    .pin_freq_ratio    (dfi2_freq_ratio),
    .pin_rddata        (dfi2_rddata),
    .pin_rddata_valid  (dfi2_rddata_valid),
    .pin_wrdata_credit (dfi2_wrdata_credit),
    .pin_init_complete (init_complete_pin[2]),
    .address           (address[2]),
    .cs                (cs[2]),
    .wrdata_en         (wrdata_en[2]),
    .rddata_en         (rddata_en[2]),
    .wrdata_cs         (wrdata_cs[2]),
    .rddata_cs         (rddata_cs[2]),
    .push              (push[2]),
    .push_data         (push_data[2]),
    .init_start        (init_start[2]),
    .freq_ratio        (freq_ratio[2]),
    .rddata            (rddata[2]),
    .rddata_valid      (rddata_valid[2]),
    .wrdata_credit     (credit[2]),
    .init_complete     (init_complete[2])
  );

  assign dfi2_init_complete = init_complete_pin[2];

  write_fifo u_write_fifo2 (
    .clk_dfi       (dfi_clk),
    .rst_dfi       (rst_dfi_sub[2]),
    .push          (push[2]),
    .push_data     (push_data[2]),
    .credit        (credit[2]),
    .drained       (fifo_drained[2]),
    .clk_phy       (phy_clk[2]),
    .rst_phy       (rst_phy_sub[2]),
    .pop           (wrfifo_pop[2]),
    .pop_data      (wrfifo_data[2]),
    .empty_pop     (empty_pop[2]),
    .clear_request (clear_request[2]),
    .clear_ack     (clear_ack[2]),
    .clear_ready   (clear_ready[2]),
    .test_en       (test_mode)
  );

  dfi_subchannel u_subchannel2 (
    .dfi_clk          (dfi_clk),
    .phy_clk          (phy_clk[2]),
    .ring_clk         (ring_clock),
    .rst_dfi_n        (rst_dfi_n),
    .rst_phy_n        (rst_phy_n2),
    .rst_ring_n       (rst_ring_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:20]),
    .scan_out         (partition_scan_out[2]),
    .dfi_address_p0   (address[2][0*CA_BITS +: CA_BITS]),
    .dfi_address_p1   (address[2][1*CA_BITS +: CA_BITS]),
    .dfi_address_p2   (address[2][2*CA_BITS +: CA_BITS]),
    .dfi_address_p3   (address[2][3*CA_BITS +: CA_BITS]),
    .dfi_cs_p0        (cs[2][0*RANKS +: RANKS]),
    .dfi_cs_p1        (cs[2][1*RANKS +: RANKS]),
    .dfi_cs_p2        (cs[2][2*RANKS +: RANKS]),
    .dfi_cs_p3        (cs[2][3*RANKS +: RANKS]),
    .dfi_wrdata_en_p0 (wrdata_en[2][0]),
    .dfi_wrdata_en_p1 (wrdata_en[2][1]),
    .dfi_wrdata_en_p2 (wrdata_en[2][2]),
    .dfi_wrdata_en_p3 (wrdata_en[2][3]),
    .dfi_rddata_en_p0 (rddata_en[2][0]),
    .dfi_rddata_en_p1 (rddata_en[2][1]),
    .dfi_rddata_en_p2 (rddata_en[2][2]),
    .dfi_rddata_en_p3 (rddata_en[2][3]),
    .dfi_wrdata_cs    (wrdata_cs[2]),
    .dfi_rddata_cs    (rddata_cs[2]),
    .dfi_rddata       (rddata[2]),
    .dfi_rddata_valid (rddata_valid[2]),
    .dfi_ratio_low    (ratio_low),
    .dfi_restart      (dfi_restart[2]),
    .dfi_ready        (dfi_ready[2]),
    .dfi_idle         (dfi_idle[2]),
    .phy_ca_s0        (phy2_ca_s0),
    .phy_ca_s1        (phy2_ca_s1),
    .phy_ca_s2        (phy2_ca_s2),
    .phy_ca_s3        (phy2_ca_s3),
    .phy_cs_s0        (phy2_cs_s0),
    .phy_cs_s1        (phy2_cs_s1),
    .phy_cs_s2        (phy2_cs_s2),
    .phy_cs_s3        (phy2_cs_s3),
    .phy_ca_par       (phy2_ca_par),
    .phy_wrdata       (phy2_wrdata),
    .phy_wrdata_en    (phy2_wrdata_en),
    .phy_wrdata_cs    (phy2_wrdata_cs),
    .phy_rddata_en    (phy2_rddata_en),
    .phy_rddata_cs    (phy2_rddata_cs),
    .phy_rddata       (phy2_rddata),
    .wrfifo_pop       (wrfifo_pop[2]),
    .wrfifo_data      (wrfifo_data[2]),
    .ring_in_valid    (segment_valid[2]),
    .ring_in_write    (segment_write),
    .ring_in_addr     (segment_addr),
    .ring_in_wdata    (segment_wdata),
    .ring_out_valid   (segment_out_valid[2]),
    .ring_out_rdata   (segment_out_rdata[2])
  );

  // --------------------------------------------------------------------------
  // Subchannel 3
  // --------------------------------------------------------------------------

  dfi_port_regs u_port_regs3 (
    .clk               (dfi_clk),
    .rst               (rst_dfi_sub[3]),
    .pin_address       ({dfi3_address_p3, dfi3_address_p2, dfi3_address_p1, dfi3_address_p0}),
    .pin_cs            ({dfi3_cs_p3, dfi3_cs_p2, dfi3_cs_p1, dfi3_cs_p0}),
    .pin_wrdata_en     ({dfi3_wrdata_en_p3, dfi3_wrdata_en_p2, dfi3_wrdata_en_p1, dfi3_wrdata_en_p0}),
    .pin_rddata_en     ({dfi3_rddata_en_p3, dfi3_rddata_en_p2, dfi3_rddata_en_p1, dfi3_rddata_en_p0}),
    .pin_wrdata_cs     (dfi3_wrdata_cs),
    .pin_rddata_cs     (dfi3_rddata_cs),
    .pin_wrdata        (dfi3_wrdata),
    .pin_init_start    (dfi3_init_start),
    .pin_freq_ratio    (dfi3_freq_ratio),
    .pin_rddata        (dfi3_rddata),
    .pin_rddata_valid  (dfi3_rddata_valid),
    .pin_wrdata_credit (dfi3_wrdata_credit),
    .pin_init_complete (init_complete_pin[3]),
    .address           (address[3]),
    .cs                (cs[3]),
    .wrdata_en         (wrdata_en[3]),
    .rddata_en         (rddata_en[3]),
    .wrdata_cs         (wrdata_cs[3]),
    .rddata_cs         (rddata_cs[3]),
    .push              (push[3]),
    .push_data         (push_data[3]),
    .init_start        (init_start[3]),
    .freq_ratio        (freq_ratio[3]),
    .rddata            (rddata[3]),
    .rddata_valid      (rddata_valid[3]),
    .wrdata_credit     (credit[3]),
    .init_complete     (init_complete[3])
  );

  assign dfi3_init_complete = init_complete_pin[3];

  write_fifo u_write_fifo3 (
    .clk_dfi       (dfi_clk),
    .rst_dfi       (rst_dfi_sub[3]),
    .push          (push[3]),
    .push_data     (push_data[3]),
    .credit        (credit[3]),
    .drained       (fifo_drained[3]),
    .clk_phy       (phy_clk[3]),
    .rst_phy       (rst_phy_sub[3]),
    .pop           (wrfifo_pop[3]),
    .pop_data      (wrfifo_data[3]),
    .empty_pop     (empty_pop[3]),
    .clear_request (clear_request[3]),
    .clear_ack     (clear_ack[3]),
    .clear_ready   (clear_ready[3]),
    .test_en       (test_mode)
  );

  dfi_subchannel u_subchannel3 (
    .dfi_clk          (dfi_clk),
    .phy_clk          (phy_clk[3]),
    .ring_clk         (ring_clock),
    .rst_dfi_n        (rst_dfi_n),
    .rst_phy_n        (rst_phy_n3),
    .rst_ring_n       (rst_ring_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[35:28]),
    .scan_out         (partition_scan_out[3]),
    .dfi_address_p0   (address[3][0*CA_BITS +: CA_BITS]),
    .dfi_address_p1   (address[3][1*CA_BITS +: CA_BITS]),
    .dfi_address_p2   (address[3][2*CA_BITS +: CA_BITS]),
    .dfi_address_p3   (address[3][3*CA_BITS +: CA_BITS]),
    .dfi_cs_p0        (cs[3][0*RANKS +: RANKS]),
    .dfi_cs_p1        (cs[3][1*RANKS +: RANKS]),
    .dfi_cs_p2        (cs[3][2*RANKS +: RANKS]),
    .dfi_cs_p3        (cs[3][3*RANKS +: RANKS]),
    .dfi_wrdata_en_p0 (wrdata_en[3][0]),
    .dfi_wrdata_en_p1 (wrdata_en[3][1]),
    .dfi_wrdata_en_p2 (wrdata_en[3][2]),
    .dfi_wrdata_en_p3 (wrdata_en[3][3]),
    .dfi_rddata_en_p0 (rddata_en[3][0]),
    .dfi_rddata_en_p1 (rddata_en[3][1]),
    .dfi_rddata_en_p2 (rddata_en[3][2]),
    .dfi_rddata_en_p3 (rddata_en[3][3]),
    .dfi_wrdata_cs    (wrdata_cs[3]),
    .dfi_rddata_cs    (rddata_cs[3]),
    .dfi_rddata       (rddata[3]),
    .dfi_rddata_valid (rddata_valid[3]),
    .dfi_ratio_low    (ratio_low),
    .dfi_restart      (dfi_restart[3]),
    .dfi_ready        (dfi_ready[3]),
    .dfi_idle         (dfi_idle[3]),
    .phy_ca_s0        (phy3_ca_s0),
    .phy_ca_s1        (phy3_ca_s1),
    .phy_ca_s2        (phy3_ca_s2),
    .phy_ca_s3        (phy3_ca_s3),
    .phy_cs_s0        (phy3_cs_s0),
    .phy_cs_s1        (phy3_cs_s1),
    .phy_cs_s2        (phy3_cs_s2),
    .phy_cs_s3        (phy3_cs_s3),
    .phy_ca_par       (phy3_ca_par),
    .phy_wrdata       (phy3_wrdata),
    .phy_wrdata_en    (phy3_wrdata_en),
    .phy_wrdata_cs    (phy3_wrdata_cs),
    .phy_rddata_en    (phy3_rddata_en),
    .phy_rddata_cs    (phy3_rddata_cs),
    .phy_rddata       (phy3_rddata),
    .wrfifo_pop       (wrfifo_pop[3]),
    .wrfifo_data      (wrfifo_data[3]),
    .ring_in_valid    (segment_valid[3]),
    .ring_in_write    (segment_write),
    .ring_in_addr     (segment_addr),
    .ring_in_wdata    (segment_wdata),
    .ring_out_valid   (segment_out_valid[3]),
    .ring_out_rdata   (segment_out_rdata[3])
  );

endmodule
