module retx_sender (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             head_sync,
  input  logic [11:0]      head,
  input  logic             release_now,
  input  logic [3:0]       module_enabled,
  input  logic             restart,
  input  logic [3:0][63:0] pending,
  output logic [3:0][63:0] sent,

  output logic             retx_valid,
  output logic [11:0]      retx_seq
);

  // Groups of sixteen window entries are scanned from the head's group. A
  // group's bits are registered in one cycle and the oldest is sent in the
  // next, so a group is looked at again while it still has requests. New
  // requests restart the scan at the head so that the oldest leave first.
  // In the cycle after a restart the second stage still holds the group
  // registered before it, so that group may not move the first stage on.
  logic [3:0] group;
  logic       at_head_group;
  logic       restarted;

  // entry 4*row + bank holds the window number whose low eight bits equal it
  logic [15:0] group_bits;
  logic [15:0] released;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int bank = 0; bank < 4; bank++) begin
        group_bits[4*j + bank] = pending[bank][4*group + j];
      end
    end
  end

  assign released = (release_now && group == head[7:4]) ? (16'd1 << head[3:0]) : 16'd0;

  logic [15:0] seen_bits;
  logic [3:0]  seen_group;
  logic        seen_at_head_group;

  always_ff @(posedge clk) begin
    seen_bits <= group_bits & ~released;
    seen_group <= group;
    seen_at_head_group <= at_head_group;
  end

  // An entry sent last cycle, or released this cycle, is still among the
  // registered bits and is masked.
  logic [15:0] upper_mask;
  logic [15:0] below_head;
  logic [15:0] enabled_mask;
  logic [15:0] last_sent;
  logic [3:0]  last_group;
  logic [15:0] released_now;
  logic [15:0] local_bits;
  logic [15:0] local_first;
  logic [3:0]  local_index;
  logic        send;
  logic        wrapped;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      upper_mask[i] = !seen_at_head_group || 4'(i) >= head[3:0];
      below_head[i] = 4'(i) < head[3:0];
      enabled_mask[i] = module_enabled[i % 4];
    end
  end

  assign released_now = (release_now && seen_group == head[7:4]) ? (16'd1 << head[3:0]) : 16'd0;
  assign local_bits = seen_bits & upper_mask & enabled_mask & ~released_now
                    & ~((last_group == seen_group) ? last_sent : 16'd0) & {16{head_sync}};
  assign local_first = local_bits & (~local_bits + 16'd1);
  assign send = local_bits != 16'd0;
  assign wrapped = (seen_group < head[7:4]) | ((seen_group == head[7:4]) & ((local_first & below_head) != 16'd0));

  always_comb begin
    local_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (local_first[i]) begin
        local_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 4'd0;
      at_head_group <= 1'b0;
      restarted <= 1'b0;
      last_sent <= 16'd0;
    end else begin
      restarted <= restart;
      if (restart) begin
        group <= head[7:4];
        at_head_group <= 1'b1;
      end else if (!send && !restarted) begin
        group <= seen_group + 4'd1;
        at_head_group <= 1'b0;
      end
      last_sent <= local_first;
    end
    last_group <= seen_group;
  end

  always_comb begin
    for (int row = 0; row < 64; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        sent[bank][row] = (row / 4 == int'(seen_group)) && local_first[4*(row % 4) + bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retx_valid <= 1'b0;
    end else begin
      retx_valid <= send;
    end
    if (send) begin
      retx_seq <= {head[11:8] + {3'd0, wrapped}, seen_group, local_index};
    end
  end

endmodule
