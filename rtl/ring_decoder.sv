// ============================================================================
// ring_decoder.sv : register ring decoder and top-level registers
// ============================================================================

module ring_decoder
  import dfi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Ring pins
  input  logic                        ring_in_valid,
  input  logic                        ring_in_write,
  input  logic [RING_ADDR_BITS-1:0]   ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]   ring_in_wdata,
  output logic                        ring_out_valid,
  output logic [RING_DATA_BITS-1:0]   ring_out_rdata,

  // Partition segments
  output logic [3:0]                  segment_valid,
  output logic                        segment_write,
  output logic [7:0]                  segment_addr,
  output logic [RING_DATA_BITS-1:0]   segment_wdata,
  input  logic [3:0]                  segment_out_valid,
  input  logic [4*RING_DATA_BITS-1:0] segment_out_rdata,

  // Status from other domains, raw
  input  logic [1:0]                  freq_view,
  input  logic [3:0]                  init_complete,
  input  logic [3:0]                  empty_pop,
  input  logic [3:0]                  clear_ack,
  input  logic [3:0]                  clear_ready,
  output logic [3:0]                  clear_request
);

  // Input register, decode register, SEG_LATENCY cycles in the segment,
  // then the collect register and the rest of RING_LATENCY as output stages
  localparam int SUBCHANNELS   = 4;
  localparam int STATUS_BITS   = 2 + 2 * SUBCHANNELS;
  localparam int OUTPUT_STAGES = RING_LATENCY - SEG_LATENCY - 2;

  logic                                         in_valid;
  logic                                         in_write;
  logic [RING_ADDR_BITS-1:0]                    in_addr;
  logic [RING_DATA_BITS-1:0]                    in_wdata;
  logic [3:0]                                   in_target;

  logic                                         request_valid;
  logic                                         request_top;

  logic [STATUS_BITS-1:0]                       status;
  logic [1:0]                                   freq_seen;
  logic                                         ratio_low_seen;
  logic                                         busy_seen;
  logic [3:0]                                   init_seen;
  logic [3:0]                                   empty_pop_seen;
  logic [3:0]                                   clear_ack_seen;
  logic [3:0]                                   clear_ready_seen;
  logic [3:0]                                   clear_write;
  logic [3:0]                                   clear_start;
  logic [3:0]                                   clear_wanted;
  logic [3:0]                                   fifo_status;
  logic [RING_DATA_BITS-1:0]                    top_rdata;

  logic [SEG_LATENCY-1:0]                       response_valid;
  logic [SEG_LATENCY-1:0][RING_DATA_BITS-1:0]   response_rdata;
  logic [RING_DATA_BITS-1:0]                    segment_rdata;
  logic [OUTPUT_STAGES-1:0]                     output_valid;
  logic [OUTPUT_STAGES-1:0][RING_DATA_BITS-1:0] output_rdata;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_write <= 1'b0;
      in_addr  <= '0;
      in_wdata <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_write <= ring_in_write;
      in_addr  <= ring_in_addr;
      in_wdata <= ring_in_wdata;
    end
  end

  assign in_target = in_addr[RING_ADDR_BITS-1:8];

  // --------------------------------------------------------------------------
  // Decode register
  // --------------------------------------------------------------------------

  // Every request answers at the same latency. Targets above the four
  // segments are answered here with zero, like unmapped top registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_top   <= 1'b0;
      segment_valid <= '0;
      segment_write <= 1'b0;
      segment_addr  <= '0;
      segment_wdata <= '0;
    end else begin
      request_valid <= in_valid;
      request_top   <= in_valid & (in_target == TARGET_TOP);
      for (int c = 0; c < SUBCHANNELS; c++) begin
        segment_valid[c] <= in_valid & (in_target == 4'(c + 1));
      end
      segment_write <= in_write;
      segment_addr  <= in_addr[7:0];
      segment_wdata <= in_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Status from other domains
  // --------------------------------------------------------------------------

  sync_cell #(
    .WIDTH (STATUS_BITS)
  ) u_sync_status (
    .clk (clk),
    .rst (rst),
    .d   ({empty_pop, init_complete, freq_view}),
    .q   (status)
  );

  assign {empty_pop_seen, init_seen, freq_seen} = status;
  assign ratio_low_seen = freq_seen[0];
  assign busy_seen      = freq_seen[1] ^ freq_seen[0];

  // --------------------------------------------------------------------------
  // Empty pop clear handshake
  // --------------------------------------------------------------------------

  // Not reset by the ring reset, which must still see the answers
  sync_cell #(
    .WIDTH (2 * SUBCHANNELS)
  ) u_sync_clear (
    .clk (clk),
    .rst (1'b0),
    .d   ({clear_ready, clear_ack}),
    .q   ({clear_ready_seen, clear_ack_seen})
  );

  // A write of 1 is kept until the previous handshake has ended, and the
  // bit reads 0 from that write until the PHY side has answered, so a read
  // never returns a flag that was already cleared.
  assign clear_write = {SUBCHANNELS{request_top & segment_write & (segment_addr == REG_FIFO_STATUS)}}
                     & segment_wdata[SUBCHANNELS-1:0];
  assign clear_start = clear_wanted & ~clear_request & ~clear_ack_seen;

  // A ring reset keeps a request up until the PHY side has answered it, so
  // a clear that was written completes. The request is dropped at once
  // where the PHY side is in reset, which also clears it at power-up.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_wanted  <= '0;
      clear_request <= clear_request & ~clear_ack_seen & clear_ready_seen;
    end else begin
      clear_wanted  <= (clear_wanted & ~clear_start) | clear_write;
      clear_request <= (clear_request | clear_start) & ~clear_ack_seen;
    end
  end

  assign fifo_status = empty_pop_seen & ~(clear_wanted | clear_request | clear_ack_seen);

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------

  always_comb begin
    top_rdata = '0;
    if (request_top && !segment_write) begin
      case (segment_addr)
        REG_TOP_ID:      top_rdata = TOP_ID_VALUE;
        REG_FREQ:        top_rdata = {27'd0, busy_seen, 2'b00, ratio_low_seen ? RATIO_1TO2 : RATIO_1TO4};
        REG_FIFO_STATUS: top_rdata = {28'd0, fifo_status};
        REG_INIT_STATUS: top_rdata = {28'd0, init_seen};
        default:         top_rdata = '0;
      endcase
    end
  end

  // Held beside the segments for SEG_LATENCY cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= '0;
      response_rdata <= '0;
    end else begin
      response_valid[0] <= request_valid;
      response_rdata[0] <= top_rdata;
      for (int i = 1; i < SEG_LATENCY; i++) begin
        response_valid[i] <= response_valid[i-1];
        response_rdata[i] <= response_rdata[i-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Collect and output stages
  // --------------------------------------------------------------------------

  always_comb begin
    segment_rdata = '0;
    for (int c = 0; c < SUBCHANNELS; c++) begin
      if (segment_out_valid[c]) begin
        segment_rdata = segment_rdata | segment_out_rdata[c*RING_DATA_BITS +: RING_DATA_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= '0;
      output_rdata <= '0;
    end else begin
      output_valid[0] <= response_valid[SEG_LATENCY-1];
      output_rdata[0] <= response_rdata[SEG_LATENCY-1] | segment_rdata;
      for (int i = 1; i < OUTPUT_STAGES; i++) begin
        output_valid[i] <= output_valid[i-1];
        output_rdata[i] <= output_rdata[i-1];
      end
    end
  end

  assign ring_out_valid = output_valid[OUTPUT_STAGES-1];
  assign ring_out_rdata = output_rdata[OUTPUT_STAGES-1];

endmodule
