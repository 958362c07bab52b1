`timescale 1ns/1ps

module salmon_gbx_tb;

  import salmon_ref_pkg::*;
  import salmon_tb_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] phy_rst_n = 4'h0;

  // receive side
  logic [3:0] rxclk;
  logic [3:0][255:0] rx_data;
  logic [3:0] rx_valid;

  // outputs
  logic retx_valid;
  logic [11:0] retx_seq;
  logic [927:0] dsp_block;
  logic dsp_valid;
  logic dsp_erasure;
  logic [47:0] scan_out;

  // In scan mode rx_valid is held low, and the AXI master runs on the clock of its slave.
  logic scan_mode = 1'b0;
  bit scan_stop = 0;
  logic [3:0] rx_valid_pins;
  logic axil_clock;

  assign rx_valid_pins = rx_valid & {4{~scan_mode}};
  assign axil_clock = scan_mode ? scan_clk : cfg_clk;

  // AXI4-Lite
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  salmon_gbx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .phy0_rxclk     (rxclk[0]),
    .phy0_rst_n     (phy_rst_n[0]),
    .phy0_rx_data   (rx_data[0]),
    .phy0_rx_valid  (rx_valid_pins[0]),
    .phy1_rxclk     (rxclk[1]),
    .phy1_rst_n     (phy_rst_n[1]),
    .phy1_rx_data   (rx_data[1]),
    .phy1_rx_valid  (rx_valid_pins[1]),
    .phy2_rxclk     (rxclk[2]),
    .phy2_rst_n     (phy_rst_n[2]),
    .phy2_rx_data   (rx_data[2]),
    .phy2_rx_valid  (rx_valid_pins[2]),
    .phy3_rxclk     (rxclk[3]),
    .phy3_rst_n     (phy_rst_n[3]),
    .phy3_rx_data   (rx_data[3]),
    .phy3_rx_valid  (rx_valid_pins[3]),
    .retx_valid     (retx_valid),
    .retx_seq       (retx_seq),
    .dsp_block      (dsp_block),
    .dsp_valid      (dsp_valid),
    .dsp_erasure    (dsp_erasure),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (48'd0),
    .scan_out       (scan_out)
  );

  salmon_phy_model u_phy_0 (.index(0), .rxclk(rxclk[0]), .rx_data(rx_data[0]), .rx_valid(rx_valid[0]));
  salmon_phy_model u_phy_1 (.index(1), .rxclk(rxclk[1]), .rx_data(rx_data[1]), .rx_valid(rx_valid[1]));
  salmon_phy_model u_phy_2 (.index(2), .rxclk(rxclk[2]), .rx_data(rx_data[2]), .rx_valid(rx_valid[2]));
  salmon_phy_model u_phy_3 (.index(3), .rxclk(rxclk[3]), .rx_data(rx_data[3]), .rx_valid(rx_valid[3]));

  salmon_axil_master u_axil (
    .cfg_clk   (axil_clock),
    .cfg_rst_n (cfg_rst_n),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  salmon_checker u_checker (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .dsp_valid   (dsp_valid),
    .dsp_erasure (dsp_erasure),
    .dsp_block   (dsp_block),
    .retx_valid  (retx_valid),
    .retx_seq    (retx_seq)
  );

  string test_name = "";
  int seed = 1;
  real watchdog_ns = 20000.0;

  // core_clk edges on an exact grid, cfg_clk toggling on each rising edge
  initial begin : core_clock
    real start;
    longint n;
    wait (clocks_running);
    start = $realtime;
    n = 0;
    forever begin
      if (!core_stop) begin
        core_cycle++;
        core_edge_ns = $realtime;
        core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
      end
      #(start + (real'(n) + 0.5) * period_ns - $realtime);
      core_clk = 1'b0;
      n++;
      #(start + real'(n) * period_ns - $realtime);
    end
  end

  initial begin : scan_clock
    wait (clocks_running);
    forever begin
      #5.0;
      if (!scan_stop || scan_clk)
        scan_clk = ~scan_clk;
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_ns);
    report_error($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

  always @(posedge core_clk)
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("salmon_gbx_tb failed");
    end
    $finish;
  endfunction

  // time and waiting

  task automatic run_ns(real t);
    #(t);
  endtask

  task automatic run_cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  function automatic real time_of_cycle(longint c);
    return core_edge_ns + real'(c - core_cycle) * period_ns;
  endfunction

  task automatic wait_released(seq_t s, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!(sent[s] && release_cycle[s] >= 0) && $realtime < deadline)
      #1.0;
    if (!(sent[s] && release_cycle[s] >= 0))
      report_error($sformatf("%s: number %0d not released within %0.0f ns (last %0d)", what, s, timeout_ns, chk_last));
  endtask

  // released as data or erasure, sent or not
  task automatic wait_out(seq_t s, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (release_cycle[s] < 0 && $realtime < deadline)
      #1.0;
    if (release_cycle[s] < 0)
      report_error($sformatf("%s: number %0d not released within %0.0f ns (last %0d)", what, s, timeout_ns, chk_last));
  endtask

  function automatic longint cycle_at(real t);
    return core_cycle - longint'($floor((core_edge_ns - t) / period_ns + 0.5));
  endfunction

  function automatic longint request_cycle(seq_t s, longint after);
    foreach (request_log[i])
      if (request_log[i].seq == s && request_log[i].cycle >= after)
        return request_log[i].cycle;
    return -1;
  endfunction

  task automatic wait_identified(real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!chk_identified && $realtime < deadline)
      #2.0;
    if (!chk_identified)
      report_error("no block delivered after start-up");
  endtask

  // register access

  // One process makes every register access, and one every checkpoint, so that
  // the simulator expands their bodies once rather than at each call.
  bit access_write = 0;
  logic [7:0] access_addr = '0;
  logic [31:0] access_data = '0;
  logic [3:0] access_strb = '0;
  bit access_ok = 0;
  int access_requested = 0;
  int access_completed = 0;

  initial begin : register_access
    forever begin
      wait (access_requested != access_completed);
      if (access_write)
        u_axil.write(access_addr, access_data, access_strb, 0, 0, access_ok);
      else
        u_axil.read(access_addr, 0, access_data, access_ok);
      if (!access_ok)
        report_error($sformatf("access to %h did not complete", access_addr));
      access_completed++;
    end
  end

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    access_write = 0;
    access_addr = addr;
    access_requested++;
    wait (access_completed == access_requested);
    data = access_data;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    access_write = 1;
    access_addr = addr;
    access_data = data;
    access_strb = strb;
    access_requested++;
    wait (access_completed == access_requested);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      report_error($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns, input string what);
    logic [31:0] data;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == value)
        break;
      if ($realtime > deadline) begin
        report_error($sformatf("%s: STATUS %h, waiting for %h under mask %h", what, data, value, mask));
        break;
      end
      #10.0;
    end
  endtask

  function automatic logic [7:0] counter_addr(int n);
    return 8'h10 + 8'(4 * n);
  endfunction

  task automatic read_counters(output int values [COUNTERS]);
    logic [31:0] data;
    for (int n = 0; n < COUNTERS; n++) begin
      /*verilator unroll_disable*/
      reg_read(counter_addr(n), data);
      if (data[31:16] != 16'd0)
        report_error($sformatf("counter %0d reads %h, upper half not zero", n, data));
      values[n] = int'(data[15:0]);
    end
  endtask

  // module rules for numbers sent from now on

  function automatic void set_module(int m, expect_t e, bit counts, bit disabled, bit fast);
    module_outcome[m] = e;
    module_counts_damage[m] = counts;
    module_disabled[m] = disabled;
    fast_erasure[m] = fast;
  endfunction

  function automatic void set_all_modules(expect_t e, bit counts, bit disabled, bit fast);
    for (int m = 0; m < 4; m++)
      set_module(m, e, counts, disabled, fast);
  endfunction

  function automatic void allow_requests(int m, real duration_ns);
    module_request_until[m] = $realtime + duration_ns;
  endfunction

  // a number of module m that is k slots ahead of its sender
  function automatic seq_t ahead(int m, int k);
    return phy_next_seq[m] + 12'(4 * k);
  endfunction

  function automatic seq_t furthest_next();
    int far;
    seq_t best;
    far = 0;
    best = chk_last + 12'd1;
    for (int m = 0; m < 4; m++)
      if (seq_distance(chk_last, phy_next_seq[m]) < 2048 && seq_distance(chk_last, phy_next_seq[m]) >= far) begin
        far = seq_distance(chk_last, phy_next_seq[m]);
        best = phy_next_seq[m];
      end
    return best;
  endfunction

  function automatic void send_at(seq_t s, real first_word_ns);
    send_on(s[1:0], s, first_word_ns);
  endfunction

  // requests for numbers of one module leave nearest the head first
  function automatic void check_request_order(seq_t first, int span);
    int last_seen [4];
    int d;
    for (int m = 0; m < 4; m++)
      last_seen[m] = -1;
    foreach (request_log[i]) begin
      d = seq_distance(first, request_log[i].seq);
      if (d < span) begin
        if (d < last_seen[request_log[i].seq[1:0]])
          report_error($sformatf("request for %0d after a later number of its module", request_log[i].seq));
        last_seen[request_log[i].seq[1:0]] = d;
      end
    end
  endfunction

  // stray flit with no record
  task automatic send_stray(seq_t s);
    send_on(s[1:0], s, $realtime + 6.0);
    special_foreign[s[1:0]] = 1;
    while (special_pending[s[1:0]])
      #1.0;
    run_ns(30.0);
  endtask

  // a flit sent on another module than its own is foreign there and leaves no record
  function automatic void send_on(int m, seq_t s, real first_word_ns);
    special_foreign[m] = m != int'(s[1:0]);
    special_seq[m] = s;
    special_time_ns[m] = first_word_ns;
    special_armed[m] = 0;
    special_sent_ns[m] = -1.0;
    special_pending[m] = 1;
  endfunction

  task automatic start_data(seq_t first);
    for (int m = 0; m < 4; m++) begin
      phy_next_seq[m] = first + 12'(m);
      phy_data_start_slot[m] = phy_slot[m] + (m == 3 ? 1 : 2);
      phy_send_data[m] = 1;
    end
  endtask

  // stop new data once every number up to the furthest sender is out, and wait for all to leave
  task automatic drain();
    seq_t limit;
    real deadline;
    limit = furthest_next() - 12'd1;
    phy_limit = limit;
    phy_limit_on = 1;
    deadline = $realtime + 3000.0;
    while (!(chk_identified && chk_last == limit && retx_queue.size() == 0) && $realtime < deadline)
      #2.0;
    if (!(chk_identified && chk_last == limit))
      report_error($sformatf("drain: last released %0d, expected %0d", chk_last, limit));
    #40.0;
  endtask

  // after a head restart, the sequence is strict again once a number sent from now on is out
  // The mark is ahead of every sender, so a record it holds is from an earlier pass through the numbers.
  task automatic settle_resync();
    seq_t mark;
    mark = furthest_next() + 12'd4;
    forget(mark, 1);
    wait_released(mark, 2000.0, "restart");
    run_ns(20.0);
    chk_resync = 0;
  endtask

  function automatic void resume();
    phy_limit_on = 0;
  endfunction

  // counter checkpoints between drained states

  int base_counter [COUNTERS];
  int base_requests = 0;
  int base_erasures = 0;
  int base_clean = 0;
  int base_data = 0;
  int base_damaged [4];
  bit ranged [COUNTERS];
  int range_low [COUNTERS];
  int range_high [COUNTERS];
  int requests_low = -1;
  int requests_high = -1;
  logic [31:0] status_expected = 32'h1FF;

  function automatic void expect_range(int n, int low, int high);
    ranged[n] = 1;
    range_low[n] = low;
    range_high[n] = high;
  endfunction

  function automatic void expect_requests(int low, int high);
    requests_low = low;
    requests_high = high;
  endfunction

  function automatic void clear_expectations();
    for (int n = 0; n < COUNTERS; n++) begin
      ranged[n] = 0;
      range_low[n] = 0;
      range_high[n] = 0;
    end
    requests_low = -1;
    requests_high = -1;
    status_expected = 32'h1FF;
  endfunction

  function automatic void take_bench_base();
    base_requests = requests_seen;
    base_erasures = erasures_seen;
    base_clean = clean_sent;
    base_data = data_released;
    for (int m = 0; m < 4; m++)
      base_damaged[m] = sent_damaged[m];
  endfunction

  // counters restart from zero when core reset is released
  function automatic void note_core_release();
    for (int n = 0; n < COUNTERS; n++)
      base_counter[n] = 0;
    take_bench_base();
  endfunction

  function automatic int bench_value(int n);
    if (n < CNT_REALIGN)
      return sent_damaged[n] - base_damaged[n];
    if (n == CNT_RETX)
      return requests_seen - base_requests;
    if (n == CNT_ERASURES)
      return erasures_seen - base_erasures;
    if (n == CNT_DROPPED)
      return (clean_sent - base_clean) - (data_released - base_data);
    return 0;
  endfunction

  string checkpoint_label = "";
  int checkpoint_requested = 0;
  int checkpoint_completed = 0;

  initial begin : checkpoint_runner
    forever begin
      wait (checkpoint_requested != checkpoint_completed);
      checkpoint_body(checkpoint_label);
      checkpoint_completed++;
    end
  end

  task automatic checkpoint(string label);
    checkpoint_label = label;
    checkpoint_requested++;
    wait (checkpoint_completed == checkpoint_requested);
  endtask

  task automatic checkpoint_body(string label);
    int values [COUNTERS];
    int delta [COUNTERS];
    int requests;
    logic [31:0] status;
    string line;
    drain();
    reg_read(REG_STATUS, status);
    if (status != status_expected)
      report_error($sformatf("%s: STATUS %h, expected %h", label, status, status_expected));
    read_counters(values);
    requests = requests_seen - base_requests;
    line = "";
    for (int n = 0; n < COUNTERS; n++) begin
      delta[n] = values[n] - base_counter[n];
      line = {line, $sformatf(" %0d", delta[n])};
      if (ranged[n]) begin
        if (delta[n] < range_low[n] || delta[n] > range_high[n])
          report_error($sformatf("%s: counter %0d moved by %0d, expected %0d to %0d", label, n, delta[n],
                                 range_low[n], range_high[n]));
      end else if (delta[n] != bench_value(n)) begin
        report_error($sformatf("%s: counter %0d moved by %0d, expected %0d", label, n, delta[n], bench_value(n)));
      end
    end
    if (delta[CNT_RETX] != requests)
      report_error($sformatf("%s: RETX_REQUESTS moved by %0d, %0d requests seen", label, delta[CNT_RETX], requests));
    if (delta[CNT_ERASURES] != erasures_seen - base_erasures)
      report_error($sformatf("%s: ERASURES moved by %0d, %0d erasures seen", label, delta[CNT_ERASURES],
                             erasures_seen - base_erasures));
    if (requests_low >= 0 && (requests < requests_low || requests > requests_high))
      report_error($sformatf("%s: %0d requests, expected %0d to %0d", label, requests, requests_low, requests_high));
    $display("%0.3f ns: checkpoint %s: counters%s, last number %0d", $realtime, label, line, chk_last);
    for (int n = 0; n < COUNTERS; n++)
      base_counter[n] = values[n];
    take_bench_base();
    clear_expectations();
    resume();
  endtask

  // reset helpers

  task automatic release_resets(real phy_ns, real core_ns, real cfg_ns, bit first_access);
    fork
      begin
        #(phy_ns);
        phy_rst_n = 4'hF;
      end
      begin
        #(core_ns);
        core_rst_n = 1'b1;
        note_core_release();
      end
      begin
        #(cfg_ns);
        cfg_rst_n = 1'b1;
        if (first_access)
          expect_reg(REG_ID, AXIL_ID_VALUE, "first read after cfg reset");
      end
    join
  endtask

  // start-up: resets, alignment, then data from number first
  task automatic bring_up(seq_t first, real phy_ns, real core_ns, real cfg_ns, bit first_access);
    release_resets(phy_ns, core_ns, cfg_ns, first_access);
    wait_status(32'h0FF, 32'h0FF, 1500.0, "start-up alignment");
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    start_data(first);
    wait_identified(2000.0);
    run_ns(150.0);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 2);
    expect_range(CNT_DROPPED, 0, 8);
    expect_requests(0, 0);
    checkpoint("start-up");
  endtask

  // per-test clock phases and lane skews
  function automatic void configure(string name);
    for (int m = 0; m < 4; m++)
      phy_phase_ns[m] = 0.0;
    case (name)
      "workload", "enable": ;
      "latency": begin
        phy_phase_ns[1] = 0.37;
        phy_phase_ns[2] = 0.71;
        phy_phase_ns[3] = 0.13;
      end
      "skew": begin
        for (int l = 0; l < LANES; l++)
          phy_skew[0][l] = l > DESKEW_DEPTH ? DESKEW_DEPTH - 1 : l;
        phy_skew[1][0] = DESKEW_DEPTH;
        phy_skew[2][7] = DESKEW_DEPTH;
        for (int l = 0; l < LANES; l++)
          phy_skew[3][l] = 2;
        phy_skew[3][4] = DESKEW_DEPTH + 2;
        phy_phase_ns[1] = 0.5;
        phy_phase_ns[3] = 0.25;
      end
      default: begin
        for (int m = 0; m < 4; m++)
          phy_phase_ns[m] = real'(($urandom % 1000)) / 1000.0;
      end
    endcase
    case (name)
      "enable": watchdog_ns = 90000.0;
      "race": watchdog_ns = 30000.0;
      "counters": watchdog_ns = 150000.0;
      default: watchdog_ns = 20000.0;
    endcase
  endfunction

  // every link at full rate, rxclks in phase
  task automatic test_workload();
    longint start_cycle;
    longint start_total;
    int start_erasures;
    int blocks;
    int figure;
    bring_up(12'd3840, 20.0, 20.0, 20.0, 0);
    start_erasures = erasures_seen;
    run_cycles(300);
    start_cycle = core_cycle;
    start_total = chk_dsp_total;
    run_cycles(4000);
    blocks = int'(chk_dsp_total - start_total);
    figure = blocks * 1000 / int'(core_cycle - start_cycle);
    $display("FIGURE blocks_per_kcycle %0d", figure);
    if (figure < 814)
      report_error($sformatf("%0d blocks per 1000 core cycles, at least 814 needed", figure));
    if (erasures_seen != start_erasures)
      report_error($sformatf("%0d erasures after start-up", erasures_seen - start_erasures));
    checkpoint("workload");
    expect_reg(REG_ID, AXIL_ID_VALUE, "ID");
  endtask

  // single flits on an idle link
  task automatic test_latency();
    seq_t s;
    int single_worst;
    int pause_worst;
    bring_up(12'd100, 20.0, 20.0, 20.0, 0);
    drain();
    latency_on = 1;
    for (int i = 0; i < 40; i++) begin
      /*verilator unroll_disable*/
      s = chk_last + 12'd1;
      send_at(s, $realtime + 6.0 + real'($urandom % 4000) / 1000.0);
      wait_released(s, 300.0, "single flit");
      run_ns(4.0);
    end
    latency_on = 0;
    single_worst = latency_worst;
    $display("latency from %0d to %0d core cycles", latency_best, latency_worst);
    if (latency_best < 11 || latency_worst > 12)
      report_error($sformatf("latency from %0d to %0d core cycles, 11 to 12 expected in RTL", latency_best, latency_worst));
    if (latency_flits < 40)
      report_error($sformatf("latency measured on %0d flits only", latency_flits));
    if (latency_worst > 18)
      report_error($sformatf("latency %0d core cycles, at most 18 allowed", latency_worst));
    expect_requests(0, 0);
    checkpoint("latency");

    pause_latency(pause_worst);
    $display("FIGURE latency_cycles %0d", single_worst > pause_worst ? single_worst : pause_worst);
  endtask

  // skew of DESKEW_DEPTH words aligns, one more never does
  task automatic test_skew();
    logic [31:0] status;
    bring_up(12'd0, 20.0, 20.0, 20.0, 0);
    run_ns(600.0);
    expect_requests(0, 0);
    checkpoint("skew within depth");

    // one damaged marker
    set_module(2, EXPECT_EITHER, 0, 1, 0);
    marker_damage_lane[2] = 4;
    marker_damage_count[2] = 1;
    wait_status(32'h004, 32'h000, 400.0, "module 2 leaves alignment");
    run_ns(20.0);
    fast_erasure[2] = 1;
    wait_status(32'h044, 32'h044, 800.0, "module 2 realigns");
    fast_erasure[2] = 0;
    run_ns(20.0);
    set_module(2, EXPECT_DATA, 1, 0, 0);
    run_ns(300.0);
    expect_range(CNT_REALIGN + 2, 1, 1);
    expect_range(CNT_DROPPED, 0, 0);
    expect_requests(0, 0);
    checkpoint("marker damage");

    // lane 0 of module 1 one word later than allowed
    set_module(1, EXPECT_EITHER, 0, 0, 0);
    allow_requests(1, 300.0);
    phy_skew[1][0] = DESKEW_DEPTH + 1;
    wait_status(32'h002, 32'h000, 400.0, "module 1 with too much skew");
    module_disabled[1] = 1;
    run_ns(300.0);
    fast_erasure[1] = 1;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      reg_read(REG_STATUS, status);
      if (status[1] || status[5])
        report_error($sformatf("module 1 aligned with %0d words of skew (STATUS %h)", DESKEW_DEPTH + 1, status));
      run_ns(60.0);
    end
    fast_erasure[1] = 0;
    phy_skew[1][0] = DESKEW_DEPTH;
    wait_status(32'h022, 32'h022, 1000.0, "module 1 realigns");
    run_ns(20.0);
    set_module(1, EXPECT_DATA, 1, 0, 0);
    run_ns(300.0);
    expect_range(CNT_REALIGN + 1, 4, 60);
    expect_range(CNT_CRC + 1, 0, 40);
    expect_range(CNT_DROPPED, 0, 40);
    expect_range(CNT_GAPS, 0, 40);
    checkpoint("skew beyond depth");

    // new skews while locked, lane 0 a full depth ahead
    // The link carries only markers and idle flits meanwhile, because a lane that slips by a whole flit
    // still passes its own CRC.
    drain();
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    for (int l = 0; l < LANES; l++) begin
      phy_skew[0][l] = l == 0 ? 0 : DESKEW_DEPTH;
      phy_skew[1][l] = l == 0 ? 0 : DESKEW_DEPTH;
      phy_skew[2][l] = l == 0 ? 0 : (l == 7 ? DESKEW_DEPTH : 1 + l % 3);
      phy_skew[3][l] = l == 0 ? 0 : (l == 4 ? DESKEW_DEPTH : 1);
    end
    run_ns(150.0);
    reg_read(REG_STATUS, status);
    if (status[3:0] != 4'h0)
      report_error($sformatf("STATUS %h, a module kept its alignment after its lane skews changed", status));
    wait_status(32'h0FF, 32'h0FF, 1500.0, "realignment after new skews");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    resume();
    settle_resync();
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 1, 2);
    expect_range(CNT_DROPPED, 0, 4);
    expect_requests(0, 0);
    checkpoint("new skews");

    // rx_valid low at full skew
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 4; m++) begin
        phy_bubbles[m] = 1 + (m + k) % 2;
        run_ns(5.0 + real'(m));
      end
      run_ns(20.0);
    end
    run_ns(200.0);
    expect_requests(0, 0);
    checkpoint("valid low at full skew");

    // skews changed while disabled
    // A fresh search over equal skews never fails, so REALIGN must not move.
    drain();
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    reg_write(REG_LANE_ENABLE, 32'h0000_0000);
    run_ns(50.0);
    for (int m = 0; m < 4; m++)
      for (int l = 0; l < LANES; l++)
        phy_skew[m][l] = m;
    run_ns(50.0);
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
    wait_status(32'h0FF, 32'h0FF, 1000.0, "fresh search after new skews");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    resume();
    settle_resync();
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 0);
    expect_range(CNT_DROPPED, 0, 4);
    expect_requests(0, 0);
    checkpoint("skews changed while disabled");
  endtask

  // damaged, lost and late flits
  task automatic test_errors();
    seq_t s;
    seq_t h;
    seq_t first;
    int waiting;
    int searched;
    longint first_cycle;
    longint request_at;
    int worst;
    int overflow_total;
    int values [COUNTERS];
    longint span_first;
    longint span_last;
    bring_up(12'd1000, 20.0, 20.0, 20.0, 0);

    // one damaged lane, other than lane 0 and lane 0
    add_damage(ahead(0, 3), 0, 3, 1, 32'h0000_0400);
    run_ns(120.0);
    add_damage(ahead(1, 3), 0, 0, 2, 32'h0100_0000);
    run_ns(120.0);
    expect_requests(2, 3);
    expect_range(CNT_GAPS, 1, 1);
    checkpoint("lane errors");

    // damaged retransmissions, the second on lane 0
    s = ahead(2, 3);
    add_damage(s, 0, 5, 0, 32'h8000_0000);
    add_damage(s, 1, 7, 3, 32'h0000_0100);
    run_ns(150.0);
    s = ahead(3, 3);
    add_damage(s, 0, 2, 2, 32'h0000_0001);
    add_damage(s, 1, 0, 1, 32'h0001_0000);
    run_ns(150.0);
    expect_requests(4, 5);
    checkpoint("damaged retransmissions");

    // lane 0 failure before the expected number is sent
    drain();
    s = chk_last + 12'd1;
    lost[s] = 1;
    add_damage(s, 1, 0, 3, 32'h0000_0400);
    phy_limit = s + 12'd4;
    first_cycle = core_cycle;
    wait_released(s, 600.0, "retransmission after a lane 0 failure");
    request_at = request_cycle(s + 12'd8, first_cycle);
    if (request_at < 0)
      report_error($sformatf("expected number %0d not requested after a lane 0 failure", s + 12'd8));
    if (sent[s + 12'd8])
      report_error($sformatf("number %0d sent before the end of the case", s + 12'd8));
    resume();
    run_ns(100.0);
    expect_requests(3, 3);
    expect_range(CNT_GAPS, 1, 1);
    checkpoint("request for a number not yet sent");

    // expected number beyond the guard
    drain();
    h = chk_last + 12'd1;
    s = h + 12'd252 + 12'((2 - int'(h[1:0]) + 4) % 4);
    first = h + 12'((2 - int'(h[1:0]) + 4) % 4);
    ignore_request[s] = 1;
    plan(s, EXPECT_ERASURE);
    allow_requests(2, 1000.0);
    add_damage(s, 0, 3, 2, 32'h0000_2000);
    send_at(s, $realtime + 6.0);
    run_ns(150.0);
    add_damage(s + 12'd4, 0, 0, 0, 32'h0000_0080);
    first_cycle = core_cycle;
    send_at(s + 12'd4, $realtime + 6.0);
    run_ns(60.0);
    request_at = request_cycle(first, first_cycle);
    if (request_at < 0)
      report_error($sformatf("lane 0 failure with the expected number beyond the guard: %0d not requested", first));

    // the other missing numbers of module 2 up to the guard may follow (rule L4, run link_rules)
    foreach (request_log[i])
      if (request_log[i].cycle >= first_cycle && (request_log[i].seq[1:0] != 2'd2 || seq_distance(first, request_log[i].seq) > 252))
        report_error($sformatf("lane 0 failure with the expected number beyond the guard: %0d requested",
                               request_log[i].seq));
    resume();
    wait_released(s + 12'd8, 1500.0, "flit after the expected number beyond the guard");
    run_ns(100.0);
    expect_requests(60, 150);
    expect_range(CNT_GAPS, 2, 3);
    expect_range(CNT_DROPPED, 0, 4);
    checkpoint("expected number beyond the guard");

    // a lost flit and a gap of three
    lost[ahead(0, 3)] = 1;
    run_ns(100.0);
    s = ahead(1, 3);
    lost[s] = 1;
    lost[s + 12'd4] = 1;
    lost[s + 12'd8] = 1;
    run_ns(150.0);
    expect_requests(4, 4);
    expect_range(CNT_GAPS, 2, 2);
    checkpoint("losses");

    // flits that never come back time out; the predecessor comes back late, so that
    // later flits are surely held when the turn begins
    s = ahead(2, 3);
    lost[s - 12'd1] = 1;
    lost[s] = 1;
    ignore_request[s] = 1;
    plan(s, EXPECT_ERASURE);
    timer_release[s] = 1;
    phy_limit = s + 12'd120;
    phy_limit_on = 1;
    wait_released(s, 600.0, "single timeout");
    resume();
    run_ns(60.0);
    s = ahead(3, 3);
    lost[s - 12'd1] = 1;
    for (int i = 0; i < 2; i++) begin
      lost[s + 12'(i)] = 1;
      ignore_request[s + 12'(i)] = 1;
      plan(s + 12'(i), EXPECT_ERASURE);
      timer_release[s + 12'(i)] = 1;
    end
    phy_limit = s + 12'd120;
    phy_limit_on = 1;
    wait_released(s + 12'd1, 900.0, "double timeout");
    resume();
    expect_requests(5, 5);
    expect_range(CNT_GAPS, 5, 5);
    checkpoint("timeouts");

    // back-to-back damage on every module
    for (int k = 0; k < 6; k++)
      for (int m = 0; m < 4; m++)
        add_damage(ahead(m, 3 + k), 0, m + 1, k % 4, 32'h1 << (5 * k));
    run_ns(250.0);
    expect_requests(24, 24);
    checkpoint("back-to-back damage");

    // 20 ns burst on every module at once
    first = ahead(0, 4);
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 5; k++)
        lost[ahead(m, 4 + k)] = 1;
    run_ns(250.0);
    span_first = -1;
    span_last = -1;
    foreach (request_log[i])
      if (seq_distance(first, request_log[i].seq) < 40) begin
        if (span_first < 0)
          span_first = request_log[i].cycle;
        span_last = request_log[i].cycle;
      end
    if (span_last - span_first > 40)
      report_error($sformatf("burst requests spread over %0d cycles", span_last - span_first));
    check_request_order(first, 40);
    expect_requests(20, 20);
    expect_range(CNT_GAPS, 4, 4);
    checkpoint("burst");

    // one gap of five on one module leaves nearest the head first
    first = ahead(2, 4);
    for (int k = 0; k < 5; k++)
      lost[first + 12'(4 * k)] = 1;
    run_ns(200.0);
    check_request_order(first, 20);
    expect_requests(5, 5);
    expect_range(CNT_GAPS, 1, 1);
    checkpoint("gap of five");

    // lane 0 search over later rows
    for (int trial = 0; trial < 2; trial++) begin
      /*verilator unroll_disable*/
      waiting = 3 * (1 - trial);
      h = ahead(waiting, 4);
      lost[h] = 1;
      ignore_request[h] = 1;
      plan(h, EXPECT_ERASURE);
      searched = 0;
      for (int m = 0; m < 4; m++) begin
        if (m == waiting || (trial == 1 && m != 3))
          continue;
        s = h + 12'd12 + 12'((m - int'(h[1:0]) + 4) % 4);
        lost[s] = 1;
        ignore_first[s] = 1;
        add_damage(s + 12'd16, 0, 0, 1 + m % 3, 32'h0000_0010 << m);
        searched++;
      end
      wait_out(h, 800.0, "number waiting for the search");
      run_ns(200.0);
      expect_requests(1 + 3 * searched, 1 + 4 * searched);
      expect_range(CNT_GAPS, 1 + 2 * searched, 1 + 2 * searched);
      expect_range(CNT_DROPPED, 0, searched);
      checkpoint($sformatf("lane 0 search, trial %0d", trial));
    end

    // requests in the group after the head
    h = furthest_next() + 12'd8;
    h = h + 12'((15 - int'(h[3:0]) + 16) % 16);
    lost[h] = 1;
    ignore_request[h] = 1;
    plan(h, EXPECT_ERASURE);
    for (int k = 1; k < 16; k++)
      lost[h + 12'(k)] = 1;
    wait_released(h + 12'd16, 600.0, "first number after the lost group");
    worst = 0;
    for (int k = 1; k < 16; k++) begin
      s = h + 12'(k);
      first_cycle = cycle_at(last_word_ns[s + 12'(4 * ((19 - k) / 4))]);
      request_at = request_cycle(s, first_cycle);
      if (request_at < 0 || request_at - first_cycle > 60)
        report_error($sformatf("request for %0d sent %0d cycles after the last word of the flit that shows its loss",
                               s, request_at - first_cycle));
      else if (request_at - first_cycle > worst)
        worst = int'(request_at - first_cycle);
    end
    $display("%0.3f ns: requests of the group behind the head out within %0d cycles", $realtime, worst);
    wait_out(h, 800.0, "waiting head");
    run_ns(150.0);
    expect_requests(16, 16);
    expect_range(CNT_GAPS, 4, 4);
    checkpoint("requests in the next group");

    // rx_valid low on every module
    for (int k = 0; k < 3; k++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 4; m++) begin
        phy_bubbles[m] = 1 + (m + k) % 3;
        run_ns(7.0 + real'(m));
      end
      run_ns(30.0);
    end
    run_ns(100.0);
    expect_requests(0, 0);
    checkpoint("valid low");

    // a flit on the wrong module is dropped with no other effect
    send_on(2, ahead(1, 4), $realtime + 6.0);
    run_ns(100.0);
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 1, 1);
    checkpoint("wrong module");

    lane0_foreign_bits();
    request_scan();

    // core_clk held so that the elastic buffers overflow
    for (int m = 0; m < 4; m++)
      allow_requests(m, 800.0);
    core_stop = 1;
    run_ns(26.0);
    core_stop = 0;
    run_ns(300.0);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_OVERFLOW + m, 0, 8);
    expect_range(CNT_GAPS, 0, 12);
    expect_range(CNT_DROPPED, 0, 40);
    for (int n = 0; n < COUNTERS; n++)
      values[n] = base_counter[n];
    checkpoint("overflow");
    overflow_total = 0;
    for (int m = 0; m < 4; m++)
      overflow_total += base_counter[CNT_OVERFLOW + m] - values[CNT_OVERFLOW + m];
    if (overflow_total == 0)
      report_error("no overflow counted while core_clk was held");

    overflow_at_first_half();
  endtask

  // one flit held past a missing head on a quiet link
  task automatic guard_case(int module_index, int distance, int damaged_lane, bit older, output int cycles);
    seq_t h;
    seq_t far;
    seq_t near;
    longint sent_cycle;
    drain();
    h = chk_last + 12'd1;
    if (module_index >= 0)
      distance = (older ? 252 : 240) + (module_index - int'(h[1:0]) + 4) % 4;
    far = h + 12'(distance);
    near = far - 12'd236;
    forget(h, 300);
    set_all_modules(EXPECT_EITHER, 0, 0, 0);
    plan(far, EXPECT_DATA);
    allow_requests(far[1:0], 600.0);
    for (int k = 0; k < (distance > 240 ? distance - 239 : 1); k++)
      skip_new[h + 12'(k)] = 1;
    if (damaged_lane >= 0)
      add_damage(far, 0, damaged_lane, 1, 32'h0004_0000);
    sent_cycle = core_cycle;
    send_at(far, $realtime + 6.0);
    if (older) begin
      plan(near, EXPECT_DATA);
      while (special_pending[far[1:0]])
        #0.5;
      send_at(near, $realtime + 1.0);
      wait_out(far - 12'd240, 800.0, "last number released by the guard");
      cycles = int'(release_cycle[far - 12'd240] - cycle_at(last_word_ns[far]));
    end else begin
      wait_out(h, 800.0, "number before a guard flit");
      cycles = int'(release_cycle[h] - cycle_at(last_word_ns[far]));
    end
    if (older)
      $display("%0.3f ns: flit %0d past the head and an older one, %0d released %0d cycles after its last word",
               $realtime, distance, far - 12'd240, cycles);
    else
      $display("%0.3f ns: flit %0d past the head, %0d released %0d cycles after its last word", $realtime, distance,
               h, cycles);
    if (damaged_lane >= 0 && request_cycle(far, sent_cycle) < 0)
      report_error($sformatf("flit %0d past the head with lane %0d failed, not requested", distance, damaged_lane));
    run_ns(90.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    resume();
    wait_released(far, 1000.0, "guard flit");
  endtask

  // one module's rxclk stops, then every PHY reset is held
  task automatic test_rxstop();
    int data_start;
    int erasure_start;
    int cycles;
    seq_t s;
    bring_up(12'd2000, 20.0, 20.0, 20.0, 0);
    run_ns(200.0);

    set_module(2, EXPECT_ERASURE, 0, 1, 0);
    for (int k = 1; k <= 3; k++) begin
      s = phy_next_seq[2] - 12'(4 * k);
      outcome[s] = EXPECT_EITHER;
    end
    phy_rx_stop[2] = 1;
    run_ns(1000.0);
    data_start = data_released;
    erasure_start = erasures_seen;
    run_ns(1000.0);
    $display("%0.3f ns: rxclk2 stopped, %0d data and %0d erasures in 1 us", $realtime,
             data_released - data_start, erasures_seen - erasure_start);
    if (data_released - data_start < 650)
      report_error($sformatf("%0d blocks delivered in 1 us with one module stopped", data_released - data_start));
    if (erasures_seen - erasure_start < 200)
      report_error($sformatf("%0d erasures in 1 us with one module stopped", erasures_seen - erasure_start));

    // every PHY reset held 1 us while the senders go on
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    phy_rst_n = 4'h0;
    phy_rx_stop[2] = 0;
    phy_next_seq[2] = phy_next_seq[1] + 12'd1;
    run_ns(10.0);
    set_all_modules(EXPECT_ERASURE, 0, 1, 0);
    run_ns(400.0);
    status_expected = 32'h000;
    expect_reg(REG_STATUS, 32'h000, "every PHY in reset");
    run_ns(590.0);
    phy_rst_n = 4'hF;
    run_ns(100.0);
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    wait_status(32'h1FF, 32'h1FF, 1500.0, "recovery from PHY resets");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    settle_resync();
    status_expected = 32'h1FF;
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 20);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 4);
    checkpoint("rxclk stop and PHY resets");

    // guard release per bank, at 240 and 239, after a lane error
    // An older flit of the same bank arriving during a guard release must not end it.
    for (int m = 0; m < 4; m++) begin
      /*verilator unroll_disable*/
      guard_case(m, 0, -1, 0, cycles);
      if (cycles > 20)
        report_error($sformatf("guard flit on module %0d: head released after %0d cycles", m, cycles));
      guard_case(m, 0, -1, 1, cycles);
      if (cycles > 40)
        report_error($sformatf("guard flit on module %0d with an older one behind it: guard ended after %0d cycles",
                               m, cycles));
    end
    guard_case(-1, 240, -1, 0, cycles);
    if (cycles > 20)
      report_error($sformatf("guard flit 240 past the head: head released after %0d cycles", cycles));
    guard_case(-1, 239, -1, 0, cycles);
    if (cycles < TIMEOUT_CYCLES)
      report_error($sformatf("flit 239 past the head: head released after %0d cycles, before its timer", cycles));
    guard_case(-1, 245, 3, 0, cycles);
    if (cycles > 20)
      report_error($sformatf("retransmitted guard flit: head released after %0d cycles", cycles));
    for (int m = 0; m < 4; m++)
      allow_requests(m, 400.0);
    expect_range(CNT_GAPS, 0, 40);
    expect_range(CNT_DROPPED, 0, 10);
    expect_range(CNT_CRC + 0, 0, 1);
    expect_range(CNT_CRC + 1, 0, 1);
    expect_range(CNT_CRC + 2, 0, 1);
    expect_range(CNT_CRC + 3, 0, 1);
    checkpoint("guard");
  endtask

  // the time from a flit's last word at the pins to its block, as seen here
  task automatic measure_latency(output int cycles);
    seq_t s;
    drain();
    latency_on = 1;
    latency_worst = 0;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      s = chk_last + 12'd1;
      send_at(s, $realtime + 6.0 + 0.3 * real'(i));
      wait_released(s, 300.0, "calibration flit");
      run_ns(4.0);
    end
    latency_on = 0;
    cycles = latency_worst;
    resume();
  endtask

  // a late flit meets its own erasure, and a flit 255 past the head meets a read of its row
  task automatic test_race();
    int latency;
    seq_t missing;
    seq_t row_mate;
    seq_t far;
    longint release_before;
    int offset;
    bit data_seen;
    bit erasure_seen;
    bit written_seen;
    bit dropped_seen;
    bit any_written;
    bit written [16];
    bring_up(12'd3000, 20.0, 20.0, 20.0, 0);
    measure_latency(latency);
    $display("%0.3f ns: pins to output %0d cycles", $realtime, latency);

    // a retransmission arriving around the cycle its number times out
    data_seen = 0;
    erasure_seen = 0;
    for (int i = 0; i < 9; i++) begin
      /*verilator unroll_disable*/
      offset = i - 3;
      missing = furthest_next() + 12'd8;
      lost[missing] = 1;
      ignore_request[missing] = 1;
      plan(missing, EXPECT_EITHER);
      phy_limit = missing + 12'd180;
      phy_limit_on = 1;
      wait_released(missing - 12'd1, 800.0, "race predecessor");
      release_before = release_cycle[missing - 12'd1];
      send_at(missing, time_of_cycle(release_before + TIMEOUT_CYCLES + offset) - real'(latency) * period_ns - 3.0);
      wait_released(missing, 800.0, "race number");
      $display("%0.3f ns: retransmission at offset %0d: %s", $realtime, offset,
               release_erasure[missing] ? "erased" : "delivered");
      if (verbose)
        $display("  predecessor %0d, released %0d, flit out %0.3f ns, would-be release %0d", release_before,
                 release_cycle[missing], special_sent_ns[missing[1:0]],
                 release_before + longint'($ceil((special_sent_ns[missing[1:0]] + 3.0 + real'(latency) * period_ns
                 - time_of_cycle(release_before)) / period_ns)));
      if (release_erasure[missing])
        erasure_seen = 1;
      else if (erasure_seen)
        report_error($sformatf("number %0d delivered at a later offset than an erasure", missing));
      else
        data_seen = 1;
      resume();
      run_ns(20.0);
    end
    if (!data_seen || !erasure_seen)
      report_error("retransmission sweep did not straddle the timeout");
    run_ns(300.0);
    expect_range(CNT_GAPS, 9, 9);
    checkpoint("retransmission against timeout");

    // a flit 256 ahead of the number released after a timeout
    any_written = 0;
    for (int i = 0; i < 9; i++) begin
      /*verilator unroll_disable*/
      offset = i - 3;
      missing = furthest_next() + 12'd8;
      row_mate = missing + 12'd1;
      far = row_mate + 12'd256;
      lost[missing] = 1;
      ignore_request[missing] = 1;
      plan(missing, EXPECT_EITHER);
      plan(far, EXPECT_EITHER);
      phy_limit = missing + 12'd200;
      phy_limit_on = 1;
      wait_released(missing - 12'd1, 800.0, "row race predecessor");
      release_before = release_cycle[missing - 12'd1];
      allow_requests(far[1:0], 800.0);
      send_at(far, time_of_cycle(release_before + TIMEOUT_CYCLES + 1 + offset) - real'(latency) * period_ns - 3.0);
      while (special_pending[far[1:0]])
        #1.0;
      resume();
      wait_released(far, 2000.0, "row race number");
      written[i] = !release_erasure[far] && attempts[far] == 1;
      $display("%0.3f ns: flit 256 ahead at offset %0d: %s", $realtime, offset, written[i] ? "written" : "not written");
      if (verbose)
        $display("  predecessor %0d, erased %0d, row read %0d, flit out %0.3f ns, would-be release %0d",
                 release_before, release_cycle[missing], release_cycle[row_mate], special_sent_ns[far[1:0]],
                 release_cycle[missing] + longint'($ceil((special_sent_ns[far[1:0]] + 3.0 + real'(latency) * period_ns
                 - time_of_cycle(release_cycle[missing])) / period_ns)));
      if (written[i])
        any_written = 1;
      else if (any_written)
        report_error($sformatf("flit %0d not written at a later offset than a written one", far));
      run_ns(20.0);
    end
    if (!any_written || written[0])
      report_error("row race sweep did not straddle the release of the row");
    run_ns(300.0);
    expect_range(CNT_GAPS, 9, 30);
    checkpoint("flit 255 past the head");

    // core_clk held briefly
    // Every elastic buffer restarts with several half-flits while the release reads a bank in every cycle.
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      core_stop = 1;
      run_ns(4.0 + 0.25 * real'(i % 12));
      core_stop = 0;
      run_ns(40.0 + 3.0 * real'(i));
    end
    run_ns(200.0);
    expect_requests(0, 0);
    checkpoint("core_clk held");

    // new head after a jump, swept
    for (int i = 0; i < 12; i++) begin
      /*verilator unroll_disable*/
      jump_during_turn(0.5 + 0.1 * real'(i));
    end
    for (int m = 0; m < 4; m++)
      allow_requests(m, 100.0);
    expect_range(CNT_JUMPS, 8, 24);
    expect_range(CNT_DROPPED, 0, 100);
    expect_range(CNT_GAPS, 0, 40);
    expect_range(CNT_RETX, 0, 40);
    expect_range(CNT_ERASURES, 0, 40);
    checkpoint("jump in a turn");
  endtask


  // A jump is confirmed about 200 cycles into a turn. The new head starts a turn of its own, so its flit,
  // sent 60 ns later, still arrives in time.
  task automatic jump_during_turn(real offset_ns);
    seq_t h;
    seq_t jump;
    seq_t restart;
    real start;
    int erasures_before;
    logic [31:0] status;
    drain();
    h = chk_last + 12'd1;
    jump = h + 12'd1000;
    jump = jump + 12'((4 - int'(jump[1:0])) % 4);
    restart = jump + 12'd8 + 12'((3 - int'(jump[1:0]) + 4) % 4) + 12'd4;
    forget(restart - 12'd8, 600);
    set_all_modules(EXPECT_EITHER, 0, 0, 0);
    allow_requests(int'(h[1:0] + 2'd1), 300.0);
    plan(restart, EXPECT_DATA);
    for (int k = 1; k <= 3; k++)
      plan(restart - 12'(k), EXPECT_DATA);
    chk_resync = 1;
    start = $realtime + 8.0;
    send_on(int'(h[1:0] + 2'd1), h + 12'd5, start);
    while (special_pending[h[1:0] + 2'd1])
      #0.5;
    send_on(int'(jump[1:0]), jump, start + 140.0);
    special_foreign[jump[1:0]] = 1;
    while (special_pending[jump[1:0]])
      #0.5;
    send_on(int'(jump[1:0]) + 1, jump + 12'd1, start + 180.0);
    special_foreign[jump[1:0] + 2'd1] = 1;
    send_on(3, restart, start + 180.0 + offset_ns);
    while (special_pending[jump[1:0] + 2'd1] || special_pending[3])
      #0.5;
    erasures_before = erasures_seen;
    run_ns(40.0);
    reg_read(REG_STATUS, status);
    start_data(restart - 12'd3);
    resume();
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    if (status[8]) begin
      wait_released(restart - 12'd3, 600.0, "new head after a jump in a turn");
      if (release_erasure[restart - 12'd3] || erasures_seen - erasures_before > 1)
        report_error($sformatf("new head %0d after a jump: %0d erasures before its flit, at most 1 expected",
                               restart - 12'd3, erasures_seen - erasures_before));
    end
    if (status[8])
      $display("%0.3f ns: jump in a turn, restart flit %0.1f ns after the confirming flit sets the head", $realtime,
               offset_ns);
    else
      $display("%0.3f ns: jump in a turn, restart flit %0.1f ns after the confirming flit is not the first", $realtime,
               offset_ns);
    settle_resync();
  endtask

  // records of reused numbers
  function automatic void forget(seq_t first, int count);
    for (int k = 0; k < count; k++) begin
      sent[first + 12'(k)] = 0;
      release_cycle[first + 12'(k)] = -1;
      release_erasure[first + 12'(k)] = 0;
    end
  endfunction

  // releases while the lane enables are cleared at full rate
  bit trial_watch = 0;
  seq_t trial_seq [$];
  bit trial_erasure [$];

  always @(negedge core_clk)
    if (trial_watch && dsp_valid) begin
      trial_seq.push_back(block_seq(dsp_block));
      trial_erasure.push_back(dsp_erasure);
    end

  // A number counts as accepted when its last word left the sender no earlier
  // than that of the last number released before the write, and no later than
  // that of a block released as data since the write. The four rxclks are in
  // phase and every module delivers in order, so such a flit reached the
  // tracker no later than the released one.
  function automatic bit accepted(seq_t s, real oldest_ns, real newest_ns);
    return last_word_ns[s] >= oldest_ns && last_word_ns[s] <= newest_ns;
  endfunction

  task automatic enables_cleared(logic [31:0] value, int slot, int offset);
    seq_t first;
    seq_t expected;
    real oldest_ns;
    real newest_ns;
    string line;
    logic [31:0] status;

    // full rate with the head caught up
    resume();
    run_ns(60.0);
    wait (phy_slot[0] % MARKER_PERIOD != slot);
    wait (phy_slot[0] % MARKER_PERIOD == slot);
    @(posedge core_clk);
    run_cycles(offset);
    first = chk_last + 12'd1;
    if (seq_distance(first, furthest_next()) > 24)
      report_error($sformatf("lane enables %h at offset %0d: head %0d behind the senders at %0d", value, offset,
                             first, furthest_next()));

    trial_seq.delete();
    trial_erasure.delete();
    trial_watch = 1;
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    reg_write(REG_LANE_ENABLE, value);
    run_ns(300.0);
    trial_watch = 0;
    reg_read(REG_STATUS, status);
    if (status != 32'h000)
      report_error($sformatf("lane enables %h at offset %0d: STATUS %h", value, offset, status));

    // newest arrival shown by a data block
    oldest_ns = last_word_ns[first - 12'd1];
    newest_ns = oldest_ns;
    line = "";
    foreach (trial_seq[i]) begin
      line = {line, trial_erasure[i] ? " e" : $sformatf(" %0d", trial_seq[i])};
      if (!trial_erasure[i] && last_word_ns[trial_seq[i]] > newest_ns)
        newest_ns = last_word_ns[trial_seq[i]];
    end
    $display("%0.3f ns: lane enables %h at slot %0d offset %0d after %0d:%s", $realtime, value, slot, offset,
             first - 12'd1, line);

    // every accepted number once, in order, as data
    expected = first;
    foreach (trial_seq[i]) begin
      if (!trial_erasure[i] && trial_seq[i] != expected)
        report_error($sformatf("lane enables %h at offset %0d: number %0d left, expected %0d", value, offset,
                               trial_seq[i], expected));
      if (trial_erasure[i] && accepted(expected, oldest_ns, newest_ns))
        report_error($sformatf("lane enables %h at offset %0d: erasure in the place of accepted number %0d", value,
                               offset, expected));
      expected = trial_erasure[i] ? expected + 12'd1 : trial_seq[i] + 12'd1;
    end
    for (int k = 0; k < 64; k++)
      if (accepted(expected + 12'(k), oldest_ns, newest_ns))
        report_error($sformatf("lane enables %h at offset %0d: accepted number %0d never left", value, offset,
                               expected + 12'(k)));

    // realign, then drain the new head
    chk_resync = 1;
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
    wait_status(32'h0FF, 32'h0FF, 1000.0, "realignment after the lane enables were cleared");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    drain();
    chk_resync = 0;
  endtask

  // lane enables and a PHY reset in mid-traffic
  task automatic test_enable();
    seq_t s;
    logic [31:0] status;
    bring_up(12'd500, 20.0, 20.0, 20.0, 0);
    run_ns(100.0);

    // module 1 disabled for 10 us
    set_module(1, EXPECT_EITHER, 0, 1, 0);
    reg_write(REG_LANE_ENABLE, 32'hFFFF_DFFF);
    run_ns(30.0);
    set_module(1, EXPECT_ERASURE, 0, 1, 0);
    status_expected = 32'h1DD;
    run_ns(300.0);
    fast_erasure[1] = 1;
    expect_reg(REG_STATUS, 32'h1DD, "module 1 disabled");
    run_ns(9700.0);
    fast_erasure[1] = 0;
    set_module(1, EXPECT_EITHER, 0, 1, 0);
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
    wait_status(32'h022, 32'h022, 1000.0, "module 1 re-enabled");
    module_disabled[1] = 0;
    run_ns(20.0);
    set_module(1, EXPECT_DATA, 1, 0, 0);
    status_expected = 32'h1FF;
    add_damage(ahead(1, 2), 0, 6, 2, 32'h0000_8000);
    run_ns(40.0);
    add_damage(ahead(1, 2), 0, 0, 3, 32'h0000_2000);
    run_ns(300.0);
    expect_requests(2, 3);
    expect_range(CNT_DROPPED, 0, 4);
    expect_range(CNT_REALIGN + 1, 0, 2);
    expect_range(CNT_GAPS, 1, 1);
    checkpoint("module disabled for 10 us");

    // PHY reset of module 0 alone
    set_module(0, EXPECT_EITHER, 0, 1, 0);
    phy_rst_n[0] = 1'b0;
    run_ns(15.0);
    set_module(0, EXPECT_ERASURE, 0, 1, 0);
    run_ns(25.0);
    phy_rst_n[0] = 1'b1;
    run_ns(110.0);
    set_module(0, EXPECT_EITHER, 0, 1, 0);
    wait_status(32'h011, 32'h011, 1000.0, "module 0 after its PHY reset");
    module_disabled[0] = 0;
    run_ns(20.0);
    set_module(0, EXPECT_DATA, 1, 0, 0);
    run_ns(300.0);
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 4);
    expect_range(CNT_REALIGN, 0, 2);
    checkpoint("PHY reset of module 0");

    // every module disabled for 5 us
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    reg_write(REG_LANE_ENABLE, 32'h0000_0000);
    run_ns(30.0);
    set_all_modules(EXPECT_ERASURE, 0, 1, 0);
    run_ns(400.0);
    expect_reg(REG_STATUS, 32'h000, "every module disabled");
    expect_reg(REG_LANE_ENABLE, 32'h0000_0000, "lane enables cleared");
    run_ns(4570.0);
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
    wait_status(32'h0FF, 32'h0FF, 1000.0, "every module re-enabled");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    settle_resync();
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 8);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 2);
    checkpoint("every module disabled");

    // each lane alone disabled on every module
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      set_all_modules(EXPECT_EITHER, 0, 1, 0);
      chk_resync = 1;
      reg_write(REG_LANE_ENABLE, ~(32'h0101_0101 << l));
      run_ns(40.0);
      reg_read(REG_STATUS, status);
      if (status[7:0] != 8'h00)
        report_error($sformatf("lane %0d of every module disabled: STATUS %h", l, status));
      reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
      wait_status(32'h0FF, 32'h0FF, 1000.0, "realignment after a single lane");
      run_ns(20.0);
      set_all_modules(EXPECT_DATA, 1, 0, 0);
      settle_resync();
    end
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 64);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 16);
    checkpoint("single lanes disabled");

    // Every lane enable cleared 0 to 19 core cycles after module 0's marker
    // slot starts, so that the view also falls in the marker gap, with nothing
    // held and flits still to come before status_aligned falls.
    for (int offset = 0; offset < 20; offset++) begin
      /*verilator unroll_disable*/
      enables_cleared(32'h7F7F_7F7F, 0, offset);
      enables_cleared(32'h0000_0000, 0, offset);
    end
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 64);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 32);
    checkpoint("lane enables cleared at full rate");
  endtask

  // damaged copy still to be sent
  function automatic bit damaged_since(seq_t first);
    foreach (damage_list[i])
      if (seq_distance(first, damage_list[i].seq) < 2048)
        return 1;
    return 0;
  endfunction

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    note_core_release();
  endtask

  // each reset alone, at its minimum length, and all together
  task automatic test_resets();
    logic [31:0] data;
    bit ok;
    int k;
    int m;
    int count;
    int values [COUNTERS];
    real offset;
    seq_t s;
    seq_t candidate;
    bring_up(12'd200, 8.0, 8.0, 12.0, 1);
    run_ns(100.0);

    // core reset alone, with accesses in the first cycle after it
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    core_reset_pulse(8.0);
    fork
      expect_reg(REG_ERASURES, 32'd0, "ERASURES in the first cycle after core reset");
      begin
        #12.0;
        set_all_modules(EXPECT_DATA, 1, 1, 0);
      end
    join
    reg_read(REG_STATUS, data);
    if (data[7:0] != 8'hFF)
      report_error($sformatf("STATUS %h after core reset, alignment lost", data));
    settle_resync();
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 12);
    checkpoint("core reset");

    // flit from behind while unloaded
    // Neither a lane 0 failure nor a flit from behind loads the expected number, so no gap follows.
    // A lane 0 failure may request module 0's oldest missing number (rule O1), which is never answered here.
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    module_disabled[0] = 0;
    chk_resync = 1;
    s = phy_next_seq[0];
    for (int i = 0; i < 28; i++) begin
      add_damage(s + 12'(4 * i), 0, 0, 2, 32'h0000_0100);
      ignore_request[s + 12'(4 * i)] = 1;
    end
    core_reset_pulse(8.0);
    run_ns(12.0);
    set_module(1, EXPECT_DATA, 1, 1, 0);
    set_module(2, EXPECT_DATA, 1, 1, 0);
    set_module(3, EXPECT_DATA, 1, 1, 0);
    wait_status(32'h100, 32'h100, 200.0, "head set after core reset");
    send_on(0, chk_last - 12'd600 - 12'(chk_last[1:0]), $realtime + 4.0);
    special_foreign[0] = 1;
    while (special_pending[0])
      #1.0;
    run_ns(20.0);
    if (!damaged_since(s))
      report_error("flit from behind the head did not arrive among the failed flits of its module");
    wait_released(s + 12'd112, 1500.0, "first good flit of module 0");
    set_module(0, EXPECT_DATA, 1, 1, 0);
    settle_resync();
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    expect_requests(0, 28);
    expect_range(CNT_GAPS, 0, 0);
    expect_range(CNT_CRC, 10, 28);
    expect_range(CNT_DROPPED, 1, 12);
    checkpoint("flit from behind while unloaded");

    // core reset released at every phase of a flit
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      core_reset_pulse(8.0);
      run_ns(112.5);
    end
    set_all_modules(EXPECT_DATA, 1, 1, 0);
    settle_resync();
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 12);
    checkpoint("core reset sweep");

    // PHY resets at every phase of a flit, one module at a time
    // Successive resets of one module lie 801.25 ns apart, so each module meets them at four words of its
    // flit and four rxclk phases, and the core_clk phase moves by 0.36 ns each time.
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    offset = $realtime;
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      m = i % 4;
      #(offset + 200.3125 * real'(i + 1) - $realtime);
      phy_rst_n[m] = 1'b0;
      set_module(m, EXPECT_ERASURE, 0, 1, 0);
      #8.0;
      phy_rst_n[m] = 1'b1;
      fork
        automatic int mm = m;
        begin
          #120.0;
          set_module(mm, EXPECT_EITHER, 0, 1, 0);
        end
      join_none
      reg_read(REG_STATUS, data);
      if (data[m] || data[4 + m])
        report_error($sformatf("STATUS %h in the first read after the PHY reset of module %0d", data, m));
    end
    run_ns(200.0);
    wait_status(32'h0FF, 32'h0FF, 1500.0, "recovery from PHY resets");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    run_ns(300.0);
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 32);
    for (int n = 0; n < 4; n++)
      expect_range(CNT_REALIGN + n, 0, 8);
    checkpoint("PHY reset sweep");

    // cfg reset at every cycle of a lane enable write and of a counter read
    // The access starts one cfg_clk edge after P0 and completes its handshake at the next, and the reset is
    // asserted from P0 on, so the first two cases reach the slave before the handshake.
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    for (int i = 0; i < 14; i++) begin
      /*verilator unroll_disable*/
      k = i % 7;
      @(posedge cfg_clk);
      fork
        begin
          if (i < 7)
            u_axil.write(REG_LANE_ENABLE, ~(32'h1 << (16 * (i % 2) + i)), 4'hF, 0, 0, ok);
          else
            u_axil.read(REG_ERASURES, 0, data, ok);
        end
        begin
          repeat (k)
            @(posedge cfg_clk);
          #0.3;
          cfg_rst_n = 1'b0;
          #12.0;
          cfg_rst_n = 1'b1;
        end
      join
      expect_reg(REG_LANE_ENABLE, 32'hFFFF_FFFF, "first read after cfg reset");
      run_ns(40.0);
    end
    wait_status(32'h0FF, 32'h0FF, 1500.0, "recovery from cfg resets");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    run_ns(300.0);
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 8);
    for (int n = 0; n < 4; n++)
      expect_range(CNT_REALIGN + n, 0, 4);
    checkpoint("cfg reset sweep");

    // cfg reset at every cycle of a COUNTER_CLEAR write
    // The write presents AW and W after edge Q3 and completes at Q4. A reset asserted after Q0 has acted
    // by Q3, so the clear is not accepted, one asserted after Q4 comes too late to stop it, and in between
    // either outcome is allowed.
    for (int i = 0; i < 9; i++) begin
      /*verilator unroll_disable*/
      add_damage(ahead(1, 2), 0, 4, 1, 32'h0000_0100);
      run_ns(80.0);
      reg_read(REG_CRC_ERRORS + 8'd4, data);
      count = int'(data);
      @(posedge cfg_clk);
      fork
        begin
          repeat (2)
            @(posedge cfg_clk);
          u_axil.write(REG_COUNTER_CLEAR, 32'h1 << (CNT_CRC + 1), 4'hF, 0, 0, ok);
        end
        begin
          repeat (i)
            @(posedge cfg_clk);
          #0.3;
          cfg_rst_n = 1'b0;
          #12.0;
          cfg_rst_n = 1'b1;
        end
      join
      reg_read(REG_CRC_ERRORS + 8'd4, data);
      $display("%0.3f ns: cfg reset after Q%0d in a clear of CRC_ERRORS_1 at %0d: reads %0d", $realtime, i, count, data);
      if ((i == 0 && data != 32'(count)) || (i >= 4 && data != 32'd0) || (data != 32'd0 && data != 32'(count)))
        report_error($sformatf("CRC_ERRORS_1 reads %0d after a cfg reset from Q%0d in a clear at %0d", data, i, count));
    end

    // a write in the first cycle after a cfg reset, then the counter counts again
    cfg_rst_n = 1'b0;
    #12.0;
    cfg_rst_n = 1'b1;
    reg_write(REG_COUNTER_CLEAR, 32'h1 << (CNT_CRC + 1));
    expect_reg(REG_CRC_ERRORS + 8'd4, 32'd0, "CRC_ERRORS_1 cleared in the first write after cfg reset");
    add_damage(ahead(1, 2), 0, 4, 1, 32'h0000_0100);
    run_ns(80.0);
    expect_reg(REG_CRC_ERRORS + 8'd4, 32'd1, "CRC_ERRORS_1 after a clear and one error");
    drain();
    read_counters(values);
    for (int n = 0; n < COUNTERS; n++)
      base_counter[n] = values[n];
    take_bench_base();
    resume();
    run_ns(100.0);
    expect_requests(0, 0);
    checkpoint("cfg reset in a clear");

    // core reset alone from a disturbed state
    // The head waits on a lost number with flits held, a request is pending and a jump candidate is kept.
    // The sender ignores both requests, so that no old copy can set the head after the reset.
    set_all_modules(EXPECT_EITHER, 0, 0, 0);
    s = ahead(2, 3);
    lost[s] = 1;
    ignore_request[s] = 1;
    add_damage(s + 12'd9, 0, 5, 2, 32'h0000_0200);
    ignore_request[s + 12'd9] = 1;
    candidate = furthest_next() + 12'd1000;
    send_stray(candidate);
    run_ns(real'($urandom % 60) + 20.0);
    chk_resync = 1;
    core_rst_n = 1'b0;
    #4.0;
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    #4.0;
    core_rst_n = 1'b1;
    note_core_release();
    run_ns(12.0);
    set_all_modules(EXPECT_DATA, 1, 1, 0);
    wait_status(32'h100, 32'h100, 200.0, "head set after core reset from a disturbed state");

    // the old candidate is forgotten, so a flit 16 from it starts a new one
    send_stray(candidate + 12'd16);
    expect_reg(REG_STATUS, 32'h1FF, "flit 16 from a jump candidate kept before core reset");
    settle_resync();
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    expect_requests(0, 0);
    expect_range(CNT_JUMPS, 0, 0);
    expect_range(CNT_DROPPED, 1, 12);
    checkpoint("core reset from a disturbed state");

    // every reset at once from a disturbed state
    add_damage(ahead(1, 2), 0, 3, 1, 32'h10);
    add_damage(ahead(2, 3), 0, 0, 0, 32'h4);
    lost[ahead(3, 2)] = 1;
    reg_write(REG_LANE_ENABLE, ~(32'h1 << ($urandom % 32)));
    set_all_modules(EXPECT_EITHER, 0, 0, 0);
    for (int n = 0; n < 4; n++)
      allow_requests(n, 200.0);
    chk_resync = 1;
    run_ns(real'($urandom % 50) + 5.0);
    phy_rst_n = 4'h0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #8.0;
        phy_rst_n = 4'hF;
      end
      begin
        #8.0;
        core_rst_n = 1'b1;
        note_core_release();
      end
      begin
        #12.0;
        cfg_rst_n = 1'b1;
        expect_reg(REG_LANE_ENABLE, 32'hFFFF_FFFF, "first read after every reset");
      end
    join
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    wait_status(32'h0FF, 32'h0FF, 1500.0, "recovery from every reset");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    settle_resync();
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 0, 8);
    for (int n = 0; n < 4; n++)
      expect_range(CNT_REALIGN + n, 0, 2);
    checkpoint("every reset");

    // core reset released on either side of the last rxclk edge that lets a lone flit in
    core_release_before_flit(4.5, 1);
    core_release_before_flit(3.5, 0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    expect_range(CNT_DROPPED, 0, 0);
    expect_requests(0, 0);
    checkpoint("core reset released against a flit");

    // PHY reset on either side of the last core_clk edge that lets a second half out
    phy_reset_against_read(2, 1);
    phy_reset_against_read(3, 0);
    expect_range(CNT_DROPPED, 0, 0);
    expect_requests(0, 0);
    checkpoint("PHY reset against a read");
  endtask

  // Word 0 of a flit is written into the elastic buffer at the fourth rxclk edge after its edge at the pins,
  // and the write side acts from the fifth rxclk edge after core reset is released. A release 4.5 rxclk cycles
  // ahead of the write therefore takes the flit and one 3.5 cycles ahead loses all of it, which also holds
  // when the synchronizer loses an edge. On a quiet link after core reset, only that flit can set the head.
  task automatic core_release_before_flit(real lead_ns, bit taken);
    seq_t s;
    real word_ns;
    logic [31:0] status;
    string result;
    drain();
    s = phy_next_seq[0];
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    word_ns = $realtime + 30.0;
    send_at(s, word_ns);
    run_ns(word_ns + 4.0 - lead_ns - 8.0 - $realtime);
    core_reset_pulse(8.0);
    run_ns(60.0);
    reg_read(REG_STATUS, status);
    result = status[8] ? "taken" : "lost";
    $display("%0.3f ns: core reset released %0.1f rxclk cycles before word 0 of %0d is written: %s", $realtime,
             lead_ns, s, result);
    if (status[8] != taken)
      report_error($sformatf("%0d %s after a core reset released %0.1f rxclk cycles before its write (STATUS %h)",
                             s, result, lead_ns, status));
    set_all_modules(EXPECT_DATA, 1, 1, 0);
    resume();
    settle_resync();
  endtask

  // A lone flit's second half leaves the elastic buffer READ_TO_RELEASE core cycles before its dsp_valid. A
  // calibration flit at the head gives that cycle, and a flit sent a whole number of 8 ns (nine core cycles)
  // later meets the same core_clk phase. In RTL the read side's reset takes effect at the second core_clk edge
  // after phy_rst_n falls, so a reset between the third and second edges before the read loses the flit and one
  // between the second and first edges delivers it. The specification also allows the third edge, when the
  // synchronizer loses one. A lost flit is erased by the head's timer once traffic resumes.
  localparam int READ_TO_RELEASE = 4;

  task automatic phy_reset_against_read(int lead, bit delivered);
    seq_t first;
    seq_t s;
    int steps;
    real first_ns;
    real word_ns;
    real reset_ns;
    longint read_cycle;
    string result;
    drain();
    first = phy_next_seq[0];
    s = first + 12'd4;
    for (seq_t n = chk_last + 12'd1; n != first; n++)
      send_at(n, $realtime + 6.0);
    wait_released(first - 12'd1, 200.0, "numbers before the calibration flit");
    first_ns = $realtime + 8.0;
    send_at(first, first_ns);
    wait_released(first, 200.0, "calibration flit");
    read_cycle = release_cycle[first] - READ_TO_RELEASE;
    for (int k = 1; k < 4; k++)
      send_at(first + 12'(k), $realtime + 6.0);
    wait_released(first + 12'd3, 200.0, "numbers between the calibration flit and the reset flit");

    steps = int'($ceil(($realtime + 10.0 - first_ns) / 8.0));
    word_ns = first_ns + 8.0 * real'(steps);
    plan(s, delivered ? EXPECT_DATA : EXPECT_ERASURE);
    send_at(s, word_ns);
    reset_ns = time_of_cycle(read_cycle + 9 * steps - lead) + 0.5 * period_ns;
    run_ns(reset_ns - $realtime);
    module_disabled[0] = 1;
    phy_rst_n[0] = 1'b0;
    run_ns(8.0);
    phy_rst_n[0] = 1'b1;
    wait_status(32'h11, 32'h11, 1000.0, "realignment after a PHY reset against a read");
    module_disabled[0] = 0;
    resume();
    wait_out(s, 1000.0, "flit against a PHY reset");
    result = release_cycle[s] < 0 ? "not out" : release_erasure[s] ? "erased" : "delivered";
    $display("%0.3f ns: PHY reset of module 0 between core_clk edges %0d and %0d before the read of %0d: %s",
             $realtime, lead, lead - 1, s, result);
    run_ns(100.0);
  endtask

  // register map
  task automatic test_axil();
    logic [31:0] data;
    logic [31:0] old_value;
    bit write_ok;
    bit read_ok;
    int values [COUNTERS];
    int after [COUNTERS];
    seq_t s;
    real write_done;

    // reset values before any traffic
    release_resets(20.0, 20.0, 20.0, 1);
    for (int n = 0; n < COUNTERS; n++)
      expect_reg(counter_addr(n), 32'd0, "counter after reset");
    expect_reg(REG_LANE_ENABLE, 32'hFFFF_FFFF, "LANE_ENABLE after reset");
    expect_reg(REG_STATUS, 32'h0, "STATUS before alignment");
    expect_reg(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    for (int a = 8'h54; a < 256; a += 12)
      expect_reg(8'(a), 32'h0, "unmapped");
    wait_status(32'h0FF, 32'h0FF, 1500.0, "start-up alignment");
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    start_data(12'd4000);
    wait_identified(2000.0);
    run_ns(150.0);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 2);
    expect_range(CNT_DROPPED, 0, 8);
    checkpoint("start-up");

    // read-only and unmapped writes are ignored
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(8'h80, 32'hFFFF_FFFF);
    reg_write(8'h44, 32'hFFFF_FFFF);
    expect_reg(REG_ID, AXIL_ID_VALUE, "ID after write");
    expect_reg(8'h03, AXIL_ID_VALUE, "ID at an unaligned address");
    expect_reg(REG_STATUS, 32'h1FF, "STATUS after write");
    expect_reg(8'h80, 32'h0, "unmapped after write");
    expect_reg(REG_ERASURES, 32'h0, "ERASURES after write");

    // byte strobes and channel order on LANE_ENABLE
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    u_axil.response_delay = 2;
    u_axil.write(REG_LANE_ENABLE, 32'h0000_0000, 4'b0001, 3, 0, write_ok);
    expect_reg(REG_LANE_ENABLE, 32'hFFFF_FF00, "byte 0 strobe, W before AW");
    u_axil.write(8'h05, 32'h1234_5678, 4'b1010, 0, 3, write_ok);
    expect_reg(8'h07, 32'h12FF_5600, "bytes 1 and 3 strobed, AW before W");
    u_axil.response_delay = 0;
    chk_resync = 1;
    u_axil.write(REG_LANE_ENABLE, 32'hAAAA_AAAA, 4'b0100, 0, 0, write_ok);
    expect_reg(REG_LANE_ENABLE, 32'h12AA_5600, "byte 2 strobed");
    run_ns(400.0);
    expect_reg(REG_STATUS, 32'h000, "every module with a lane disabled");
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF, 4'b0000);
    expect_reg(REG_LANE_ENABLE, 32'h12AA_5600, "no strobe");

    // a read and a write accepted together
    fork
      u_axil.write(REG_LANE_ENABLE, 32'hFFFF_FFFF, 4'hF, 0, 0, write_ok);
      u_axil.read(REG_LANE_ENABLE, 0, data, read_ok);
    join
    write_done = u_axil.aw_time_ns > u_axil.w_time_ns ? u_axil.aw_time_ns : u_axil.w_time_ns;
    $display("%0.3f ns: read accepted at %0.3f ns, write at %0.3f ns, read returns %h", $realtime,
             u_axil.ar_time_ns, write_done, data);
    if (u_axil.ar_time_ns <= write_done + 0.01 && data != 32'h12AA_5600)
      report_error($sformatf("read accepted with or before a write returns %h", data));
    if (u_axil.ar_time_ns > write_done + 0.01 && data != 32'hFFFF_FFFF)
      report_error($sformatf("read accepted after a write returns %h", data));
    expect_reg(REG_LANE_ENABLE, 32'hFFFF_FFFF, "after the joint write");
    wait_status(32'h0FF, 32'h0FF, 1500.0, "realignment after strobe tests");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    settle_resync();
    expect_range(CNT_DROPPED, 0, 8);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 2);
    expect_requests(0, 0);
    checkpoint("lane enables");

    // events for every counter that the link can move
    for (int m = 0; m < 4; m++)
      for (int k = 0; k <= m; k++)
        add_damage(ahead(m, 3 + 2 * k), 0, 1 + m, 1, 32'h0000_0200);
    run_ns(150.0);
    lost[ahead(2, 3)] = 1;
    run_ns(100.0);
    s = ahead(3, 3);
    lost[s] = 1;
    ignore_request[s] = 1;
    plan(s, EXPECT_ERASURE);
    phy_limit = s + 12'd100;
    phy_limit_on = 1;
    wait_released(s, 600.0, "timeout for counters");
    resume();
    run_ns(50.0);
    expect_range(CNT_GAPS, 2, 2);
    expect_requests(12, 12);
    checkpoint("counter events");

    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    for (int m = 0; m < 4; m++) begin
      marker_damage_lane[m] = 7 - m;
      marker_damage_count[m] = 1;
    end
    wait_status(32'h00F, 32'h000, 400.0, "every module leaves alignment");
    wait_status(32'h1FF, 32'h1FF, 1500.0, "realignment after marker damage");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    settle_resync();
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 1, 1);
    expect_range(CNT_DROPPED, 0, 8);
    expect_requests(0, 0);
    checkpoint("marker damage");

    // COUNTER_CLEAR one bit at a time, after a strobed clear of counters 8 to 15
    drain();
    read_counters(values);
    reg_write(REG_COUNTER_CLEAR, 32'h0001_FFFF, 4'b0010);
    read_counters(after);
    for (int n = 0; n < COUNTERS; n++) begin
      if (n >= 8 && n < 16)
        values[n] = 0;
      if (after[n] != values[n])
        report_error($sformatf("counter %0d reads %0d after a strobed clear, expected %0d", n, after[n], values[n]));
    end
    for (int n = 0; n < COUNTERS; n++) begin
      /*verilator unroll_disable*/
      reg_write(REG_COUNTER_CLEAR, 32'h1 << n);
      values[n] = 0;
      for (int j = n - 1; j <= n + 1; j++)
        if (j >= 0 && j < COUNTERS)
          expect_reg(counter_addr(j), 32'(values[j]), $sformatf("counter %0d after clearing counter %0d", j, n));
    end
    expect_reg(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads zero");
    for (int n = 0; n < COUNTERS; n++)
      base_counter[n] = 0;
    take_bench_base();
    resume();
    run_ns(100.0);
    checkpoint("after clear");
    add_damage(ahead(0, 3), 0, 2, 0, 32'h1);
    run_ns(100.0);
    drain();
    reg_write(REG_COUNTER_CLEAR, 32'h0001_FFFF);
    read_counters(after);
    for (int n = 0; n < COUNTERS; n++)
      if (after[n] != 0)
        report_error($sformatf("counter %0d reads %0d after clearing all", n, after[n]));
    for (int n = 0; n < COUNTERS; n++)
      base_counter[n] = 0;
    take_bench_base();
    resume();
    run_ns(100.0);
    checkpoint("after clearing all");

    // scan_clk through every clock mux
    add_damage(ahead(0, 3), 0, 2, 1, 32'h0000_0001);
    run_ns(60.0);
    drain();
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    scan_stop = 1;
    wait (!scan_clk);
    @(negedge cfg_clk);
    core_stop = 1;
    for (int m = 0; m < 4; m++)
      phy_rx_stop[m] = 1;
    run_ns(20.0);
    scan_mode = 1'b1;
    run_ns(5.0);
    scan_stop = 0;
    expect_reg(REG_ID, AXIL_ID_VALUE, "ID on scan_clk");
    expect_reg(REG_CRC_ERRORS, 32'd1, "CRC_ERRORS_0 on scan_clk");
    reg_write(REG_COUNTER_CLEAR, 32'h1 << CNT_CRC);
    expect_reg(REG_CRC_ERRORS, 32'd0, "CRC_ERRORS_0 cleared on scan_clk");
    reg_write(REG_LANE_ENABLE, 32'h0000_0000);
    run_ns(500.0);
    expect_reg(REG_STATUS, 32'h000, "every lane disabled on scan_clk");
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
    run_ns(100.0);
    scan_stop = 1;
    wait (!scan_clk);
    run_ns(5.0);
    scan_mode = 1'b0;
    run_ns(5.0);
    scan_stop = 0;
    core_stop = 0;
    for (int m = 0; m < 4; m++)
      phy_rx_stop[m] = 0;
    wait_status(32'h0FF, 32'h0FF, 1500.0, "realignment after scan mode");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    resume();
    settle_resync();
    base_counter[CNT_CRC] = 0;
    expect_range(CNT_CRC, 0, 0);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 2);
    expect_range(CNT_DROPPED, 0, 8);
    expect_requests(1, 1);
    checkpoint("scan mode");
  endtask

  // header damage and marker patterns inside data
  task automatic test_header();
    seq_t s;
    logic [31:0] dropped_before;
    pattern_after_lane[1] = 5;
    pattern_before_lane[1] = 2;
    pattern_before_every[1] = 3;
    pattern_after_lane[3] = 4;
    pattern_before_lane[3] = 7;
    pattern_before_every[3] = 4;
    bring_up(12'd1500, 20.0, 20.0, 20.0, 0);
    run_ns(600.0);
    expect_requests(0, 0);
    checkpoint("marker pattern in data");

    // realignment among the patterns
    set_module(1, EXPECT_EITHER, 0, 1, 0);
    marker_damage_lane[1] = 3;
    marker_damage_count[1] = 1;
    wait_status(32'h002, 32'h000, 400.0, "module 1 leaves alignment");
    wait_status(32'h022, 32'h022, 1500.0, "module 1 realigns among patterns");
    run_ns(20.0);
    set_module(1, EXPECT_DATA, 1, 0, 0);
    run_ns(400.0);
    expect_range(CNT_REALIGN + 1, 1, 4);
    expect_range(CNT_DROPPED, 0, 0);
    expect_requests(0, 0);
    checkpoint("realignment among patterns");

    // three marker words before every marker slot, on one lane of each module
    // Lane 0 is left out, because marker word 0 there would be a marker header.
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    for (int m = 0; m < 4; m++) begin
      pattern_after_lane[m] = -1;
      pattern_before_lane[m] = LANES + (m == 0 ? 6 : m == 1 ? 2 : m == 2 ? 3 : 5);
      pattern_before_every[m] = 1;
    end
    run_ns(150.0);
    for (int m = 0; m < 4; m++) begin
      marker_damage_lane[m] = 4;
      marker_damage_count[m] = 1;
    end
    wait_status(32'h00F, 32'h000, 400.0, "every module leaves alignment");
    wait_status(32'h0FF, 32'h0FF, 1500.0, "realignment beside partial markers");
    run_ns(20.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    settle_resync();
    for (int m = 0; m < 4; m++) begin
      expect_range(CNT_REALIGN + m, 1, 1);
      pattern_before_lane[m] = -1;
    end
    expect_range(CNT_DROPPED, 0, 8);
    expect_requests(0, 0);
    checkpoint("partial marker patterns");

    // a header bit error that would read as a jump
    add_damage(ahead(0, 3), 0, 0, 0, 32'h0000_0400);
    run_ns(120.0);
    add_damage(ahead(2, 3), 0, 0, 0, 32'h0000_0800);
    run_ns(120.0);
    expect_requests(2, 4);
    expect_range(CNT_GAPS, 2, 2);
    checkpoint("header bit errors");

    // a header type error hides a data flit
    s = ahead(3, 3);
    add_damage(s, 0, 0, 0, 32'h4000_0000);
    run_ns(120.0);
    expect_requests(1, 1);
    expect_range(CNT_CRC + 3, 0, 0);
    expect_range(CNT_GAPS, 1, 1);
    checkpoint("header type error");

    // stray flits far ahead and far behind, 17 apart so that no jump is confirmed
    s = furthest_next() + 12'd1000;
    send_at(s, $realtime + 6.0);
    run_ns(30.0);
    send_at(s + 12'd17, $realtime + 6.0);
    run_ns(30.0);
    send_on(3, chk_last - 12'd300 - 12'(chk_last[1:0]) + 12'd3, $realtime + 6.0);
    run_ns(100.0);
    expect_requests(0, 0);
    expect_range(CNT_DROPPED, 3, 3);
    checkpoint("stray flits");

    // the sender jumps ahead
    set_all_modules(EXPECT_EITHER, 0, 1, 0);
    chk_resync = 1;
    for (int m = 0; m < 4; m++)
      phy_next_seq[m] = phy_next_seq[m] + 12'd1024;
    run_ns(60.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    settle_resync();
    expect_range(CNT_JUMPS, 1, 1);
    expect_range(CNT_DROPPED, 1, 10);
    expect_requests(0, 0);
    checkpoint("sequence jump");

    // jump confirmation distance
    for (int side = 0; side < 2; side++) begin
      /*verilator unroll_disable*/
      drain();
      s = chk_last + 12'd1000;
      send_stray(s);
      if (side == 0) begin
        send_stray(s + 12'd17);
        send_stray(s);
        expect_reg(REG_STATUS, 32'h1FF, "jump candidates 17 apart");
        expect_reg(REG_JUMPS, 32'(base_counter[CNT_JUMPS]), "jump candidates 17 apart");
        send_stray(s + 12'd16);
      end else begin
        send_stray(s - 12'd16);
      end
      set_all_modules(EXPECT_EITHER, 0, 1, 0);
      chk_resync = 1;
      expect_reg(REG_STATUS, 32'h0FF, "head after a confirmed jump");
      resume();
      set_all_modules(EXPECT_DATA, 1, 0, 0);
      settle_resync();
      expect_range(CNT_JUMPS, 1, 1);
      expect_range(CNT_DROPPED, side == 0 ? 4 : 2, side == 0 ? 8 : 6);
      expect_requests(0, 0);
      checkpoint(side == 0 ? "jump confirmed 16 above" : "jump confirmed 16 below");
    end

    // reserved and idle headers
    for (int kind = 0; kind < 2; kind++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 4; m++) begin
        special_kind[m] = kind == 0 ? TYPE_RESERVED : TYPE_IDLE;
        send_on(m, ahead(m, 3), $realtime + 6.0);
      end
      run_ns(60.0);
      for (int m = 0; m < 4; m++)
        if (special_pending[m])
          report_error($sformatf("typed flit on module %0d not sent", m));
    end
    run_ns(100.0);
    expect_requests(0, 0);
    checkpoint("reserved and idle headers");

    // lane disabled inside a flit
    // The partial flit must not come back joined to an idle flit after the realignment.
    for (int trial = 0; trial < 6; trial++) begin
      /*verilator unroll_disable*/
      set_all_modules(EXPECT_EITHER, 0, 1, 0);
      chk_resync = 1;
      @(posedge rxclk[0]);
      while (u_phy_0.word != 1)
        @(posedge rxclk[0]);
      #(0.3 + 0.7 * real'(trial));
      reg_write(REG_LANE_ENABLE, 32'hFEFE_FEFE);
      for (int m = 0; m < 4; m++)
        phy_send_data[m] = 0;
      retx_queue.delete();
      run_ns(40.0);
      reg_read(REG_DROPPED, dropped_before);
      reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
      wait_status(32'h0FF, 32'h0FF, 1000.0, "realignment with idle flits");
      run_ns(150.0);
      expect_reg(REG_STATUS, 32'h0FF, "idle flits after realignment");
      expect_reg(REG_DROPPED, dropped_before, "idle flits after realignment");
      start_data((furthest_next() + 12'd8) & 12'hFFC);
      run_ns(20.0);
      set_all_modules(EXPECT_DATA, 1, 0, 0);
      settle_resync();
    end
    expect_range(CNT_DROPPED, 0, 60);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_REALIGN + m, 0, 12);
    expect_requests(0, 0);
    checkpoint("lane disabled in a flit");
  endtask

  // clears and saturation
  task automatic test_counters();
    logic [31:0] data;
    int values [COUNTERS];
    int last;
    int expected;
    int base_seen;
    bit saturated;
    bit lost_seen;
    bit counted_seen;
    longint edge_cycle;
    seq_t s;
    bring_up(12'd600, 20.0, 20.0, 20.0, 0);

    // clear against requests
    // A request in the cycle that ends at the clearing edge is lost, and one in the next cycle is counted.
    lost_seen = 0;
    counted_seen = 0;
    for (int trial = 0; trial < 8; trial++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 4; m++)
        for (int k = 0; k < 5; k++)
          lost[ahead(m, 4 + k)] = 1;
      base_seen = requests_seen;
      wait (requests_seen > base_seen);
      repeat (trial % 4)
        @(posedge cfg_clk);
      reg_write(REG_COUNTER_CLEAR, 32'h1 << CNT_RETX);
      edge_cycle = cycle_at(u_axil.aw_time_ns > u_axil.w_time_ns ? u_axil.aw_time_ns : u_axil.w_time_ns);
      drain();
      expected = 0;
      foreach (request_log[i]) begin
        if (request_log[i].cycle > edge_cycle)
          expected++;
        if (request_log[i].cycle == edge_cycle)
          lost_seen = 1;
        if (request_log[i].cycle == edge_cycle + 1)
          counted_seen = 1;
      end
      reg_read(REG_RETX_REQUESTS, data);
      if (data != 32'(expected))
        report_error($sformatf("RETX_REQUESTS reads %0d after a clear in the middle of a burst, %0d expected", data,
                               expected));
      read_counters(values);
      for (int n = 0; n < COUNTERS; n++)
        base_counter[n] = values[n];
      take_bench_base();
      clear_expectations();
      resume();
      run_ns(40.0);
    end
    if (!lost_seen || !counted_seen)
      report_error("no clear met a request in the cycle of its edge and in the next one");
    checkpoint("clear against requests");

    // DROPPED to saturation
    drain();
    for (int m = 0; m < 4; m++) begin
      s = chk_last - 12'd1000 - 12'(chk_last[1:0]) + 12'(m);
      replay_flit[m] = data_flit(s, golden[s]);
      phy_replay[m] = 1;
    end
    last = 0;
    saturated = 0;
    for (int i = 0; i < 40; i++) begin
      /*verilator unroll_disable*/
      run_ns(i == 0 ? 64000.0 : 1000.0);
      reg_read(REG_DROPPED, data);
      $display("%0.3f ns: DROPPED %0d", $realtime, data);
      if (data < 32'(last))
        report_error($sformatf("DROPPED fell from %0d to %0d", last, data));
      if (saturated && data != 32'h0000_FFFF)
        report_error($sformatf("DROPPED reads %h after it read FFFF", data));
      if (saturated)
        break;
      saturated = data == 32'h0000_FFFF;
      last = int'(data);
    end
    if (!saturated)
      report_error("DROPPED did not saturate");
    for (int m = 0; m < 4; m++)
      phy_replay[m] = 0;
    read_counters(values);
    for (int n = 0; n < COUNTERS; n++)
      if (n != CNT_DROPPED && values[n] != base_counter[n])
        report_error($sformatf("counter %0d moved by %0d while DROPPED saturated", n, values[n] - base_counter[n]));
    reg_write(REG_COUNTER_CLEAR, 32'h1 << CNT_DROPPED);
    expect_reg(REG_DROPPED, 32'h0, "DROPPED cleared after saturation");
    base_counter[CNT_DROPPED] = 0;
    take_bench_base();
    resume();
    run_ns(200.0);
    expect_requests(0, 0);
    checkpoint("after saturation");
  endtask

  // retransmission failed on lane 0 behind a lost number (L4)
  task automatic retransmission_behind_loss(int m);
    seq_t older;
    seq_t retried;
    longint failed_cycle;
    real deadline;
    older = ahead(m, 3);
    retried = older + 12'd4;
    lost[older] = 1;
    ignore_request[older] = 1;
    plan(older, EXPECT_ERASURE);
    add_damage(retried, 0, 3, 1, 32'h0000_0800);
    add_damage(retried, 1, 0, 2, 32'h0020_0000);
    deadline = $realtime + 600.0;
    while (!(sent[retried] && attempts[retried] >= 2) && $realtime < deadline)
      #1.0;
    if (!(sent[retried] && attempts[retried] >= 2)) begin
      report_error($sformatf("L4: retransmission of %0d not sent", retried));
      return;
    end
    failed_cycle = cycle_at(last_word_ns[retried]);
    wait_out(retried, 1200.0, "retransmission failed on lane 0");
    if (request_cycle(retried, failed_cycle) < 0)
      report_error($sformatf("L4: %0d not requested again after its retransmission failed on lane 0, with %0d of module %0d missing",
                             retried, older, m));
    run_ns(60.0);
  endtask

  // lane 0 failure with the expected number beyond the guard (L4)
  task automatic lane0_failure_beyond_guard();
    seq_t h;
    seq_t first;
    seq_t s;
    longint first_cycle;
    int missing;
    seq_t first_missing;
    drain();
    h = chk_last + 12'd1;
    first = h + 12'((2 - int'(h[1:0]) + 4) % 4);
    s = first + 12'd252;
    ignore_request[s] = 1;
    plan(s, EXPECT_ERASURE);
    allow_requests(2, 1500.0);
    add_damage(s, 0, 3, 2, 32'h0000_2000);
    send_at(s, $realtime + 6.0);
    run_ns(150.0);
    add_damage(s + 12'd4, 0, 0, 0, 32'h0000_0080);
    first_cycle = core_cycle;
    send_at(s + 12'd4, $realtime + 6.0);
    run_ns(400.0);
    missing = 0;
    first_missing = '0;
    for (int k = 0; k < 64; k++)
      if (request_cycle(first + 12'(4 * k), first_cycle) < 0) begin
        if (missing == 0)
          first_missing = first + 12'(4 * k);
        missing++;
      end
    if (missing > 0)
      report_error($sformatf("L4: lane 0 failure with the expected number beyond the guard left %0d of 64 missing numbers of module 2 unrequested, the first %0d",
                             missing, first_missing));
    resume();
    wait_released(s + 12'd8, 1500.0, "flit after the expected number beyond the guard");
    run_ns(100.0);
  endtask

  // lane 0 failure while the expected number is lost (L4)
  // The expected number is taken with bit 6 set, the top bit but one of its row in the bank.
  task automatic lane0_failure_at_lost_expected();
    seq_t h;
    seq_t expected;
    longint first_cycle;
    int requests;
    drain();
    h = chk_last + 12'd1;
    expected = h + 12'((3 - int'(h[1:0]) + 4) % 4);
    while (!expected[6])
      expected += 12'd4;

    // module 3 loses its expected number, and the next flit fails on lane 0
    lost[expected] = 1;
    add_damage(expected + 12'd4, 0, 0, 2, 32'h0000_0400);
    first_cycle = core_cycle;
    phy_limit = expected + 12'd4;
    wait_released(expected, 1000.0, "lost expected number of module 3");
    requests = 0;
    foreach (request_log[i])
      if (request_log[i].cycle >= first_cycle) begin
        requests++;
        if (request_log[i].seq != expected)
          report_error($sformatf("L4: lane 0 failure of module 3 with %0d expected and lost requested %0d",
                                 expected, request_log[i].seq));
      end
    if (request_cycle(expected, first_cycle) < 0)
      report_error($sformatf("L4: lane 0 failure of module 3 did not request %0d, its lost expected number", expected));
    if (requests > 1)
      report_error($sformatf("L4: %0d requests before %0d was released, one expected", requests, expected));
    if (release_erasure[expected])
      report_error($sformatf("L4: %0d erased after a lane 0 failure of its module", expected));

    // the failed flit follows as a gap of the next flit
    resume();
    wait_released(expected + 12'd4, 1000.0, "flit failed on lane 0 after a lost expected number");
    run_ns(100.0);
  endtask

  // lane 0 failure after a core reset (O1)
  task automatic lane0_failure_after_core_reset();
    seq_t x;
    longint first_cycle;
    drain();
    x = phy_next_seq[0];
    set_all_modules(EXPECT_EITHER, 0, 0, 0);

    // the head restarts at x, three below the module 3 flit that sets it
    chk_last = x - 12'd1;
    core_reset_pulse(8.0);
    run_ns(20.0);

    // a failed copy while unsynchronized raises nothing
    plan(x, EXPECT_DATA);
    add_damage(x, 0, 0, 2, 32'h0000_0100);
    send_on(0, x, $realtime + 4.0);
    while (special_pending[0])
      #1.0;
    run_ns(10.0);

    // module 3 sets the head to x
    plan(x + 12'd3, EXPECT_DATA);
    send_on(3, x + 12'd3, $realtime + 4.0);
    while (special_pending[3])
      #1.0;
    run_ns(30.0);
    expect_reg(REG_STATUS, 32'h1FF, "head set after core reset");

    plan(x + 12'd4, EXPECT_EITHER);
    add_damage(x + 12'd4, 0, 0, 1, 32'h0004_0000);
    first_cycle = core_cycle;
    send_on(0, x + 12'd4, $realtime + 4.0);
    wait_out(x, 600.0, "head after a core reset");
    if (request_cycle(x, first_cycle) < 0)
      report_error($sformatf("O1: lane 0 failure of module 0 after a core reset did not request %0d, the oldest missing number of the module",
                             x));
    if (release_erasure[x])
      report_error($sformatf("O1: %0d erased after a lane 0 failure of its module after a core reset", x));
    resume();
    run_ns(30.0);
    set_all_modules(EXPECT_DATA, 1, 0, 0);
    run_ns(300.0);
  endtask

  // lane 0 failure after a re-enable (O1)
  task automatic lane0_failure_after_enable();
    seq_t h;
    seq_t oldest;
    seq_t failed;
    longint first_cycle;
    drain();
    set_module(1, EXPECT_EITHER, 0, 1, 0);
    reg_write(REG_LANE_ENABLE, 32'hFFFF_00FF);
    run_ns(100.0);
    reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
    wait_status(32'h022, 32'h022, 1000.0, "module 1 re-enabled");
    run_ns(20.0);
    set_module(1, EXPECT_DATA, 1, 0, 0);
    h = chk_last + 12'd1;
    oldest = h + 12'((1 - int'(h[1:0]) + 4) % 4);
    failed = oldest + 12'd8;
    allow_requests(1, 300.0);
    add_damage(failed, 0, 0, 1, 32'h0000_0040);
    first_cycle = core_cycle;
    send_at(failed, $realtime + 6.0);
    run_ns(150.0);
    if (request_cycle(oldest, first_cycle) < 0)
      report_error($sformatf("O1: lane 0 failure of module 1 after a re-enable did not request %0d, the oldest missing number of the module",
                             oldest));
    foreach (request_log[i])
      if (request_log[i].cycle >= first_cycle && request_log[i].seq != oldest)
        report_error($sformatf("O1: lane 0 failure of module 1 after a re-enable requested %0d", request_log[i].seq));
    resume();
    wait_released(failed, 1000.0, "failed flit after a re-enable");
    run_ns(100.0);
  endtask

  // module silent for more than 2,047 numbers (L2)
  task automatic silent_module();
    seq_t stop;
    seq_t restart;
    seq_t missing;
    int silence;
    longint first_cycle;

    // idle flits first, so that no data flit is held in the partition while rxclk is stopped
    set_module(1, EXPECT_EITHER, 0, 0, 0);
    phy_send_data[1] = 0;
    run_ns(60.0);
    stop = phy_next_seq[1];
    note_silent(stop, 700);
    phy_rx_stop[1] = 1;
    run_ns(1200.0);
    expect_reg(REG_STATUS, 32'h1FF, "module 1 with rxclk stopped");
    run_ns(1200.0);
    phy_rx_stop[1] = 0;
    run_ns(60.0);
    expect_reg(REG_STATUS, 32'h1FF, "module 1 after rxclk restart");

    // numbers from the restart on get fresh sender records
    restart = phy_next_seq[2] + 12'd3;
    for (int k = 0; k < 512; k++) begin
      clear_sender_record(restart + 12'(4 * k));
      clear_record(restart + 12'(4 * k));
    end
    set_module(1, EXPECT_EITHER, 1, 0, 0);
    phy_next_seq[1] = restart;
    phy_send_data[1] = 1;
    wait_released(restart, 1500.0, "first flit after the silence");
    set_module(1, EXPECT_DATA, 1, 0, 0);
    run_ns(200.0);

    missing = ahead(1, 3);
    silence = seq_distance(stop, missing + 12'd4);
    $display("%0.3f ns: module 1 silent from %0d, loses %0d at %0d numbers from its last expected number", $realtime,
             stop, missing, silence);
    if (silence < 2100 || silence > 4000)
      report_error($sformatf("L2: loss %0d numbers after the silence began, 2,100 to 4,000 needed", silence));
    lost[missing] = 1;
    first_cycle = core_cycle;
    wait_out(missing, 800.0, "number lost after a silence");
    if (request_cycle(missing, first_cycle) < 0)
      report_error($sformatf("L2: %0d of module 1, lost after the module was silent for %0d numbers, not requested",
                             missing, silence));
    run_ns(100.0);
  endtask

  // lane 0 and expected-number rules of the protocol model
  task automatic test_link_rules();
    bring_up(12'd2500, 20.0, 20.0, 20.0, 0);

    for (int m = 0; m < 4; m++) begin
      /*verilator unroll_disable*/
      retransmission_behind_loss(m);
    end
    for (int m = 0; m < 4; m++)
      allow_requests(m, 200.0);
    expect_range(CNT_GAPS, 4, 8);
    expect_range(CNT_DROPPED, 0, 8);
    expect_range(CNT_RETX, 8, 24);
    checkpoint("retransmission failed on lane 0 behind a loss");

    lane0_failure_beyond_guard();
    expect_range(CNT_RETX, 64, 160);
    expect_range(CNT_GAPS, 2, 3);
    expect_range(CNT_DROPPED, 0, 4);
    checkpoint("lane 0 failure with the expected number beyond the guard");

    lane0_failure_at_lost_expected();
    expect_range(CNT_GAPS, 1, 1);
    expect_requests(2, 2);
    checkpoint("lane 0 failure with the expected number lost");

    lane0_failure_after_enable();
    expect_range(CNT_REALIGN + 1, 0, 2);
    expect_range(CNT_DROPPED, 0, 4);
    expect_range(CNT_GAPS, 1, 1);
    expect_requests(1, 2);
    checkpoint("lane 0 failure after a re-enable");

    lane0_failure_after_core_reset();
    expect_range(CNT_CRC, 0, 2);
    expect_range(CNT_DROPPED, 0, 12);
    expect_range(CNT_GAPS, 0, 2);
    expect_range(CNT_RETX, 1, 6);
    checkpoint("lane 0 failure after a core reset");

    silent_module();
    allow_requests(1, 200.0);
    expect_range(CNT_DROPPED, 0, 20);
    expect_range(CNT_GAPS, 0, 4);
    expect_range(CNT_RETX, 0, 160);
    checkpoint("module silent for 2,400 numbers");
  endtask

  // a resent flit fails on lane 0 with header bits 1:0 of another module
  // The flit has no trusted number, so it must raise its own module's lane 0 requests.
  task automatic foreign_bits_on_failed_copy(int m, logic [1:0] mask);
    seq_t lost_number;
    longint failed_cycle;
    longint request_at;
    real deadline;
    string outcome_text;
    lost_number = ahead(m, 3);
    lost[lost_number] = 1;
    add_damage(lost_number, 1, 0, 0, {30'd0, mask});
    deadline = $realtime + 600.0;
    while (!(sent[lost_number] && attempts[lost_number] >= 2) && $realtime < deadline)
      #1.0;
    if (!(sent[lost_number] && attempts[lost_number] >= 2)) begin
      report_error($sformatf("retransmission of %0d not sent", lost_number));
      return;
    end
    failed_cycle = cycle_at(last_word_ns[lost_number]);
    wait_out(lost_number, 1200.0, "number whose copy failed on lane 0 with foreign bits");
    request_at = request_cycle(lost_number, failed_cycle);
    outcome_text = release_erasure[lost_number] ? "erased" : "delivered";
    $display("%0.3f ns: module %0d, copy of %0d failed on lane 0 with bits 1:0 reading %0d, requested again %0d cycles after its last word, %s",
             $realtime, m, lost_number, lost_number[1:0] ^ mask, request_at < 0 ? -1 : request_at - failed_cycle,
             outcome_text);
    if (request_at < 0 || request_at > release_cycle[lost_number])
      report_error($sformatf("%0d not requested again after its copy failed on lane 0 with header bits 1:0 reading %0d",
                             lost_number, lost_number[1:0] ^ mask));
    if (release_erasure[lost_number])
      report_error($sformatf("%0d erased after its copy failed on lane 0 with header bits 1:0 reading %0d",
                             lost_number, lost_number[1:0] ^ mask));
    run_ns(60.0);
  endtask

  // lane 0 failures with foreign bits are the module's own, intact foreign flits are dropped
  task automatic lane0_foreign_bits();
    logic [1:0] masks [4] = '{2'd2, 2'd2, 2'd1, 2'd3};
    for (int m = 0; m < 4; m++) begin
      /*verilator unroll_disable*/
      foreign_bits_on_failed_copy(m, masks[m]);
    end
    for (int m = 0; m < 4; m++)
      allow_requests(m, 200.0);
    expect_range(CNT_GAPS, 4, 4);
    expect_requests(8, 16);
    checkpoint("lane 0 failure with foreign bits");

    // two flits on each module with lane 0 intact and another module's number, the second with lane 3 failed
    for (int m = 0; m < 4; m++)
      send_on(m, ahead((m + 1) % 4, 4), $realtime + 6.0);
    run_ns(60.0);
    // A foreign copy keeps the sender's attempt count of its number, which an earlier phase can have moved.
    for (int m = 0; m < 4; m++) begin
      add_damage(ahead((m + 2) % 4, 6), attempts[ahead((m + 2) % 4, 6)], 3, 1, 32'h0000_0200);
      send_on(m, ahead((m + 2) % 4, 6), $realtime + 6.0);
    end
    run_ns(100.0);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_CRC + m, 1, 1);
    expect_range(CNT_DROPPED, 4, 4);
    expect_range(CNT_GAPS, 0, 0);
    expect_requests(0, 0);
    checkpoint("foreign flits with lane 0 intact");
  endtask

  // single flits, each followed by a pause of rx_valid
  // The pause starts at the rxclk edge after the flit's last word, and latency is measured as for single flits.
  task automatic pause_latency(output int worst);
    int pauses [8] = '{1, 2, 3, 5, 8, 17, 35, 70};
    seq_t s;
    drain();
    worst = 0;
    foreach (pauses[i]) begin
      /*verilator unroll_disable*/
      latency_worst = 0;
      latency_best = 1000;
      latency_flits = 0;
      latency_on = 1;
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        s = chk_last + 12'd1;
        special_pause[s[1:0]] = pauses[i];
        send_at(s, $realtime + 6.0 + real'($urandom % 4000) / 1000.0);
        wait_released(s, 300.0 + real'(pauses[i]), "flit before a pause");
        run_ns(4.0 + real'(pauses[i]));
      end
      latency_on = 0;
      $display("pause of %0d rxclk cycles: latency from %0d to %0d core cycles", pauses[i], latency_best, latency_worst);
      if (latency_flits < 4)
        report_error($sformatf("pause of %0d rxclk cycles: latency measured on %0d flits only", pauses[i], latency_flits));
      if (latency_worst > 18)
        report_error($sformatf("pause of %0d rxclk cycles: latency %0d core cycles, at most 18 allowed", pauses[i],
                               latency_worst));
      else if (latency_worst > 12)
        report_error($sformatf("pause of %0d rxclk cycles: latency %0d core cycles, at most 12 expected in RTL",
                               pauses[i], latency_worst));
      if (latency_worst > worst)
        worst = latency_worst;
    end
    $display("latency at most %0d core cycles with a pause after the last word", worst);
    expect_requests(0, 0);
    checkpoint("pause latency");
  endtask

  // three losses of one module in one group of 16 entries, shown by the next flit of the module
  task automatic group_losses(int m);
    seq_t first;
    longint shown_cycle;
    longint request_at [3];
    first = ahead(m, 3);
    first = first + 12'((16 + m - int'(first[3:0])) % 16);
    for (int k = 0; k < 3; k++)
      lost[first + 12'(4 * k)] = 1;
    wait_released(first + 12'd12, 800.0, "flit after three losses in one group");
    shown_cycle = cycle_at(last_word_ns[first + 12'd12]);
    for (int k = 0; k < 3; k++) begin
      request_at[k] = request_cycle(first + 12'(4 * k), shown_cycle);
      if (request_at[k] < 0)
        report_error($sformatf("%0d of a gap in one group not requested", first + 12'(4 * k)));
    end
    $display("%0.3f ns: gap of %0d, %0d and %0d requested %0d, %0d and %0d cycles after the last word of %0d",
             $realtime, first, first + 12'd4, first + 12'd8, request_at[0] - shown_cycle,
             request_at[1] - shown_cycle, request_at[2] - shown_cycle, first + 12'd12);
    if (request_at[0] >= 0 && (request_at[1] != request_at[0] + 1 || request_at[2] != request_at[0] + 2))
      report_error($sformatf("requests for %0d, %0d and %0d of one group in cycles %0d, %0d and %0d, consecutive cycles expected",
                             first, first + 12'd4, first + 12'd8, request_at[0], request_at[1], request_at[2]));
    run_ns(100.0);
  endtask

  // a gap of three in one group leaves in one burst
  task automatic request_scan();
    for (int trial = 0; trial < 3; trial++) begin
      /*verilator unroll_disable*/
      for (int m = 0; m < 4; m++) begin
        /*verilator unroll_disable*/
        group_losses(m);
      end
    end
    expect_range(CNT_GAPS, 12, 12);
    expect_requests(36, 36);
    checkpoint("gaps of three in one group");
  endtask

  // core_clk held while every module fills its elastic buffer with four flits, and a fifth finds it full
  // The fifth pauses after word 1 and core_clk runs again meanwhile, so the buffer has room for its second
  // half, which must be dropped with the first (one overflow, no drop at the writer).
  task automatic overflow_at_first_half();
    seq_t limit;
    seq_t fifth [4];
    real start;
    drain();
    core_stop = 1;
    limit = phy_limit + 12'd16;
    phy_limit = limit;
    for (int m = 0; m < 4; m++)
      while (seq_distance(phy_next_seq[m], limit) < 2048)
        #1.0;
    start = $realtime + 12.0;
    for (int m = 0; m < 4; m++) begin
      fifth[m] = phy_next_seq[m];
      special_split[m] = 10;
      send_on(m, fifth[m], start);
      allow_requests(m, 600.0);
    end
    run_ns(start + 6.0 - $realtime);
    core_stop = 0;
    for (int m = 0; m < 4; m++)
      if (special_sent_ns[m] < start - 0.01 || special_sent_ns[m] > start + 0.01)
        report_error($sformatf("flit %0d on a full buffer sent at %0.3f ns, planned for %0.3f ns", fifth[m],
                               special_sent_ns[m], start));
    resume();
    run_ns(300.0);
    for (int m = 0; m < 4; m++)
      expect_range(CNT_OVERFLOW + m, 1, 1);
    expect_range(CNT_DROPPED, 0, 0);
    expect_range(CNT_GAPS, 4, 4);
    expect_requests(4, 4);
    checkpoint("overflow at a first half");
  endtask

  initial begin : main
    model_reset();
    bench_reset();
    clear_expectations();
    for (int n = 0; n < COUNTERS; n++)
      base_counter[n] = 0;
    for (int m = 0; m < 4; m++)
      base_damaged[m] = 0;
    if (!self_check())
      report_error("reference model self check failed");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    configure(test_name);
    $display("test %s, seed %0d, core_clk period %0.5f ns, rxclk phases %0.3f %0.3f %0.3f %0.3f ns", test_name, seed,
             period_ns, phy_phase_ns[0], phy_phase_ns[1], phy_phase_ns[2], phy_phase_ns[3]);
    clocks_running = 1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "skew": test_skew();
      "errors": test_errors();
      "rxstop": test_rxstop();
      "race": test_race();
      "enable": test_enable();
      "resets": test_resets();
      "axil": test_axil();
      "header": test_header();
      "counters": test_counters();
      "link_rules": test_link_rules();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
