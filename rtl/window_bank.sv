module window_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // flit from the writer
  input  logic        flit_valid,
  input  logic [11:0] flit_seq,
  input  logic [7:0]  flit_lane_error,

  // head state
  input  logic        head_sync,
  input  logic [11:0] head,
  input  logic [11:0] head_plus_one,
  input  logic        release_now,
  input  logic        enabled,

  // arbitration
  input  logic        resync,
  input  logic        winner,
  input  logic        retry,
  output logic        evaluate,
  output logic        good,
  output logic        accept_head,
  output logic        jump,

  // bank control
  output logic        read,
  output logic        write,
  output logic        hold,

  // release view
  output logic        head_bit,
  output logic        head_arrived,
  output logic        newest_valid,
  output logic [7:0]  newest_distance,

  // retransmit requests
  output logic [63:0] pending,
  output logic        request_event,
  input  logic [63:0] request_sent,

  // events, one cycle after the check
  output logic        crc_error,
  output logic        flit_dropped,
  output logic        gap
);

  localparam logic [1:0] BANK_ID = 2'(BANK);
  localparam logic [3:0] LATER_BANKS = 4'b1110 << BANK;

  logic [63:0] bitmap;
  logic [63:0] pending_q;
  logic [11:0] expected;
  logic        reload;
  logic        skip_eval;
  logic        deferred;

  function automatic logic [63:0] at_or_above(input logic [5:0] start);
    for (int i = 0; i < 64; i++) begin
      at_or_above[i] = 6'(i) >= start;
    end
  endfunction

  // head position seen from this bank
  logic [1:0]  head_bank;
  logic [5:0]  head_row;
  logic        past_head_bank;
  logic [5:0]  first_row;
  logic [63:0] head_select;
  logic [63:0] bitmap_next_row;
  logic        first_held;

  assign head_bank = head[1:0];
  assign head_row = head[7:2];
  assign past_head_bank = LATER_BANKS[head_bank];
  assign first_row = head_row + {5'd0, past_head_bank};
  assign head_select = 64'd1 << head_row;
  assign bitmap_next_row = {bitmap[0], bitmap[63:1]};
  assign read = release_now & (head_bank == BANK_ID);
  assign first_held = past_head_bank ? |(head_select & bitmap_next_row) : |(head_select & bitmap);

  // window check against the head after this cycle's release
  logic [5:0]  seq_row;
  logic [11:0] distance;
  logic        in_window;
  logic        behind;
  logic        arrival;
  logic        foreign;
  logic        at_head;
  logic        bit_held;
  logic        lanes_good;
  logic        lane0_good;
  logic        accept_normal;
  logic        accept;
  logic        write_now;
  logic        final_eval;

  // A flit whose lane 0 CRC passes and whose number belongs to another
  // module is dropped before any check, so that it can neither be written
  // nor move the module's state. A lane 0 failure leaves no part of the
  // number trusted, so it is checked as the module's own.
  assign arrival = flit_valid & ~skip_eval;
  assign foreign = lane0_good & (flit_seq[1:0] != 2'(BANK));
  assign evaluate = arrival & ~foreign;
  assign seq_row = flit_seq[7:2];
  assign distance = flit_seq - head - {11'd0, release_now};
  assign in_window = distance[11:8] == 4'd0;
  assign behind = distance[11];
  assign at_head = release_now ? (flit_seq == head_plus_one) : (flit_seq == head);
  assign bit_held = bitmap[seq_row] & ~(read & (head_row == seq_row));
  assign lanes_good = flit_lane_error == 8'd0;
  assign lane0_good = ~flit_lane_error[0];
  assign good = evaluate & lanes_good;
  assign accept_normal = good & head_sync & in_window & ~bit_held;
  assign accept = accept_normal | winner;
  assign accept_head = good & head_sync & at_head & ~bit_held;
  assign jump = good & head_sync & ~in_window & ~behind;
  assign final_eval = evaluate & ~retry;

  // A row whose bit is clear and which is not being read holds no flit, so
  // it is written before the decision is known. The bit alone marks the flit.
  assign write_now = evaluate & ~bit_held & ~read;
  assign write = write_now | deferred;
  assign hold = retry | (evaluate & read) | (winner & ~write_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
      skip_eval <= 1'b0;
    end else begin
      deferred <= accept & ~write_now;
      skip_eval <= hold & ~retry;
    end
  end

  // The accepted flit's bit is set one cycle after the check, while the
  // writer still holds the flit's first half. In that cycle the flit is
  // forwarded to the release view, and a release of the flit itself keeps
  // the bit clear.
  logic       accepted;
  logic       accepted_at_head;
  logic [7:0] accepted_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
    accepted_at_head <= at_head & ~winner;
    accepted_distance <= winner ? 8'd3 : distance[7:0];
  end

  assign head_bit = first_held | (accepted & (accepted_distance < 8'd4));
  assign head_arrived = accepted & accepted_at_head;

  // received bitmap
  logic [63:0] row_select;
  logic [63:0] release_clear;
  logic [63:0] accept_set;

  assign release_clear = read ? head_select : 64'd0;
  assign accept_set = (accepted && !(accepted_at_head && read)) ? row_select : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || resync) begin
      bitmap <= '0;
    end else begin
      bitmap <= (bitmap & ~release_clear) | accept_set;
    end
  end

  // expected number and request events, compared in the check cycle and
  // applied in the next one while the writer still holds the flit
  logic        expected_released;
  logic [11:0] expected_now;
  logic [11:0] ahead_by;
  logic        at_expected;
  logic        ahead;
  logic        trusted;
  logic [11:0] expected_distance;
  logic        expected_in_rows;
  logic        checked_trusted;
  logic        checked_own;
  logic        checked_lane0_failed;
  logic        checked_ahead;
  logic        checked_not_behind;
  logic [5:0]  request_expected_row;

  // A release of the expected number moves it on to the module's next
  // number, so that it never falls behind the head. The check uses it as
  // after this cycle's release, as it does the head.
  assign expected_released = read & (expected == head);
  assign expected_now = expected_released ? expected + 12'd4 : expected;
  assign ahead_by = flit_seq - expected_now;
  assign at_expected = ahead_by == 12'd0;
  assign ahead = ~ahead_by[11] & ~at_expected;
  assign trusted = final_eval & lane0_good & (head_sync ? in_window : winner);
  assign expected_distance = expected - head - {11'd0, release_now};
  assign expected_in_rows = expected_released | (expected_distance[11:8] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_trusted <= 1'b0;
      checked_own <= 1'b0;
      checked_lane0_failed <= 1'b0;
      crc_error <= 1'b0;
      flit_dropped <= 1'b0;
    end else begin
      checked_trusted <= trusted;
      checked_own <= trusted & ~lanes_good;
      checked_lane0_failed <= final_eval & head_sync & ~lane0_good;
      crc_error <= (final_eval | (arrival & foreign)) & ~lanes_good;
      flit_dropped <= (good & head_sync & ~accept_normal) | (arrival & foreign & lanes_good);
    end
    checked_ahead <= ahead;
    checked_not_behind <= at_expected | ahead;
    request_expected_row <= expected_now[7:2];
  end

  logic request_range;
  logic request_own;
  logic request_lane0;

  assign request_range = checked_trusted & ~reload & checked_ahead;
  assign request_own = checked_own;
  assign request_lane0 = checked_lane0_failed;
  assign gap = request_range;

  // Every cycle without a synchronized head unloads the expected number, also
  // when a flit checked under the old head would load it in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else begin
      reload <= ~enabled | ~head_sync | (reload & ~checked_trusted);
    end
  end

  always_ff @(posedge clk) begin
    if (checked_trusted && (reload || checked_not_behind)) begin
      expected <= flit_seq + 12'd4;
    end else if (expected_released) begin
      expected <= expected_now;
    end
  end

  // Skipped rows run from the expected number up to the flit. They were
  // never received, so their bits need no check.
  logic [63:0] missing;
  logic [63:0] gap_from;
  logic [63:0] gap_below;
  logic [63:0] gap_rows;

  assign missing = ~bitmap;
  assign gap_from = at_or_above(request_expected_row);
  assign gap_below = ~at_or_above(seq_row);
  assign gap_rows = ~request_range ? '0 : (request_expected_row <= seq_row) ? (gap_from & gap_below) : (gap_from | gap_below);

  // After a lane 0 failure with the expected number loaded, the expected
  // number is requested at once and the rows from the head up to it are
  // searched one a cycle, every missing row being requested. Without it,
  // the search covers the window and requests the oldest missing row only.
  // The search starts past a row released this cycle, and the head moves at
  // most one row in four cycles, so the search stays ahead of it.
  logic [5:0] expected_row;
  logic       expected_request;
  logic       search_active;
  logic [5:0] search_start;
  logic [5:0] search_row;
  logic [5:0] search_stop;
  logic       search_to_expected;
  logic       search_found;
  logic       search_hit;
  logic       search_last;

  assign expected_row = expected_now[7:2];
  assign expected_request = request_lane0 & ~reload & expected_in_rows;
  assign search_start = first_row + {5'd0, read};
  assign search_hit = search_active & missing[search_row];
  assign search_last = search_row == search_stop;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_sync) begin
      search_active <= 1'b0;
    end else if (request_lane0) begin
      search_active <= ~expected_request | (search_start != expected_row);
    end else if (search_last || (search_hit && !search_to_expected)) begin
      search_active <= 1'b0;
    end
    if (request_lane0) begin
      search_row <= search_start;
      search_to_expected <= ~reload;
      search_found <= 1'b0;
      if (reload) begin
        search_stop <= search_start + 6'd59;
      end else if (expected_in_rows) begin
        search_stop <= expected_row - 6'd1;
      end else begin
        search_stop <= search_start - 6'd1;
      end
    end else if (search_active) begin
      search_row <= search_row + 6'd1;
      search_found <= search_found | search_hit;
    end
  end

  // A flit with lane 0 good and another lane failed asks for its own number.
  // A flit with lane 0 failed is never accepted, so its row select is free
  // for the expected number.
  logic [63:0] single_row;
  logic [63:0] request_set;

  assign row_select = 64'd1 << (request_lane0 ? expected_row : seq_row);
  assign single_row = (request_own | expected_request) ? (missing & row_select) : '0;
  assign request_set = gap_rows | single_row | (search_hit ? (64'd1 << search_row) : '0);

  // Of the rows found by a search only the first restarts the sender's scan.
  // The later ones lie further from the head, and a restart on each of them
  // would hold the scan at the head's group until the search ends.
  assign request_event = request_range | request_own | expected_request | (search_hit & ~search_found);

  // request-pending bits
  always_ff @(posedge clk) begin
    if (!rst_n || !head_sync || !enabled) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q | request_set) & ~release_clear & ~accept_set & ~request_sent;
    end
  end

  assign pending = pending_q;

  // newest held flit, as distance from the head
  logic       stored_valid;
  logic [7:0] stored_distance;

  assign newest_valid = stored_valid | accepted;
  assign newest_distance = (accepted && (!stored_valid || accepted_distance > stored_distance)) ? accepted_distance : stored_distance;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_sync) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= newest_valid & ~(release_now & (newest_distance == 8'd0));
    end
    stored_distance <= newest_distance - {7'd0, release_now};
  end

endmodule
