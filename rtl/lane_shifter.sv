// ============================================================================
// lane_shifter.sv : beat select of one byte lane
// ============================================================================

module lane_shifter
  import dfi_pkg::*;
#(
  parameter int WIDTH = BEAT_BITS
) (
  input  logic [(2*BEATS-1)*WIDTH-1:0] window,
  input  logic [BEATS-1:0]             select,
  output logic [BEATS*WIDTH-1:0]       beats
);

  // Beat b takes window beat b + k, where k is the set bit of the one-hot
  // select. The select comes straight from a register, so each beat is one
  // AND-OR tree.
  always_comb begin
    beats = '0;
    for (int b = 0; b < BEATS; b++) begin
      for (int k = 0; k < BEATS; k++) begin
        beats[b*WIDTH +: WIDTH] = beats[b*WIDTH +: WIDTH]
                                | (window[(b+k)*WIDTH +: WIDTH] & {WIDTH{select[k]}});
      end
    end
  end

endmodule
