// ============================================================================
// freq_switch.sv : frequency-change sequencer for all subchannels
// ============================================================================

module freq_switch
  import dfi_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // Requests and drained state, DFI clock
  input  logic [3:0] init_start,
  input  logic [7:0] freq_ratio,
  input  logic [3:0] dfi_idle,
  input  logic [3:0] fifo_drained,
  input  logic [3:0] dfi_ready,

  // Clock mux status, raw
  input  logic       dfi_h_active,
  input  logic       dfi_l_active,
  input  logic [3:0] phy_h_active,
  input  logic [3:0] phy_l_active,

  output logic       ratio_low,
  output logic [3:0] dfi_restart,
  output logic [3:0] init_complete,
  output logic [1:0] freq_view
);

  // Switch time in cycles of the slower clock, from the request on the pins
  // to init_complete on the pins:
  //
  //   request register (port register)                     1
  //   select register, two old edges until the old gate    3
  //   two new synchronizer edges, first edge of new clock  3
  //   second status stage, dfi_restart driven              1
  //   partition samples dfi_restart                        1
  //   partition restart until dfi_ready is high            k
  //   init_complete register (port register)               1
  //
  // This is 10 + k, so the 16-cycle budget holds while the partition raises
  // dfi_ready within k = 6 cycles of sampling dfi_restart (5 when a new-side
  // synchronizer resolves one edge late). Old-clock cycles are counted as
  // slow cycles, which is pessimistic when leaving HIGH.

  localparam int SUBCHANNELS = 4;
  localparam int STATUS_BITS = 2 + 2 * SUBCHANNELS;

  logic [STATUS_BITS-1:0] status;
  logic                   dfi_h_seen;
  logic                   dfi_l_seen;
  logic [SUBCHANNELS-1:0] phy_h_seen;
  logic [SUBCHANNELS-1:0] phy_l_seen;
  logic                   dfi_on_target;
  logic [SUBCHANNELS-1:0] phy_on_target;

  logic [SUBCHANNELS-1:0] armed;
  logic [SUBCHANNELS-1:0] pending;
  logic [SUBCHANNELS-1:0] target_low;
  logic [SUBCHANNELS-1:0] change;
  logic [SUBCHANNELS-1:0] same;
  logic [SUBCHANNELS-1:0] drained;
  logic                   start_switch;
  logic [SUBCHANNELS-1:0] started;
  logic [SUBCHANNELS-1:0] running;
  logic [SUBCHANNELS-1:0] restart_due;
  logic [SUBCHANNELS-1:0] settle_first;
  logic [SUBCHANNELS-1:0] settle_second;
  logic [SUBCHANNELS-1:0] done;
  logic                   ratio_low_next;
  logic                   busy_next;

  // --------------------------------------------------------------------------
  // Mux status
  // --------------------------------------------------------------------------

  sync_cell #(
    .WIDTH (STATUS_BITS)
  ) u_sync_status (
    .clk (clk),
    .rst (rst),
    .d   ({phy_l_active, phy_h_active, dfi_l_active, dfi_h_active}),
    .q   (status)
  );

  assign {phy_l_seen, phy_h_seen, dfi_l_seen, dfi_h_seen} = status;

  // A mux counts as switched once its new side is on and its old side off
  assign dfi_on_target = ratio_low ? (dfi_l_seen & ~dfi_h_seen) : (dfi_h_seen & ~dfi_l_seen);
  assign phy_on_target = ratio_low ? (phy_l_seen & ~phy_h_seen) : (phy_h_seen & ~phy_l_seen);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // A code other than the two ratios asks for the current one
  always_comb begin
    for (int c = 0; c < SUBCHANNELS; c++) begin
      case (freq_ratio[2*c +: 2])
        RATIO_1TO2: target_low[c] = 1'b1;
        RATIO_1TO4: target_low[c] = 1'b0;
        default:    target_low[c] = ratio_low;
      endcase
    end
  end

  // A held init_start counts once, until it has been seen low again
  assign pending = init_start & armed;
  assign drained = dfi_idle & fifo_drained;
  assign change  = pending & (target_low ^ {SUBCHANNELS{ratio_low}});
  assign same    = pending & ~(target_low ^ {SUBCHANNELS{ratio_low}});

  // One DFI clock serves all four subchannels, so a new ratio waits for all
  // four requests. A request for the current ratio restarts its own
  // subchannel at once.
  assign start_switch = (&change) & (&drained);
  assign started      = start_switch ? {SUBCHANNELS{1'b1}} : (same & drained);

  // --------------------------------------------------------------------------
  // Restart and completion
  // --------------------------------------------------------------------------

  // The restart leaves as soon as the DFI clock runs from its new side. The
  // PHY muxes took the same select at the same edge, and their old sides
  // stop within three old edges, before the new DFI clock can start, so the
  // crossing restarts on the new PHY clock while its status is still being
  // synchronized here.
  assign dfi_restart = restart_due & {SUBCHANNELS{dfi_on_target}};

  // dfi_ready is ignored for two cycles after the restart, until the
  // partition has taken it down.
  assign done          = running & ~restart_due & ~settle_first & ~settle_second & phy_on_target & dfi_ready;
  assign init_complete = dfi_ready & (~running | done);

  // FREQ for the ring, Gray-coded as {code ^ busy, code}. The code and the
  // busy flag change at the same edge when a switch starts or a subchannel
  // restarts, and the coding makes that a change of one bit, so the ring
  // side never sees the new code without the busy flag.
  assign ratio_low_next = ratio_low ^ start_switch;
  assign busy_next      = |((running | started) & ~done);

  // All state is on the muxed DFI clock. That clock stops for a few cycles
  // during a switch and the state simply holds, since every step after the
  // select change waits for the new clock anyway.
  always_ff @(posedge clk) begin
    if (rst) begin
      ratio_low     <= 1'b0;
      freq_view     <= '0;
      armed         <= '1;
      running       <= '0;
      restart_due   <= '0;
      settle_first  <= '0;
      settle_second <= '0;
    end else begin
      ratio_low     <= ratio_low_next;
      freq_view     <= {ratio_low_next ^ busy_next, ratio_low_next};
      armed         <= (armed & ~started) | ~init_start;
      running       <= (running | started) & ~done;
      restart_due   <= (restart_due | started) & ~dfi_restart;
      settle_first  <= dfi_restart;
      settle_second <= settle_first;
    end
  end

endmodule
