module deskew_control #(
  parameter  int DESKEW_DEPTH = 6,
  localparam int ENTRIES = DESKEW_DEPTH + 1,
  localparam int ADDRESS_WIDTH = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          lanes_enabled,
  input  logic                          valid,
  input  logic [7:0]                    marker_found,
  input  logic [7:0]                    aligned_marker,
  output logic [ENTRIES-1:0]            write_enable,
  output logic [7:0][ADDRESS_WIDTH-1:0] read_address,
  output logic                          aligned_valid,
  output logic [1:0]                    word_index,
  output logic                          locked,
  output logic                          realign
);

  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(DESKEW_DEPTH);

  // align: delays are set and the aligned marker has not yet left the read
  typedef enum logic [1:0] {
    SEARCH,
    ALIGN,
    CHECK,
    LOCKED
  } state_t;

  state_t                          state;
  logic [ADDRESS_WIDTH-1:0]        write_address;
  logic [7:0][ADDRESS_WIDTH-1:0]   marker_address;
  logic [7:0]                      seen;
  logic [7:0]                      seen_next;
  logic [ADDRESS_WIDTH-1:0]        window_count;
  logic [6:0]                      position;
  logic                            window_open;
  logic                            window_expired;
  logic                            search_pass;
  logic                            search_fail;
  logic                            marker_slot;
  logic                            markers_aligned;
  logic                            slot_fail;
  logic                            read_enable;

  function automatic logic [ADDRESS_WIDTH-1:0] advance(input logic [ADDRESS_WIDTH-1:0] address);
    if (address == LAST_ADDRESS) begin
      return '0;
    end
    return address + 1'b1;
  endfunction

  // write side
  for (genvar i = 0; i < ENTRIES; i++) begin : writes
    assign write_enable[i] = valid & (write_address == ADDRESS_WIDTH'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (valid) begin
      write_address <= advance(write_address);
    end
  end

  // marker window
  assign seen_next = seen | marker_found;
  assign window_open = |seen;
  assign window_expired = window_open & (window_count == LAST_ADDRESS);
  assign search_pass = (state == SEARCH) & lanes_enabled & (&seen_next);
  assign search_fail = (state == SEARCH) & lanes_enabled & valid & ~(&seen_next) & window_expired;

  always_ff @(posedge clk) begin
    if (!rst_n || state != SEARCH || !lanes_enabled || search_pass || search_fail) begin
      seen <= '0;
    end else begin
      seen <= seen_next;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      window_count <= window_open ? window_count + 1'b1 : ADDRESS_WIDTH'(1);
    end
  end

  // Each lane remembers where its marker word 3 was written. Reading every
  // lane from there puts the markers side by side on the aligned read.
  for (genvar l = 0; l < 8; l++) begin : lanes
    always_ff @(posedge clk) begin
      if (marker_found[l] && !seen[l]) begin
        marker_address[l] <= write_address;
      end
    end

    always_ff @(posedge clk) begin
      if (search_pass) begin
        read_address[l] <= seen[l] ? marker_address[l] : write_address;
      end else if (read_enable) begin
        read_address[l] <= advance(read_address[l]);
      end
    end
  end

  // A word is read in the cycle after its write, whatever valid does then,
  // so the last word before a pause leaves without waiting for the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= valid;
    end
  end

  // framing of the aligned read, word 3 of flit 0 is the marker slot
  always_ff @(posedge clk) begin
    if (search_pass) begin
      position <= 7'd2;
    end else if (read_enable) begin
      position <= position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= read_enable;
    end
  end

  assign word_index = position[1:0];
  assign marker_slot = aligned_valid & (position == 7'd3);
  assign markers_aligned = &aligned_marker;
  assign slot_fail = (state != SEARCH) & lanes_enabled & marker_slot & ~markers_aligned;

  // alignment state
  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_enabled) begin
      state <= SEARCH;
    end else if (slot_fail) begin
      state <= SEARCH;
    end else begin
      case (state)
        SEARCH: begin
          if (search_pass) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (marker_slot) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (marker_slot) begin
            state <= LOCKED;
          end
        end
        default: begin
          state <= LOCKED;
        end
      endcase
    end
  end

  // kept apart from the state code because it crosses to core_clk
  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_enabled) begin
      locked <= 1'b0;
    end else if (slot_fail) begin
      locked <= 1'b0;
    end else if (state == CHECK && marker_slot) begin
      locked <= 1'b1;
    end
  end

  assign realign = search_fail | slot_fail;

endmodule
