module release_select (
  input  logic [927:0] samples,
  input  logic [28:0]  select,
  output logic [927:0] bus_out
);

  for (genvar g = 0; g < 29; g++) begin : g_group
    assign bus_out[32*g +: 32] = {32{select[g]}} & samples[32*g +: 32];
  end

endmodule
