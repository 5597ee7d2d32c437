// ============================================================================
// write_fifo.sv : two-clock write-data FIFO with credit return
// ============================================================================

module write_fifo
  import dfi_pkg::*;
(
  // DFI side
  input  logic                 clk_dfi,
  input  logic                 rst_dfi,
  input  logic                 push,
  input  logic [WORD_BITS-1:0] push_data,
  output logic                 credit,
  output logic                 drained,

  // PHY side
  input  logic                 clk_phy,
  input  logic                 rst_phy,
  input  logic                 pop,
  output logic [WORD_BITS-1:0] pop_data,
  output logic                 empty_pop,
  input  logic                 clear_request,
  output logic                 clear_ack,
  output logic                 clear_ready,

  // Test
  input  logic                 test_en
);

  localparam int PTR_BITS = FIFO_PTR + 1;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_sync;

  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_ptr_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0] read_ptr_sync;
  logic [PTR_BITS-1:0] read_ptr_seen;
  logic [PTR_BITS-1:0] returned_ptr;

  logic                empty;
  logic                clear_request_sync;
  logic                clear;

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  assign write_ptr_next = write_ptr + 1'b1;

  // The Gray copy is loaded from the next binary count at the push edge
  // itself rather than encoded a cycle later. The two synchronizer stages
  // then hand it to the empty compare at the third PHY edge after the push,
  // or at the fourth when the first stage resolves late, which is still in
  // time for the earliest pop, sampled four PHY edges after the push.
  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  sync_cell #(
    .WIDTH (PTR_BITS)
  ) u_sync_write_ptr (
    .clk (clk_phy),
    .rst (rst_phy),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  assign empty         = (read_gray == write_gray_sync);
  assign read_ptr_next = read_ptr + 1'b1;

  always_ff @(posedge clk_phy) begin
    if (rst_phy) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Lane memories
  // --------------------------------------------------------------------------

  // Each memory's write clock is gated by push and its read clock by pop, so
  // an idle port draws no clock power (sram_64x64_gated); test_en keeps both
  // running in scan.

  sram_64x64_gated u_sram0 (
    .wclk  (clk_dfi),
    .wen   (push),
    .waddr (write_ptr[FIFO_PTR-1:0]),
    .wdata (push_data[0*LANE_BITS +: LANE_BITS]),
    .rclk  (clk_phy),
    .ren   (pop),
    .raddr (read_ptr[FIFO_PTR-1:0]),
    .rdata (pop_data[0*LANE_BITS +: LANE_BITS]),
    .test_en (test_en)
  );

  sram_64x64_gated u_sram1 (
    .wclk  (clk_dfi),
    .wen   (push),
    .waddr (write_ptr[FIFO_PTR-1:0]),
    .wdata (push_data[1*LANE_BITS +: LANE_BITS]),
    .rclk  (clk_phy),
    .ren   (pop),
    .raddr (read_ptr[FIFO_PTR-1:0]),
    .rdata (pop_data[1*LANE_BITS +: LANE_BITS]),
    .test_en (test_en)
  );

  sram_64x64_gated u_sram2 (
    .wclk  (clk_dfi),
    .wen   (push),
    .waddr (write_ptr[FIFO_PTR-1:0]),
    .wdata (push_data[2*LANE_BITS +: LANE_BITS]),
    .rclk  (clk_phy),
    .ren   (pop),
    .raddr (read_ptr[FIFO_PTR-1:0]),
    .rdata (pop_data[2*LANE_BITS +: LANE_BITS]),
    .test_en (test_en)
  );

  sram_64x64_gated u_sram3 (
    .wclk  (clk_dfi),
    .wen   (push),
    .waddr (write_ptr[FIFO_PTR-1:0]),
    .wdata (push_data[3*LANE_BITS +: LANE_BITS]),
    .rclk  (clk_phy),
    .ren   (pop),
    .raddr (read_ptr[FIFO_PTR-1:0]),
    .rdata (pop_data[3*LANE_BITS +: LANE_BITS]),
    .test_en (test_en)
  );

  sram_64x64_gated u_sram4 (
    .wclk  (clk_dfi),
    .wen   (push),
    .waddr (write_ptr[FIFO_PTR-1:0]),
    .wdata (push_data[4*LANE_BITS +: LANE_BITS]),
    .rclk  (clk_phy),
    .ren   (pop),
    .raddr (read_ptr[FIFO_PTR-1:0]),
    .rdata (pop_data[4*LANE_BITS +: LANE_BITS]),
    .test_en (test_en)
  );

  // --------------------------------------------------------------------------
  // Empty pop flag
  // --------------------------------------------------------------------------

  // The ring clears the flag by a four-phase handshake: the clear acts once,
  // on the rising request, and a pop from an empty FIFO in that same cycle
  // still sets it.
  sync_cell #(
    .WIDTH (1)
  ) u_sync_clear (
    .clk (clk_phy),
    .rst (rst_phy),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  assign clear = clear_request_sync & ~clear_ack;

  always_ff @(posedge clk_phy) begin
    if (rst_phy) begin
      empty_pop   <= 1'b0;
      clear_ack   <= 1'b0;
      clear_ready <= 1'b0;
    end else begin
      clear_ack   <= clear_request_sync;
      clear_ready <= 1'b1;
      if (pop && empty) begin
        empty_pop <= 1'b1;
      end else if (clear) begin
        empty_pop <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  sync_cell #(
    .WIDTH (PTR_BITS)
  ) u_sync_read_ptr (
    .clk (clk_dfi),
    .rst (rst_dfi),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_comb begin
    read_ptr_sync[PTR_BITS-1] = read_gray_sync[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      read_ptr_sync[i] = read_ptr_sync[i+1] ^ read_gray_sync[i];
    end
  end

  // Each read-pointer step is one credit. Steps that arrive together wait
  // in the distance between the two counts and leave one per cycle.
  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      read_ptr_seen <= '0;
      returned_ptr  <= '0;
      credit        <= 1'b0;
      drained       <= 1'b1;
    end else begin
      read_ptr_seen <= read_ptr_sync;
      credit        <= (returned_ptr != read_ptr_seen);
      drained       <= (returned_ptr == write_ptr);
      if (returned_ptr != read_ptr_seen) begin
        returned_ptr <= returned_ptr + 1'b1;
      end
    end
  end

endmodule
