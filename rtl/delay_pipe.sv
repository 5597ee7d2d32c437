// ============================================================================
// delay_pipe.sv : programmable delay of one rank's phase enables
// ============================================================================

module delay_pipe
  import dfi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [DELAY_BITS-1:0] delay,
  input  logic                  clear,
  input  logic [PHASES-1:0]     en_in,
  output logic [PHASES-1:0]     en_next,
  output logic [PHASES-1:0]     en_out,
  output logic                  busy
);

  localparam int STAGES = (1 << DELAY_BITS) - 1;

  // ==========================================================================
  // Shift stages
  // ==========================================================================
  // The stages are clocked only while an enable is on its way to the tap
  // stage at delay - 1. Stages past the tap may keep stale enables, so a
  // configuration load (clear) empties them before a longer delay can reach
  // them.
  logic                          in_active;
  logic [DELAY_BITS-1:0]         remaining;
  logic                          shift;
  logic                          stage_clk;
  logic [STAGES-1:0][PHASES-1:0] stage;

  assign in_active = |en_in;
  assign shift     = clear | ((delay != '0) & (in_active | (remaining != '0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (in_active) begin
      remaining <= delay;
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (shift),
    .test_en (scan_en),
    .rst     (rst),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage[0] <= en_in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= clear ? '0 : stage[i-1];
      end
    end
  end

  // ==========================================================================
  // Tap and output register
  // ==========================================================================
  logic [STAGES:0][PHASES-1:0] tap;

  // The working copy changes in the same cycle as clear, so the new tap can
  // still see a stale stage for that one cycle. Hold the tap at zero then;
  // the partition is quiet whenever clear is raised, so nothing is lost.
  assign tap     = {stage, en_in};
  assign en_next = clear ? '0 : tap[delay];

  always_ff @(posedge clk) begin
    if (rst) begin
      en_out <= '0;
    end else begin
      en_out <= en_next;
    end
  end

  assign busy = in_active | (remaining != '0) | (|en_out);

endmodule
