module dtl_passthru (
  input  logic         clk,
  input  logic [575:0] wb_in,
  output logic [575:0] wb_out
);

  // the stages carry the neighbor's bus and take no reset
  logic [575:0] stage;

  always_ff @(posedge clk) begin
    stage  <= wb_in;
    wb_out <= stage;
  end

endmodule
