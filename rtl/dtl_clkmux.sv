module dtl_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // static select only: sel changes while both clocks are stopped or in test setup
  assign clk_out = sel ? clk1 : clk0;

endmodule
