// ============================================================================
// test_clock_mux.sv : static scan override of a clock
// ============================================================================

module test_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic mission_mode;

  assign mission_mode = ~test_mode;

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (clk_in),
    .A2 (mission_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
