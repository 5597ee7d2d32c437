// ============================================================================
// dfi_subchannel.sv : one DFI subchannel partition
// ============================================================================

module dfi_subchannel
  import dfi_pkg::*;
#(
  parameter int RD_FIFO_DEPTH = 6
) (
  // clocks and resets
  input  logic                      dfi_clk,
  input  logic                      phy_clk,
  input  logic                      ring_clk,
  input  logic                      rst_dfi_n,
  input  logic                      rst_phy_n,
  input  logic                      rst_ring_n,

  // test
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                scan_out,

  // DFI commands and enables
  input  logic [CA_BITS-1:0]        dfi_address_p0,
  input  logic [CA_BITS-1:0]        dfi_address_p1,
  input  logic [CA_BITS-1:0]        dfi_address_p2,
  input  logic [CA_BITS-1:0]        dfi_address_p3,
  input  logic [RANKS-1:0]          dfi_cs_p0,
  input  logic [RANKS-1:0]          dfi_cs_p1,
  input  logic [RANKS-1:0]          dfi_cs_p2,
  input  logic [RANKS-1:0]          dfi_cs_p3,
  input  logic                      dfi_wrdata_en_p0,
  input  logic                      dfi_wrdata_en_p1,
  input  logic                      dfi_wrdata_en_p2,
  input  logic                      dfi_wrdata_en_p3,
  input  logic                      dfi_rddata_en_p0,
  input  logic                      dfi_rddata_en_p1,
  input  logic                      dfi_rddata_en_p2,
  input  logic                      dfi_rddata_en_p3,
  input  logic [RANKS-1:0]          dfi_wrdata_cs,
  input  logic [RANKS-1:0]          dfi_rddata_cs,

  // DFI read data
  output logic [WORD_BITS-1:0]      dfi_rddata,
  output logic [PHASES-1:0]         dfi_rddata_valid,

  // DFI control
  input  logic                      dfi_ratio_low,
  input  logic                      dfi_restart,
  output logic                      dfi_ready,
  output logic                      dfi_idle,

  // PHY commands
  output logic [CA_BITS-1:0]        phy_ca_s0,
  output logic [CA_BITS-1:0]        phy_ca_s1,
  output logic [CA_BITS-1:0]        phy_ca_s2,
  output logic [CA_BITS-1:0]        phy_ca_s3,
  output logic [RANKS-1:0]          phy_cs_s0,
  output logic [RANKS-1:0]          phy_cs_s1,
  output logic [RANKS-1:0]          phy_cs_s2,
  output logic [RANKS-1:0]          phy_cs_s3,
  output logic [PHASES-1:0]         phy_ca_par,

  // PHY write and read data
  output logic [WORD_BITS-1:0]      phy_wrdata,
  output logic [LANES*BEATS-1:0]    phy_wrdata_en,
  output logic [RANKS-1:0]          phy_wrdata_cs,
  output logic [PHASES-1:0]         phy_rddata_en,
  output logic [RANKS-1:0]          phy_rddata_cs,
  input  logic [WORD_BITS-1:0]      phy_rddata,

  // write FIFO
  output logic                      wrfifo_pop,
  input  logic [WORD_BITS-1:0]      wrfifo_data,

  // ring
  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic [7:0]                ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_wdata,
  output logic                      ring_out_valid,
  output logic [RING_DATA_BITS-1:0] ring_out_rdata
);

  localparam int OFFSET_FIELD = LANES * OFFSET_BITS;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A reset of either end of the DFI to PHY path resets both domains, each
  // through its own synchronizer. In test mode the raw resets drive the
  // registers directly, because the synchronizers are not on a scan chain.
  logic rst_path_n;
  logic rst_dfi;
  logic rst_phy;
  logic rst_ring;

  assign rst_path_n = rst_dfi_n & rst_phy_n;

  reset_sync u_rst_dfi (
    .clk      (dfi_clk),
    .rst_n_in (rst_path_n),
    .rst      (rst_dfi)
  );

  reset_sync u_rst_phy (
    .clk      (phy_clk),
    .rst_n_in (rst_path_n),
    .rst      (rst_phy)
  );

  reset_sync u_rst_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_ring_n),
    .rst      (rst_ring)
  );

  // ==========================================================================
  // Command register (edge 2, dfi_clk)
  // ==========================================================================
  logic [PHASES-1:0][CA_BITS-1:0] command_address;
  logic [PHASES-1:0][RANKS-1:0]   command_cs;
  logic [PHASES-1:0]              command_wrdata_en;
  logic [PHASES-1:0]              command_rddata_en;
  logic [RANKS-1:0]               command_wrdata_cs;
  logic [RANKS-1:0]               command_rddata_cs;
  logic                           command_active;

  always_ff @(posedge dfi_clk) begin
    if (rst_dfi || !dfi_ready) begin
      command_address   <= '0;
      command_cs        <= '0;
      command_wrdata_en <= '0;
      command_rddata_en <= '0;
      command_wrdata_cs <= '0;
      command_rddata_cs <= '0;
    end else begin
      command_address   <= {dfi_address_p3, dfi_address_p2, dfi_address_p1, dfi_address_p0};
      command_cs        <= {dfi_cs_p3, dfi_cs_p2, dfi_cs_p1, dfi_cs_p0};
      command_wrdata_en <= {dfi_wrdata_en_p3, dfi_wrdata_en_p2, dfi_wrdata_en_p1, dfi_wrdata_en_p0};
      command_rddata_en <= {dfi_rddata_en_p3, dfi_rddata_en_p2, dfi_rddata_en_p1, dfi_rddata_en_p0};
      command_wrdata_cs <= dfi_wrdata_cs;
      command_rddata_cs <= dfi_rddata_cs;
    end
  end

  assign command_active = (|command_cs) | (|command_wrdata_en) | (|command_rddata_en);

  // ==========================================================================
  // Command crossing (edges 3 to 5)
  // ==========================================================================
  logic [PHASES-1:0][CA_BITS-1:0] cross_address;
  logic [PHASES-1:0][RANKS-1:0]   cross_cs;
  logic [PHASES-1:0]              cross_wrdata_en;
  logic [PHASES-1:0]              cross_rddata_en;
  logic [RANKS-1:0]               cross_wrdata_cs;
  logic [RANKS-1:0]               cross_rddata_cs;
  logic                           crossing_running;
  logic                           crossing_busy_dfi;
  logic                           crossing_empty;
  logic                           crossing_slip;

  cmd_crossing u_cmd_crossing (
    .clk_dfi       (dfi_clk),
    .rst_dfi       (rst_dfi),
    .restart       (dfi_restart),
    .address_in    (command_address),
    .cs_in         (command_cs),
    .wrdata_en_in  (command_wrdata_en),
    .rddata_en_in  (command_rddata_en),
    .wrdata_cs_in  (command_wrdata_cs),
    .rddata_cs_in  (command_rddata_cs),
    .running       (crossing_running),
    .busy_dfi      (crossing_busy_dfi),
    .clk_phy       (phy_clk),
    .rst_phy       (rst_phy),
    .address_out   (cross_address),
    .cs_out        (cross_cs),
    .wrdata_en_out (cross_wrdata_en),
    .rddata_en_out (cross_rddata_en),
    .wrdata_cs_out (cross_wrdata_cs),
    .rddata_cs_out (cross_rddata_cs),
    .empty         (crossing_empty),
    .slip          (crossing_slip),
    .scan_en       (scan_en)
  );

  // ==========================================================================
  // Ratio (phy_clk)
  // ==========================================================================
  logic ratio_low;

  sync_cell #(.WIDTH(1)) u_ratio_sync (
    .clk (phy_clk),
    .rst (rst_phy),
    .d   (dfi_ratio_low),
    .q   (ratio_low)
  );

  // ==========================================================================
  // CA slots (edges 6 to 9)
  // ==========================================================================
  logic [PHASES-1:0][CA_BITS-1:0] slot_ca;
  logic [PHASES-1:0][RANKS-1:0]   slot_cs;
  logic                           mapper_busy;

  ca_slot_mapper u_slot_mapper (
    .clk        (phy_clk),
    .rst        (rst_phy),
    .ratio_low  (ratio_low),
    .address_in (cross_address),
    .cs_in      (cross_cs),
    .ca_out     (slot_ca),
    .cs_out     (slot_cs),
    .parity_out (phy_ca_par),
    .busy       (mapper_busy)
  );

  assign {phy_ca_s3, phy_ca_s2, phy_ca_s1, phy_ca_s0} = slot_ca;
  assign {phy_cs_s3, phy_cs_s2, phy_cs_s1, phy_cs_s0} = slot_cs;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================
  logic [DELAY_BITS-1:0]   wr_delay_r0;
  logic [DELAY_BITS-1:0]   wr_delay_r1;
  logic [DELAY_BITS-1:0]   rd_delay_r0;
  logic [DELAY_BITS-1:0]   rd_delay_r1;
  logic [OFFSET_FIELD-1:0] wr_offset_r0;
  logic [OFFSET_FIELD-1:0] wr_offset_r1;
  logic [OFFSET_FIELD-1:0] rd_offset_r0;
  logic [OFFSET_FIELD-1:0] rd_offset_r1;
  logic                    cfg_apply;
  logic                    cfg_loaded;
  logic                    phy_busy;
  logic                    phy_quiet;
  logic                    double_pop;
  logic                    rdfifo_overflow;

  ring_segment u_ring_segment (
    .ring_clk        (ring_clk),
    .rst_ring        (rst_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_addr    (ring_in_addr),
    .ring_in_wdata   (ring_in_wdata),
    .ring_out_valid  (ring_out_valid),
    .ring_out_rdata  (ring_out_rdata),
    .clk_phy         (phy_clk),
    .rst_phy         (rst_phy),
    .phy_quiet       (phy_quiet),
    .double_pop      (double_pop),
    .crossing_slip   (crossing_slip),
    .rdfifo_overflow (rdfifo_overflow),
    .wr_delay_r0     (wr_delay_r0),
    .wr_delay_r1     (wr_delay_r1),
    .rd_delay_r0     (rd_delay_r0),
    .rd_delay_r1     (rd_delay_r1),
    .wr_offset_r0    (wr_offset_r0),
    .wr_offset_r1    (wr_offset_r1),
    .rd_offset_r0    (rd_offset_r0),
    .rd_offset_r1    (rd_offset_r1),
    .cfg_apply       (cfg_apply),
    .cfg_loaded      (cfg_loaded),
    .scan_en         (scan_en)
  );

  // ==========================================================================
  // Delay pipes (output edge 6 at delay 0)
  // ==========================================================================
  logic [PHASES-1:0] wr_in0;
  logic [PHASES-1:0] wr_in1;
  logic [PHASES-1:0] rd_in0;
  logic [PHASES-1:0] rd_in1;
  logic [PHASES-1:0] wr_next0;
  logic [PHASES-1:0] wr_next1;
  logic [PHASES-1:0] wr_out0;
  logic [PHASES-1:0] wr_out1;
  logic [PHASES-1:0] rd_out0;
  logic [PHASES-1:0] rd_out1;
  logic              wr_busy0;
  logic              wr_busy1;
  logic              rd_busy0;
  logic              rd_busy1;

  assign wr_in0 = cross_wrdata_en & {PHASES{cross_wrdata_cs[0]}};
  assign wr_in1 = cross_wrdata_en & {PHASES{cross_wrdata_cs[1]}};
  assign rd_in0 = cross_rddata_en & {PHASES{cross_rddata_cs[0]}};
  assign rd_in1 = cross_rddata_en & {PHASES{cross_rddata_cs[1]}};

  delay_pipe u_wr_pipe0 (
    .clk     (phy_clk),
    .rst     (rst_phy),
    .scan_en (scan_en),
    .delay   (wr_delay_r0),
    .clear   (cfg_apply),
    .en_in   (wr_in0),
    .en_next (wr_next0),
    .en_out  (wr_out0),
    .busy    (wr_busy0)
  );

  delay_pipe u_wr_pipe1 (
    .clk     (phy_clk),
    .rst     (rst_phy),
    .scan_en (scan_en),
    .delay   (wr_delay_r1),
    .clear   (cfg_apply),
    .en_in   (wr_in1),
    .en_next (wr_next1),
    .en_out  (wr_out1),
    .busy    (wr_busy1)
  );

  // the read pipes' early outputs are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  delay_pipe u_rd_pipe0 (
    .clk     (phy_clk),
    .rst     (rst_phy),
    .scan_en (scan_en),
    .delay   (rd_delay_r0),
    .clear   (cfg_apply),
    .en_in   (rd_in0),
    .en_next (),
    .en_out  (rd_out0),
    .busy    (rd_busy0)
  );

  delay_pipe u_rd_pipe1 (
    .clk     (phy_clk),
    .rst     (rst_phy),
    .scan_en (scan_en),
    .delay   (rd_delay_r1),
    .clear   (cfg_apply),
    .en_in   (rd_in1),
    .en_next (),
    .en_out  (rd_out1),
    .busy    (rd_busy1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Write FIFO pop (edge 6) and write shifter input (edge 7)
  // ==========================================================================
  // The pop register is loaded from the pipes' tap selection, so it is set
  // in the same cycle as the pipe outputs.
  logic [PHASES-1:0] shift_en;
  logic              shift_rank;
  logic              shifter_busy;

  always_ff @(posedge phy_clk) begin
    if (rst_phy) begin
      wrfifo_pop <= 1'b0;
      double_pop <= 1'b0;
      shift_en   <= '0;
      shift_rank <= 1'b0;
    end else begin
      wrfifo_pop <= (|wr_next0) | (|wr_next1);
      double_pop <= (|wr_next0) & (|wr_next1);
      shift_en   <= wr_out0 | wr_out1;
      shift_rank <= |wr_out1;
    end
  end

  write_shifter u_write_shifter (
    .clk           (phy_clk),
    .rst           (rst_phy),
    .ratio_low     (ratio_low),
    .scan_en       (scan_en),
    .fifo_data     (wrfifo_data),
    .en_in         (shift_en),
    .rank_in       (shift_rank),
    .offset_r0     (wr_offset_r0),
    .offset_r1     (wr_offset_r1),
    .phy_wrdata    (phy_wrdata),
    .phy_wrdata_en (phy_wrdata_en),
    .phy_wrdata_cs (phy_wrdata_cs),
    .busy          (shifter_busy)
  );

  // ==========================================================================
  // Read window (edges 7 to 9)
  // ==========================================================================
  logic [PHASES-1:0] window_en7;
  logic [PHASES-1:0] window_en8;
  logic [RANKS-1:0]  window_cs7;
  logic [RANKS-1:0]  window_cs8;
  logic              aligner_busy;
  logic              aligner_empty;

  always_ff @(posedge phy_clk) begin
    if (rst_phy) begin
      window_en7    <= '0;
      window_cs7    <= '0;
      window_en8    <= '0;
      window_cs8    <= '0;
      phy_rddata_en <= '0;
      phy_rddata_cs <= '0;
    end else begin
      window_en7    <= rd_out0 | rd_out1;
      window_cs7    <= {|rd_out1, |rd_out0};
      window_en8    <= window_en7;
      window_cs8    <= window_cs7;
      phy_rddata_en <= window_en8;
      phy_rddata_cs <= window_cs8;
    end
  end

  read_aligner #(
    .RD_FIFO_DEPTH (RD_FIFO_DEPTH)
  ) u_read_aligner (
    .clk_phy          (phy_clk),
    .rst_phy          (rst_phy),
    .clk_dfi          (dfi_clk),
    .rst_dfi          (rst_dfi),
    .ratio_low        (ratio_low),
    .scan_en          (scan_en),
    .phy_rddata       (phy_rddata),
    .win_en           (phy_rddata_en),
    .win_rank         (phy_rddata_cs[1]),
    .offset_r0        (rd_offset_r0),
    .offset_r1        (rd_offset_r1),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .busy_phy         (aligner_busy),
    .empty_dfi        (aligner_empty),
    .overflow         (rdfifo_overflow)
  );

  // ==========================================================================
  // PHY activity
  // ==========================================================================
  logic phy_busy_q;

  assign phy_busy = ~crossing_empty | mapper_busy
                  | wr_busy0 | wr_busy1 | rd_busy0 | rd_busy1
                  | wrfifo_pop | (|shift_en) | shifter_busy
                  | (|window_en7) | (|window_en8) | (|phy_rddata_en) | aligner_busy;

  assign phy_quiet = ~phy_busy;

  always_ff @(posedge phy_clk) begin
    if (rst_phy) begin
      phy_busy_q <= 1'b0;
    end else begin
      phy_busy_q <= phy_busy;
    end
  end

  // ==========================================================================
  // Ready and idle (dfi_clk)
  // ==========================================================================
  // The ring domain is left out of ready on purpose. A ring reset alone keeps
  // the data path running, and a fall of ready would hand the controller a
  // fresh set of write credits while the FIFO still holds words. A PHY-side
  // reset already waits for the reload through cfg_loaded.
  logic cfg_loaded_dfi;
  logic phy_busy_dfi;

  sync_cell #(.WIDTH(2)) u_status_sync (
    .clk (dfi_clk),
    .rst (rst_dfi),
    .d   ({phy_busy_q, cfg_loaded}),
    .q   ({phy_busy_dfi, cfg_loaded_dfi})
  );

  always_ff @(posedge dfi_clk) begin
    if (rst_dfi) begin
      dfi_ready <= 1'b0;
      dfi_idle  <= 1'b1;
    end else begin
      dfi_ready <= cfg_loaded_dfi & crossing_running;
      dfi_idle  <= ~command_active & ~crossing_busy_dfi & ~phy_busy_dfi & aligner_empty;
    end
  end

endmodule
