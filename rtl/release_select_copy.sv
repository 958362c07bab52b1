module release_select_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic select_next,
  output logic select
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
    end else begin
      select <= select_next;
    end
  end

endmodule
