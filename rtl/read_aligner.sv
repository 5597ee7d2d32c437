// ============================================================================
// read_aligner.sv : read lane alignment and crossing to dfi_clk
// ============================================================================

module read_aligner
  import dfi_pkg::*;
#(
  parameter int RD_FIFO_DEPTH = 6
) (
  input  logic                         clk_phy,
  input  logic                         rst_phy,
  input  logic                         clk_dfi,
  input  logic                         rst_dfi,
  input  logic                         ratio_low,
  input  logic                         scan_en,

  input  logic [WORD_BITS-1:0]         phy_rddata,
  input  logic [PHASES-1:0]            win_en,
  input  logic                         win_rank,

  input  logic [LANES*OFFSET_BITS-1:0] offset_r0,
  input  logic [LANES*OFFSET_BITS-1:0] offset_r1,

  output logic [WORD_BITS-1:0]         dfi_rddata,
  output logic [PHASES-1:0]            dfi_rddata_valid,

  output logic                         busy_phy,
  output logic                         empty_dfi,
  output logic                         overflow
);

  localparam int HALF_BITS   = LANE_BITS / 2;
  localparam int HALF_PHASES = PHASES / 2;
  localparam int WINDOW      = 2 * BEATS - 1;

  // --------------------------------------------------------------------------
  // Window control
  // --------------------------------------------------------------------------
  // A lane can arrive up to 7 beats late, so a word is aligned once the
  // received words that can hold its beats are in, which is one word later in
  // HIGH and two lower halves later in LOW. The previous word is the word
  // being aligned. In LOW it holds the lower halves of that word and the next
  // one, so the 15-beat window and the select are the same in both ratios.

  logic [PHASES-1:0]           phase_in;

  logic [PHASES-1:0]           current_phase;
  logic                        current_rank;
  logic [HALF_PHASES-1:0]      upper_phase;
  logic                        upper_rank;
  logic [HALF_PHASES-1:0]      lower_phase;
  logic [LANES-1:0][BEATS-1:0] select;

  logic                        current_valid;
  logic                        previous_valid;
  logic                        active;
  logic                        next_rank;
  logic [LANES-1:0][BEATS-1:0] select_next;

  logic [PHASES-1:0]           aligned_phase;
  logic                        push;
  logic [WORD_BITS-1:0]        aligned_data;
  logic                        fifo_busy;

  assign phase_in = ratio_low ? {{HALF_PHASES{1'b0}}, win_en[HALF_PHASES-1:0]} : win_en;

  assign current_valid  = |current_phase;
  assign previous_valid = |{upper_phase, lower_phase};
  assign active         = (|phase_in) | current_valid | previous_valid;
  assign busy_phy       = active | fifo_busy;

  // rank of the word that moves into place for alignment
  assign next_rank = ratio_low ? upper_rank : current_rank;

  always_comb begin
    select_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (next_rank) begin
        select_next[l][offset_r1[l*OFFSET_BITS +: OFFSET_BITS]] = 1'b1;
      end else begin
        select_next[l][offset_r0[l*OFFSET_BITS +: OFFSET_BITS]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_phy) begin
    if (rst_phy) begin
      current_phase <= '0;
      current_rank  <= 1'b0;
      upper_phase   <= '0;
      upper_rank    <= 1'b0;
      lower_phase   <= '0;
      select        <= '0;
    end else begin
      current_phase <= phase_in;
      current_rank  <= win_rank;
      upper_rank    <= current_rank;
      select        <= select_next;
      if (ratio_low) begin
        upper_phase <= current_phase[HALF_PHASES-1:0];
        lower_phase <= upper_phase;
      end else begin
        upper_phase <= current_phase[PHASES-1:HALF_PHASES];
        lower_phase <= current_phase[HALF_PHASES-1:0];
      end
    end
  end

  assign aligned_phase = ratio_low ? {{HALF_PHASES{1'b0}}, lower_phase} : {upper_phase, lower_phase};
  assign push          = |aligned_phase;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // Received data is kept only while a window needs it. Beats outside the
  // window phases of the aligned word are cleared.

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic                           lane_clk;
    logic [LANE_BITS-1:0]           current_data;
    logic [LANE_BITS-1:0]           previous_data;
    logic [WINDOW*BEAT_BITS-1:0]    window;
    logic [LANE_BITS-1:0]           beats;

    clock_gate u_gate (
      .clk     (clk_phy),
      .en      (active),
      .test_en (scan_en),
      .rst     (rst_phy),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst_phy) begin
        current_data  <= '0;
        previous_data <= '0;
      end else begin
        current_data <= phy_rddata[l*LANE_BITS +: LANE_BITS];
        if (ratio_low) begin
          previous_data[LANE_BITS-1:HALF_BITS] <= current_data[HALF_BITS-1:0];
          previous_data[HALF_BITS-1:0]         <= previous_data[LANE_BITS-1:HALF_BITS];
        end else begin
          previous_data <= current_data;
        end
      end
    end

    // aligned beat b is window beat b + offset
    assign window = {current_data[WINDOW*BEAT_BITS-LANE_BITS-1:0], previous_data};

    lane_shifter #(
      .WIDTH (BEAT_BITS)
    ) u_shifter (
      .window (window),
      .select (select[l]),
      .beats  (beats)
    );

    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      assign aligned_data[l*LANE_BITS + b*BEAT_BITS +: BEAT_BITS] = beats[b*BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{aligned_phase[b/2]}};
    end

  end

  // --------------------------------------------------------------------------
  // Read FIFO
  // --------------------------------------------------------------------------

  read_fifo #(
    .DEPTH (RD_FIFO_DEPTH)
  ) u_read_fifo (
    .clk_wr     (clk_phy),
    .rst_wr     (rst_phy),
    .clk_rd     (clk_dfi),
    .rst_rd     (rst_dfi),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (aligned_data),
    .push_valid (aligned_phase),
    .busy_wr    (fifo_busy),
    .overflow   (overflow),
    .read_data  (dfi_rddata),
    .read_valid (dfi_rddata_valid),
    .empty_rd   (empty_dfi)
  );

endmodule
