// ============================================================================
// fakeregfile_64x64.v : simulation model of the 64 x 64 register file
// ============================================================================

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  integer    word;

  // Every word and the read register start at zero, so that a read of a
  // location never written returns zero rather than unknown data.
  initial begin
    for (word = 0; word < 64; word = word + 1) begin
      memory[word] = 64'd0;
    end
    rdata_out = 64'd0;
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
