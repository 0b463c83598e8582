module dtl_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;

  dtl_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // scan takes the pin directly so the tester owns every reset
  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
