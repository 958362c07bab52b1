module tracker #(
  parameter int TURN_CYCLES = 225
) (
  input  logic             clk,
  input  logic             rst_n,

  // flits from the writers
  input  logic [3:0]       flit_valid,
  input  logic [3:0][11:0] flit_seq,
  input  logic [3:0][7:0]  flit_lane_error,
  output logic [3:0]       hold,

  // bank access
  output logic [3:0]       bank_read,
  output logic [3:0]       bank_write,
  output logic [5:0]       read_row,

  // release
  output logic             release_valid,
  output logic [1:0]       release_bank,
  output logic             release_erasure,

  // module state
  input  logic [31:0]      lane_enable,
  input  logic [3:0]       status_aligned,
  output logic [3:0]       module_enabled,
  output logic             head_synced,

  // retransmit requests
  output logic             retx_valid,
  output logic [11:0]      retx_seq,

  // events
  output logic [3:0]       event_crc_error,
  output logic [3:0]       event_flit_dropped,
  output logic [3:0]       event_gap,
  output logic             event_erasure,
  output logic             event_jump
);

  logic [11:0] head;
  logic [11:0] head_plus_one;
  logic        head_sync;
  logic        release_now;
  logic [7:0]  turn_count;
  logic [11:0] candidate;
  logic        candidate_valid;

  // module enables, tracker view
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      module_enabled <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        module_enabled[m] <= (&lane_enable[8*m +: 8]) & status_aligned[m];
      end
    end
  end

  // per-bank window state
  logic [3:0]       evaluate;
  logic [3:0]       good;
  logic [3:0]       accept_head;
  logic [3:0]       jump;
  logic [3:0]       winner;
  logic [3:0]       retry;
  logic             resync;
  logic [3:0]       head_bit;
  logic [3:0]       head_arrived;
  logic [3:0]       newest_valid;
  logic [3:0][7:0]  newest_distance;
  logic [3:0][63:0] pending;
  logic [3:0]       request_event;
  logic [3:0][63:0] request_sent;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    window_bank #(
      .BANK (m)
    ) u_window_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .flit_valid      (flit_valid[m]),
      .flit_seq        (flit_seq[m]),
      .flit_lane_error (flit_lane_error[m]),
      .head_sync       (head_sync),
      .head            (head),
      .head_plus_one   (head_plus_one),
      .release_now     (release_now),
      .enabled         (module_enabled[m]),
      .resync          (resync),
      .winner          (winner[m]),
      .retry           (retry[m]),
      .evaluate        (evaluate[m]),
      .good            (good[m]),
      .accept_head     (accept_head[m]),
      .jump            (jump[m]),
      .read            (bank_read[m]),
      .write           (bank_write[m]),
      .hold            (hold[m]),
      .head_bit        (head_bit[m]),
      .head_arrived    (head_arrived[m]),
      .newest_valid    (newest_valid[m]),
      .newest_distance (newest_distance[m]),
      .pending         (pending[m]),
      .request_event   (request_event[m]),
      .request_sent    (request_sent[m]),
      .crc_error       (event_crc_error[m]),
      .flit_dropped    (event_flit_dropped[m]),
      .gap             (event_gap[m])
    );
  end

  // Without a synchronised head the first good flit, lowest module first,
  // sets it. Other flits of that cycle are held and checked next cycle.
  logic [11:0] resync_head;
  logic [11:0] resync_head_plus_one;

  always_comb begin
    winner = 4'd0;
    resync_head = 12'd0;
    resync_head_plus_one = 12'd0;
    for (int m = 3; m >= 0; m--) begin
      if (!head_sync && good[m]) begin
        winner = 4'd1 << m;
        resync_head = flit_seq[m] - 12'd3;
        resync_head_plus_one = flit_seq[m] - 12'd2;
      end
    end
  end

  assign resync = winner != 4'd0;
  assign retry = evaluate & ~winner & {4{resync}};

  // Jump candidate and confirmation, one cycle after the check. The writer
  // still shows the flit's number in that cycle.
  logic [3:0]  jump_seen;
  logic [3:0]  confirm;
  logic        confirm_any;
  logic [11:0] first_jump_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_seen <= 4'd0;
    end else begin
      jump_seen <= jump;
    end
  end

  always_comb begin
    first_jump_seq = flit_seq[0];
    for (int m = 3; m >= 0; m--) begin
      confirm[m] = jump_seen[m] & candidate_valid & ((flit_seq[m] - candidate + 12'd16) <= 12'd32);
      if (jump_seen[m]) begin
        first_jump_seq = flit_seq[m];
      end
    end
  end

  assign confirm_any = confirm != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_sync || confirm_any) begin
      candidate_valid <= 1'b0;
    end else if (jump_seen != 4'd0) begin
      candidate_valid <= 1'b1;
    end
    if (jump_seen != 4'd0) begin
      candidate <= first_jump_seq;
    end
  end

  // Release decision for the next cycle. The held bits of the head and the
  // three numbers after it are registered, and a flit accepted at the head
  // releases directly, so neither path goes through the bitmap select.
  logic [1:0] head_bank;
  logic [1:0] next_bank;
  logic [3:0] held_ahead;
  logic       held_ahead_valid;
  logic       next_held;
  logic       head_held;
  logic       later_now;
  logic       later_next;
  logic       guard_next;
  logic       disabled_next;
  logic       timeout_next;
  logic       release_next;
  logic       idle;

  assign head_bank = head[1:0];
  assign next_bank = head_bank + {1'b0, release_now};
  assign next_held = held_ahead_valid & held_ahead[next_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_ahead_valid <= 1'b0;
    end else begin
      held_ahead_valid <= head_sync & ~confirm_any;
    end
    held_ahead <= head_bit;
  end

  always_comb begin
    later_now = 1'b0;
    later_next = 1'b0;
    guard_next = 1'b0;
    for (int m = 0; m < 4; m++) begin
      later_now = later_now | (newest_valid[m] & (newest_distance[m] != 8'd0));
      later_next = later_next | (newest_valid[m] & (newest_distance[m] > {7'd0, release_now}));
      guard_next = guard_next | (newest_valid[m] & (newest_distance[m] >= 8'd240 + {7'd0, release_now}));
    end
  end

  assign disabled_next = ~module_enabled[next_bank] & later_next;
  assign timeout_next = ~release_now & later_now & (turn_count == 8'(TURN_CYCLES - 2));
  assign release_next = head_sync & (next_held | (accept_head != 4'd0) | guard_next | disabled_next | timeout_next);

  // The head stops after 32 quiet cycles, since flits can still arrive until
  // status_aligned falls, a few rxclk and core_clk cycles after LANE_ENABLE
  // is cleared. A flit checked or a release decided restarts the count.
  logic       quiet;
  logic [4:0] quiet_count;

  assign quiet = head_sync & (module_enabled == 4'd0) & (newest_valid == 4'd0) & (flit_valid == 4'd0)
               & ~release_now & ~release_next;
  assign idle = quiet & (quiet_count == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n || !quiet) begin
      quiet_count <= 5'd0;
    end else if (quiet_count != 5'd31) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 12'd0;
      head_plus_one <= 12'd1;
      head_sync <= 1'b0;
      release_now <= 1'b0;
      turn_count <= 8'd0;
    end else begin
      if (resync) begin
        head <= resync_head;
        head_plus_one <= resync_head_plus_one;
        head_sync <= 1'b1;
      end else begin
        if (release_now) begin
          head <= head_plus_one;
          head_plus_one <= head_plus_one + 12'd1;
        end
        if (confirm_any || idle) begin
          head_sync <= 1'b0;
        end
      end
      release_now <= release_next;
      if (release_now || !later_now || !head_sync) begin
        turn_count <= 8'd0;
      end else if (turn_count != 8'hFF) begin
        turn_count <= turn_count + 8'd1;
      end
    end
  end

  assign read_row = head[7:2];
  assign release_valid = release_now;
  assign release_bank = head_bank;
  assign head_held = (held_ahead_valid & held_ahead[head_bank]) | (head_arrived != 4'd0);
  assign release_erasure = ~head_held;
  assign head_synced = head_sync;
  assign event_erasure = release_now & ~head_held;
  assign event_jump = confirm_any;

  // retransmit requests, oldest first
  retx_sender u_retx_sender (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_sync      (head_sync),
    .head           (head),
    .release_now    (release_now),
    .module_enabled (module_enabled),
    .restart        (request_event != 4'd0),
    .pending        (pending),
    .sent           (request_sent),
    .retx_valid     (retx_valid),
    .retx_seq       (retx_seq)
  );

endmodule
