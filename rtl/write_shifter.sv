// ============================================================================
// write_shifter.sv : per-lane write leveling shift of the PHY word
// ============================================================================

module write_shifter
  import dfi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         ratio_low,
  input  logic                         scan_en,

  input  logic [WORD_BITS-1:0]         fifo_data,
  input  logic [PHASES-1:0]            en_in,
  input  logic                         rank_in,

  input  logic [LANES*OFFSET_BITS-1:0] offset_r0,
  input  logic [LANES*OFFSET_BITS-1:0] offset_r1,

  output logic [WORD_BITS-1:0]         phy_wrdata,
  output logic [LANES*BEATS-1:0]       phy_wrdata_en,
  output logic [RANKS-1:0]             phy_wrdata_cs,
  output logic                         busy
);

  localparam int HALF_BEATS  = BEATS / 2;
  localparam int HALF_BITS   = LANE_BITS / 2;
  localparam int HALF_PHASES = PHASES / 2;
  localparam int SLOT_BITS   = BEAT_BITS + 1;
  localparam int WINDOW      = 2 * BEATS - 1;

  // --------------------------------------------------------------------------
  // Window control
  // --------------------------------------------------------------------------
  // The window is the current word and the previous word, 16 beats of one
  // stream per lane. In LOW the previous word holds the last two lower halves
  // (the older one in beats 0..3), so one select serves both ratios and an
  // offset of up to 7 beats reaches back two words.

  logic [PHASES-1:0]           phase_in;
  logic                        word_in;

  logic [PHASES-1:0]           current_phase;
  logic                        current_rank;
  logic [HALF_PHASES-1:0]      upper_phase;
  logic                        upper_rank;
  logic [HALF_PHASES-1:0]      lower_phase;
  logic                        window_rank;
  logic [LANES-1:0][BEATS-1:0] select;

  logic                        current_valid;
  logic                        previous_valid;
  logic                        output_valid;
  logic                        active;

  logic                        next_rank;
  logic                        keep_current;
  logic                        keep_upper;
  logic [HALF_PHASES-1:0]      upper_phase_next;
  logic [HALF_PHASES-1:0]      lower_phase_next;
  logic [LANES-1:0][BEATS-1:0] select_next;

  // upper phases carry nothing in LOW
  assign phase_in = ratio_low ? {{HALF_PHASES{1'b0}}, en_in[HALF_PHASES-1:0]} : en_in;
  assign word_in  = |phase_in;

  assign current_valid  = |current_phase;
  assign previous_valid = |{upper_phase, lower_phase};
  assign output_valid   = |phy_wrdata_cs;
  assign active         = word_in | current_valid | previous_valid | output_valid;
  assign busy           = word_in | current_valid | previous_valid;

  // The rank-switch gap keeps two ranks out of one window. If they meet, the
  // newest word's rank wins and older beats of the other rank are dropped, so
  // an output word never carries two ranks.
  assign next_rank    = word_in ? rank_in : (current_valid ? current_rank : upper_rank);
  assign keep_current = current_rank == next_rank;
  assign keep_upper   = upper_rank == next_rank;

  always_comb begin
    if (ratio_low) begin
      upper_phase_next = current_phase[HALF_PHASES-1:0] & {HALF_PHASES{keep_current}};
      lower_phase_next = upper_phase & {HALF_PHASES{keep_upper}};
    end else begin
      upper_phase_next = current_phase[PHASES-1:HALF_PHASES] & {HALF_PHASES{keep_current}};
      lower_phase_next = current_phase[HALF_PHASES-1:0] & {HALF_PHASES{keep_current}};
    end
  end

  // one-hot select of the next window's rank, a cycle ahead of its use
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

  always_ff @(posedge clk) begin
    if (rst) begin
      current_phase <= '0;
      current_rank  <= 1'b0;
      upper_phase   <= '0;
      upper_rank    <= 1'b0;
      lower_phase   <= '0;
      window_rank   <= 1'b0;
      select        <= '0;
    end else begin
      current_phase <= phase_in;
      current_rank  <= rank_in;
      upper_phase   <= upper_phase_next;
      upper_rank    <= current_rank;
      lower_phase   <= lower_phase_next;
      window_rank   <= next_rank;
      select        <= select_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES*BEATS-1:0] beat_en_next;
  logic [WORD_BITS-1:0]   beat_data_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic                         lane_clk;
    logic [LANE_BITS-1:0]         current_data;
    logic [LANE_BITS-1:BEAT_BITS] previous_data;
    logic [LANE_BITS-1:0]         lane_out;
    logic [WINDOW*SLOT_BITS-1:0]  window;
    logic [BEATS-1:0]             shift_select;
    logic [BEATS*SLOT_BITS-1:0]   beats;

    clock_gate u_gate (
      .clk     (clk),
      .en      (active),
      .test_en (scan_en),
      .rst     (rst),
      .gclk    (lane_clk)
    );

    // Window beat j is stream beat j + 1. Beat 0 of the previous word is never
    // selected, because an offset of at most 7 reaches back 7 beats.
    for (genvar j = 0; j < WINDOW; j++) begin : g_window
      localparam int POSITION = j + 1;
      if (POSITION < HALF_BEATS) begin : g_lower
        assign window[j*SLOT_BITS +: SLOT_BITS] = {lower_phase[POSITION/2], previous_data[POSITION*BEAT_BITS +: BEAT_BITS]};
      end else if (POSITION < BEATS) begin : g_upper
        assign window[j*SLOT_BITS +: SLOT_BITS] = {upper_phase[(POSITION-HALF_BEATS)/2], previous_data[POSITION*BEAT_BITS +: BEAT_BITS]};
      end else begin : g_current
        assign window[j*SLOT_BITS +: SLOT_BITS] = {current_phase[(POSITION-BEATS)/2], current_data[(POSITION-BEATS)*BEAT_BITS +: BEAT_BITS]};
      end
    end

    // output beat b is stream beat 8 + b - offset, window beat b + 7 - offset
    for (genvar k = 0; k < BEATS; k++) begin : g_select
      assign shift_select[k] = select[l][BEATS-1-k];
    end

    lane_shifter #(
      .WIDTH (SLOT_BITS)
    ) u_shifter (
      .window (window),
      .select (shift_select),
      .beats  (beats)
    );

    // beats without an enable leave as zero, and so do beats 4..7 in LOW
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic beat_en;
      if (b < HALF_BEATS) begin : g_lower
        assign beat_en = beats[b*SLOT_BITS + BEAT_BITS];
      end else begin : g_upper
        assign beat_en = beats[b*SLOT_BITS + BEAT_BITS] & ~ratio_low;
      end
      assign beat_en_next[l*BEATS + b] = beat_en;
      assign beat_data_next[l*LANE_BITS + b*BEAT_BITS +: BEAT_BITS] = beats[b*SLOT_BITS +: BEAT_BITS] & {BEAT_BITS{beat_en}};
    end

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        current_data  <= '0;
        previous_data <= '0;
        lane_out      <= '0;
      end else begin
        current_data  <= fifo_data[l*LANE_BITS +: LANE_BITS];
        lane_out      <= beat_data_next[l*LANE_BITS +: LANE_BITS];
        if (ratio_low) begin
          previous_data[LANE_BITS-1:HALF_BITS] <= current_data[HALF_BITS-1:0];
          previous_data[HALF_BITS-1:BEAT_BITS] <= previous_data[LANE_BITS-1:HALF_BITS+BEAT_BITS];
        end else begin
          previous_data <= current_data[LANE_BITS-1:BEAT_BITS];
        end
      end
    end

    assign phy_wrdata[l*LANE_BITS +: LANE_BITS] = lane_out;

  end

  // --------------------------------------------------------------------------
  // Enables and rank
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_wrdata_en <= '0;
      phy_wrdata_cs <= '0;
    end else begin
      phy_wrdata_en <= beat_en_next;
      phy_wrdata_cs <= (|beat_en_next) ? {window_rank, ~window_rank} : 2'b00;
    end
  end

endmodule
