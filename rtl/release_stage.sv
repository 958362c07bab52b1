module release_stage (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // release decision, with the bank read in the same cycle
  input  logic          release_valid,
  input  logic [1:0]    release_bank,
  input  logic          release_erasure,

  // bank rows, one cycle after the read
  input  logic [1023:0] row_data_0,
  input  logic [1023:0] row_data_1,
  input  logic [1023:0] row_data_2,
  input  logic [1023:0] row_data_3,

  // DSP output
  output logic [927:0]  dsp_block,
  output logic          dsp_valid,
  output logic          dsp_erasure
);

  // Bit of a bank row that carries the low bit of sample k. Lane 0 starts
  // after its header word, and every lane ends with its CRC byte.
  function automatic int sample_bit(input int k);
    int lane;
    int position;
    int word;
    lane = (k < 11) ? 0 : 1 + (k - 11) / 15;
    position = (k < 11) ? k + 4 : (k - 11) % 15;
    word = position / 4;
    sample_bit = ((lane < 4) ? 0 : 512) + ((word < 2) ? 0 : 256) + 64 * (lane % 4) + 32 * (word % 2) + 8 * (3 - position % 4);
  endfunction

  logic out_valid;
  logic out_erasure;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= release_valid;
    end
    out_erasure <= release_erasure;
  end

  // bank select, one copy for each bank and group of 32 bus bits
  // Each copy is a module of its own in synthesis, so that the copies are not
  // merged and each drives only the 32 merge gates of its group from its
  // bank's read-select strip, not 928 gates across the field.
  localparam int GROUPS = 29;

  logic [3:0][GROUPS-1:0] select;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic select_next;

    assign select_next = release_valid && !release_erasure && release_bank == 2'(m);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      release_select_copy u_copy (
        .clk         (clk),
        .rst_n       (rst_n),
        .select_next (select_next),
        .select      (select[m][g])
      );
    end
  end

  // sample bits of each bank row
  logic [3:0][1023:0] rows;
  logic [3:0][927:0]  row_samples;

  assign rows = {row_data_3, row_data_2, row_data_1, row_data_0};

  for (genvar m = 0; m < 4; m++) begin : g_row
    for (genvar k = 0; k < 116; k++) begin : g_sample
      localparam int BIT = sample_bit(k);
      assign row_samples[m][8*k +: 8] = rows[m][BIT +: 8];
    end
  end

  // bank select, an erasure selects no bank and leaves zeros
  // The banks are merged one after another, bank 0 first, so that a single
  // 928-bit bus runs east over the SRAM band. Synthesis keeps each stage as
  // a module of its own, so the chain is not rebalanced into a tree.
  logic [3:0][927:0] bus;

  release_select u_select_0 (
    .samples (row_samples[0]),
    .select  (select[0]),
    .bus_out (bus[0])
  );

  for (genvar m = 1; m < 4; m++) begin : g_merge
    release_merge u_merge (
      .bus_in  (bus[m-1]),
      .samples (row_samples[m]),
      .select  (select[m]),
      .bus_out (bus[m])
    );
  end

  logic [927:0] samples;

  assign samples = bus[3];

  // output register
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    dsp_block <= samples;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= 1'b0;
      dsp_erasure <= 1'b0;
    end else begin
      dsp_valid <= out_valid;
      dsp_erasure <= out_valid & out_erasure;
    end
  end

endmodule
