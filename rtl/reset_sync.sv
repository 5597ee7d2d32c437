// ============================================================================
// reset_sync.sv : reset synchronizer with synchronous assertion
// ============================================================================

// The output rst is active high. The first two flops clear asynchronously
// when rst_n_in falls, and the two plain flops behind them make rst both
// assert and release on a clock edge, so every register of the domain can
// take it as a synchronous reset.

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic [1:0] chain;
  logic [1:0] settle;

  // asynchronous assertion
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain <= 2'b00;
    end else begin
      chain <= {chain[0], 1'b1};
    end
  end

  // synchronous output stages
  always_ff @(posedge clk) begin
    settle <= {settle[0], ~chain[1]};
  end

  assign rst = settle[1];

endmodule
