// ============================================================================
// read_fifo.sv : read data crossing from phy_clk to dfi_clk
// ============================================================================

module read_fifo
  import dfi_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic                 clk_wr,
  input  logic                 rst_wr,
  input  logic                 clk_rd,
  input  logic                 rst_rd,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [WORD_BITS-1:0] push_data,
  input  logic [PHASES-1:0]    push_valid,
  output logic                 busy_wr,
  output logic                 overflow,

  output logic [WORD_BITS-1:0] read_data,
  output logic [PHASES-1:0]    read_valid,
  output logic                 empty_rd
);

  // Pointers count modulo 2 x DEPTH. Their codes are the middle 2 x DEPTH
  // words of the 4-bit reflected Gray code, which also differ in one bit
  // across the wrap, so every depth up to 8 crosses safely. The codes are
  // inverted where the code of pointer 0 has ones, so that a cleared
  // synchronizer reads as pointer 0 while the other side is still in reset.
  localparam int                  PTR_BITS  = 4;
  localparam logic [PTR_BITS-1:0] PTR_BASE  = PTR_BITS'(8 - DEPTH);
  localparam logic [PTR_BITS-1:0] PTR_LAST  = PTR_BITS'(2 * DEPTH - 1);
  localparam logic [PTR_BITS-1:0] CODE_BASE = PTR_BASE ^ (PTR_BASE >> 1);

  function automatic logic [PTR_BITS-1:0] gray_code(input logic [PTR_BITS-1:0] pointer);
    logic [PTR_BITS-1:0] position;
    position = pointer + PTR_BASE;
    return position ^ (position >> 1) ^ CODE_BASE;
  endfunction

  // --------------------------------------------------------------------------
  // Depth at equal clock rates
  // --------------------------------------------------------------------------
  // One push per PHY cycle at most, one read per DFI cycle whenever the read
  // side sees an entry. Times are in cycles of either clock (equal rates), and
  // the DFI edges sit at a fixed but unknown phase p after the PHY edges, 0 < p <= 1.
  //
  //   push at PHY edge t         entry and write pointer code written     t
  //   first synchronizer stage   next DFI edge, or one later if that
  //                              edge resolves to the old value           t + p (+ 1)
  //   second stage                                                        + 1
  //   read register              entry taken, read pointer advanced       + 1
  //
  // The read side takes one entry a cycle, so a backlog never grows, and every
  // entry is read before t + 3 + w, where w is the sampling window of the
  // first stage (an edge can only resolve late when p < w). A push at edge t
  // reuses the entry of push t - DEPTH, which was read before t - DEPTH + 3 + w. At most four entries
  // are unread at any time (three in the clean case), so depth 4 holds at any
  // phase with about one cycle of margin, and depths 5 and 6 add a cycle each.
  //
  // A full flag on the write side would compare against the read pointer after
  // its own trip back through two stages, four to five cycles old, and would
  // report depth 4 full in a stream that never overruns. The write side
  // therefore never holds back. An overrun is caught where it does harm: every
  // entry keeps the lap bit of its write pointer, and a read that finds the lap
  // of a later pass has lost its word. Those events cross back to the write
  // side as a toggle and leave as the overflow pulse.

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [DEPTH-1:0]    write_slot;
  logic                write_lap;

  assign write_ptr_next = (write_ptr == PTR_LAST) ? '0 : write_ptr + 1'b1;
  assign write_lap      = write_ptr >= PTR_BITS'(DEPTH);

  always_ff @(posedge clk_wr) begin
    if (rst_wr) begin
      write_ptr  <= '0;
      write_gray <= '0;
      write_slot <= DEPTH'(1);
    end else if (push) begin
      write_ptr  <= write_ptr_next;
      write_gray <= gray_code(write_ptr_next);
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Data sits behind one clock gate per entry and lane. Phase enables and lap
  // bits stay on the ungated clock.

  logic [DEPTH-1:0][WORD_BITS-1:0] entry_data;
  logic [DEPTH-1:0][PHASES-1:0]    entry_valid;
  logic [DEPTH-1:0]                entry_lap;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic load;

    assign load = push & write_slot[e];

    for (genvar l = 0; l < LANES; l++) begin : g_lane

      logic                 lane_clk;
      logic [LANE_BITS-1:0] lane_data;

      clock_gate u_gate (
        .clk     (clk_wr),
        .en      (load),
        .test_en (scan_en),
        .rst     (rst_wr),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (rst_wr) begin
          lane_data <= '0;
        end else begin
          lane_data <= push_data[l*LANE_BITS +: LANE_BITS];
        end
      end

      assign entry_data[e][l*LANE_BITS +: LANE_BITS] = lane_data;

    end

    always_ff @(posedge clk_wr) begin
      if (rst_wr) begin
        entry_valid[e] <= '0;
        entry_lap[e]   <= 1'b0;
      end else if (load) begin
        entry_valid[e] <= push_valid;
        entry_lap[e]   <= write_lap;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0]  write_gray_sync;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS-1:0]  read_ptr_next;
  logic [PTR_BITS-1:0]  read_gray;
  logic [DEPTH-1:0]     read_slot;
  logic                 read_lap;
  logic                 read;
  logic                 output_valid;

  logic [WORD_BITS-1:0] selected_data;
  logic [PHASES-1:0]    selected_valid;
  logic                 selected_lap;

  sync_cell #(
    .WIDTH  (PTR_BITS),
    .STAGES (2)
  ) u_sync_write_ptr (
    .clk (clk_rd),
    .rst (rst_rd),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty_rd      = write_gray_sync == read_gray;
  assign read          = ~empty_rd;
  assign read_ptr_next = (read_ptr == PTR_LAST) ? '0 : read_ptr + 1'b1;
  assign read_lap      = read_ptr >= PTR_BITS'(DEPTH);
  assign output_valid  = |read_valid;

  always_comb begin
    selected_data  = '0;
    selected_valid = '0;
    selected_lap   = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      selected_data  = selected_data | (entry_data[e] & {WORD_BITS{read_slot[e]}});
      selected_valid = selected_valid | (entry_valid[e] & {PHASES{read_slot[e]}});
      selected_lap   = selected_lap | (entry_lap[e] & read_slot[e]);
    end
  end

  always_ff @(posedge clk_rd) begin
    if (rst_rd) begin
      read_ptr   <= '0;
      read_gray  <= '0;
      read_slot  <= DEPTH'(1);
      read_valid <= '0;
    end else begin
      read_valid <= read ? selected_valid : '0;
      if (read) begin
        read_ptr  <= read_ptr_next;
        read_gray <= gray_code(read_ptr_next);
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
    end
  end

  // output word, cleared after the last read
  for (genvar l = 0; l < LANES; l++) begin : g_read_lane

    logic                 lane_clk;
    logic [LANE_BITS-1:0] lane_data;

    clock_gate u_gate (
      .clk     (clk_rd),
      .en      (read | output_valid),
      .test_en (scan_en),
      .rst     (rst_rd),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst_rd) begin
        lane_data <= '0;
      end else begin
        lane_data <= selected_data[l*LANE_BITS +: LANE_BITS] & {LANE_BITS{read}};
      end
    end

    assign read_data[l*LANE_BITS +: LANE_BITS] = lane_data;

  end

  // --------------------------------------------------------------------------
  // Overrun report
  // --------------------------------------------------------------------------
  // The toggle flips at most once every four read cycles, so the write side
  // samples every flip. Overruns in between are merged into the next flip.

  logic       overrun;
  logic       overrun_pending;
  logic       overrun_flip;
  logic [1:0] overrun_hold;
  logic       overrun_toggle;
  logic       overrun_toggle_sync;
  logic       overrun_seen;

  assign overrun      = read & (selected_lap != read_lap);
  assign overrun_flip = (overrun | overrun_pending) & (overrun_hold == 2'd0);

  always_ff @(posedge clk_rd) begin
    if (rst_rd) begin
      overrun_pending <= 1'b0;
      overrun_hold    <= 2'd0;
      overrun_toggle  <= 1'b0;
    end else begin
      overrun_pending <= (overrun | overrun_pending) & ~overrun_flip;
      overrun_toggle  <= overrun_toggle ^ overrun_flip;
      if (overrun_flip) begin
        overrun_hold <= 2'd3;
      end else if (overrun_hold != 2'd0) begin
        overrun_hold <= overrun_hold - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write side status
  // --------------------------------------------------------------------------

  logic [PTR_BITS-1:0] read_gray_sync;

  sync_cell #(
    .WIDTH  (PTR_BITS),
    .STAGES (2)
  ) u_sync_read_ptr (
    .clk (clk_wr),
    .rst (rst_wr),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_overrun (
    .clk (clk_wr),
    .rst (rst_wr),
    .d   (overrun_toggle),
    .q   (overrun_toggle_sync)
  );

  assign busy_wr = write_gray != read_gray_sync;

  always_ff @(posedge clk_wr) begin
    if (rst_wr) begin
      overrun_seen <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      overrun_seen <= overrun_toggle_sync;
      overflow     <= overrun_toggle_sync ^ overrun_seen;
    end
  end

endmodule
