// ============================================================================
// ca_slot_mapper.sv : DFI phases onto DRAM-clock CA slots
// ============================================================================

module ca_slot_mapper
  import dfi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           ratio_low,
  input  logic [PHASES-1:0][CA_BITS-1:0] address_in,
  input  logic [PHASES-1:0][RANKS-1:0]   cs_in,
  output logic [PHASES-1:0][CA_BITS-1:0] ca_out,
  output logic [PHASES-1:0][RANKS-1:0]   cs_out,
  output logic [PHASES-1:0]              parity_out,
  output logic                           busy
);

  localparam int LOW_SLOTS = 2;

  // ==========================================================================
  // Chip-select placement (edge 6)
  // ==========================================================================
  // A selected slot with CA[1] low that does not itself continue a command
  // opens a two-cycle command, and the next slot (slot 0 of the next word
  // after the last slot in use) loses its chip select.
  logic [PHASES-1:0]              used;
  logic [PHASES-1:0]              opens;
  logic [PHASES-1:0]              continues;
  logic                           carry;
  logic                           carry_next;
  logic [PHASES-1:0][CA_BITS-1:0] slot_ca;
  logic [PHASES-1:0][RANKS-1:0]   slot_cs;

  always_comb begin
    logic follow;
    follow = carry;
    for (int n = 0; n < PHASES; n++) begin
      used[n]      = ~ratio_low | (n < LOW_SLOTS);
      continues[n] = follow;
      opens[n]     = used[n] & (|cs_in[n]) & ~follow & ~address_in[n][1];
      follow       = opens[n];
    end
  end

  assign carry_next = ratio_low ? opens[LOW_SLOTS-1] : opens[PHASES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      carry   <= 1'b0;
      slot_ca <= '0;
      slot_cs <= '0;
    end else begin
      carry <= carry_next;
      for (int n = 0; n < PHASES; n++) begin
        slot_ca[n] <= used[n] ? address_in[n] : '0;
        slot_cs[n] <= (used[n] & ~continues[n]) ? cs_in[n] : '0;
      end
    end
  end

  // ==========================================================================
  // Parity (edge 7)
  // ==========================================================================
  logic [PHASES-1:0][CA_BITS-1:0] parity_ca;
  logic [PHASES-1:0][RANKS-1:0]   parity_cs;
  logic [PHASES-1:0]              parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_ca <= '0;
      parity_cs <= '0;
      parity    <= '0;
    end else begin
      parity_ca <= slot_ca;
      parity_cs <= slot_cs;
      for (int n = 0; n < PHASES; n++) begin
        parity[n] <= ^slot_ca[n];
      end
    end
  end

  // ==========================================================================
  // Padding (edge 8)
  // ==========================================================================
  logic [PHASES-1:0][CA_BITS-1:0] pad_ca;
  logic [PHASES-1:0][RANKS-1:0]   pad_cs;
  logic [PHASES-1:0]              pad_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_ca     <= '0;
      pad_cs     <= '0;
      pad_parity <= '0;
    end else begin
      pad_ca     <= parity_ca;
      pad_cs     <= parity_cs;
      pad_parity <= parity;
    end
  end

  // ==========================================================================
  // CA output (edge 9)
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ca_out     <= '0;
      cs_out     <= '0;
      parity_out <= '0;
    end else begin
      ca_out     <= pad_ca;
      cs_out     <= pad_cs;
      parity_out <= pad_parity;
    end
  end

  assign busy = (|slot_cs) | (|parity_cs) | (|pad_cs) | (|cs_out);

endmodule
