module release_merge (
  input  logic [927:0] bus_in,
  input  logic [927:0] samples,
  input  logic         select,
  output logic [927:0] bus_out
);

  assign bus_out = bus_in | ({928{select}} & samples);

endmodule
