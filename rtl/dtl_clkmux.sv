module dtl_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Kit cells, because a mapped behavioral mux can keep the consensus term
  // clk0 & clk1, which passes a clock with sel low. sel is static: it changes
  // only while both clocks are stopped or in test setup.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
