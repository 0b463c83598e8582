module dtl_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;
  logic scan_mode_n;
  logic rst_n_scan;
  logic rst_n_selected;

  dtl_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Scan takes the pin directly so the tester owns every reset. The pin is
  // first gated by scan_mode in its own AND cell, so that with scan_mode low
  // that net is constant and timing sees no path from the raw pin.
  AND2x2_ASAP7_75t_R u_scan_gate (
    .A (rst_n),
    .B (scan_mode),
    .Y (rst_n_scan)
  );

  INVx1_ASAP7_75t_R u_scan_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO21x1_ASAP7_75t_R u_scan_mux (
    .A1 (rst_n_sync),
    .A2 (scan_mode_n),
    .B  (rst_n_scan),
    .Y  (rst_n_selected)
  );

  assign rst = ~rst_n_selected;

endmodule
