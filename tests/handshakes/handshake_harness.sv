// ============================================================================
// handshake_harness.sv : top, clocks, ring and pin probes for handshake tests
// ============================================================================

`timescale 1ps/1ps

package handshake_pkg;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     PERIOD_H_PS     = 1000;
  localparam int     PERIOD_L_PS     = 1250;
  localparam int     RING_PS         = 5000;
  localparam int     SCAN_PS         = 10000;
  localparam int     PHASE_PS [4]    = '{0, 125, 375, 625};
  localparam longint RESET_HOLD_PS   = 100_000;
  localparam int     PROBE_CYCLES    = 70;
  localparam int     PROBE_SPAN      = 45;
  localparam longint PENDING_WAIT_PS = 3_000_000;
  localparam int     REPORT_LIMIT    = 40;

  // ==========================================================================
  // Delay and offset settings
  // ==========================================================================
  typedef struct packed {
    logic [1:0][4:0]      wr_delay;
    logic [1:0][4:0]      rd_delay;
    logic [1:0][4:0][2:0] wr_offset;
    logic [1:0][4:0][2:0] rd_offset;
  } setting_t;

  // ==========================================================================
  // Ring requests
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          id;
  } ring_request_t;

  typedef struct {
    longint      due;
    bit          write;
    logic [11:0] addr;
    int          id;
    longint      issued_ps;
    bit          at_risk;
  } ring_flight_t;

endpackage

// SUB is the subchannel under test. With RESPONDER at 0 every PHY read bus
// is held at 0, and the probe tasks must not be used.
module handshake_harness #(
  parameter int SUB       = 0,
  parameter bit RESPONDER = 1'b0
);

  import handshake_pkg::*;

  `include "gearbox_hookup.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(PERIOD_H_PS / 2) dfi_clk_h = ~dfi_clk_h;
  always #(PERIOD_L_PS / 2) dfi_clk_l = ~dfi_clk_l;
  always #(SCAN_PS / 2)     scan_clk  = ~scan_clk;

  // The ring clock keeps its period, and a stretch moves its later edges
  int ring_stretch_ps = 0;

  initial begin
    forever begin
      #(RING_PS / 2);
      ring_clk = 1'b1;
      #(RING_PS / 2 + ring_stretch_ps);
      ring_stretch_ps = 0;
      ring_clk = 1'b0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_phy_clock
    initial begin
      #(PHASE_PS[c]);
      forever #(PERIOD_H_PS / 2) phy_clk_h[c] = ~phy_clk_h[c];
    end
    initial begin
      #(PHASE_PS[c]);
      forever #(PERIOD_L_PS / 2) phy_clk_l[c] = ~phy_clk_l[c];
    end
  end

  // ==========================================================================
  // Errors and result
  // ==========================================================================
  int error_count = 0;
  int trial       = -1;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("ERROR %0t ps: trial %0d: %s", $time, trial, text);
      $error("%s", text);
    end
  endfunction

  task automatic finish_bench(string check);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d errors", error_count);
    $fatal(1, "%s check failed", check);
  endtask

  task automatic watchdog(longint limit_ps, string check);
    #(limit_ps);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "%s check did not finish", check);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Ring side first
  task automatic power_up();
    #(RESET_HOLD_PS);
    rst_ring_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      #(370);
      rst_phy_n[c] = 1'b1;
    end
    #(610);
    rst_dfi_n = 1'b1;
  endtask

  task automatic wait_ready(logic [3:0] mask);
    fork : wait_or_time_out
      wait ((dfi_init_complete & mask) === mask);
      begin
        #(1_000_000);
        report_error($sformatf("init_complete %b, %b expected", dfi_init_complete, mask));
      end
    join_any
    disable wait_or_time_out;
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  ring_request_t ring_queue [$];
  ring_flight_t  ring_flight [$];
  logic [31:0]   ring_result [int];
  bit            ring_lost [int];
  longint        ring_result_ps [int];
  longint        ring_cycle         = 0;
  int            ring_since_release = 0;
  int            ring_next_id       = 0;
  bit            poll_on            = 1'b0;
  logic [11:0]   poll_addr          = '0;

  // Each read response is handed to the test through read_done
  ring_flight_t  read_head;
  logic [31:0]   read_rdata;
  event          read_done;

  // A request in flight when the ring reset is asserted may give no response
  always @(negedge rst_ring_n) begin
    foreach (ring_flight[i]) ring_flight[i].at_risk = 1'b1;
  end

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      ring_since_release = (rst_ring_n === 1'b1) ? ring_since_release + 1 : 0;
      #50;

      // responses
      while (ring_flight.size() != 0 && ring_flight[0].due < ring_cycle) begin
        if (!ring_flight[0].at_risk) begin
          report_error($sformatf("ring response to %h missing", ring_flight[0].addr));
        end
        ring_lost[ring_flight[0].id] = 1'b1;
        void'(ring_flight.pop_front());
      end
      if ($isunknown(ring_out_valid) && ring_since_release > 8) begin
        report_error("ring_out_valid is X or Z");
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_flight.size() != 0 && ring_flight[0].due == ring_cycle) begin
          ring_flight_t head;
          head = ring_flight.pop_front();
          ring_result[head.id]    = ring_out_rdata;
          ring_result_ps[head.id] = $time;
          if (head.write && ring_out_rdata !== 32'h0) begin
            report_error($sformatf("ring response %h to a write of %h", ring_out_rdata, head.addr));
          end
          if (!head.write) begin
            read_head  = head;
            read_rdata = ring_out_rdata;
            -> read_done;
          end
        end else if (ring_since_release > 8) begin
          report_error("ring response with no request at its latency");
        end
      end
      #50;

      // next request, held back until the sixth cycle after a ring reset
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      ring_in_addr  = '0;
      ring_in_wdata = '0;
      if (rst_ring_n === 1'b1 && ring_since_release >= 6) begin
        ring_flight_t entry;
        ring_request_t request;
        bit issue;
        issue = 1'b0;
        if (ring_queue.size() != 0) begin
          request = ring_queue.pop_front();
          issue   = 1'b1;
        end else if (poll_on) begin
          request.write = 1'b0;
          request.addr  = poll_addr;
          request.wdata = '0;
          request.id    = ring_next_id++;
          issue         = 1'b1;
        end
        if (issue) begin
          ring_in_valid   = 1'b1;
          ring_in_write   = request.write;
          ring_in_addr    = request.addr;
          ring_in_wdata   = request.wdata;
          entry.due       = ring_cycle + 6;
          entry.write     = request.write;
          entry.addr      = request.addr;
          entry.id        = request.id;
          entry.issued_ps = $time;
          entry.at_risk   = 1'b0;
          ring_flight.push_back(entry);
        end
      end
    end
  end

  function automatic int ring_post(bit write, logic [11:0] addr, logic [31:0] wdata);
    ring_request_t request;
    request.write = write;
    request.addr  = addr;
    request.wdata = wdata;
    request.id    = ring_next_id++;
    ring_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] rdata);
    while (!ring_result.exists(id) && !ring_lost.exists(id)) @(posedge ring_clk);
    rdata = ring_result.exists(id) ? ring_result[id] : 'x;
  endtask

  task automatic ring_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    ring_wait(ring_post(1'b1, addr, wdata), rdata);
  endtask

  task automatic ring_read(logic [11:0] addr, output logic [31:0] rdata);
    ring_wait(ring_post(1'b0, addr, '0), rdata);
  endtask

  function automatic logic [11:0] segment(logic [7:0] register);
    return {4'(SUB + 1), register};
  endfunction

  // ==========================================================================
  // PHY read data
  // ==========================================================================
  // Lane l of a window in PHY cycle n is presented RDOFF beats late in that
  // lane's stream. Idle beats carry a filler, so a wrong offset in the block
  // picks up filler or a neighbouring beat.
  localparam logic [7:0] FILLER = 8'h0F;

  function automatic logic [7:0] read_byte(int lane, int beat);
    return 8'h80 | 8'(lane * 8 + beat);
  endfunction

  function automatic logic [7:0] write_byte(int lane, int beat);
    return 8'h40 | 8'(lane * 8 + beat);
  endfunction

  setting_t     in_force        = '0;
  logic [319:0] responder_word  = '0;
  logic [7:0]   scheduled [longint];
  longint       responder_cycle = 0;

  for (genvar c = 0; c < 4; c++) begin : g_phy
    assign phy_rddata[c] = (RESPONDER && c == SUB) ? responder_word : '0;
  end

  if (RESPONDER) begin : g_responder
    initial begin
      forever begin
        int rank;
        @(posedge phy_clk_h[SUB]);
        responder_cycle++;
        #100;
        if (phy_rddata_en[SUB] !== 4'h0 && !$isunknown(phy_rddata_en[SUB])) begin
          rank = phy_rddata_cs[SUB][1] ? 1 : 0;
          for (int l = 0; l < 5; l++) begin
            for (int b = 0; b < 8; b++) begin
              if (phy_rddata_en[SUB][b / 2]) begin
                scheduled[(responder_cycle * 8 + b + in_force.rd_offset[rank][l]) * 8 + l] = read_byte(l, b);
              end
            end
          end
        end
        for (int l = 0; l < 5; l++) begin
          for (int b = 0; b < 8; b++) begin
            longint key = (responder_cycle * 8 + b) * 8 + l;
            if (scheduled.exists(key)) begin
              responder_word[l * 64 + b * 8 +: 8] = scheduled[key];
              scheduled.delete(key);
            end else begin
              responder_word[l * 64 + b * 8 +: 8] = FILLER;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pin probes
  // ==========================================================================
  // A probe is one command with the enables of all four phases in the same
  // DFI cycle. Its write enables must land WRDLY PHY cycles after the
  // command on slot 0, its read window RDDLY cycles after it, and its read
  // word must come back whole through the read offsets.
  localparam logic [13:0] PROBE_CA = 14'h2A6A;

  bit           logging       = 1'b0;
  int           phy_cycle     = 0;
  int           command_cycle = -1;
  logic [39:0]  write_enable_log [int];
  logic [319:0] write_data_log   [int];
  logic [1:0]   write_rank_log   [int];
  logic [3:0]   read_enable_log  [int];
  logic [1:0]   read_rank_log    [int];
  logic [319:0] read_words [$];
  logic [3:0]   read_valids [$];

  always @(negedge phy_clk_h[SUB]) begin
    phy_cycle++;
    if (logging) begin
      if (command_cycle < 0 && phy_cs[SUB][0] !== 2'b00 && phy_ca[SUB][0] === PROBE_CA) begin
        command_cycle = phy_cycle;
      end
      write_enable_log[phy_cycle] = phy_wrdata_en[SUB];
      write_data_log[phy_cycle]   = phy_wrdata[SUB];
      write_rank_log[phy_cycle]   = phy_wrdata_cs[SUB];
      read_enable_log[phy_cycle]  = phy_rddata_en[SUB];
      read_rank_log[phy_cycle]    = phy_rddata_cs[SUB];
    end
  end

  always @(negedge dfi_clk_h) begin
    if (logging && dfi_rddata_valid[SUB] !== 4'h0) begin
      read_words.push_back(dfi_rddata[SUB]);
      read_valids.push_back(dfi_rddata_valid[SUB]);
    end
  end

  function automatic logic [319:0] write_word();
    logic [319:0] word;
    for (int l = 0; l < 5; l++) begin
      for (int b = 0; b < 8; b++) begin
        word[l * 64 + b * 8 +: 8] = write_byte(l, b);
      end
    end
    return word;
  endfunction

  function automatic logic [319:0] read_word();
    logic [319:0] word;
    for (int l = 0; l < 5; l++) begin
      for (int b = 0; b < 8; b++) begin
        word[l * 64 + b * 8 +: 8] = read_byte(l, b);
      end
    end
    return word;
  endfunction

  function automatic void check_write_probe(int rank);
    logic [1:0] select = rank ? 2'b10 : 2'b01;
    int delay = in_force.wr_delay[rank];
    for (int n = 0; n <= PROBE_SPAN; n++) begin
      int           cycle = command_cycle + n;
      logic [39:0]  enable = '0;
      logic [319:0] data   = '0;
      for (int l = 0; l < 5; l++) begin
        for (int b = 0; b < 8; b++) begin
          int stream = (n - delay) * 8 + b - int'(in_force.wr_offset[rank][l]);
          if (stream >= 0 && stream < 8) begin
            enable[l * 8 + b]       = 1'b1;
            data[l * 64 + b * 8 +: 8] = write_byte(l, stream);
          end
        end
      end
      if (!write_enable_log.exists(cycle)) begin
        report_error($sformatf("write probe rank %0d: PHY cycle %0d not logged", rank, n));
        return;
      end
      if (write_enable_log[cycle] !== enable || write_rank_log[cycle] !== (enable != 0 ? select : 2'b00)) begin
        report_error($sformatf("write probe rank %0d, %0d PHY cycles after the command: wrdata_en %h cs %b, expected %h cs %b (WRDLY %0d, WROFF %p)",
                               rank, n, write_enable_log[cycle], write_rank_log[cycle], enable,
                               enable != 0 ? select : 2'b00, delay, in_force.wr_offset[rank]));
        return;
      end
      if (write_data_log[cycle] !== data) begin
        report_error($sformatf("write probe rank %0d, %0d PHY cycles after the command: wrdata %h, expected %h",
                               rank, n, write_data_log[cycle], data));
        return;
      end
    end
  endfunction

  function automatic void check_read_probe(int rank);
    logic [1:0] select = rank ? 2'b10 : 2'b01;
    int delay = in_force.rd_delay[rank];
    for (int n = 0; n <= PROBE_SPAN; n++) begin
      int         cycle  = command_cycle + n;
      logic [3:0] window = (n == delay) ? 4'hF : 4'h0;
      if (!read_enable_log.exists(cycle)) begin
        report_error($sformatf("read probe rank %0d: PHY cycle %0d not logged", rank, n));
        return;
      end
      if (read_enable_log[cycle] !== window || read_rank_log[cycle] !== (n == delay ? select : 2'b00)) begin
        report_error($sformatf("read probe rank %0d, %0d PHY cycles after the command: rddata_en %h cs %b, expected %h (RDDLY %0d)",
                               rank, n, read_enable_log[cycle], read_rank_log[cycle], window, delay));
        return;
      end
    end
    if (read_words.size() != 1) begin
      report_error($sformatf("read probe rank %0d: %0d read words, 1 expected", rank, read_words.size()));
    end else if (read_valids[0] !== 4'hF || read_words[0] !== read_word()) begin
      report_error($sformatf("read probe rank %0d: read word %h valid %h, expected %h (RDOFF %p)",
                             rank, read_words[0], read_valids[0], read_word(), in_force.rd_offset[rank]));
    end
  endfunction

  task automatic probe(int rank, bit read);
    logic [1:0] select = rank ? 2'b10 : 2'b01;
    command_cycle = -1;
    write_enable_log.delete();
    write_data_log.delete();
    write_rank_log.delete();
    read_enable_log.delete();
    read_rank_log.delete();
    read_words.delete();
    read_valids.delete();
    logging = 1'b1;

    @(negedge dfi_clk_h);
    dfi_cs[SUB][0]      = select;
    dfi_address[SUB][0] = PROBE_CA;
    if (read) begin
      dfi_rddata_en[SUB] = 4'hF;
      dfi_rddata_cs[SUB] = select;
    end else begin
      dfi_wrdata_en[SUB] = 4'hF;
      dfi_wrdata_cs[SUB] = select;
    end
    @(negedge dfi_clk_h);
    dfi_cs[SUB][0]      = '0;
    dfi_address[SUB][0] = '0;
    dfi_rddata_en[SUB]  = '0;
    dfi_rddata_cs[SUB]  = '0;
    dfi_wrdata_en[SUB]  = '0;
    dfi_wrdata_cs[SUB]  = '0;
    dfi_wrdata[SUB]     = read ? '0 : write_word();
    @(negedge dfi_clk_h);
    dfi_wrdata[SUB] = '0;
    repeat (PROBE_CYCLES) @(negedge dfi_clk_h);
    logging = 1'b0;

    if (command_cycle < 0) begin
      report_error($sformatf("%s probe rank %0d: command not seen on slot 0", read ? "read" : "write", rank));
    end else if (read) begin
      check_read_probe(rank);
    end else begin
      check_write_probe(rank);
    end
  endtask

  task automatic probe_all();
    probe(0, 1'b0);
    probe(1, 1'b0);
    probe(0, 1'b1);
    probe(1, 1'b1);
  endtask

  // ==========================================================================
  // Shadow registers
  // ==========================================================================
  task automatic write_shadows(setting_t setting);
    ring_write(segment(8'h01), 32'(setting.wr_delay[0]) | (32'(setting.wr_delay[1]) << 8));
    ring_write(segment(8'h02), 32'(setting.rd_delay[0]) | (32'(setting.rd_delay[1]) << 8));
    ring_write(segment(8'h03), 32'(setting.wr_offset[0]));
    ring_write(segment(8'h04), 32'(setting.wr_offset[1]));
    ring_write(segment(8'h05), 32'(setting.rd_offset[0]));
    ring_write(segment(8'h06), 32'(setting.rd_offset[1]));
  endtask

  task automatic wait_update_low(string step);
    logic [31:0] rdata;
    longint      limit = $time + PENDING_WAIT_PS;
    do begin
      ring_read(segment(8'h07), rdata);
    end while (rdata !== 32'h0 && $time < limit);
    if (rdata !== 32'h0) report_error($sformatf("%s: UPDATE still reads %h", step, rdata));
  endtask

endmodule
