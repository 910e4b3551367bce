// bidirectional pads as a plain tristate, for the netlist write step of tb/tb.mk
module TRELLIS_IO (
  inout B,
  input I,
  input T,
  output O
);
  parameter DIR = "INPUT";

  // the pads of other directions keep the library cell
  wire _TECHMAP_FAIL_ = DIR != "BIDIR";

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
