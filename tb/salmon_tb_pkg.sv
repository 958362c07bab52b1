package salmon_tb_pkg;

  import salmon_ref_pkg::*;

  // time base
  real period_ns = 0.88889;
  longint core_cycle = 0;
  real core_edge_ns = 0.0;
  bit clocks_running = 0;

  // error reporting
  int error_count = 0;
  bit verbose = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // sender controls per module
  seq_t phy_next_seq [4];
  bit phy_send_data [4];
  int phy_slot [4];
  int phy_skew [4][LANES];
  bit phy_rx_stop [4];
  real phy_stretch_ns [4];
  real phy_phase_ns [4];
  int phy_data_start_slot [4];
  int phy_bubbles [4];
  int phy_lead_words [4];
  bit core_stop = 0;
  bit phy_limit_on = 0;
  seq_t phy_limit = '0;

  // losses, damage and answers
  bit lost [SEQ_SPACE];
  bit ignore_request [SEQ_SPACE];
  bit ignore_first [SEQ_SPACE];
  bit skip_new [SEQ_SPACE];
  int attempts [SEQ_SPACE];
  int marker_lane [SEQ_SPACE];
  real last_word_ns [SEQ_SPACE];

  typedef struct {
    seq_t seq;
    int attempt;
    int lane;
    int word;
    logic [31:0] mask;
  } damage_t;

  damage_t damage_list [$];

  // data flits carrying the marker pattern beside a marker slot
  int pattern_before_lane [4];
  int pattern_before_every [4];
  int pattern_after_lane [4];

  int marker_damage_lane [4];
  int marker_damage_count [4];

  // one fixed flit sent again in every data slot, with no record
  bit phy_replay [4];
  flit_t replay_flit [4];

  typedef struct {
    int module_index;
    seq_t seq;
    real ready_ns;
  } retx_entry_t;

  retx_entry_t retx_queue [$];
  real retx_delay_ns = 30.0;

  // one directed transmission per module at a chosen time
  bit special_pending [4];
  bit special_armed [4];
  bit special_foreign [4];
  logic [1:0] special_kind [4];
  int special_slot [4];
  seq_t special_seq [4];
  real special_time_ns [4];
  real special_sent_ns [4];

  // rxclk cycles with rx_valid low after the directed flit's last word, and between its words 1 and 2
  int special_pause [4];
  int special_split [4];

  // release checker state
  bit chk_identified = 0;
  seq_t chk_last = '0;
  bit chk_resync = 0;
  int chk_resyncs = 0;
  int chk_startup_erasures = 0;
  longint chk_dsp_total = 0;
  int timer_low = 225;
  int timer_high = 225;
  int fast_erasure_cycles = 8;
  bit fast_erasure [4];
  bit latency_on = 0;
  int latency_worst = 0;
  int latency_best = 1000;
  int latency_flits = 0;
  bit idle_erasure_low = 1;

  typedef struct {
    seq_t seq;
    longint cycle;
  } request_t;

  request_t request_log [$];

  // counts kept by the bench since the last counter clear
  int sent_damaged [4];
  int clean_sent = 0;
  int data_released = 0;
  int erasures_seen = 0;
  int requests_seen = 0;
  int lost_sent = 0;

  function automatic void clear_counts();
    for (int m = 0; m < 4; m++)
      sent_damaged[m] = 0;
    clean_sent = 0;
    data_released = 0;
    erasures_seen = 0;
    requests_seen = 0;
    lost_sent = 0;
  endfunction

  function automatic void bench_reset();
    for (int m = 0; m < 4; m++) begin
      phy_next_seq[m] = seq_t'(m);
      phy_send_data[m] = 0;
      phy_slot[m] = 0;
      for (int l = 0; l < LANES; l++)
        phy_skew[m][l] = 0;
      phy_rx_stop[m] = 0;
      phy_stretch_ns[m] = 0.0;
      phy_phase_ns[m] = 0.0;
      phy_data_start_slot[m] = 0;
      phy_bubbles[m] = 0;
      phy_lead_words[m] = 0;
      pattern_before_lane[m] = -1;
      pattern_before_every[m] = 1;
      pattern_after_lane[m] = -1;
      marker_damage_lane[m] = 0;
      marker_damage_count[m] = 0;
      phy_replay[m] = 0;
      special_pending[m] = 0;
      special_armed[m] = 0;
      special_foreign[m] = 0;
      special_kind[m] = TYPE_DATA;
      special_slot[m] = 0;
      special_seq[m] = '0;
      special_time_ns[m] = 0.0;
      special_sent_ns[m] = -1.0;
      special_pause[m] = 0;
      special_split[m] = 0;
      fast_erasure[m] = 0;
    end
    chk_identified = 0;
    chk_last = '0;
    chk_resync = 0;
    chk_resyncs = 0;
    chk_startup_erasures = 0;
    chk_dsp_total = 0;
    request_log.delete();
    for (int s = 0; s < SEQ_SPACE; s++) begin
      lost[s] = 0;
      ignore_request[s] = 0;
      ignore_first[s] = 0;
      skip_new[s] = 0;
      attempts[s] = 0;
      marker_lane[s] = -1;
      last_word_ns[s] = -1.0;
    end
    damage_list.delete();
    retx_queue.delete();
    clear_counts();
  endfunction

  // sender flags of a number, cleared when the number 2048 below it is first sent
  function automatic void clear_sender_record(seq_t s);
    lost[s] = 0;
    ignore_request[s] = 0;
    ignore_first[s] = 0;
    skip_new[s] = 0;
    marker_lane[s] = -1;
  endfunction

  function automatic void add_damage(seq_t s, int attempt, int lane, int word, logic [31:0] mask);
    damage_t d;
    d.seq = s;
    d.attempt = attempt;
    d.lane = lane;
    d.word = word;
    d.mask = mask;
    damage_list.push_back(d);
  endfunction

  function automatic void queue_retx(seq_t s);
    retx_entry_t e;
    foreach (retx_queue[i])
      if (retx_queue[i].seq == s)
        return;
    e.module_index = s[1:0];
    e.seq = s;
    e.ready_ns = $realtime + retx_delay_ns;
    retx_queue.push_back(e);
  endfunction

  function automatic int pending_retx(int m);
    int n;
    n = 0;
    foreach (retx_queue[i])
      if (retx_queue[i].module_index == m)
        n++;
    return n;
  endfunction

endpackage
