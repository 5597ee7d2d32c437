// ============================================================================
// freq_switch_start_tb.sv : FREQ read on every ring cycle through a switch
// ============================================================================
// FREQ is read in every ring cycle through frequency changes from HIGH to
// LOW and back, at several ring clock phases (Yambol-DFI Interface
// Specification, sections 5.3, 7 and 8.2). The read values must go from the
// old code to the target code with [4] at 1 and then with [4] at 0.

`timescale 1ps/1ps

module freq_switch_start_tb;

  import handshake_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     DRAINED_WAIT = 22;
  localparam int     LEAD_RING    = 6;
  localparam int     TAIL_RING    = 24;
  localparam longint SWITCH_PS    = 20_000;
  localparam longint WATCHDOG_PS  = 100_000_000;

  // Before each pair of switches one ring clock high phase is stretched by
  // RING_SHIFT_PS, and init_start rises 1 to DELAYS DFI cycles after a ring
  // edge, so the ring edges fall at many points between the DFI edges.
  localparam int SHIFTS                 = 5;
  localparam int RING_SHIFT_PS [SHIFTS] = '{0, 230, 310, 170, 440};
  localparam int DELAYS                 = 5;

  handshake_harness h ();

  // ==========================================================================
  // FREQ reads
  // ==========================================================================
  // Reads are judged in the order of their responses. state 0 is the old
  // code, 1 the target code with [4] at 1, 2 the target code with [4] at 0.
  localparam logic [11:0] FREQ_ADDR = 12'h001;

  bit         watching   = 1'b0;
  logic [1:0] old_code;
  logic [1:0] target_code;
  int         state;
  int         reads_seen [3];
  longint     all_ready_ps;
  logic [31:0] last_value;

  function automatic void on_read(ring_flight_t head, logic [31:0] rdata);
    logic [1:0] code;
    bit         busy;
    if (!watching || head.addr != FREQ_ADDR) return;
    last_value = rdata;
    code = rdata[1:0];
    busy = rdata[4];
    if ($isunknown(rdata) || (rdata & ~32'h13) != 0 || (code != old_code && code != target_code)) begin
      h.report_error($sformatf("FREQ read %h, old code %b, target %b", rdata, old_code, target_code));
    end else if (code == old_code) begin
      if (state != 0) begin
        h.report_error($sformatf("FREQ read %h, the old code after the target code", rdata));
      end
      reads_seen[0]++;
    end else if (busy) begin
      if (state == 2) begin
        h.report_error($sformatf("FREQ read %h, [4] at 1 again after the target code with [4] at 0", rdata));
      end else begin
        state = 1;
      end
      reads_seen[1]++;
    end else begin
      if (state == 0) begin
        h.report_error($sformatf("FREQ read %h, the target code with [4] at 0 before [4] was seen at 1", rdata));
      end
      if (all_ready_ps < 0 || all_ready_ps > $time) begin
        h.report_error($sformatf("FREQ read %h before every init_complete rose", rdata));
      end
      state = 2;
      reads_seen[2]++;
    end
  endfunction

  always @(h.read_done) on_read(h.read_head, h.read_rdata);

  // ==========================================================================
  // Frequency change
  // ==========================================================================
  // All four init_start rise in one DFI cycle of the clock in force. Each is
  // lowered in the DFI cycle after its init_complete is seen at 1.
  logic   ratio_low = 1'b0;
  longint ready_ps [4];
  longint request_ps;
  longint edge_ps;

  task automatic dfi_negedge();
    if (ratio_low) @(negedge h.dfi_clk_l);
    else           @(negedge h.dfi_clk_h);
  endtask

  task automatic dfi_posedge();
    if (ratio_low) @(posedge h.dfi_clk_l);
    else           @(posedge h.dfi_clk_h);
  endtask

  task automatic switch_to(bit low, int delay);
    logic [1:0] code = low ? 2'b01 : 2'b10;

    // drained wait, on the old clock
    repeat (DRAINED_WAIT + 8) dfi_negedge();
    old_code     = ratio_low ? 2'b01 : 2'b10;
    target_code  = code;
    state        = 0;
    reads_seen   = '{0, 0, 0};
    all_ready_ps = -1;
    last_value   = 'x;
    watching     = 1'b1;
    repeat (LEAD_RING) @(posedge h.ring_clk);

    // request a number of DFI cycles after a ring edge
    @(posedge h.ring_clk);
    edge_ps = $time;
    repeat (delay + 1) dfi_negedge();
    request_ps = $time;
    for (int c = 0; c < 4; c++) begin
      h.dfi_freq_ratio[c] = code;
      ready_ps[c]       = -1;
    end
    h.dfi_init_start = 4'hF;

    // init_complete rises in each subchannel on the new clock
    repeat (4) dfi_posedge();
    ratio_low = low;
    fork : wait_or_time_out
      begin
        while (h.dfi_init_start != 4'h0) begin
          logic [3:0] seen;
          dfi_posedge();
          seen = h.dfi_init_start & h.dfi_init_complete;
          for (int c = 0; c < 4; c++) begin
            if (seen[c] === 1'b1) ready_ps[c] = $time;
          end
          if (seen == h.dfi_init_start) begin
            all_ready_ps = request_ps;
            for (int c = 0; c < 4; c++) begin
              if (ready_ps[c] > all_ready_ps) all_ready_ps = ready_ps[c];
            end
          end
          if (seen != 4'h0) begin
            dfi_negedge();
            h.dfi_init_start = h.dfi_init_start & ~seen;
          end
        end
      end
      begin
        #(1_000_000);
        h.report_error($sformatf("init_complete %b, init_start %b 1 us after the request", h.dfi_init_complete, h.dfi_init_start));
      end
    join_any
    disable wait_or_time_out;
    h.dfi_init_start = 4'h0;
    for (int c = 0; c < 4; c++) begin
      if (ready_ps[c] - request_ps > SWITCH_PS) begin
        h.report_error($sformatf("init_complete of subchannel %0d seen %0d ps after init_start", c, ready_ps[c] - request_ps));
      end
    end

    // reads well after the switch
    repeat (TAIL_RING) @(posedge h.ring_clk);
    watching = 1'b0;
    if (reads_seen[1] == 0) h.report_error("FREQ never read with the target code and [4] at 1");
    if (state != 2 || last_value !== {27'd0, 1'b0, 2'b00, code}) begin
      h.report_error($sformatf("FREQ reads %h at the end of the switch", last_value));
    end
    $display("INFO trial %0d: %s, init_start %0d ps after a ring edge, reads %0d old, %0d busy, %0d done, init_complete after %0d ps",
             h.trial, low ? "HIGH to LOW" : "LOW to HIGH", request_ps - edge_ps, reads_seen[0],
             reads_seen[1], reads_seen[2], all_ready_ps - request_ps);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    h.power_up();
    wait (h.dfi_init_complete === 4'hF);
    repeat (8) @(posedge h.ring_clk);

    h.poll_addr = FREQ_ADDR;
    h.poll_on   = 1'b1;
    h.trial     = 0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        @(negedge h.ring_clk);
        h.ring_stretch_ps = RING_SHIFT_PS[shift];
        switch_to(1'b1, delay);
        h.trial++;
        switch_to(1'b0, delay);
        h.trial++;
      end
    end
    h.poll_on = 1'b0;

    h.finish_bench("frequency switch");
  end

  initial h.watchdog(WATCHDOG_PS, "frequency switch");

endmodule
