`timescale 1ns/1ps

module salmon_phy_model (
  input  int           index,
  output logic         rxclk,
  output logic [255:0] rx_data,
  output logic         rx_valid
);

  import salmon_ref_pkg::*;
  import salmon_tb_pkg::*;

  int m = 0;
  int word = 0;
  int lead_left = 0;
  int pause_after = 0;
  int split_after = 0;
  flit_t current = '0;
  logic [31:0] history [LANES][16];
  logic [31:0] noise = 32'h1234_5678;

  initial begin
    rxclk = 1'b0;
    rx_data = '0;
    rx_valid = 1'b0;
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 16; i++)
        history[l][i] = '0;
    wait (clocks_running);
    m = index;
    lead_left = phy_lead_words[m];
    if (phy_phase_ns[m] > 0.0)
      #(phy_phase_ns[m]);
    forever begin
      rxclk = 1'b1;
      #0.5;
      rxclk = 1'b0;
      #0.5;
      if (phy_stretch_ns[m] > 0.0) begin
        #(phy_stretch_ns[m]);
        phy_stretch_ns[m] = 0.0;
      end
      while (phy_rx_stop[m])
        #0.25;
    end
  end

  function automatic int latest_skew();
    int k;
    k = 0;
    for (int l = 0; l < LANES; l++)
      if (phy_skew[m][l] > k)
        k = phy_skew[m][l];
    return k;
  endfunction

  // one data transmission, first or repeated
  function automatic void send_data(seq_t s, real edge_ns);
    flit_t f;
    int attempt;
    bit damaged;
    bit lane0;
    attempt = attempts[s];
    attempts[s]++;
    if (marker_lane[s] >= 0)
      f = data_flit_with_marker(s, marker_lane[s]);
    else
      f = data_flit(s, golden[s]);
    damaged = 0;
    lane0 = 0;
    for (int i = damage_list.size() - 1; i >= 0; i--)
      if (damage_list[i].seq == s && damage_list[i].attempt == attempt) begin
        f[damage_list[i].word][damage_list[i].lane] ^= damage_list[i].mask;
        damaged = 1;
        if (damage_list[i].lane == 0)
          lane0 = 1;
        damage_list.delete(i);
      end
    current = f;
    if (verbose)
      $display("%0.3f ns: module %0d sends %0d, attempt %0d%s", edge_ns, m, s, attempt, damaged ? ", damaged" : "");
    if (damaged) begin
      may_request[s] = 1;
      if (lane0)
        module_request_until[m] = $realtime + 400.0;
      if (module_counts_damage[m])
        sent_damaged[m]++;
    end else begin
      clean_copies[s]++;
      if (module_counts_damage[m])
        clean_sent++;
    end
    last_word_ns[s] = edge_ns + 3.0 + real'(latest_skew());
  endfunction

  function automatic bit beyond_limit(seq_t s);
    int d;
    if (!phy_limit_on)
      return 0;
    d = seq_distance(phy_limit, s);
    return d != 0 && d < 2048;
  endfunction

  function automatic bit retx_ready(output seq_t s);
    foreach (retx_queue[i])
      if (retx_queue[i].module_index == m && retx_queue[i].ready_ns <= $realtime) begin
        s = retx_queue[i].seq;
        retx_queue.delete(i);
        return 1;
      end
    s = '0;
    return 0;
  endfunction

  function automatic void start_record(seq_t s);
    seq_t far;
    far = s + 12'd2048;
    clear_sender_record(far);
    attempts[s] = 0;
    note_first_send(s);
    if (marker_lane[s] >= 0)
      note_override(s, flit_block(data_flit_with_marker(s, marker_lane[s])));
  endfunction

  // choose the flit of the slot that starts now
  function automatic void start_slot(real edge_ns);
    int slot;
    seq_t s;
    slot = phy_slot[m];
    if (slot % MARKER_PERIOD == 0) begin
      current = marker_flit();
      if (marker_damage_count[m] > 0) begin
        current[1][marker_damage_lane[m]] ^= 32'h0001_0000;
        marker_damage_count[m]--;
      end
    end else if (phy_replay[m]) begin
      current = replay_flit[m];
    end else if (special_armed[m] && slot == special_slot[m]) begin
      special_armed[m] = 0;
      special_pending[m] = 0;
      special_sent_ns[m] = edge_ns;
      pause_after = special_pause[m];
      special_pause[m] = 0;
      split_after = special_split[m];
      special_split[m] = 0;
      s = special_seq[m];
      if (special_kind[m] != TYPE_DATA) begin
        current = typed_flit(s, special_kind[m]);
        special_kind[m] = TYPE_DATA;
      end else begin
        if (!sent[s] && !special_foreign[m]) begin
          start_record(s);
          skip_new[s] = 1;
        end
        send_data(s, edge_ns);
      end
      special_foreign[m] = 0;
    end else if (retx_ready(s)) begin
      send_data(s, edge_ns);
    end else if (phy_send_data[m] && slot >= phy_data_start_slot[m] && !beyond_limit(phy_next_seq[m])) begin
      s = phy_next_seq[m];
      while (skip_new[s]) begin
        skip_new[s] = 0;
        s = s + 12'd4;
      end
      phy_next_seq[m] = s + 12'd4;
      if ((slot + 1) % MARKER_PERIOD == 0 && pattern_before_lane[m] >= 0
          && (slot / MARKER_PERIOD) % pattern_before_every[m] == 0)
        marker_lane[s] = pattern_before_lane[m];
      if (slot % MARKER_PERIOD == 1 && pattern_after_lane[m] >= 0)
        marker_lane[s] = pattern_after_lane[m];
      start_record(s);
      if (lost[s]) begin
        lost[s] = 0;
        attempts[s]++;
        may_request[s] = 1;
        lost_sent++;
        current = idle_flit();
      end else begin
        send_data(s, edge_ns);
      end
    end else begin
      current = idle_flit();
    end
  endfunction

  // stretch the clock so that a directed flit starts at its time
  function automatic void plan_special(real edge_ns);
    real start;
    int slot;
    if (!special_pending[m] || special_armed[m])
      return;
    slot = phy_slot[m] + 1;
    start = edge_ns + 1.0;
    if (slot % MARKER_PERIOD == 0) begin
      slot++;
      start += 4.0;
    end

    // a marker slot after this one would push the flit a slot late, so stretch further now
    if (special_time_ns[m] - start < ((slot + 1) % MARKER_PERIOD == 0 ? 8.0 : 4.0)) begin
      phy_stretch_ns[m] = special_time_ns[m] > start ? special_time_ns[m] - start : 0.0;
      special_armed[m] = 1;
      special_slot[m] = slot;
      if (verbose)
        $display("%0.3f ns: module %0d arms %0d for %0.3f ns, slot start %0.3f ns", $realtime, m, special_seq[m],
                 special_time_ns[m], start);
    end
  endfunction

  function automatic void push_words(logic [LANES-1:0][31:0] words);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 15; i > 0; i--)
        history[l][i] = history[l][i - 1];
      history[l][0] = words[l];
      rx_data[32 * l +: 32] = history[l][phy_skew[m][l]];
    end
    rx_valid = 1'b1;
  endfunction

  always @(posedge rxclk) begin : drive
    real edge_ns;
    edge_ns = $realtime;
    #0.2;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (phy_bubbles[m] > 0) begin
      phy_bubbles[m]--;
      rx_valid = 1'b0;
      for (int l = 0; l < LANES; l++)
        rx_data[32 * l +: 32] = noise ^ (32'h01010101 * l);
    end else if (lead_left > 0) begin
      lead_left--;
      push_words('0);
    end else begin
      if (word == 0)
        start_slot(edge_ns);
      push_words(current[word]);
      if (word == 1) begin
        phy_bubbles[m] += split_after;
        split_after = 0;
      end
      if (word == 3) begin
        phy_bubbles[m] += pause_after;
        pause_after = 0;
        plan_special(edge_ns);
      end
      word = (word + 1) % WORDS;
      if (word == 0)
        phy_slot[m]++;
    end
  end

endmodule
