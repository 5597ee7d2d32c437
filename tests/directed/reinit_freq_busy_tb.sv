// ============================================================================
// reinit_freq_busy_tb.sv : FREQ[4] during a single-subchannel restart
// ============================================================================

// Each subchannel in turn requests the ratio already in force, which
// re-initializes it alone. FREQ is read in every ring cycle and must show
// [4] at 1 while the re-initialization runs, keep the HIGH code throughout
// and read 0x2 again once init_complete is back (Yambol-DFI Interface
// Specification, sections 5.3 and 8.2).

`timescale 1ps/1ps

module reinit_freq_busy_tb;

  gearbox_harness h ();

  localparam logic [11:0] FREQ_ADDR = 12'h001;
  localparam logic [1:0]  HIGH      = 2'b10;
  localparam int          TAIL      = 8;

  // ==========================================================================
  // FREQ polling
  // ==========================================================================
  bit          polling = 1'b0;
  logic [31:0] replies [$];

  always @(negedge h.ring_clk) begin
    if (h.ring_out_valid === 1'b1) begin
      replies.push_back(h.ring_out_rdata);
    end
    h.ring_in_valid = polling;
    h.ring_in_write = 1'b0;
    h.ring_in_addr  = polling ? FREQ_ADDR : '0;
  end

  // ==========================================================================
  // One re-initialization
  // ==========================================================================
  task automatic reinit(int c);
    bit risen;
    int busy_reads;

    replies.delete();
    polling = 1'b1;
    repeat (2) @(negedge h.ring_clk);

    @(negedge h.dfi_clk_h);
    h.dfi_freq_ratio[c] = HIGH;
    h.dfi_init_start[c] = 1'b1;
    fork : fall_or_time_out
      wait (h.dfi_init_complete[c] === 1'b0);
      #(50_000) h.report_error($sformatf("dfi%0d_init_complete did not fall", c));
    join_any
    disable fall_or_time_out;
    h.wait_init(c, h.READY_PS, risen);
    if (!risen) h.report_error($sformatf("dfi%0d_init_complete did not rise again", c));
    @(negedge h.dfi_clk_h);
    h.dfi_init_start[c] = 1'b0;

    repeat (TAIL + h.RING_LATENCY) @(negedge h.ring_clk);
    polling = 1'b0;
    repeat (h.RING_LATENCY + 1) @(negedge h.ring_clk);

    busy_reads = 0;
    foreach (replies[i]) begin
      if (replies[i][1:0] !== HIGH || (replies[i] & ~32'h13) !== 32'h0) begin
        h.report_error($sformatf("sub %0d: FREQ reads %h during the restart", c, replies[i]));
      end
      if (replies[i][4] === 1'b1) busy_reads++;
    end
    $display("INFO %0t ps: sub %0d restarted, FREQ[4] at 1 in %0d of %0d reads", $time, c,
             busy_reads, replies.size());
    if (busy_reads == 0) begin
      h.report_error($sformatf("sub %0d: FREQ[4] never read 1 during its restart", c));
    end
    for (int i = replies.size() - TAIL; i < replies.size(); i++) begin
      if (i < 0 || replies[i] !== 32'h2) begin
        h.report_error($sformatf("sub %0d: FREQ does not read 0x2 after the restart", c));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    bit risen;

    #(200_000);
    h.release_resets();
    for (int c = 0; c < 4; c++) begin
      h.wait_init(c, h.READY_PS, risen);
      if (!risen) h.report_error($sformatf("dfi%0d_init_complete did not rise", c));
    end
    repeat (h.RING_IGNORED + 2) @(negedge h.ring_clk);

    for (int c = 0; c < 4; c++) begin
      reinit(c);
    end

    h.finish_bench();
  end

  initial begin
    #(5_000_000);
    h.report_error("watchdog");
    h.finish_bench();
  end

endmodule
