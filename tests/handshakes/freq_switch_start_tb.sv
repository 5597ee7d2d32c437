// ============================================================================
// freq_switch_start_tb.sv : FREQ read on every ring cycle through a switch
// ============================================================================
// FREQ is read in every ring cycle through frequency changes from HIGH to
// LOW and back, at several ring clock phases (Yambol-DFI Interface
// Specification, sections 5.3, 7 and 8.2). The read values must go from the
// old code to the target code with [4] at 1 and then with [4] at 0.

`timescale 1ps/1ps

`define SUBCHANNEL_PORTS(c) \
  .dfi``c``_address_p0    (dfi_address[c][0]), \
  .dfi``c``_address_p1    (dfi_address[c][1]), \
  .dfi``c``_address_p2    (dfi_address[c][2]), \
  .dfi``c``_address_p3    (dfi_address[c][3]), \
  .dfi``c``_cs_p0         (dfi_cs[c][0]), \
  .dfi``c``_cs_p1         (dfi_cs[c][1]), \
  .dfi``c``_cs_p2         (dfi_cs[c][2]), \
  .dfi``c``_cs_p3         (dfi_cs[c][3]), \
  .dfi``c``_wrdata_en_p0  (dfi_wrdata_en[c][0]), \
  .dfi``c``_wrdata_en_p1  (dfi_wrdata_en[c][1]), \
  .dfi``c``_wrdata_en_p2  (dfi_wrdata_en[c][2]), \
  .dfi``c``_wrdata_en_p3  (dfi_wrdata_en[c][3]), \
  .dfi``c``_rddata_en_p0  (dfi_rddata_en[c][0]), \
  .dfi``c``_rddata_en_p1  (dfi_rddata_en[c][1]), \
  .dfi``c``_rddata_en_p2  (dfi_rddata_en[c][2]), \
  .dfi``c``_rddata_en_p3  (dfi_rddata_en[c][3]), \
  .dfi``c``_wrdata_cs     (dfi_wrdata_cs[c]), \
  .dfi``c``_rddata_cs     (dfi_rddata_cs[c]), \
  .dfi``c``_wrdata        (dfi_wrdata[c]), \
  .dfi``c``_rddata        (dfi_rddata[c]), \
  .dfi``c``_rddata_valid  (dfi_rddata_valid[c]), \
  .dfi``c``_wrdata_credit (dfi_wrdata_credit[c]), \
  .dfi``c``_init_start    (dfi_init_start[c]), \
  .dfi``c``_freq_ratio    (dfi_freq_ratio[c]), \
  .dfi``c``_init_complete (dfi_init_complete[c]), \
  .phy``c``_ca_s0         (phy_ca[c][0]), \
  .phy``c``_ca_s1         (phy_ca[c][1]), \
  .phy``c``_ca_s2         (phy_ca[c][2]), \
  .phy``c``_ca_s3         (phy_ca[c][3]), \
  .phy``c``_cs_s0         (phy_cs[c][0]), \
  .phy``c``_cs_s1         (phy_cs[c][1]), \
  .phy``c``_cs_s2         (phy_cs[c][2]), \
  .phy``c``_cs_s3         (phy_cs[c][3]), \
  .phy``c``_ca_par        (phy_ca_par[c]), \
  .phy``c``_wrdata        (phy_wrdata[c]), \
  .phy``c``_wrdata_en     (phy_wrdata_en[c]), \
  .phy``c``_wrdata_cs     (phy_wrdata_cs[c]), \
  .phy``c``_rddata_en     (phy_rddata_en[c]), \
  .phy``c``_rddata_cs     (phy_rddata_cs[c]), \
  .phy``c``_rddata        (phy_rddata[c])

module freq_switch_start_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     PERIOD_H_PS   = 1000;
  localparam int     PERIOD_L_PS   = 1250;
  localparam int     RING_PS       = 5000;
  localparam int     SCAN_PS       = 10000;
  localparam int     PHASE_PS [4]  = '{0, 125, 375, 625};
  localparam longint RESET_HOLD_PS = 100_000;
  localparam int     DRAINED_WAIT  = 22;
  localparam int     LEAD_RING     = 6;
  localparam int     TAIL_RING     = 24;
  localparam longint SWITCH_PS     = 20_000;
  localparam longint WATCHDOG_PS   = 100_000_000;
  localparam int     REPORT_LIMIT  = 40;

  // Before each pair of switches one ring clock high phase is stretched by
  // RING_SHIFT_PS, and init_start rises 1 to DELAYS DFI cycles after a ring
  // edge, so the ring edges fall at many points between the DFI edges.
  localparam int SHIFTS                 = 5;
  localparam int RING_SHIFT_PS [SHIFTS] = '{0, 230, 310, 170, 440};
  localparam int DELAYS                 = 5;

  // ==========================================================================
  // Clocks, resets and test inputs
  // ==========================================================================
  logic       dfi_clk_h  = 1'b0;
  logic       dfi_clk_l  = 1'b0;
  logic [3:0] phy_clk_h  = '0;
  logic [3:0] phy_clk_l  = '0;
  logic       ring_clk   = 1'b0;
  logic       scan_clk   = 1'b0;

  logic       rst_dfi_n  = 1'b0;
  logic [3:0] rst_phy_n  = '0;
  logic       rst_ring_n = 1'b0;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [35:0] scan_in   = '0;
  wire  [35:0] scan_out;

  // ==========================================================================
  // DFI, PHY and ring nets
  // ==========================================================================
  logic [3:0][3:0][13:0] dfi_address    = '0;
  logic [3:0][3:0][1:0]  dfi_cs         = '0;
  logic [3:0][3:0]       dfi_wrdata_en  = '0;
  logic [3:0][3:0]       dfi_rddata_en  = '0;
  logic [3:0][1:0]       dfi_wrdata_cs  = '0;
  logic [3:0][1:0]       dfi_rddata_cs  = '0;
  logic [3:0][319:0]     dfi_wrdata     = '0;
  logic [3:0]            dfi_init_start = '0;
  logic [3:0][1:0]       dfi_freq_ratio = {4{2'b10}};
  wire  [3:0][319:0]     dfi_rddata;
  wire  [3:0][3:0]       dfi_rddata_valid;
  wire  [3:0]            dfi_wrdata_credit;
  wire  [3:0]            dfi_init_complete;

  wire  [3:0][3:0][13:0] phy_ca;
  wire  [3:0][3:0][1:0]  phy_cs;
  wire  [3:0][3:0]       phy_ca_par;
  wire  [3:0][319:0]     phy_wrdata;
  wire  [3:0][39:0]      phy_wrdata_en;
  wire  [3:0][1:0]       phy_wrdata_cs;
  wire  [3:0][3:0]       phy_rddata_en;
  wire  [3:0][1:0]       phy_rddata_cs;
  wire  [3:0][319:0]     phy_rddata;

  logic                  ring_in_valid  = 1'b0;
  logic                  ring_in_write  = 1'b0;
  logic [11:0]           ring_in_addr   = '0;
  logic [31:0]           ring_in_wdata  = '0;
  wire                   ring_out_valid;
  wire  [31:0]           ring_out_rdata;

  // ==========================================================================
  // Design
  // ==========================================================================
  dfi_gearbox dut (
    .dfi_clk_h      (dfi_clk_h),
    .dfi_clk_l      (dfi_clk_l),
    .phy_clk_h0     (phy_clk_h[0]),
    .phy_clk_h1     (phy_clk_h[1]),
    .phy_clk_h2     (phy_clk_h[2]),
    .phy_clk_h3     (phy_clk_h[3]),
    .phy_clk_l0     (phy_clk_l[0]),
    .phy_clk_l1     (phy_clk_l[1]),
    .phy_clk_l2     (phy_clk_l[2]),
    .phy_clk_l3     (phy_clk_l[3]),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_dfi_n      (rst_dfi_n),
    .rst_phy_n0     (rst_phy_n[0]),
    .rst_phy_n1     (rst_phy_n[1]),
    .rst_phy_n2     (rst_phy_n[2]),
    .rst_phy_n3     (rst_phy_n[3]),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    `SUBCHANNEL_PORTS(0),
    `SUBCHANNEL_PORTS(1),
    `SUBCHANNEL_PORTS(2),
    `SUBCHANNEL_PORTS(3),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_wdata  (ring_in_wdata),
    .ring_out_valid (ring_out_valid),
    .ring_out_rdata (ring_out_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(PERIOD_H_PS / 2) dfi_clk_h = ~dfi_clk_h;
  always #(PERIOD_L_PS / 2) dfi_clk_l = ~dfi_clk_l;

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
  always #(SCAN_PS / 2)     scan_clk  = ~scan_clk;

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
  // Error count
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

  // ==========================================================================
  // Register ring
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

  ring_request_t ring_queue [$];
  ring_flight_t  ring_flight [$];
  longint        ring_cycle         = 0;
  int            ring_since_release = 0;
  int            ring_next_id       = 0;
  bit            poll_on            = 1'b0;
  logic [11:0]   poll_addr          = '0;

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
        void'(ring_flight.pop_front());
      end
      if ($isunknown(ring_out_valid) && ring_since_release > 8) begin
        report_error("ring_out_valid is X or Z");
      end
      if (ring_out_valid === 1'b1) begin
        if (ring_flight.size() != 0 && ring_flight[0].due == ring_cycle) begin
          ring_flight_t head;
          head = ring_flight.pop_front();
          if (head.write && ring_out_rdata !== 32'h0) begin
            report_error($sformatf("ring response %h to a write of %h", ring_out_rdata, head.addr));
          end
          if (!head.write) begin
            on_read(head, ring_out_rdata);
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
        bit issue = 1'b0;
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
      report_error($sformatf("FREQ read %h, old code %b, target %b", rdata, old_code, target_code));
    end else if (code == old_code) begin
      if (state != 0) begin
        report_error($sformatf("FREQ read %h, the old code after the target code", rdata));
      end
      reads_seen[0]++;
    end else if (busy) begin
      if (state == 2) begin
        report_error($sformatf("FREQ read %h, [4] at 1 again after the target code with [4] at 0", rdata));
      end else begin
        state = 1;
      end
      reads_seen[1]++;
    end else begin
      if (state == 0) begin
        report_error($sformatf("FREQ read %h, the target code with [4] at 0 before [4] was seen at 1", rdata));
      end
      if (all_ready_ps < 0 || all_ready_ps > $time) begin
        report_error($sformatf("FREQ read %h before every init_complete rose", rdata));
      end
      state = 2;
      reads_seen[2]++;
    end
  endfunction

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
    if (ratio_low) @(negedge dfi_clk_l);
    else           @(negedge dfi_clk_h);
  endtask

  task automatic dfi_posedge();
    if (ratio_low) @(posedge dfi_clk_l);
    else           @(posedge dfi_clk_h);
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
    repeat (LEAD_RING) @(posedge ring_clk);

    // request a number of DFI cycles after a ring edge
    @(posedge ring_clk);
    edge_ps = $time;
    repeat (delay + 1) dfi_negedge();
    request_ps = $time;
    for (int c = 0; c < 4; c++) begin
      dfi_freq_ratio[c] = code;
      ready_ps[c]       = -1;
    end
    dfi_init_start = 4'hF;

    // init_complete rises in each subchannel on the new clock
    repeat (4) dfi_posedge();
    ratio_low = low;
    fork : wait_or_time_out
      begin
        while (dfi_init_start != 4'h0) begin
          logic [3:0] seen;
          dfi_posedge();
          seen = dfi_init_start & dfi_init_complete;
          for (int c = 0; c < 4; c++) begin
            if (seen[c] === 1'b1) ready_ps[c] = $time;
          end
          if (seen == dfi_init_start) begin
            all_ready_ps = request_ps;
            for (int c = 0; c < 4; c++) begin
              if (ready_ps[c] > all_ready_ps) all_ready_ps = ready_ps[c];
            end
          end
          if (seen != 4'h0) begin
            dfi_negedge();
            dfi_init_start = dfi_init_start & ~seen;
          end
        end
      end
      begin
        #(1_000_000);
        report_error($sformatf("init_complete %b, init_start %b 1 us after the request", dfi_init_complete, dfi_init_start));
      end
    join_any
    disable wait_or_time_out;
    dfi_init_start = 4'h0;
    for (int c = 0; c < 4; c++) begin
      if (ready_ps[c] - request_ps > SWITCH_PS) begin
        report_error($sformatf("init_complete of subchannel %0d seen %0d ps after init_start", c, ready_ps[c] - request_ps));
      end
    end

    // reads well after the switch
    repeat (TAIL_RING) @(posedge ring_clk);
    watching = 1'b0;
    if (reads_seen[1] == 0) report_error("FREQ never read with the target code and [4] at 1");
    if (state != 2 || last_value !== {27'd0, 1'b0, 2'b00, code}) begin
      report_error($sformatf("FREQ reads %h at the end of the switch", last_value));
    end
    $display("INFO trial %0d: %s, init_start %0d ps after a ring edge, reads %0d old, %0d busy, %0d done, init_complete after %0d ps",
             trial, low ? "HIGH to LOW" : "LOW to HIGH", request_ps - edge_ps, reads_seen[0],
             reads_seen[1], reads_seen[2], all_ready_ps - request_ps);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  for (genvar c = 0; c < 4; c++) begin : g_phy
    assign phy_rddata[c] = '0;
  end

  initial begin
    // power-up, ring side first
    #(RESET_HOLD_PS);
    rst_ring_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      #(370);
      rst_phy_n[c] = 1'b1;
    end
    #(610);
    rst_dfi_n = 1'b1;
    wait (dfi_init_complete === 4'hF);
    repeat (8) @(posedge ring_clk);

    poll_addr = FREQ_ADDR;
    poll_on   = 1'b1;
    trial     = 0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        @(negedge ring_clk);
        ring_stretch_ps = RING_SHIFT_PS[shift];
        switch_to(1'b1, delay);
        trial++;
        switch_to(1'b0, delay);
        trial++;
      end
    end
    poll_on = 1'b0;

    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL: %0d errors", error_count);
    $fatal(1, "frequency switch check failed");
  end

  initial begin
    #(WATCHDOG_PS);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "frequency switch check did not finish");
  end

endmodule
