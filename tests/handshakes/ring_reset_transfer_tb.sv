// ============================================================================
// ring_reset_transfer_tb.sv : ring reset during a copied UPDATE transfer
// ============================================================================
// Ring reset during an UPDATE transfer that has taken its copy while the
// path of subchannel 2 is still busy (Yambol-DFI Specification, section 12,
// Ring reset, and Yambol-DFI Interface Specification, sections 8.1 and 9).
// The values in force are checked at the PHY pins.

`timescale 1ps/1ps

module ring_reset_transfer_tb;

  import handshake_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     SUB            = 2;
  localparam longint RESET_WIDTH_PS = 6_200;
  localparam longint WATCHDOG_PS    = 60_000_000;

  // Ring reset assertion after the launch of the UPDATE write. 23.1 ns puts
  // the ring domain into reset at the edge of the write's response. The
  // other values move the assertion within that ring cycle or put the entry
  // up to two ring cycles later, while the path is still busy.
  localparam int     TRIALS               = 9;
  localparam longint RESET_AT_PS [TRIALS] = '{23_100, 21_000, 22_600, 24_400, 25_900,
                                              26_300, 28_800, 31_100, 33_700};

  handshake_harness #(.SUB(SUB), .RESPONDER(1'b1)) h ();

  // ==========================================================================
  // Delay and offset sets
  // ==========================================================================
  // Each trial starts from set B, and every field of sets A and C differs
  // from it, so a lost transfer shows at the pins.
  setting_t set_a;
  setting_t set_b;
  setting_t set_c;

  initial begin
    set_a.wr_delay  = {5'd31, 5'd29};
    set_a.rd_delay  = {5'd30, 5'd31};
    set_a.wr_offset = {{3'd4, 3'd0, 3'd6, 3'd2, 3'd5}, {3'd2, 3'd7, 3'd5, 3'd3, 3'd1}};
    set_a.rd_offset = {{3'd1, 3'd6, 3'd3, 3'd7, 3'd2}, {3'd5, 3'd1, 3'd4, 3'd6, 3'd3}};
    set_b.wr_delay  = {5'd30, 5'd31};
    set_b.rd_delay  = {5'd29, 5'd30};
    set_b.wr_offset = {{3'd7, 3'd3, 3'd1, 3'd5, 3'd0}, {3'd6, 3'd2, 3'd0, 3'd4, 3'd7}};
    set_b.rd_offset = {{3'd4, 3'd2, 3'd7, 3'd0, 3'd5}, {3'd0, 3'd3, 3'd6, 3'd2, 3'd7}};
    set_c.wr_delay  = {5'd31, 5'd30};
    set_c.rd_delay  = {5'd31, 5'd29};
    set_c.wr_offset = {{3'd0, 3'd4, 3'd2, 3'd6, 3'd1}, {3'd7, 3'd3, 3'd1, 3'd5, 3'd0}};
    set_c.rd_offset = {{3'd5, 3'd3, 3'd0, 3'd1, 3'd6}, {3'd1, 3'd4, 3'd7, 3'd3, 3'd0}};
  end

  // ==========================================================================
  // UPDATE reads
  // ==========================================================================
  // After the ring reset UPDATE must read 1 until the transfer is applied and
  // 0 from then on.
  bit     update_watch  = 1'b0;
  int     update_ones   = 0;
  int     update_zeros  = 0;
  bit     update_closed = 1'b0;
  longint update_zero_ps;

  function automatic void on_read(ring_flight_t head, logic [31:0] rdata);
    if (!update_watch || head.addr != h.segment(8'h07)) return;
    if (rdata !== 32'h0 && rdata !== 32'h1) begin
      h.report_error($sformatf("UPDATE read %h", rdata));
    end else if (rdata === 32'h1) begin
      update_ones++;
      if (update_closed) begin
        h.report_error("UPDATE reads 1 again after it has read 0");
      end
    end else begin
      update_zeros++;
      if (!update_closed) update_zero_ps = $time;
      update_closed = 1'b1;
    end
  endfunction

  always @(h.read_done) on_read(h.read_head, h.read_rdata);

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Rank 0 writes and reads on alternate DFI cycles until the given time,
  // so the command and data path is busy when the ring reset lands.
  task automatic traffic_until(longint stop_ps);
    int k = 0;
    forever begin
      @(negedge h.dfi_clk_h);
      h.dfi_wrdata[SUB] = (h.dfi_wrdata_en[SUB] != 0) ? h.write_word() : '0;
      if ($time + PERIOD_H_PS > stop_ps) begin
        h.dfi_cs[SUB][0]      = '0;
        h.dfi_address[SUB][0] = '0;
        h.dfi_wrdata_en[SUB]  = '0;
        h.dfi_wrdata_cs[SUB]  = '0;
        h.dfi_rddata_en[SUB]  = '0;
        h.dfi_rddata_cs[SUB]  = '0;
        break;
      end
      h.dfi_cs[SUB][0]      = 2'b01;
      h.dfi_address[SUB][0] = 14'h0102 + 14'(k);
      h.dfi_wrdata_en[SUB]  = (k % 2 == 0) ? 4'hF : 4'h0;
      h.dfi_wrdata_cs[SUB]  = (k % 2 == 0) ? 2'b01 : 2'b00;
      h.dfi_rddata_en[SUB]  = (k % 2 == 1) ? 4'hF : 4'h0;
      h.dfi_rddata_cs[SUB]  = (k % 2 == 1) ? 2'b01 : 2'b00;
      k++;
    end
    @(negedge h.dfi_clk_h);
    h.dfi_wrdata[SUB] = '0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    longint   tu;
    longint   reset_ps;
    longint   response_ps;
    int       update_id;
    setting_t next;

    h.power_up();
    h.wait_ready(4'hF);

    // bring-up values of set B
    h.write_shadows(set_b);
    h.ring_write(h.segment(8'h07), 32'h1);
    h.wait_update_low("bring-up");
    h.in_force = set_b;
    h.probe_all();
    $display("INFO %0t ps: bring-up values in force", $time);

    for (h.trial = 0; h.trial < TRIALS; h.trial++) begin
      if (h.trial > 0) begin
        h.write_shadows(set_b);
        h.ring_write(h.segment(8'h07), 32'h1);
        h.wait_update_low("return to set B");
        h.in_force = set_b;
      end
      next = (h.trial % 2 == 0) ? set_a : set_c;
      h.write_shadows(next);

      // UPDATE write launched at a ring edge eight cycles ahead, traffic
      // until one DFI cycle before it
      @(posedge h.ring_clk);
      tu = $time + 8 * RING_PS;
      traffic_until(tu - PERIOD_H_PS);
      while ($time < tu) @(posedge h.ring_clk);
      if ($time != tu) h.report_error($sformatf("UPDATE write launched at %0t, planned %0t", $time, tu));
      update_ones   = 0;
      update_zeros  = 0;
      update_closed = 1'b0;
      update_watch  = 1'b1;
      update_id   = h.ring_post(1'b1, h.segment(8'h07), 32'h1);
      h.poll_addr = h.segment(8'h07);
      h.poll_on   = 1'b1;

      // ring reset around the edge of the write's response
      reset_ps = tu + RESET_AT_PS[h.trial];
      #(reset_ps - $time);
      h.rst_ring_n = 1'b0;
      #(RESET_WIDTH_PS);
      h.rst_ring_n = 1'b1;

      // no command until UPDATE reads 0, then the new values at the pins
      while (update_zeros < 4 && $time < reset_ps + PENDING_WAIT_PS) @(posedge h.ring_clk);
      response_ps = h.ring_result_ps.exists(update_id) ? h.ring_result_ps[update_id] - tu : -1;
      $display("INFO trial %0d: ring reset at tu+%0d ps, UPDATE response at tu+%0d ps, %0d reads of 1, UPDATE 0 at tu+%0d ps",
               h.trial, RESET_AT_PS[h.trial], response_ps, update_ones, update_closed ? update_zero_ps - tu : -1);
      if (!update_closed) begin
        h.report_error("UPDATE did not return to 0 after the ring reset");
      end
      h.in_force = next;
      h.probe_all();
      h.poll_on = 1'b0;
      repeat (8) @(posedge h.ring_clk);
      update_watch = 1'b0;
    end

    h.finish_bench("ring reset transfer");
  end

  initial h.watchdog(WATCHDOG_PS, "ring reset transfer");

endmodule
