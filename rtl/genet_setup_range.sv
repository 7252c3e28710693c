// ============================================================
// genet_setup_range.sv  Smallest and largest of three tile indices
// ============================================================

module genet_setup_range (
  input  logic [5:0] value0,
  input  logic [5:0] value1,
  input  logic [5:0] value2,
  output logic [5:0] low,
  output logic [5:0] high
);

  logic [5:0] low01;
  logic [5:0] high01;

  assign low01  = (value1 < value0) ? value1 : value0;
  assign high01 = (value1 > value0) ? value1 : value0;
  assign low    = (value2 < low01)  ? value2 : low01;
  assign high   = (value2 > high01) ? value2 : high01;

endmodule
