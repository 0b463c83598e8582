module toroa_dtl_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_ENABLE  = 12'h00c;
  localparam logic [11:0] FRAME_COUNT = 12'h010;
  localparam logic [11:0] SRC_BASE_LO = 12'h020;
  localparam logic [11:0] SRC_BASE_HI = 12'h024;
  localparam logic [11:0] HDR_BASE_LO = 12'h028;
  localparam logic [11:0] HDR_BASE_HI = 12'h02c;
  localparam logic [11:0] SIZE        = 12'h030;
  localparam logic [11:0] MODE        = 12'h034;
  localparam logic [11:0] FETCH       = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h5444_0001;
  localparam real CORE_A_HIGH_NS = 0.444;
  localparam real CORE_A_LOW_NS = 0.445;
  localparam real PLANNED_PIXELS_PER_NS = 4.0 / (CORE_A_HIGH_NS + CORE_A_LOW_NS);

  // fetch settings of the bench
  localparam logic [31:0] FETCH_BENCH = 32'h0234_c130;
  localparam logic [31:0] FETCH_RESET = 32'h0034_0030;

  // clocks at odd phases so that no two edges meet
  logic fab_clk = 0;
  logic core_a_clk = 0;
  logic core_b_clk = 0;
  logic pix_clk = 0;
  real  pix_high = 1.389;
  real  pix_low = 1.389;

  initial begin
    #0.137;
    forever begin
      fab_clk = 1;
      #0.5;
      fab_clk = 0;
      #0.5;
    end
  end

  initial begin
    #0.291;
    forever begin
      core_a_clk = 1;
      #(CORE_A_HIGH_NS);
      core_a_clk = 0;
      #(CORE_A_LOW_NS);
    end
  end

  initial begin
    #0.613;
    forever begin
      core_b_clk = 1;
      #0.889;
      core_b_clk = 0;
      #0.889;
    end
  end

  initial begin
    #0.887;
    forever begin
      pix_clk = 1;
      #(pix_high);
      pix_clk = 0;
      #(pix_low);
    end
  end

  // scan_clk runs only where a run asks for it, always with scan_mode low
  logic scan_clk = 0;
  bit   scan_clk_running = 0;

  initial begin
    #0.459;
    forever begin
      scan_clk = scan_clk_running;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // design ports
  logic         core_clk_sel = 0;
  logic         fab_rst_n = 0;
  logic         core_rst_n = 0;
  logic         pix_rst_n = 0;
  logic         cfg_clk_out;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic [59:0]  pix_data;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_ready;
  logic [575:0] wb_in;
  logic [575:0] wb_out;
  logic [15:0]  scan_out;

  toroa_dtl dut (
    .fab_clk        (fab_clk),
    .core_a_clk     (core_a_clk),
    .core_b_clk     (core_b_clk),
    .pix_clk        (pix_clk),
    .scan_clk       (scan_clk),
    .cfg_clk_out    (cfg_clk_out),
    .core_clk_sel   (core_clk_sel),
    .fab_rst_n      (fab_rst_n),
    .core_rst_n     (core_rst_n),
    .pix_rst_n      (pix_rst_n),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_ready      (pix_ready),
    .wb_in          (wb_in),
    .wb_out         (wb_out),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  tb_fabric u_fabric (
    .clk     (fab_clk),
    .rst_n   (fab_rst_n),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  tb_axil_master u_lite (
    .clk     (cfg_clk_out),
    .rst_n   (core_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  tb_pixel_checker u_pixel (
    .clk       (pix_clk),
    .rst_n     (pix_rst_n),
    .pix_data  (pix_data),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol),
    .pix_ready (pix_ready)
  );

  tb_passthru_checker u_pass (
    .clk    (fab_clk),
    .wb_in  (wb_in),
    .wb_out (wb_out)
  );

  // run settings and case data
  string       test_name;
  string       case_root = "tests/cases";
  string       case_dir;
  int unsigned seed = 1;
  int          errors = 0;
  int          config_count = 0;
  logic [39:0] cfg_src [8];
  logic [39:0] cfg_hdr [8];
  int          cfg_pages_x [8];
  int          cfg_pages_y [8];
  int          cfg_rotation [8];
  int          cfg_mirror [8];
  int          cfg_width [8];
  int          cfg_height [8];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  task automatic load_case(input string name);
    int fd;
    logic [39:0] source;
    logic [39:0] header;
    int pages_x;
    int pages_y;
    int rotation;
    int mirror;
    case_dir = {case_root, "/", name};
    fd = $fopen({case_dir, "/frames.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/frames.txt", case_dir));
      return;
    end
    while ($fscanf(fd, "%h %h %h %h %h %h", source, header, pages_x, pages_y, rotation, mirror) == 6) begin
      cfg_src[config_count] = source;
      cfg_hdr[config_count] = header;
      cfg_pages_x[config_count] = pages_x;
      cfg_pages_y[config_count] = pages_y;
      cfg_rotation[config_count] = rotation;
      cfg_mirror[config_count] = mirror;
      cfg_width[config_count] = rotation[0] ? 16 * pages_y : 32 * pages_x;
      cfg_height[config_count] = rotation[0] ? 32 * pages_x : 16 * pages_y;
      config_count++;
    end
    $fclose(fd);
    u_fabric.load_memory({case_dir, "/mem.hex"});
    for (int k = 0; k < config_count; k++) begin
      u_fabric.add_config(cfg_src[k], cfg_hdr[k], cfg_pages_x[k], cfg_pages_y[k],
                          $sformatf("%s/reads_%0d.txt", case_dir, k));
      u_pixel.load_frame(k, $sformatf("%s/expect_%0d.hex", case_dir, k));
      if (u_pixel.frame_total[k] != cfg_width[k] * cfg_height[k] / 2) begin
        fail($sformatf("expect_%0d.hex has %0d entries for a %0d x %0d frame", k,
                       u_pixel.frame_total[k], cfg_width[k], cfg_height[k]));
      end
    end
  endtask

  // Byte 0 of FETCH is left out of the write unless +outstanding=N is given,
  // so FETCH.OUTSTANDING keeps its reset value. It is taken as 1 when 0 and as
  // 48 above 48.
  logic [31:0] fetch_setting = {FETCH_BENCH[31:8], FETCH_RESET[7:0]};
  logic [3:0]  fetch_strobe = 4'b1110;

  task automatic set_outstanding(input int value);
    fetch_setting[5:0] = 6'(value);
    fetch_strobe = 4'b1111;
    u_fabric.outstanding_limit = value < 1 ? 1 : value > 48 ? 48 : value;
  endtask

  // register access
  task automatic write_config(input int k);
    u_lite.write(SRC_BASE_LO, cfg_src[k][31:0]);
    u_lite.write(SRC_BASE_HI, {24'h0, cfg_src[k][39:32]});
    u_lite.write(HDR_BASE_LO, cfg_hdr[k][31:0]);
    u_lite.write(HDR_BASE_HI, {24'h0, cfg_hdr[k][39:32]});
    u_lite.write(SIZE, {8'h0, 8'(cfg_pages_y[k]), 8'h0, 8'(cfg_pages_x[k])});
    u_lite.write(MODE, {27'h0, 1'(cfg_mirror[k]), 2'h0, 2'(cfg_rotation[k])});
    u_lite.write(FETCH, fetch_setting, fetch_strobe);
  endtask

  // first frame in the programming order
  task automatic start_config(input int k);
    write_config(k);
    u_lite.write(CTRL, 32'h2);
    u_lite.write(CTRL, 32'h1);
  endtask

  // later frames keep enable set
  task automatic update_config(input int k);
    write_config(k);
    u_lite.write(CTRL, 32'h3);
  endtask

  task automatic expect_frame(input int mask);
    u_fabric.expect_frame(mask);
    u_pixel.expect_frame(mask);
  endtask

  task automatic wait_started(input int count);
    wait (u_pixel.frames_started >= count);
  endtask

  task automatic wait_done(input int count);
    wait (u_pixel.frames_done >= count);
  endtask

  task automatic wait_lines(input int count);
    wait (u_pixel.lines_done >= count);
  endtask

  task automatic read_status(output logic [31:0] value);
    u_lite.read(STATUS, value);
  endtask

  // minimum reset lengths of the specification
  localparam real FAB_RESET_NS = 16.0 * 1.0 + 0.011;
  localparam real CORE_RESET_NS = 100.0 + 0.011;
  real pix_reset_ns = 16.0 * 2.778 + 0.011;

  task automatic power_on_reset();
    fab_rst_n = 0;
    core_rst_n = 0;
    pix_rst_n = 0;
    fork
      begin
        #(FAB_RESET_NS);
        fab_rst_n = 1;
      end
      begin
        #(pix_reset_ns);
        pix_rst_n = 1;
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1;
      end
    join
    cfg_armed = 1;
    cfg_steady_from = $realtime + 50.0;
  endtask

  // The cfg_clk_out checks start after the power-on reset, because random flop
  // values may open both mux gates before the first handshake.
  bit  cfg_armed = 0;
  real cfg_steady_from = 1.0e9;
  real cfg_rise = -1.0;
  real cfg_fall = -1.0;
  real cfg_period = 0.0;
  real switch_start = -1.0;
  real switch_target = 0.0;
  real switch_done = -1.0;

  always @(posedge cfg_clk_out) begin
    if (cfg_armed && $realtime - cfg_fall < 0.399) begin
      fail($sformatf("cfg_clk_out low for %0.3f ns", $realtime - cfg_fall));
    end
    if (cfg_rise > 0.0) begin
      cfg_period = $realtime - cfg_rise;

      // two core periods of the selected source away from switches and core resets
      if (cfg_rise > cfg_steady_from && core_rst_n &&
          (cfg_period < (core_clk_sel ? 3.556 : 1.778) - 0.02 || cfg_period > (core_clk_sel ? 3.556 : 1.778) + 0.02)) begin
        fail($sformatf("cfg_clk_out period %0.3f ns", cfg_period));
      end
      if (switch_start >= 0.0 && switch_done < 0.0 && cfg_rise >= switch_start &&
          cfg_period > switch_target - 0.02 && cfg_period < switch_target + 0.02) begin
        switch_done = $realtime;
      end
    end
    cfg_rise = $realtime;
  end

  always @(negedge cfg_clk_out) begin
    if (cfg_armed && $realtime - cfg_rise < 0.399) begin
      fail($sformatf("cfg_clk_out high for %0.3f ns", $realtime - cfg_rise));
    end
    cfg_fall = $realtime;
  end

  // watchdog on output progress and on total time
  real time_limit_ns = 200000.0;
  real quiet_limit_ns = 30000.0;
  real last_progress = 0.0;

  initial begin
    forever begin
      #1000;
      if (u_pixel.last_transfer > last_progress) last_progress = u_pixel.last_transfer;
      if ($realtime - last_progress > quiet_limit_ns) begin
        fail($sformatf("no progress for %0.0f ns: %0d frames, %0d lines, %0d reads", quiet_limit_ns,
                       u_pixel.frames_done, u_pixel.lines_done, u_fabric.ar_count));
        finish_run();
      end
      if ($realtime > time_limit_ns) begin
        fail($sformatf("time limit of %0.0f ns", time_limit_ns));
        finish_run();
      end
    end
  end

  function automatic void mark_progress();
    last_progress = $realtime;
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_fabric.errors + u_lite.errors + u_pixel.errors + u_pass.errors;
    $display("run %s: %0d frames, %0d lines, %0d reads, %0d beats, %0d pass-through cycles at %0.3f ns",
             test_name, u_pixel.frames_done, u_pixel.lines_done, u_fabric.ar_count,
             u_fabric.beat_count, u_pass.checked, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
      $error("bench failed");
    end
    $finish;
  endtask

  // runs
  // rate of tile pixels on the read data channel over its longest busy stretch
  task automatic report_rate(input string figure);
    real   window;
    real   pixels;
    real   beats;
    bit    full_ends;
    string ends;
    u_fabric.sustained_rate(50.0, 200.0, window, pixels, beats, full_ends);
    $display("%s window: %0.1f ns, %0.1f tile pixels, %0.0f beats (%0.3f beats per ns); rready low for %0.1f ns at most",
             figure, window, pixels, beats, beats / window, u_fabric.refuse_best_ns);
    ends = "trimmed by 200 ns at each end, no tile beat refused";
    if (full_ends) ends = "between tile beats refused for a full read-beat FIFO";
    $display("%s window %s", figure, ends);
    if (window < 1000.0) fail($sformatf("sustained window of %0.1f ns is under 1 us", window));
    else $display("FIGURE %s %0.1f", figure, 100.0 * pixels / window / PLANNED_PIXELS_PER_NS);
  endtask

  task automatic run_workload();
    time_limit_ns = 90000.0;
    u_pixel.strict = 1;
    expect_frame(1 << 0);
    start_config(0);
    wait_done(1);
    wait_started(2);
    report_rate("decoder_rate_pct");
    $display("FIGURE scanout_rate_pct %0.1f", 100.0 * u_pixel.frame_rate[0]);
    $display("FIGURE frame_start_ns %0.0f", u_pixel.frame_start_time[0]);
    $display("FIGURE frame_end_ns %0.0f", u_pixel.frame_end_time[0]);
  endtask

  task automatic run_fourbeat();
    time_limit_ns = 20000.0;
    u_pixel.strict = 1;
    expect_frame(1 << 0);
    start_config(0);
    wait_lines(3);
    report_rate("fourbeat_rate_pct");
  endtask

  task automatic run_orient();
    time_limit_ns = 60000.0;
    u_pixel.ready_pct = 80;
    u_fabric.arready_low_pct = 20;
    for (int k = 0; k < config_count; k++) expect_frame(1 << k);
    start_config(0);
    for (int k = 1; k < config_count; k++) begin
      wait_started(k);
      update_config(k);
    end
    wait_done(config_count);
  endtask

  task automatic run_flip();
    time_limit_ns = 40000.0;
    u_pixel.strict = 1;
    for (int k = 0; k < config_count; k++) expect_frame(1 << k);
    expect_frame(1 << (config_count - 1));
    start_config(0);
    for (int k = 1; k < config_count; k++) begin
      wait_started(k);
      update_config(k);
    end
    wait_done(config_count + 1);
    wait_started(config_count + 2);
  endtask

  task automatic run_stall();
    int per_band;
    logic [31:0] status;
    time_limit_ns = 110000.0;
    u_pixel.strict = 1;
    per_band = cfg_rotation[0][0] ? cfg_pages_y[0] : cfg_pages_x[0];
    expect_frame(1 << 0);
    expect_frame(1 << 1);
    start_config(0);
    wait_started(1);
    update_config(1);

    // stall just after the admission of band 3, then of band 9 in the last band of frame 0
    wait (u_fabric.header_count > 3 * per_band);
    $display("stall 1 from %0.1f ns, after the first header read of band 3", $realtime);
    u_fabric.stall_until = $realtime + 10000.0;
    wait (u_fabric.header_count > 9 * per_band);
    $display("stall 2 from %0.1f ns, after the first header read of band 9 (line %0d out)", $realtime,
             u_pixel.lines_done);
    if (u_pixel.lines_done < cfg_height[0] - 4 || u_pixel.lines_done >= cfg_height[0]) begin
      fail($sformatf("second stall starts after %0d lines, outside the last band", u_pixel.lines_done));
    end
    u_fabric.stall_until = $realtime + 10000.0;
    wait_lines(cfg_height[0] + 6);
    read_status(status);
    if (status[8]) fail("STATUS.UNDERFLOW set");
    if (status[9]) fail("STATUS.READ_ERROR set");
  endtask

  task automatic measure_switch(input logic select, input real target, input string label);
    real start;
    #0.0371;
    start = $realtime;
    switch_done = -1.0;
    switch_target = target;
    switch_start = start;
    cfg_steady_from = start + 60.0;
    core_clk_sel = select;
    #60;
    if (switch_done < 0.0) begin
      fail($sformatf("no cfg_clk_out period of %0.3f ns within 60 ns of the switch to %s", target, label));
    end else begin
      $display("FIGURE switch_to_%s_ns %0.1f", label, switch_done - start);
      if (switch_done - start > 30.0) begin
        fail($sformatf("switch to %s took %0.1f ns", label, switch_done - start));
      end
    end
    switch_start = -1.0;
  endtask

  task automatic set_pix_period(input real high, input real low);
    @(posedge pix_clk);
    pix_high = high;
    pix_low = low;
  endtask

  task automatic run_modeswitch();
    logic [31:0] value;
    time_limit_ns = 40000.0;
    u_pixel.strict = 1;

    // scan_clk runs at its test rate through the whole run. With scan_mode low
    // no root may pass it, and an edge it adds to fab_clk fails the
    // pass-through and fabric checks.
    scan_clk_running = 1;
    expect_frame(1 << 0);
    start_config(0);
    wait_lines(2);
    measure_switch(1'b1, 3.556, "low");
    set_pix_period(3.333, 3.334);
    u_lite.check(ID, ID_VALUE);
    #3000;
    set_pix_period(1.389, 1.389);
    measure_switch(1'b0, 1.778, "perf");
    wait_lines(u_pixel.lines_done + 2);
    u_lite.check(STATUS, 32'h0, 32'h0000_0300);
  endtask

  task automatic run_widefull();
    time_limit_ns = 50000.0;
    u_pixel.strict = 1;
    expect_frame(1 << 0);
    start_config(0);
    wait_done(1);
    wait_started(2);
  endtask

  // resets
  int reset_config = 0;

  task automatic apply_resets(input bit fab, input bit core, input bit pix);
    real start;
    real old_window;
    real release_time;
    start = $realtime;
    old_window = fab ? 0.0 : (pix ? pix_reset_ns : 40.0);
    release_time = start + (core ? CORE_RESET_NS : (pix ? pix_reset_ns : FAB_RESET_NS));
    u_pixel.restart(1 << reset_config);
    u_fabric.restart(1 << reset_config, old_window, release_time);
    if (fab) fab_rst_n = 0;
    if (core) begin
      core_rst_n = 0;
      cfg_steady_from = 1.0e9;
    end
    if (pix) pix_rst_n = 0;
    fork
      if (fab) begin
        #(FAB_RESET_NS);
        u_fabric.quick_after_reset = 1;
        fab_rst_n = 1;
      end
      if (pix) begin
        #(pix_reset_ns);
        pix_rst_n = 1;
      end
      if (core) begin
        #(CORE_RESET_NS);
        core_rst_n = 1;
        cfg_steady_from = $realtime + 50.0;

        // an access in the first cycle after the reset
        u_lite.check(ID, ID_VALUE);
        u_lite.check(CTRL, 32'h0);
        u_lite.check(FETCH, FETCH_RESET);
        start_config(reset_config);
        mark_shadow();
      end
    join
  endtask

  // A value other than the reset value waits in the FETCH shadow without an
  // update, so the read after the next core reset shows that the shadow was reset.
  task automatic mark_shadow();
    u_lite.write(FETCH, 32'h0000_0011, 4'b0001);
  endtask

  task automatic restart_check(input string label, input int lines);
    int started;
    real limit;
    started = u_pixel.frames_started;
    limit = $realtime + 20000.0;
    while (u_pixel.frames_started == started && $realtime < limit) #10;
    mark_progress();
    if (u_pixel.frames_started == started) begin
      fail($sformatf("no frame start within 20 us after %s", label));
      return;
    end
    wait_lines(u_pixel.lines_done + lines);
  endtask

  task automatic wait_outstanding(input int count);
    real limit;
    limit = $realtime + 3000.0;
    while (u_fabric.outstanding < count && $realtime < limit) #1;
  endtask

  task automatic wait_beat();
    int beats;
    real limit;
    beats = u_fabric.beat_count;
    limit = $realtime + 3000.0;
    while (u_fabric.beat_count == beats && $realtime < limit) @(posedge fab_clk);
  endtask

  task automatic wait_transfer();
    longint transfers;
    real limit;
    transfers = u_pixel.transfers;
    limit = $realtime + 3000.0;
    while (u_pixel.transfers == transfers && $realtime < limit) @(posedge pix_clk);
  endtask

  task automatic reset_trial(input bit fab, input bit core, input bit pix, input string label);
    apply_resets(fab, core, pix);
    restart_check(label, 2 + next_random() % 6);
  endtask

  task automatic run_resets();
    string label;
    time_limit_ns = 80000.0;
    for (int k = 0; k < config_count; k++) begin
      if (cfg_rotation[k] == 1 && cfg_mirror[k] == 0) reset_config = k;
    end
    expect_frame(1 << reset_config);
    start_config(reset_config);
    mark_shadow();
    wait_started(1);
    wait_lines(4);

    // each reset alone with bursts outstanding
    for (int which = 0; which < 3; which++) begin
      wait_outstanding(2);
      #0.013;
      label = which == 0 ? "fab_rst_n" : (which == 1 ? "core_rst_n" : "pix_rst_n");
      $display("%s alone at %0.3f ns with %0d bursts outstanding", label, $realtime, u_fabric.outstanding);
      reset_trial(which == 0, which == 1, which == 2, label);
    end

    // each reset alone during a fabric stall
    for (int which = 0; which < 3; which++) begin
      u_fabric.stall_until = $realtime + 2000.0;
      #(300.0 + 0.017 * which);
      label = which == 0 ? "fab_rst_n" : (which == 1 ? "core_rst_n" : "pix_rst_n");
      $display("%s alone at %0.3f ns in a fabric stall", label, $realtime);
      reset_trial(which == 0, which == 1, which == 2, {label, " in a stall"});
    end

    // all together
    wait_outstanding(2);
    #0.029;
    $display("all resets together at %0.3f ns", $realtime);
    reset_trial(1, 1, 1, "all resets");

    // phases across a transfer between clocks
    for (int phase = 0; phase < 6; phase++) begin
      wait_beat();
      #(0.073 + 0.5 * phase);
      reset_trial(1, 0, 0, $sformatf("fab_rst_n at phase %0d", phase));

      wait_beat();
      #(0.051 + 0.6 * phase);
      reset_trial(0, 1, 0, $sformatf("core_rst_n at phase %0d", phase));

      wait_transfer();
      #(0.093 + 1.4 * phase);
      reset_trial(0, 0, 1, $sformatf("pix_rst_n at phase %0d", phase));
    end

    // the last restart runs a whole frame
    if (u_pixel.in_frame) wait_done(u_pixel.frames_done + 1);
  endtask

  // registers
  task automatic check_all(input logic [31:0] values [16], input logic [31:0] masks [16]);
    for (int i = 0; i < 16; i++) begin
      if (masks[i] != 0) u_lite.check(12'(4 * i), values[i], masks[i]);
    end
  endtask

  task automatic check_irq();
    logic [31:0] status;
    logic [31:0] enable;
    u_lite.read(STATUS, status);
    u_lite.read(IRQ_ENABLE, enable);
    if (irq !== |(status[10:8] & enable[10:8])) begin
      fail($sformatf("irq %b with STATUS %h and IRQ_ENABLE %h", irq, status, enable));
    end
  endtask

  task automatic same_cycle_sweep();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint handshake;
    int same_cycle_seen;
    same_cycle_seen = 0;
    for (int offset = -1; offset <= 3; offset++) begin
      old_value = offset[0] ? 32'h0000_0011 : 32'h0000_0002;
      new_value = offset[0] ? 32'h0000_0002 : 32'h0000_0011;
      u_lite.write(MODE, old_value);
      fork
        begin
          if (offset < 0) @(negedge cfg_clk_out);
          u_lite.write(MODE, new_value);
        end
        begin
          repeat (offset < 0 ? 0 : offset) @(negedge cfg_clk_out);
          u_lite.read(MODE, value);
        end
      join
      handshake = u_lite.aw_cycle > u_lite.w_cycle ? u_lite.aw_cycle : u_lite.w_cycle;
      if (u_lite.ar_cycle == handshake + 1) same_cycle_seen++;
      if (u_lite.ar_cycle <= handshake + 1 && value !== old_value) begin
        fail($sformatf("read %0d cycles after the write handshake returned %h, expected the old %h",
                       u_lite.ar_cycle - handshake, value, old_value));
      end
      if (u_lite.ar_cycle > handshake + 1 && value !== new_value) begin
        fail($sformatf("read %0d cycles after the write handshake returned %h, expected the new %h",
                       u_lite.ar_cycle - handshake, value, new_value));
      end
    end
    $display("read and write in the same cycle: %0d of 5 offsets", same_cycle_seen);
    if (same_cycle_seen == 0) fail("the read never met the write in one cycle");
  endtask

  task automatic run_regs();
    logic [31:0] values [16];
    logic [31:0] masks [16];
    logic [31:0] value;
    logic [31:0] status;
    int config_a;
    int config_b;
    int frame;
    int reads;
    real old_read;
    real commit_offset;
    time_limit_ns = 80000.0;
    u_fabric.arready_low_pct = 20;

    // reset values
    foreach (values[i]) begin
      values[i] = 0;
      masks[i] = 0;
    end
    values[0] = ID_VALUE;
    masks[0] = 32'hffff_ffff;
    masks[1] = 32'hffff_ffff;
    masks[2] = 32'hffff_fffb;
    masks[3] = 32'hffff_ffff;
    masks[4] = 32'hffff_ffff;
    masks[8] = 32'hffff_ffff;
    masks[9] = 32'hffff_ffff;
    masks[10] = 32'hffff_ffff;
    masks[11] = 32'hffff_ffff;
    values[12] = 32'h0001_0001;
    masks[12] = 32'hffff_ffff;
    masks[13] = 32'hffff_ffff;
    values[14] = FETCH_RESET;
    masks[14] = 32'hffff_ffff;
    check_all(values, masks);

    // address and data apart in time, read data held for a late ready
    u_lite.write(MODE, 32'h0000_0013, 4'hf, 0, 3, 2);
    u_lite.write(SIZE, 32'h0005_0007, 4'hf, 4, 0, 0);
    u_lite.read(MODE, value, 5);
    if (value !== 32'h0000_0013) fail($sformatf("MODE read %h after a late write word, expected 00000013", value));
    u_lite.read(SIZE, value, 3);
    if (value !== 32'h0005_0007) fail($sformatf("SIZE read %h after a late write address, expected 00050007", value));

    // writable bits, reserved bits read 0
    u_lite.write(SRC_BASE_LO, 32'hffff_ffff);
    u_lite.check(SRC_BASE_LO, 32'hffff_f800);
    u_lite.write(SRC_BASE_HI, 32'hffff_ffff);
    u_lite.check(SRC_BASE_HI, 32'h0000_00ff);
    u_lite.write(HDR_BASE_LO, 32'hffff_ffff);
    u_lite.check(HDR_BASE_LO, 32'hffff_fff0);
    u_lite.write(HDR_BASE_HI, 32'hffff_ffff);
    u_lite.check(HDR_BASE_HI, 32'h0000_00ff);
    u_lite.write(SIZE, 32'hffff_ffff);
    u_lite.check(SIZE, 32'h00ff_00ff);
    u_lite.write(MODE, 32'hffff_ffff);
    u_lite.check(MODE, 32'h0000_0013);
    u_lite.write(FETCH, 32'hffff_ffff);
    u_lite.check(FETCH, 32'h07ff_ff3f);
    u_lite.write(IRQ_ENABLE, 32'hffff_ffff);
    u_lite.check(IRQ_ENABLE, 32'h0000_0700);
    u_lite.write(IRQ_ENABLE, 32'h0);
    u_lite.write(CTRL, 32'hffff_fffd);
    u_lite.check(CTRL, 32'h0000_0001);
    u_lite.write(CTRL, 32'h0);
    u_lite.check(CTRL, 32'h0);
    u_lite.check(STATUS, 32'h0, 32'hffff_fff8);

    // byte strobes
    u_lite.write(SRC_BASE_LO, 32'h0);
    u_lite.write(SRC_BASE_LO, 32'hffff_ffff, 4'b0100);
    u_lite.check(SRC_BASE_LO, 32'h00ff_0000);
    u_lite.write(SRC_BASE_LO, 32'hffff_ffff, 4'b0010);
    u_lite.check(SRC_BASE_LO, 32'h00ff_f800);
    u_lite.write(SRC_BASE_LO, 32'h1234_5678, 4'b1001);
    u_lite.check(SRC_BASE_LO, 32'h12ff_f800);
    u_lite.write(FETCH, 32'h0);
    u_lite.write(FETCH, 32'h0523_4567, 4'b1010);
    u_lite.check(FETCH, 32'h0500_4500);
    u_lite.write(SIZE, 32'h0);
    u_lite.write(SIZE, 32'h0203_0405, 4'b0100);
    u_lite.check(SIZE, 32'h0003_0000);

    // read-only registers, address bits 1:0 and undefined addresses
    u_lite.write(ID, 32'h0);
    u_lite.write(FRAME_COUNT, 32'hffff_ffff);
    u_lite.write(STATUS, 32'h0000_0007);
    u_lite.check(12'h003, ID_VALUE);
    u_lite.write(12'h036, 32'h0000_0012);
    u_lite.check(MODE, 32'h0000_0012);
    values[1] = 32'h0;
    values[8] = 32'h12ff_f800;
    values[9] = 32'h0000_00ff;
    values[10] = 32'hffff_fff0;
    values[11] = 32'h0000_00ff;
    values[12] = 32'h0003_0000;
    values[13] = 32'h0000_0012;
    values[14] = 32'h0500_4500;
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = i < 3 ? 12'(12'h014 + 4 * i) : (i == 3 ? 12'h03c : (i == 4 ? 12'h040 : (i == 5 ? 12'h100 : (i == 6 ? 12'h7fc : 12'hffc))));
      u_lite.check(address, 32'h0);
      u_lite.write(address, 32'hffff_ffff);
    end
    check_all(values, masks);

    same_cycle_sweep();

    // the run's FETCH.OUTSTANDING again
    u_lite.write(FETCH, fetch_setting);

    // update without enable starts nothing
    config_a = 0;
    config_b = 5;
    expect_frame(1 << config_a);
    write_config(config_a);
    u_lite.write(IRQ_ENABLE, 32'h0000_0700);
    u_lite.write(CTRL, 32'h2);
    u_lite.check(STATUS, 32'h1, 32'h0000_0703);
    #1000;
    if (u_fabric.ar_count != 0) fail($sformatf("%0d reads before CTRL.ENABLE", u_fabric.ar_count));
    if (irq !== 1'b0) fail("irq high with no event");
    u_lite.write(CTRL, 32'h1);
    wait_started(1);
    u_lite.check(STATUS, 32'h0000_0402, 32'h0000_0703);
    u_lite.check(FRAME_COUNT, 32'h1, 32'h0000_ffff);
    if (irq !== 1'b1) fail("irq low with COMMIT set and enabled");

    // write one to clear
    u_lite.write(STATUS, 32'h0);
    u_lite.check(STATUS, 32'h0000_0400, 32'h0000_0700);
    u_lite.write(STATUS, 32'h0000_0400);
    u_lite.check(STATUS, 32'h0, 32'h0000_0700);
    if (irq !== 1'b0) fail("irq high after COMMIT cleared");

    // a half-written configuration stays unused
    expect_frame(1 << config_a);
    expect_frame(1 << config_a);
    expect_frame(1 << config_b);
    u_lite.write(SRC_BASE_LO, cfg_src[config_b][31:0]);
    u_lite.write(MODE, {27'h0, 1'(cfg_mirror[config_b]), 2'h0, 2'(cfg_rotation[config_b])});
    wait_started(3);
    u_lite.check(FRAME_COUNT, 32'h3, 32'h0000_ffff);
    write_config(config_a);
    u_lite.write(CTRL, 32'h3);
    write_config(config_b);
    u_lite.write(CTRL, 32'h3);
    u_lite.check(STATUS, 32'h3, 32'h3);
    wait_started(4);
    check_irq();

    // find the commit of frame 4 by polling FRAME_COUNT
    #1500;
    old_read = $realtime;
    do begin
      u_lite.read(FRAME_COUNT, value);
      if (value[15:0] == 16'd4) old_read = u_lite.ar_time;
    end while (value[15:0] == 16'd4 && $realtime < u_pixel.sof_times[3] + 4000.0);
    commit_offset = (old_read + u_lite.ar_time) / 2.0 - u_pixel.sof_times[3];
    $display("commit of frame 4 seen %0.1f ns after the start of frame 3", commit_offset);

    // update around that commit, one trial every second frame
    frame = 4;
    for (int trial = 0; trial < 6; trial++) begin
      int old_config;
      int new_config;
      real offset;
      old_config = trial[0] ? config_a : config_b;
      new_config = trial[0] ? config_b : config_a;
      offset = 1.778 * (trial - 5.5);
      wait_started(frame + 1);
      expect_frame((1 << old_config) | (1 << new_config));
      expect_frame(1 << new_config);
      write_config(new_config);
      #(u_pixel.sof_times[frame] + commit_offset + offset - $realtime);
      u_lite.write(CTRL, 32'h3);
      wait_started(frame + 2);
      read_status(status);
      wait_done(frame + 2);
      if (u_pixel.frame_used[frame + 1] == old_config && !status[0]) begin
        fail($sformatf("frame %0d kept the old set but STATUS.PENDING is clear", frame + 1));
      end
      if (u_pixel.frame_used[frame + 1] == new_config && status[0]) begin
        fail($sformatf("frame %0d took the new set but STATUS.PENDING is set", frame + 1));
      end
      $display("update accepted %0.1f ns from the expected commit: frame %0d used the %s set",
               u_lite.w_time - u_pixel.sof_times[frame] - commit_offset, frame + 1,
               u_pixel.frame_used[frame + 1] == new_config ? "new" : "old");
      frame += 2;
    end

    // a read error and an underflow raise their flags and irq
    u_fabric.error_next = 1;
    wait (u_fabric.error_next == 0);
    #300;
    u_lite.check(STATUS, 32'h0000_0200, 32'h0000_0300);
    check_irq();
    u_lite.write(STATUS, 32'h0000_0200);
    u_lite.check(STATUS, 32'h0, 32'h0000_0200);

    // a fabric stall starves the output between lines only, which is no underflow
    u_fabric.stall_until = $realtime + 3000.0;
    #4000;
    u_lite.read(STATUS, status);
    if (u_pixel.gaps_in_frame == 0) fail("a 3 us stall did not starve the output");
    if (status[8] !== (u_pixel.gaps_in_line > 0)) begin
      fail($sformatf("STATUS.UNDERFLOW %b after %0d cycles without data inside a line", status[8],
                     u_pixel.gaps_in_line));
    end

    // pix_clk far above its rate outruns the reader inside a line
    set_pix_period(0.3, 0.3);
    #500;
    set_pix_period(1.389, 1.389);
    #200;
    u_lite.read(STATUS, status);
    if (u_pixel.gaps_in_line == 0) fail("a 0.6 ns pix_clk did not underflow");
    if (status[8] !== (u_pixel.gaps_in_line > 0)) begin
      fail($sformatf("STATUS.UNDERFLOW %b after %0d cycles without data inside a line", status[8],
                     u_pixel.gaps_in_line));
    end
    check_irq();
    u_lite.write(STATUS, 32'h0000_0500);
    u_lite.check(STATUS, 32'h0, 32'h0000_0100);

    // enable cleared inside a frame
    frame = u_pixel.frames_started;
    wait_started(frame + 1);
    u_lite.write(CTRL, 32'h0);
    wait_done(frame + 1);
    reads = u_fabric.ar_count;
    #3000;
    mark_progress();
    if (u_pixel.frames_started != frame + 1) fail("a frame started with CTRL.ENABLE clear");
    if (u_fabric.ar_count != reads) fail("reads issued with CTRL.ENABLE clear");
    expect_frame(1 << u_pixel.frame_used[frame]);
    u_lite.write(CTRL, 32'h1);
    wait_done(frame + 2);
  endtask

  // main sequence
  initial begin
    real   latency;
    int    outstanding;
    string fetch_note = "reset value";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($test$plusargs("trace")) u_fabric.trace = 1;
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) begin
      if (seed == 0) seed = 1;
    end
    u_fabric.seed = seed * 2 + 11;
    u_pixel.seed = seed * 3 + 17;
    u_pass.seed = seed * 5 + 29;
    u_fabric.check_attributes = 1;
    u_fabric.expect_cache = FETCH_BENCH[23:20];
    u_fabric.expect_prot = FETCH_BENCH[26:24];
    u_fabric.expect_qos_normal = FETCH_BENCH[11:8];
    u_fabric.expect_qos_urgent = FETCH_BENCH[15:12];

    // fabric latency and FETCH.OUTSTANDING of the run
    if ($value$plusargs("fabric_latency_ns=%f", latency)) begin
      if (latency <= 0.0) begin
        fail($sformatf("fabric latency of %0.3f ns", latency));
        finish_run();
      end
      u_fabric.latency_ns = latency;
    end
    outstanding = int'(FETCH_RESET[5:0]);
    u_fabric.outstanding_limit = outstanding;
    if ($value$plusargs("outstanding=%d", outstanding)) begin
      if (outstanding < 0 || outstanding > 63) begin
        fail($sformatf("FETCH.OUTSTANDING of %0d does not fit its 6 bits", outstanding));
        finish_run();
      end
      set_outstanding(outstanding);
    end
    if (fetch_strobe[0]) fetch_note = "written";
    $display("fabric latency %0.1f ns, FETCH.OUTSTANDING %0d (%s), at most %0d bursts in flight", u_fabric.latency_ns,
             outstanding, fetch_note, u_fabric.outstanding_limit);

    case (test_name)
      "workload", "modeswitch": load_case("workload");
      "fourbeat": load_case("fourbeat");
      "orient", "resets", "regs": load_case("orient");
      "flip": load_case("flip");
      "stall": load_case("stall");
      "widefull": load_case("widefull");
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (config_count == 0) finish_run();

    power_on_reset();
    u_lite.check(FETCH, FETCH_RESET);
    case (test_name)
      "workload": run_workload();
      "fourbeat": run_fourbeat();
      "orient": run_orient();
      "flip": run_flip();
      "stall": run_stall();
      "modeswitch": run_modeswitch();
      "widefull": run_widefull();
      "resets": run_resets();
      "regs": run_regs();
      default: ;
    endcase
    finish_run();
  end

endmodule
