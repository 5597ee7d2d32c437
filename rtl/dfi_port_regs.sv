// ============================================================================
// dfi_port_regs.sv : DFI pin registers of one subchannel
// ============================================================================

module dfi_port_regs
  import dfi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Pins, controller to gearbox
  input  logic [PHASES*CA_BITS-1:0]     pin_address,
  input  logic [PHASES*RANKS-1:0]       pin_cs,
  input  logic [PHASES-1:0]             pin_wrdata_en,
  input  logic [PHASES-1:0]             pin_rddata_en,
  input  logic [RANKS-1:0]              pin_wrdata_cs,
  input  logic [RANKS-1:0]              pin_rddata_cs,
  input  logic [WORD_BITS-1:0]          pin_wrdata,
  input  logic                          pin_init_start,
  input  logic [1:0]                    pin_freq_ratio,

  // Pins, gearbox to controller
  output logic [WORD_BITS-1:0]          pin_rddata,
  output logic [PHASES-1:0]             pin_rddata_valid,
  output logic                          pin_wrdata_credit,
  output logic                          pin_init_complete,

  // Accepted inputs
  output logic [PHASES*CA_BITS-1:0]     address,
  output logic [PHASES*RANKS-1:0]       cs,
  output logic [PHASES-1:0]             wrdata_en,
  output logic [PHASES-1:0]             rddata_en,
  output logic [RANKS-1:0]              wrdata_cs,
  output logic [RANKS-1:0]              rddata_cs,
  output logic                          push,
  output logic [WORD_BITS-1:0]          push_data,
  output logic                          init_start,
  output logic [1:0]                    freq_ratio,

  // Values for the output pins
  input  logic [WORD_BITS-1:0]          rddata,
  input  logic [PHASES-1:0]             rddata_valid,
  input  logic                          wrdata_credit,
  input  logic                          init_complete
);

  logic open;

  // The subchannel takes a transfer only in a cycle in which the controller
  // sees init_complete high on the pin.
  assign open = pin_init_complete;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      address   <= '0;
      cs        <= '0;
      wrdata_en <= '0;
      rddata_en <= '0;
      wrdata_cs <= '0;
      rddata_cs <= '0;
    end else begin
      address   <= open ? pin_address   : '0;
      cs        <= open ? pin_cs        : '0;
      wrdata_en <= open ? pin_wrdata_en : '0;
      rddata_en <= open ? pin_rddata_en : '0;
      wrdata_cs <= open ? pin_wrdata_cs : '0;
      rddata_cs <= open ? pin_rddata_cs : '0;
    end
  end

  // Write word, one cycle behind its enables (tphy_wrdata = 1)
  always_ff @(posedge clk) begin
    if (rst) begin
      push      <= 1'b0;
      push_data <= '0;
    end else begin
      push      <= |wrdata_en;
      push_data <= pin_wrdata;
    end
  end

  // Handshake inputs pass while the subchannel is closed
  always_ff @(posedge clk) begin
    if (rst) begin
      init_start <= 1'b0;
      freq_ratio <= RATIO_1TO4;
    end else begin
      init_start <= pin_init_start;
      freq_ratio <= pin_freq_ratio;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_rddata        <= '0;
      pin_rddata_valid  <= '0;
      pin_wrdata_credit <= 1'b0;
      pin_init_complete <= 1'b0;
    end else begin
      pin_rddata        <= rddata;
      pin_rddata_valid  <= rddata_valid;
      pin_wrdata_credit <= wrdata_credit;
      pin_init_complete <= init_complete;
    end
  end

endmodule
