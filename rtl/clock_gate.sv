// ============================================================================
// clock_gate.sv : integrated clock gate cell wrapper
// ============================================================================

// The gate stays open while rst is high so that the registers behind it see
// their synchronous reset.

module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic rst,
  output logic gclk
);

  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
