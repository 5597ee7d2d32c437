// ============================================================================
// dfi_pkg.sv : shared widths, codes and register addresses
// ============================================================================

package dfi_pkg;

  // --------------------------------------------------------------------------
  // Data path
  // --------------------------------------------------------------------------
  localparam int LANES        = 5;
  localparam int BEATS        = 8;
  localparam int BEAT_BITS    = 8;
  localparam int LANE_BITS    = BEATS * BEAT_BITS;
  localparam int WORD_BITS    = LANES * LANE_BITS;
  localparam int PHASES       = 4;
  localparam int CA_BITS      = 14;
  localparam int RANKS        = 2;
  localparam int OFFSET_BITS  = 3;
  localparam int DELAY_BITS   = 5;

  // --------------------------------------------------------------------------
  // Write FIFO
  // --------------------------------------------------------------------------
  localparam int FIFO_DEPTH   = 64;
  localparam int FIFO_PTR     = 6;

  // --------------------------------------------------------------------------
  // Frequency ratio codes
  // --------------------------------------------------------------------------
  localparam logic [1:0] RATIO_1TO4 = 2'b10;
  localparam logic [1:0] RATIO_1TO2 = 2'b01;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  localparam int RING_ADDR_BITS = 12;
  localparam int RING_DATA_BITS = 32;
  localparam int SEG_LATENCY    = 2;
  localparam int RING_LATENCY   = 6;

  localparam logic [3:0] TARGET_TOP = 4'h0;

  // partition segment registers
  localparam logic [7:0] REG_SEG_ID        = 8'h00;
  localparam logic [7:0] REG_WR_DELAY      = 8'h01;
  localparam logic [7:0] REG_RD_DELAY      = 8'h02;
  localparam logic [7:0] REG_WR_OFFSET_R0  = 8'h03;
  localparam logic [7:0] REG_WR_OFFSET_R1  = 8'h04;
  localparam logic [7:0] REG_RD_OFFSET_R0  = 8'h05;
  localparam logic [7:0] REG_RD_OFFSET_R1  = 8'h06;
  localparam logic [7:0] REG_UPDATE        = 8'h07;
  localparam logic [7:0] REG_STATUS        = 8'h08;

  // top registers
  localparam logic [7:0] REG_TOP_ID        = 8'h00;
  localparam logic [7:0] REG_FREQ          = 8'h01;
  localparam logic [7:0] REG_FIFO_STATUS   = 8'h02;
  localparam logic [7:0] REG_INIT_STATUS   = 8'h03;

  localparam logic [31:0] SEG_ID_VALUE     = 32'h5944_4649;
  localparam logic [31:0] TOP_ID_VALUE     = 32'h5944_4647;

endpackage
