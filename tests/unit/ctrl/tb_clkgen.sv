`timescale 1ns/1ps

module tb_clkgen;

  logic fab_clk = 1'b0;
  logic core_a_clk = 1'b0;
  logic core_b_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_clk_sel = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic fab_clk_root;
  logic core_clk;
  logic cfg_clk;
  logic pix_clk_root;
  logic cfg_clk_out;
  logic fab_rst;
  logic core_rst;
  logic pix_rst;

  dtl_clkgen dut (.*);

  realtime half_a = 0.4444;
  realtime half_b = 0.8889;
  realtime half_scan = 5.0;
  int errors = 0;
  int seed = 1;
  realtime settle = 30.0;

  // a slow core_b shows that the handshake does not rely on the clock ratio
  initial begin
    if ($test$plusargs("slow_b")) begin
      half_b = 6.0;
      settle = 120.0;
    end
  end

  // free-running sources with random start phases
  initial begin
    #($urandom_range(0, 888) * 0.001);
    forever #(half_a) core_a_clk = ~core_a_clk;
  end

  initial begin
    #($urandom_range(0, 1777) * 0.001);
    forever #(half_b) core_b_clk = ~core_b_clk;
  end

  initial begin
    #($urandom_range(0, 999) * 0.001);
    forever #0.5 fab_clk = ~fab_clk;
  end

  initial begin
    #($urandom_range(0, 2777) * 0.001);
    forever #1.3889 pix_clk = ~pix_clk;
  end

  initial begin
    forever #(half_scan) scan_clk = scan_mode ? ~scan_clk : 1'b0;
  end

  // mux output monitor
  logic    checking = 1'b0;
  logic    expect_b;
  realtime last_edge = 0;
  realtime last_select_change = 0;
  realtime last_rise_a = -1;
  realtime last_rise_b = -1;
  int      core_rises = 0;

  assign expect_b = core_clk_sel & core_rst_n;

  always @(expect_b) last_select_change = $realtime;
  always @(posedge core_a_clk) last_rise_a = $realtime;
  always @(posedge core_b_clk) last_rise_b = $realtime;

  always @(core_clk) begin
    if (checking && !scan_mode && $realtime - last_edge < 0.4) begin
      $error("core_clk phase of %0.3f ns at %0t", $realtime - last_edge, $realtime);
      errors++;
    end
    last_edge = $realtime;
  end

  always @(posedge core_clk) begin
    core_rises++;
    if (checking && !scan_mode && $realtime - last_select_change > settle) begin
      if (expect_b && last_rise_b != $realtime) begin
        $error("core_clk rise at %0t is not core_b", $realtime);
        errors++;
      end
      if (!expect_b && last_rise_a != $realtime) begin
        $error("core_clk rise at %0t is not core_a", $realtime);
        errors++;
      end
    end
  end

  // gap watchdog: the output never stops for longer than a switch
  always begin
    #1;
    if (checking && !scan_mode && $realtime - last_edge > settle) begin
      $error("core_clk stopped since %0t", last_edge);
      errors++;
      last_edge = $realtime;
    end
  end

  // cfg gate: one pulse in every two core pulses, in a core reset too
  int core_since_cfg = 0;
  logic rst_at_edge;

  always @(posedge core_clk) begin
    rst_at_edge = core_rst;
    #0.01;
    if (checking && !scan_mode && $realtime - last_select_change > settle) begin
      if (cfg_clk === 1'b1 && core_since_cfg != 1) begin
        $error("cfg_clk pulse after %0d core pulses at %0t%s", core_since_cfg + 1, $realtime,
               rst_at_edge ? " in core reset" : "");
        errors++;
      end
      if (cfg_clk !== 1'b1 && core_since_cfg != 0) begin
        $error("cfg_clk missing after %0d core pulses at %0t%s", core_since_cfg + 1, $realtime,
               rst_at_edge ? " in core reset" : "");
        errors++;
      end
    end
    if (cfg_clk === 1'b1) begin
      core_since_cfg = 0;
    end else begin
      core_since_cfg++;
    end
    if (cfg_clk_out !== cfg_clk) begin
      $error("cfg_clk_out differs from cfg_clk");
      errors++;
    end
  end

  // the cfg registers must see every core reset that outlasts a switch
  int      cfg_pulses_in_reset = 0;
  realtime core_rst_rise = 0;

  always @(posedge cfg_clk) begin
    if (core_rst === 1'b1) begin
      cfg_pulses_in_reset++;
    end
  end

  always @(posedge core_rst) begin
    core_rst_rise = $realtime;
    cfg_pulses_in_reset = 0;
  end

  always @(negedge core_rst) begin
    if (checking && !scan_mode && $realtime - core_rst_rise >= settle + 20.0 && cfg_pulses_in_reset < 3) begin
      $error("only %0d cfg_clk pulses in the core reset ending at %0.3f ns", cfg_pulses_in_reset, $realtime);
      errors++;
    end
  end

  // cfg_clk_out at the pin: rises with every second core_clk rise, falls with
  // the next core_clk fall, and away from switches runs at half the source
  realtime last_core_rise = -1;
  realtime last_core_fall = -1;
  realtime last_cfg_out_rise = -1;
  realtime cfg_out_period;
  realtime cfg_out_expected;
  int      cfg_out_periods = 0;
  int      cfg_out_periods_in_reset = 0;

  always @(posedge core_clk) last_core_rise = $realtime;
  always @(negedge core_clk) last_core_fall = $realtime;

  always @(posedge cfg_clk_out) begin
    #0.001;
    if (checking && !scan_mode) begin
      if ($realtime - 0.001 - last_core_rise > 0.0005) begin
        $error("cfg_clk_out rise at %0.3f ns without a core_clk rise", $realtime - 0.001);
        errors++;
      end
      cfg_out_period = $realtime - 0.001 - last_cfg_out_rise;
      cfg_out_expected = expect_b ? 4 * half_b : 4 * half_a;
      if ($realtime - last_select_change > settle && last_cfg_out_rise >= 0) begin
        cfg_out_periods++;
        if (core_rst === 1'b1) begin
          cfg_out_periods_in_reset++;
        end
        if (cfg_out_period < cfg_out_expected - 0.005 || cfg_out_period > cfg_out_expected + 0.005) begin
          $error("cfg_clk_out period %0.3f ns at %0.3f ns, expected %0.3f ns (%s%s)", cfg_out_period,
                 $realtime - 0.001, cfg_out_expected, expect_b ? "core_b" : "core_a",
                 core_rst === 1'b1 ? ", core reset" : "");
          errors++;
        end
      end
    end
    last_cfg_out_rise = $realtime - 0.001;
  end

  always @(negedge cfg_clk_out) begin
    #0.001;
    if (checking && !scan_mode && $realtime - 0.001 - last_core_fall > 0.0005) begin
      $error("cfg_clk_out fall at %0.3f ns without a core_clk fall", $realtime - 0.001);
      errors++;
    end
  end

  task automatic wait_ns(input int low, input int high);
    #($urandom_range(low * 1000, high * 1000) * 0.001);
  endtask

  // scan mode: every root follows scan_clk and resets follow the pins
  task automatic scan_check();
    int cfg_pulses;
    int scan_pulses;
    scan_mode = 1'b1;
    last_select_change = $realtime;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b0;
    pix_rst_n = 1'b1;
    #40;
    cfg_pulses = 0;
    scan_pulses = 0;
    fork
      begin
        repeat (20) begin
          @(posedge scan_clk);
          core_clk_sel = scan_pulses >= 10;
          scan_pulses++;
          #0.01;
          if (cfg_clk !== 1'b1 || core_clk !== 1'b1 || fab_clk_root !== 1'b1 || pix_clk_root !== 1'b1) begin
            $error("scan pulse at %0t: core %b cfg %b fab %b pix %b", $realtime, core_clk, cfg_clk,
                   fab_clk_root, pix_clk_root);
            errors++;
          end
          if (fab_rst !== 1'b1 || core_rst !== 1'b0 || pix_rst !== 1'b0) begin
            $error("scan resets %b %b %b do not follow the pins", fab_rst, core_rst, pix_rst);
            errors++;
          end
        end
      end
      begin
        forever begin
          @(core_a_clk or core_b_clk);
          #0.01;
          if (core_clk !== scan_clk) begin
            $error("functional clock reaches core_clk in scan at %0t", $realtime);
            errors++;
          end
        end
      end
    join_any
    disable fork;
    fab_rst_n = 1'b1;
    #0.01;
    if (fab_rst !== 1'b0) begin
      $error("fab_rst does not follow its pin in scan");
      errors++;
    end

    // scan_mode falls with scan_clk low, as in test setup
    @(negedge scan_clk);
    #1;
    scan_mode = 1'b0;
    last_select_change = $realtime;
    #50;
  endtask

  // core resets of at least the minimum length in PERF and in LOW
  task automatic core_resets_in_mode(input logic select);
    int periods_start;
    int reset_start;
    core_clk_sel = select;
    #(settle * 2);
    $display("core resets in %s from %0.3f ns", select ? "LOW" : "PERF", $realtime);
    periods_start = cfg_out_periods;
    reset_start = cfg_out_periods_in_reset;
    repeat (4) begin
      wait_ns(40, 80);
      core_rst_n = 1'b0;
      #(settle + $urandom_range(70000, 130000) * 0.001);
      core_rst_n = 1'b1;
      #(settle * 2);
    end
    if (cfg_out_periods_in_reset - reset_start < 20 || cfg_out_periods - periods_start < 40) begin
      $error("%s core resets: only %0d cfg_clk_out periods checked, %0d in reset", select ? "LOW" : "PERF",
             cfg_out_periods - periods_start, cfg_out_periods_in_reset - reset_start);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // start state is random, the sources run, the reset is held
    #120;
    checking = 1'b1;
    if (fab_rst !== 1'b1 || core_rst !== 1'b1 || pix_rst !== 1'b1) begin
      $error("resets not asserted from their pins");
      errors++;
    end
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    #20;
    if (fab_rst !== 1'b0 || core_rst !== 1'b0 || pix_rst !== 1'b0) begin
      $error("resets still asserted");
      errors++;
    end

    // whole switches both ways
    repeat (20) begin
      wait_ns(35, 80);
      core_clk_sel = ~core_clk_sel;
      if (settle > 30.0) wait_ns(100, 120);
    end

    // reset forces core_a, with the select high
    core_clk_sel = 1'b1;
    repeat (10) begin
      wait_ns(35, 80);
      core_rst_n = 1'b0;
      wait_ns(35, 120);
      core_rst_n = 1'b1;
      if (settle > 30.0) wait_ns(100, 120);
    end

    // changes faster than a switch, then settle
    repeat (200) begin
      #($urandom_range(10, 12000) * 0.001);
      if ($urandom_range(0, 3) == 0) begin
        core_rst_n = ~core_rst_n;
      end else begin
        core_clk_sel = ~core_clk_sel;
      end
    end
    core_rst_n = 1'b1;
    #(settle * 2);

    core_resets_in_mode(1'b0);
    core_resets_in_mode(1'b1);

    scan_check();

    repeat (6) begin
      wait_ns(35, 80);
      core_clk_sel = ~core_clk_sel;
      if (settle > 30.0) wait_ns(100, 120);
    end
    #40;

    $display("cfg_clk_out: %0d periods checked, %0d of them in core resets", cfg_out_periods,
             cfg_out_periods_in_reset);
    if (core_rises < 1000) begin
      $error("only %0d core_clk pulses", core_rises);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_clkgen seed %0d", seed);
    end else begin
      $display("FAIL tb_clkgen seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
