// ============================================================================
// cmd_crossing.sv : DFI to PHY command crossing
// ============================================================================

module cmd_crossing
  import dfi_pkg::*;
(
  // DFI side
  input  logic                           clk_dfi,
  input  logic                           rst_dfi,
  input  logic                           restart,
  input  logic [PHASES-1:0][CA_BITS-1:0] address_in,
  input  logic [PHASES-1:0][RANKS-1:0]   cs_in,
  input  logic [PHASES-1:0]              wrdata_en_in,
  input  logic [PHASES-1:0]              rddata_en_in,
  input  logic [RANKS-1:0]               wrdata_cs_in,
  input  logic [RANKS-1:0]               rddata_cs_in,
  output logic                           running,
  output logic                           busy_dfi,

  // PHY side
  input  logic                           clk_phy,
  input  logic                           rst_phy,
  output logic [PHASES-1:0][CA_BITS-1:0] address_out,
  output logic [PHASES-1:0][RANKS-1:0]   cs_out,
  output logic [PHASES-1:0]              wrdata_en_out,
  output logic [PHASES-1:0]              rddata_en_out,
  output logic [RANKS-1:0]               wrdata_cs_out,
  output logic [RANKS-1:0]               rddata_cs_out,
  output logic                           empty,
  output logic                           slip,

  // test
  input  logic                           scan_en
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int DEPTH       = 4;
  localparam int INDEX_BITS  = 2;
  localparam int COUNT_BITS  = 3;
  localparam int RANK_BITS   = 2 * RANKS;
  localparam int ACTIVE_BITS = PHASES * RANKS + 2 * PHASES;
  localparam int ENTRY_BITS  = PHASES * CA_BITS + ACTIVE_BITS + RANK_BITS;

  localparam int MARKER_LOW  = 3;
  localparam int BUSY_HOLD   = 7;
  localparam int SLIP_CYCLES = 31;

  localparam logic [COUNT_BITS-1:0] LEAD_BEHIND = '1;
  localparam logic [COUNT_BITS-1:0] LEAD_AHEAD  = COUNT_BITS'(1);

  // entry layout: address, chip selects, enables, ranks of the enables
  logic [ENTRY_BITS-1:0] entry_in;

  assign entry_in = {address_in, cs_in, wrdata_en_in, rddata_en_in, wrdata_cs_in, rddata_cs_in};

  function automatic logic [COUNT_BITS-1:0] gray_to_count(logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] count;
    count[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ gray[i];
    end
    return count;
  endfunction

  // ==========================================================================
  // Write side (clk_dfi)
  // ==========================================================================

  logic read_alive;
  logic read_alive_dfi;

  sync_cell #(.WIDTH(1)) u_alive_sync (
    .clk (clk_dfi),
    .rst (rst_dfi),
    .d   (read_alive),
    .q   (read_alive_dfi)
  );

  // --------------------------------------------------------------------------
  // Start marker
  // --------------------------------------------------------------------------
  // The marker drops for MARKER_LOW cycles on a restart so that the read side
  // sees it low in at least one clean sample, then rises with the write of
  // entry 0. Nothing starts before the read side is out of reset.
  logic       stop;
  logic       marker;
  logic       marker_next;
  logic [1:0] quiet_count;

  assign stop        = restart | ~read_alive_dfi;
  assign marker_next = ~stop & (marker | (quiet_count == '0));

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi || stop) begin
      marker      <= 1'b0;
      quiet_count <= 2'(MARKER_LOW - 1);
    end else begin
      marker <= marker_next;
      if (quiet_count != '0) begin
        quiet_count <= quiet_count - 1'b1;
      end
    end
  end

  assign running = marker;

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] write_gray;
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] write_count_next;
  logic [DEPTH-1:0]      write_select;

  assign write_count      = gray_to_count(write_gray);
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi || !marker_next) begin
      write_gray   <= '0;
      write_select <= DEPTH'(1);
    end else begin
      write_gray   <= write_count_next ^ (write_count_next >> 1);
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][ENTRY_BITS-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_gate (
      .clk     (clk_dfi),
      .en      (write_select[i]),
      .test_en (scan_en),
      .rst     (rst_dfi),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst_dfi) begin
        entry <= '0;
      end else begin
        entry <= entry_in;
      end
    end

    assign storage[i] = entry;

  end

  // --------------------------------------------------------------------------
  // Activity towards the PHY side
  // --------------------------------------------------------------------------
  // The flag is held for BUSY_HOLD cycles after the last active entry. That
  // covers the read offset and the round trip of the PHY side's own busy
  // flag back into clk_dfi, so the idle status does not pulse while a
  // command is between the two domains.
  logic       entry_active;
  logic [2:0] busy_hold;

  assign entry_active = |entry_in[RANK_BITS +: ACTIVE_BITS];

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      busy_hold <= '0;
      busy_dfi  <= 1'b0;
    end else begin
      if (entry_active) begin
        busy_hold <= 3'(BUSY_HOLD);
      end else if (busy_hold != '0) begin
        busy_hold <= busy_hold - 1'b1;
      end
      busy_dfi <= entry_active | (busy_hold != '0);
    end
  end

  // ==========================================================================
  // Read side (clk_phy)
  // ==========================================================================

  logic                  marker_phy;
  logic                  busy_phy;
  logic [COUNT_BITS-1:0] write_gray_phy;

  always_ff @(posedge clk_phy) begin
    if (rst_phy) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  sync_cell #(.WIDTH(2)) u_marker_sync (
    .clk (clk_phy),
    .rst (rst_phy),
    .d   ({busy_dfi, marker}),
    .q   ({busy_phy, marker_phy})
  );

  sync_cell #(.WIDTH(COUNT_BITS)) u_pointer_sync (
    .clk (clk_phy),
    .rst (rst_phy),
    .d   (write_gray),
    .q   (write_gray_phy)
  );

  // --------------------------------------------------------------------------
  // Fixed-offset read
  // --------------------------------------------------------------------------
  // Entry 1 is read in the first cycle after the marker is seen, so every
  // entry is taken between one and two cycles after its write (a little over
  // two if the marker sample was metastable). Entry 0 carries nothing
  // because the ports are closed until the crossing runs. The path from the
  // storage into read_entry crosses clocks and is held to one PHY cycle by a
  // max-delay constraint, which the one-cycle minimum age allows.
  logic [COUNT_BITS-1:0] read_index;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRY_BITS-1:0] out_entry;

  always_ff @(posedge clk_phy) begin
    if (rst_phy || !marker_phy) begin
      read_index <= COUNT_BITS'(1);
    end else begin
      read_index <= read_index + 1'b1;
    end
  end

  always_ff @(posedge clk_phy) begin
    if (rst_phy) begin
      read_entry <= '0;
      out_entry  <= '0;
    end else begin
      read_entry <= marker_phy ? storage[read_index[INDEX_BITS-1:0]] : '0;
      out_entry  <= read_entry;
    end
  end

  assign {address_out, cs_out, wrdata_en_out, rddata_en_out, wrdata_cs_out, rddata_cs_out} = out_entry;

  assign empty = ~busy_phy
               & ~(|read_entry[RANK_BITS +: ACTIVE_BITS])
               & ~(|out_entry[RANK_BITS +: ACTIVE_BITS]);

  // --------------------------------------------------------------------------
  // Slip detection
  // --------------------------------------------------------------------------
  // The lead of the synchronized write count over the read index is 0 at the
  // nominal offset. A sample that lands on a write edge can move it by one
  // either way, so -1 and +1 are accepted, though not both in one run. A
  // one-entry slip at a clean phase therefore goes unseen, while a drift is
  // caught before the read side reaches an overwritten entry. A deviation is
  // reported only after SLIP_CYCLES cycles in a row, because a clock that
  // stops during a frequency change also moves the lead until the restart
  // that follows clears the check.
  logic [COUNT_BITS-1:0] write_count_phy;
  logic [COUNT_BITS-1:0] lead;
  logic                  lead_valid;
  logic                  seen_behind;
  logic                  seen_ahead;
  logic                  is_behind;
  logic                  is_ahead;
  logic                  deviate;
  logic                  deviate_q;
  logic [4:0]            deviate_count;

  assign write_count_phy = gray_to_count(write_gray_phy);

  always_ff @(posedge clk_phy) begin
    if (rst_phy || !marker_phy) begin
      lead       <= '0;
      lead_valid <= 1'b0;
    end else begin
      lead       <= write_count_phy - read_index;
      lead_valid <= 1'b1;
    end
  end

  assign is_behind = lead == LEAD_BEHIND;
  assign is_ahead  = lead == LEAD_AHEAD;
  assign deviate   = lead_valid
                   & ((lead != '0 & ~is_behind & ~is_ahead)
                   | (is_behind & seen_ahead)
                   | (is_ahead & seen_behind));

  always_ff @(posedge clk_phy) begin
    if (rst_phy || !marker_phy) begin
      seen_behind   <= 1'b0;
      seen_ahead    <= 1'b0;
      deviate_q     <= 1'b0;
      deviate_count <= '0;
      slip          <= 1'b0;
    end else begin
      if (lead_valid && is_behind) begin
        seen_behind <= 1'b1;
      end
      if (lead_valid && is_ahead) begin
        seen_ahead <= 1'b1;
      end
      deviate_q <= deviate;
      if (!deviate_q) begin
        deviate_count <= '0;
      end else if (deviate_count != 5'(SLIP_CYCLES)) begin
        deviate_count <= deviate_count + 1'b1;
      end
      slip <= deviate_q & (deviate_count == 5'(SLIP_CYCLES - 1));
    end
  end

endmodule
