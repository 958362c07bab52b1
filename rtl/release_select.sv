module release_select (
  input  logic [927:0] samples,
  input  logic         select,
  output logic [927:0] bus_out
);

  assign bus_out = {928{select}} & samples;

endmodule
