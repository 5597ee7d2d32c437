// ============================================================================
// reset_idle_tb.sv : partition idle flag across power-up and PHY reset
// ============================================================================

// No command or enable is issued, so the crossing, pipes, shifter, aligner
// and read FIFO of every subchannel stay empty. Each partition's dfi_idle
// must then read 1 in every DFI cycle after the releases, at power-up and
// around a PHY reset of each subchannel in turn (Yambol-DFI Interface
// Specification, section 4, and Yambol-DFI Specification, section 12).

`timescale 1ps/1ps

module reset_idle_tb;

  gearbox_harness h ();

  localparam int SETTLE_CYCLES = 40;

  // ==========================================================================
  // Idle monitor
  // ==========================================================================
  logic [3:0] idle;
  bit         watching = 1'b0;
  int         busy_cycles [4] = '{0, 0, 0, 0};

  assign idle = {h.dut.u_subchannel3.dfi_idle, h.dut.u_subchannel2.dfi_idle,
                 h.dut.u_subchannel1.dfi_idle, h.dut.u_subchannel0.dfi_idle};

  always @(negedge h.dfi_clk_h) begin
    if (watching) begin
      for (int c = 0; c < 4; c++) begin
        if (idle[c] !== 1'b1) begin
          busy_cycles[c]++;
          if (busy_cycles[c] <= 4) begin
            h.report_error($sformatf("sub %0d: dfi_idle reads %b with an empty path", c, idle[c]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic check_ready(int c, longint release_time);
    bit risen;
    h.wait_init(c, h.READY_PS - ($time - release_time), risen);
    if (!risen) begin
      h.report_error($sformatf("dfi%0d_init_complete not high within 100 ns of the release", c));
    end
  endtask

  task automatic phy_reset(int c);
    longint release_time;
    @(negedge h.phy_clk_h[c]);
    h.rst_phy_n[c] = 1'b0;
    repeat (2) @(negedge h.phy_clk_h[c]);
    h.rst_phy_n[c] = 1'b1;
    release_time = $time;
    wait (h.dfi_init_complete[c] === 1'b0);
    check_ready(c, release_time);
    repeat (SETTLE_CYCLES) @(negedge h.dfi_clk_h);
    $display("INFO %0t ps: sub %0d back after its PHY reset", $time, c);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    longint release_time;

    // power-up, watched from the first release
    #(200_000);
    watching = 1'b1;
    h.release_resets();
    release_time = $time;
    for (int c = 0; c < 4; c++) begin
      check_ready(c, release_time);
    end
    repeat (SETTLE_CYCLES) @(negedge h.dfi_clk_h);
    $display("INFO %0t ps: init_complete %b after power-up", $time, h.dfi_init_complete);

    for (int c = 0; c < 4; c++) begin
      phy_reset(c);
    end

    watching = 1'b0;
    for (int c = 0; c < 4; c++) begin
      $display("INFO: sub %0d dfi_idle low in %0d cycles", c, busy_cycles[c]);
    end
    h.finish_bench();
  end

  initial begin
    #(5_000_000);
    h.report_error("watchdog");
    h.finish_bench();
  end

endmodule
