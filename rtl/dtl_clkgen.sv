module dtl_clkgen (
  input  logic fab_clk,
  input  logic core_a_clk,
  input  logic core_b_clk,
  input  logic pix_clk,
  input  logic scan_clk,
  input  logic core_clk_sel,
  input  logic fab_rst_n,
  input  logic core_rst_n,
  input  logic pix_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic fab_clk_root,
  output logic core_clk,
  output logic cfg_clk,
  output logic pix_clk_root,
  output logic cfg_clk_out,
  output logic fab_rst,
  output logic core_rst,
  output logic pix_rst
);

  logic cfg_phase;

  // core root
  dtl_coremux u_coremux (
    .clk_a     (core_a_clk),
    .clk_b     (core_b_clk),
    .clk_scan  (scan_clk),
    .sel_b     (core_clk_sel),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  // The cfg phase runs through a core reset, so that cfg_clk_out keeps its
  // divided waveform and the cfg registers see the reset on every second
  // core edge. It has no reset, like the core mux tokens, and any start is
  // a valid phase.
  always_ff @(posedge core_clk) begin
    cfg_phase <= ~cfg_phase;
  end

  dtl_icg u_cfg_gate (
    .clk     (core_clk),
    .en      (cfg_phase),
    .test_en (scan_mode),
    .gclk    (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // fab and pix roots
  dtl_clkmux u_fab_root (
    .clk0    (fab_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (fab_clk_root)
  );

  dtl_clkmux u_pix_root (
    .clk0    (pix_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (pix_clk_root)
  );

  // reset synchronizers
  dtl_rst_sync u_fab_rst (
    .clk       (fab_clk_root),
    .rst_n     (fab_rst_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst)
  );

  dtl_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  dtl_rst_sync u_pix_rst (
    .clk       (pix_clk_root),
    .rst_n     (pix_rst_n),
    .scan_mode (scan_mode),
    .rst       (pix_rst)
  );

endmodule
