`timescale 1ns/1ps

module xprop_tb;

  localparam real FAB_PERIOD = 1.0;
  localparam real CORE_A_PERIOD = 0.8889;
  localparam real CORE_B_PERIOD = 1.7778;
  localparam real PIX_PERIOD = 2.7778;
  localparam real CFG_PERIOD = 2.0 * CORE_A_PERIOD;

  // minimum reset lengths
  localparam real FAB_RESET = 16 * FAB_PERIOD;
  localparam real CORE_RESET = 100.0;
  localparam real PIX_RESET = 16 * PIX_PERIOD;
  localparam real CORE_START_LIMIT = 200.0;

  localparam real IDLE_TIME = 5000.0;

  logic fab_clk = 1'b0;
  logic core_a_clk = 1'b0;
  logic core_b_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;

  wire        cfg_clk_out;
  wire        m_axi_arvalid;
  wire        m_axi_rready;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire        irq;
  wire        pix_valid;

  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  always #(CORE_A_PERIOD / 2) core_a_clk = ~core_a_clk;
  always #(CORE_B_PERIOD / 2) core_b_clk = ~core_b_clk;
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;

  // The fabric and the register master stay idle and the panel is always
  // ready. Only the outputs are four-state at the start.
  toroa_dtl dut (
    .fab_clk        (fab_clk),
    .core_a_clk     (core_a_clk),
    .core_b_clk     (core_b_clk),
    .pix_clk        (pix_clk),
    .scan_clk       (1'b0),
    .cfg_clk_out    (cfg_clk_out),
    .core_clk_sel   (1'b0),
    .fab_rst_n      (fab_rst_n),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arqos    (),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .pix_data       (),
    .pix_valid      (pix_valid),
    .pix_sof        (),
    .pix_eol        (),
    .pix_ready      (1'b1),
    .wb_in          ('0),
    .wb_out         (),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES [CONTROLS] = '{"m_axi_arvalid", "m_axi_rready", "s_axil_awready",
    "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq", "pix_valid"};

  wire [CONTROLS-1:0] controls = {pix_valid, irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid,
                                  s_axil_wready, s_axil_awready, m_axi_rready, m_axi_arvalid};

  bit   watching = 1'b0;
  real  reset_start;
  real  watch_start;
  int   unknown_events [CONTROLS];
  real  first_unknown [CONTROLS];
  int   cfg_edges = 0;
  int   cfg_unknown = 0;
  real  cfg_first_unknown = -1.0;

  // The start state of the core mux keeps the core clock off for about 20 ns,
  // longer than the mux takes from any start in silicon. Counted from time 0,
  // the fab reset would end before the core registers that it synchronizes
  // had seen a clock, so the lengths count from the first known cfg_clk_out
  // pulse, which the cfg gate passes only once the core reset has arrived.
  initial begin
    fork
      wait (cfg_clk_out === 1'b1);
      #(CORE_START_LIMIT);
    join_any
    disable fork;
    reset_start = $realtime;
    $display("resets: all low from 0 ns, minimum lengths from %0.3f ns", reset_start);

    // resets at their minimum lengths, together
    fork
      #(FAB_RESET) fab_rst_n = 1'b1;
      #(CORE_RESET) core_rst_n = 1'b1;
      #(PIX_RESET) pix_rst_n = 1'b1;
    join
    watch_start = $realtime;
    watching = 1'b1;
    check_controls();
    #(IDLE_TIME);
    check_controls();
    watching = 1'b0;
    report();
  end

  always @(controls) begin
    if (watching) begin
      check_controls();
    end
  end

  always @(cfg_clk_out) begin
    if (watching) begin
      if ($isunknown(cfg_clk_out)) begin
        if (cfg_unknown == 0) begin
          cfg_first_unknown = $realtime;
        end
        cfg_unknown++;
      end else if (cfg_clk_out) begin
        cfg_edges++;
      end
    end
  end

  function automatic void check_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_events[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_events[index]++;
      end
    end
  endfunction

  task automatic report();
    int failed;
    int expected_edges;
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_events[index] != 0) begin
        $display("%s: unknown in %0d checks, first at %0.3f ns, ends at %b", CONTROL_NAMES[index],
                 unknown_events[index], first_unknown[index], controls[index]);
        failed++;
      end else begin
        $display("%s: known from %0.3f ns to %0.3f ns, ends at %b", CONTROL_NAMES[index], watch_start,
                 $realtime, controls[index]);
      end
    end

    // cfg_clk_out must run at half the core_a rate all along. The clock
    // half periods are rounded to the picosecond, hence the 1% window.
    expected_edges = int'(IDLE_TIME / CFG_PERIOD);
    $display("cfg_clk_out: %0d rising edges, %0d expected, unknown %0d times", cfg_edges, expected_edges,
             cfg_unknown);
    if (cfg_unknown != 0 || cfg_edges < expected_edges * 99 / 100 || cfg_edges > expected_edges * 101 / 100) begin
      if (cfg_unknown != 0) begin
        $display("cfg_clk_out: first unknown at %0.3f ns", cfg_first_unknown);
      end else begin
        $display("cfg_clk_out: wrong rate");
      end
      failed++;
    end

    $display("FIGURE xprop_unknown_outputs %0d", failed);
    if (failed != 0) begin
      $error("XPROP FAIL: %0d outputs unknown or stopped after reset", failed);
    end else begin
      $display("XPROP PASS: %0d control outputs and cfg_clk_out known for %0.0f ns", CONTROLS, IDLE_TIME);
    end
    $finish;
  endtask

endmodule
