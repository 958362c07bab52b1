`timescale 1ns / 1ps

module scan_shift_driver #(
  parameter int CHAINS = 10,
  parameter int MAX_CYCLES = 4096
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 0011 fill, then one walking bit per chain at its own cycle
  localparam int FILL = 32;
  localparam int WALK = FILL + 8;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < FILL) begin
      return cycle % 4 >= 2;
    end
    return cycle == WALK + chain;
  endfunction

  logic seen [CHAINS][MAX_CYCLES];
  logic sent [CHAINS][MAX_CYCLES];
  int   cycles;

  // The tester launches scan_in a quarter period after the rising edge and
  // strobes scan_out just before, so the falling-edge chain heads take
  // scan_in at the next falling edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift: +cycles=N with 0 < N <= %0d is required", MAX_CYCLES);
      $finish;
    end
    scan_clk = 1'b1;
    scan_in = '0;

    for (int n = 0; n < cycles; n++) begin
      #2.5;
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][n] = scan_out[k];
        sent[k][n] = pattern(k, n);
        scan_in[k] = sent[k][n];
      end
      #2.5 scan_clk = 1'b0;
      #5 scan_clk = 1'b1;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $write("scan_in %0d ", k);
      for (int n = 0; n < cycles; n++) begin
        $write("%b", sent[k][n]);
      end
      $write("\nscan_out %0d ", k);
      for (int n = 0; n < cycles; n++) begin
        $write("%b", seen[k][n]);
      end
      $write("\n");
    end
    $display("scan_shift done %0d chains %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
