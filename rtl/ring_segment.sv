// ============================================================================
// ring_segment.sv : partition configuration and status registers
// ============================================================================

module ring_segment
  import dfi_pkg::*;
(
  // ring side
  input  logic                          ring_clk,
  input  logic                          rst_ring,
  input  logic                          ring_in_valid,
  input  logic                          ring_in_write,
  input  logic [7:0]                    ring_in_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_BITS-1:0]     ring_in_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          ring_out_valid,
  output logic [RING_DATA_BITS-1:0]     ring_out_rdata,

  // PHY side
  input  logic                          clk_phy,
  input  logic                          rst_phy,
  input  logic                          phy_quiet,
  input  logic                          double_pop,
  input  logic                          crossing_slip,
  input  logic                          rdfifo_overflow,
  output logic [DELAY_BITS-1:0]         wr_delay_r0,
  output logic [DELAY_BITS-1:0]         wr_delay_r1,
  output logic [DELAY_BITS-1:0]         rd_delay_r0,
  output logic [DELAY_BITS-1:0]         rd_delay_r1,
  output logic [LANES*OFFSET_BITS-1:0]  wr_offset_r0,
  output logic [LANES*OFFSET_BITS-1:0]  wr_offset_r1,
  output logic [LANES*OFFSET_BITS-1:0]  rd_offset_r0,
  output logic [LANES*OFFSET_BITS-1:0]  rd_offset_r1,
  output logic                          cfg_apply,
  output logic                          cfg_loaded,

  // test
  input  logic                          scan_en
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int OFFSET_FIELD    = LANES * OFFSET_BITS;
  localparam int CFG_BITS        = 4 * DELAY_BITS + 4 * OFFSET_FIELD;
  localparam int STATUS_BITS     = 3;
  localparam int RESPONSE_STAGES = SEG_LATENCY - 1;

  // ==========================================================================
  // Request register (ring_clk)
  // ==========================================================================
  logic                      request_valid;
  logic                      request_write;
  logic [7:0]                request_addr;
  logic [OFFSET_FIELD-1:0]   request_wdata;
  logic                      request_clk;

  clock_gate u_gate_request (
    .clk     (ring_clk),
    .en      (ring_in_valid),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (request_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (rst_ring) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= ring_in_valid;
      request_write <= ring_in_write;
    end
  end

  always_ff @(posedge request_clk) begin
    if (rst_ring) begin
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_addr  <= ring_in_addr;
      request_wdata <= ring_in_wdata[OFFSET_FIELD-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  logic write_strobe;
  logic write_wr_delay;
  logic write_rd_delay;
  logic write_wr_offset_r0;
  logic write_wr_offset_r1;
  logic write_rd_offset_r0;
  logic write_rd_offset_r1;
  logic write_update;
  logic write_status;

  assign write_strobe       = request_valid & request_write;
  assign write_wr_delay     = write_strobe & (request_addr == REG_WR_DELAY);
  assign write_rd_delay     = write_strobe & (request_addr == REG_RD_DELAY);
  assign write_wr_offset_r0 = write_strobe & (request_addr == REG_WR_OFFSET_R0);
  assign write_wr_offset_r1 = write_strobe & (request_addr == REG_WR_OFFSET_R1);
  assign write_rd_offset_r0 = write_strobe & (request_addr == REG_RD_OFFSET_R0);
  assign write_rd_offset_r1 = write_strobe & (request_addr == REG_RD_OFFSET_R1);
  assign write_update       = write_strobe & (request_addr == REG_UPDATE);
  assign write_status       = write_strobe & (request_addr == REG_STATUS);

  // ==========================================================================
  // Shadow registers (ring_clk)
  // ==========================================================================
  logic [1:0][DELAY_BITS-1:0] shadow_wr_delay;
  logic [1:0][DELAY_BITS-1:0] shadow_rd_delay;
  logic [OFFSET_FIELD-1:0]    shadow_wr_offset_r0;
  logic [OFFSET_FIELD-1:0]    shadow_wr_offset_r1;
  logic [OFFSET_FIELD-1:0]    shadow_rd_offset_r0;
  logic [OFFSET_FIELD-1:0]    shadow_rd_offset_r1;
  logic [5:0]                 shadow_clk;

  clock_gate u_gate_wr_delay (
    .clk     (ring_clk),
    .en      (write_wr_delay),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (shadow_clk[0])
  );

  clock_gate u_gate_rd_delay (
    .clk     (ring_clk),
    .en      (write_rd_delay),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (shadow_clk[1])
  );

  clock_gate u_gate_wr_offset_r0 (
    .clk     (ring_clk),
    .en      (write_wr_offset_r0),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (shadow_clk[2])
  );

  clock_gate u_gate_wr_offset_r1 (
    .clk     (ring_clk),
    .en      (write_wr_offset_r1),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (shadow_clk[3])
  );

  clock_gate u_gate_rd_offset_r0 (
    .clk     (ring_clk),
    .en      (write_rd_offset_r0),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (shadow_clk[4])
  );

  clock_gate u_gate_rd_offset_r1 (
    .clk     (ring_clk),
    .en      (write_rd_offset_r1),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (shadow_clk[5])
  );

  always_ff @(posedge shadow_clk[0]) begin
    if (rst_ring) begin
      shadow_wr_delay <= '0;
    end else begin
      shadow_wr_delay <= {request_wdata[8 +: DELAY_BITS], request_wdata[0 +: DELAY_BITS]};
    end
  end

  always_ff @(posedge shadow_clk[1]) begin
    if (rst_ring) begin
      shadow_rd_delay <= '0;
    end else begin
      shadow_rd_delay <= {request_wdata[8 +: DELAY_BITS], request_wdata[0 +: DELAY_BITS]};
    end
  end

  always_ff @(posedge shadow_clk[2]) begin
    if (rst_ring) begin
      shadow_wr_offset_r0 <= '0;
    end else begin
      shadow_wr_offset_r0 <= request_wdata;
    end
  end

  always_ff @(posedge shadow_clk[3]) begin
    if (rst_ring) begin
      shadow_wr_offset_r1 <= '0;
    end else begin
      shadow_wr_offset_r1 <= request_wdata;
    end
  end

  always_ff @(posedge shadow_clk[4]) begin
    if (rst_ring) begin
      shadow_rd_offset_r0 <= '0;
    end else begin
      shadow_rd_offset_r0 <= request_wdata;
    end
  end

  always_ff @(posedge shadow_clk[5]) begin
    if (rst_ring) begin
      shadow_rd_offset_r1 <= '0;
    end else begin
      shadow_rd_offset_r1 <= request_wdata;
    end
  end

  // ==========================================================================
  // Update handshake
  // ==========================================================================
  // Each transfer takes a snapshot of the shadow registers, which stays
  // unchanged until the PHY side has taken it, and then runs a four-phase
  // handshake. Transfers start on a write of UPDATE.apply and while the PHY
  // side asks for a reload after one of its resets.
  logic [CFG_BITS-1:0] shadow_cfg;
  logic [CFG_BITS-1:0] transfer_cfg;
  logic                transfer_clk;
  logic                transfer_start;
  logic                transfer_req;
  logic                transfer_ack;
  logic                transfer_ack_ring;
  logic                apply_wait;
  logic                pending;
  logic                phy_armed;
  logic                phy_armed_ring;
  logic                reload_request;
  logic                reload_ring;
  logic                unloaded_ring;

  assign shadow_cfg = {shadow_rd_offset_r1, shadow_rd_offset_r0,
                       shadow_wr_offset_r1, shadow_wr_offset_r0,
                       shadow_rd_delay, shadow_wr_delay};

  assign transfer_start = (apply_wait | reload_ring) & ~transfer_req & ~transfer_ack_ring;
  assign pending        = apply_wait | transfer_req | transfer_ack_ring | unloaded_ring;

  // A ring reset keeps a request up until the PHY side has answered it, so
  // a transfer that has taken its copy still completes. The request is
  // dropped at once only while the PHY side is in reset or has not yet
  // seen the request low since, which also clears it at power-up.
  always_ff @(posedge ring_clk) begin
    if (rst_ring) begin
      apply_wait   <= 1'b0;
      transfer_req <= transfer_req & ~transfer_ack_ring & phy_armed_ring;
    end else begin
      apply_wait <= (write_update & request_wdata[0]) | (apply_wait & ~transfer_start);
      if (transfer_start) begin
        transfer_req <= 1'b1;
      end else if (transfer_ack_ring) begin
        transfer_req <= 1'b0;
      end
    end
  end

  // The transfer copy is cleared by a ring reset only once no request is
  // out, and so one ring cycle after the request drops. The PHY side may
  // still sample the old request for up to three of its cycles, and it must
  // then find the copy unchanged.
  clock_gate u_gate_transfer (
    .clk     (ring_clk),
    .en      (transfer_start),
    .test_en (scan_en),
    .rst     (rst_ring),
    .gclk    (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (rst_ring) begin
      if (!transfer_req) begin
        transfer_cfg <= '0;
      end
    end else begin
      transfer_cfg <= shadow_cfg;
    end
  end

  // ==========================================================================
  // Status clear handshake
  // ==========================================================================
  logic [STATUS_BITS-1:0] clear_write;
  logic [STATUS_BITS-1:0] clear_wait;
  logic [STATUS_BITS-1:0] clear_sent;
  logic                   clear_start;
  logic                   clear_busy;
  logic                   clear_req;
  logic                   clear_ack;
  logic                   clear_ack_ring;

  assign clear_write = write_status ? request_wdata[STATUS_BITS-1:0] : '0;
  assign clear_busy  = clear_req | clear_ack_ring;
  assign clear_start = (|clear_wait) & ~clear_busy;

  // held through a ring reset like the transfer request
  always_ff @(posedge ring_clk) begin
    if (rst_ring) begin
      clear_wait <= '0;
      clear_req  <= clear_req & ~clear_ack_ring & phy_armed_ring;
    end else begin
      clear_wait <= clear_write | (clear_start ? '0 : clear_wait);
      if (clear_start) begin
        clear_req <= 1'b1;
      end else if (clear_ack_ring) begin
        clear_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst_ring) begin
      if (!clear_req) begin
        clear_sent <= '0;
      end
    end else if (clear_start) begin
      clear_sent <= clear_wait;
    end
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_ring;
  logic                   transfer_req_phy;
  logic                   clear_req_phy;
  logic                   request_valid_phy;
  logic                   unloaded;

  // The constant bit marks when the other two have passed the full depth
  // since the PHY-side reset.
  sync_cell #(.WIDTH(3)) u_request_sync (
    .clk (clk_phy),
    .rst (rst_phy),
    .d   ({1'b1, clear_req, transfer_req}),
    .q   ({request_valid_phy, clear_req_phy, transfer_req_phy})
  );

  // Not reset by the ring reset, which must still see the answers
  sync_cell #(.WIDTH(5)) u_ack_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   ({phy_armed, unloaded, reload_request, clear_ack, transfer_ack}),
    .q   ({phy_armed_ring, unloaded_ring, reload_ring, clear_ack_ring, transfer_ack_ring})
  );

  sync_cell #(.WIDTH(STATUS_BITS)) u_status_sync (
    .clk (ring_clk),
    .rst (rst_ring),
    .d   (status),
    .q   (status_ring)
  );

  // ==========================================================================
  // PHY side (clk_phy)
  // ==========================================================================
  // After a PHY-side reset a request that is already up may be one that
  // was taken before the reset. It is answered without a load, and only a
  // request raised after the PHY side has seen the request low is taken.
  // Each PHY-side reset therefore gets exactly one reload.
  logic                take;
  logic                discard;
  logic                clear_take;
  logic                working_clk;
  logic [CFG_BITS-1:0] working_cfg;

  assign take       = phy_armed & transfer_req_phy & ~transfer_ack & phy_quiet;
  assign discard    = ~phy_armed & request_valid_phy & transfer_req_phy & ~transfer_ack;
  assign clear_take = clear_req_phy & ~clear_ack;
  assign unloaded   = ~cfg_loaded;

  always_ff @(posedge clk_phy) begin
    if (rst_phy) begin
      transfer_ack   <= 1'b0;
      cfg_loaded     <= 1'b0;
      cfg_apply      <= 1'b0;
      phy_armed      <= 1'b0;
      reload_request <= 1'b0;
    end else begin
      if (take || discard) begin
        transfer_ack <= 1'b1;
      end else if (!transfer_req_phy) begin
        transfer_ack <= 1'b0;
      end
      if (take) begin
        cfg_loaded <= 1'b1;
      end
      if (request_valid_phy && !transfer_req_phy) begin
        phy_armed <= 1'b1;
      end
      reload_request <= phy_armed & ~cfg_loaded & ~take;
      cfg_apply      <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Working copy
  // --------------------------------------------------------------------------
  clock_gate u_gate_working (
    .clk     (clk_phy),
    .en      (take),
    .test_en (scan_en),
    .rst     (rst_phy),
    .gclk    (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (rst_phy) begin
      working_cfg <= '0;
    end else begin
      working_cfg <= transfer_cfg;
    end
  end

  assign {rd_offset_r1, rd_offset_r0, wr_offset_r1, wr_offset_r0,
          rd_delay_r1, rd_delay_r0, wr_delay_r1, wr_delay_r0} = working_cfg;

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------
  logic [STATUS_BITS-1:0] events;

  assign events = {rdfifo_overflow, crossing_slip, double_pop};

  always_ff @(posedge clk_phy) begin
    if (rst_phy) begin
      status    <= '0;
      clear_ack <= 1'b0;
    end else begin
      if (clear_take) begin
        status    <= (status & ~clear_sent) | events;
        clear_ack <= 1'b1;
      end else begin
        status <= status | events;
        if (!clear_req_phy) begin
          clear_ack <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read data and response (ring_clk)
  // ==========================================================================
  // Bits on their way to being cleared read 0 until the clear handshake has
  // closed, so a read right after a write 1 to clear shows the cleared value.
  logic [STATUS_BITS-1:0]    status_view;
  logic [OFFSET_FIELD-1:0]   read_value;

  assign status_view = status_ring & ~(clear_wait | (clear_busy ? clear_sent : '0));

  always_comb begin
    read_value = '0;
    case (request_addr)
      REG_WR_DELAY: begin
        read_value[0 +: DELAY_BITS] = shadow_wr_delay[0];
        read_value[8 +: DELAY_BITS] = shadow_wr_delay[1];
      end
      REG_RD_DELAY: begin
        read_value[0 +: DELAY_BITS] = shadow_rd_delay[0];
        read_value[8 +: DELAY_BITS] = shadow_rd_delay[1];
      end
      REG_WR_OFFSET_R0: begin
        read_value = shadow_wr_offset_r0;
      end
      REG_WR_OFFSET_R1: begin
        read_value = shadow_wr_offset_r1;
      end
      REG_RD_OFFSET_R0: begin
        read_value = shadow_rd_offset_r0;
      end
      REG_RD_OFFSET_R1: begin
        read_value = shadow_rd_offset_r1;
      end
      REG_UPDATE: begin
        read_value[0] = pending;
      end
      REG_STATUS: begin
        read_value[STATUS_BITS-1:0] = status_view;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Only the ID flag and the low field bits are registered, because every
  // other bit of a response is either 0 or a bit of the ID constant.
  logic                                         read_id;
  logic [RESPONSE_STAGES-1:0]                   response_valid;
  logic [RESPONSE_STAGES-1:0]                   response_id;
  logic [RESPONSE_STAGES-1:0][OFFSET_FIELD-1:0] response_field;

  assign read_id = request_valid & ~request_write & (request_addr == REG_SEG_ID);

  always_ff @(posedge ring_clk) begin
    if (rst_ring) begin
      response_valid <= '0;
      response_id    <= '0;
      response_field <= '0;
    end else begin
      response_valid[0] <= request_valid;
      response_id[0]    <= read_id;
      response_field[0] <= (request_valid & ~request_write) ? read_value : '0;
      for (int i = 1; i < RESPONSE_STAGES; i++) begin
        response_valid[i] <= response_valid[i-1];
        response_id[i]    <= response_id[i-1];
        response_field[i] <= response_field[i-1];
      end
    end
  end

  assign ring_out_valid = response_valid[RESPONSE_STAGES-1];
  assign ring_out_rdata = (response_id[RESPONSE_STAGES-1] ? SEG_ID_VALUE : '0)
                        | RING_DATA_BITS'(response_field[RESPONSE_STAGES-1]);

endmodule
