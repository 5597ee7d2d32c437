// ============================================================================
// sram_64x64_gated.sv : 64 x 64 register file with a clock gate on each port
// ============================================================================

// The register file's Liberty view charges its clock pins at every edge,
// whether or not the cycle writes or reads. Each port's clock therefore
// passes an integrated clock gate, opened by the port's own enable, so that
// the macro is clocked only in the cycles that use it (Yambol-DFI
// Specification, section 14 Clock Trees, Scan and Clock Gating).
//
// The gate latches its enable while its clock is low, so an enable that
// settles before the rising edge lets exactly that edge through; the macro
// then writes or reads as it would ungated, since it acts only on edges
// where its enable is high. test_en opens both gates in scan. The gates are
// ICGx5 cells: the macro's clock pin loads a gate with about 25 fF, which an
// ICGx2 drove with an 84 ps slew and 47 ps of delay at FF (run 41). The size
// is used nowhere else in the design, so that the layout finds the gates by
// cell and places each beside its macro's clock pin.

module sram_64x64_gated (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_en
);

  logic wclk_gated;
  logic rclk_gated;

  ICGx5_ASAP7_75t_R u_wclk_gate (
    .CLK  (wclk),
    .ENA  (wen),
    .SE   (test_en),
    .GCLK (wclk_gated)
  );

  ICGx5_ASAP7_75t_R u_rclk_gate (
    .CLK  (rclk),
    .ENA  (ren),
    .SE   (test_en),
    .GCLK (rclk_gated)
  );

  // Words are always written whole, so the bit mask is tied on
  fakeregfile_64x64 u_macro (
    .wclk      (wclk_gated),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_gated),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
