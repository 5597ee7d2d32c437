// ============================================================================
// clock_mux.sv : glitch-free 2:1 clock mux with scan override
// ============================================================================

module clock_mux (
  input  logic clk_h,
  input  logic clk_l,
  input  logic scan_clk,
  input  logic select,
  input  logic test_mode,
  input  logic rst_n,
  output logic clk_out,
  output logic sel_h_active,
  output logic sel_l_active
);

  logic request_h;
  logic request_l;
  logic enable_h;
  logic enable_l;
  logic gated_h;
  logic gated_l;
  logic mission_clk;
  logic mission_mode;

  // --------------------------------------------------------------------------
  // Select synchronizers
  // --------------------------------------------------------------------------

  // select = 1 asks for clk_l. Each side turns on only after its own
  // synchronizer has seen the other side's enable off. The select must not
  // turn back before the new side is on, or both sides can be enabled at
  // once; the frequency-change sequencer holds it until the switch is seen
  // complete, and only a reset, which forces clk_h, can cut a switch short.
  assign request_h = ~select & ~enable_l;
  assign request_l =  select & ~enable_h;

  // A raw reset forces clk_h at once, without waiting for either clock. A
  // runt pulse can reach clk_out only while that reset is asserted.
  select_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_h (
    .clk   (clk_h),
    .rst_n (rst_n),
    .d     (request_h),
    .q     (enable_h)
  );

  select_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_l (
    .clk   (clk_l),
    .rst_n (rst_n),
    .d     (request_l),
    .q     (enable_l)
  );

  assign sel_h_active = enable_h;
  assign sel_l_active = enable_l;

  // --------------------------------------------------------------------------
  // Gates and output stage
  // --------------------------------------------------------------------------

  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg_h (
    .CLK  (clk_h),
    .ENA  (enable_h),
    .SE   (1'b0),
    .GCLK (gated_h)
  );

  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg_l (
    .CLK  (clk_l),
    .ENA  (enable_l),
    .SE   (1'b0),
    .GCLK (gated_l)
  );

  (* dont_touch = "true" *)
  OR2x2_ASAP7_75t_R u_or (
    .A (gated_h),
    .B (gated_l),
    .Y (mission_clk)
  );

  // Scan override
  assign mission_mode = ~test_mode;

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (mission_clk),
    .A2 (mission_mode),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
