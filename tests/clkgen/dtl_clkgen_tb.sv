module dtl_clkgen_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_A = 0.889;
  localparam real PERIOD_B = 1.778;
  localparam real MIN_PHASE = 0.400;
  localparam real SWITCH_LIMIT = 30.0;

  int unsigned seed = 1;
  int          errors = 0;
  int          switches = 0;
  real         longest_switch = 0.0;
  int          early_short = 0;

  // The checks start once the mux has settled on core_a, 30 ns after power-up,
  // because random flop values may open both gates before the first handshake.
  bit          armed = 0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(next_random() % 10000) / 10000.0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL %0.3f ns clkgen: %s", $realtime, message);
  endfunction

  // sources at random phases
  logic core_a_clk = 0;
  logic core_b_clk = 0;
  logic fab_clk = 0;
  logic pix_clk = 0;
  real  phase_a;
  real  phase_b;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) seed = 1;
    phase_a = random_ns(0.0, PERIOD_A);

    // keep core_b edges at least 50 ps from every core_a edge
    phase_b = phase_a + random_ns(0.05, 0.394) + (next_random() % 2 == 1 ? 0.445 : 0.0) +
              (next_random() % 2 == 1 ? PERIOD_A : 0.0);
  end

  initial begin
    #0.001;
    #(phase_a);
    forever begin
      core_a_clk = 1;
      #0.444;
      core_a_clk = 0;
      #0.445;
    end
  end

  initial begin
    #0.001;
    #(phase_b);
    forever begin
      core_b_clk = 1;
      #0.889;
      core_b_clk = 0;
      #0.889;
    end
  end

  always #0.5 fab_clk = ~fab_clk;
  always #1.389 pix_clk = ~pix_clk;

  logic core_clk_sel;
  logic core_rst_n = 0;
  logic fab_clk_root;
  logic core_clk;
  logic cfg_clk;
  logic pix_clk_root;
  logic cfg_clk_out;
  logic fab_rst;
  logic core_rst;
  logic pix_rst;

  dtl_clkgen dut (
    .fab_clk      (fab_clk),
    .core_a_clk   (core_a_clk),
    .core_b_clk   (core_b_clk),
    .pix_clk      (pix_clk),
    .scan_clk     (1'b0),
    .core_clk_sel (core_clk_sel),
    .fab_rst_n    (1'b1),
    .core_rst_n   (core_rst_n),
    .pix_rst_n    (1'b1),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .fab_clk_root (fab_clk_root),
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .pix_clk_root (pix_clk_root),
    .cfg_clk_out  (cfg_clk_out),
    .fab_rst      (fab_rst),
    .core_rst     (core_rst),
    .pix_rst      (pix_rst)
  );

  // last edges of each source
  real rise_a = -10.0;
  real rise_b = -10.0;

  always @(posedge core_a_clk) rise_a = $realtime;
  always @(posedge core_b_clk) rise_b = $realtime;

  // source the mux must settle on, core_a in reset
  logic target_b;
  real  target_since = 0.0;
  bit   settled = 0;
  int   aligned = 0;

  assign target_b = core_rst_n && core_clk_sel;

  always @(target_b) begin
    if (!settled && armed) fail("select changed before the last switch completed");
    target_since = $realtime;
    settled = 0;
    aligned = 0;
  end

  // no short phase, and whole periods of the selected source once settled
  real core_rise = -10.0;
  real core_last_rise = -10.0;
  real core_fall = -10.0;

  always @(posedge core_clk) begin
    if (core_fall > 0.0 && $realtime - core_fall < MIN_PHASE) begin
      if (armed) fail($sformatf("core_clk low for %0.3f ns", $realtime - core_fall));
      else early_short++;
    end
    core_last_rise = core_rise;
    core_rise = $realtime;
  end

  // Edges are judged at the falling edge so that no check races the edge it looks at.
  always @(negedge core_clk) begin
    real period;
    bit  on_source;
    if ($realtime - core_rise < MIN_PHASE) begin
      if (armed) fail($sformatf("core_clk high for %0.3f ns", $realtime - core_rise));
      else early_short++;
    end
    core_fall = $realtime;
    if (settled && !armed && $realtime > SWITCH_LIMIT) armed = 1;
    period = core_rise - core_last_rise;
    on_source = target_b ? rise_b == core_rise : rise_a == core_rise;
    if (settled) begin
      if (armed && !on_source) fail($sformatf("core_clk edge not on core_%s", target_b ? "b" : "a"));
      if (armed && period > (target_b ? PERIOD_B : PERIOD_A) + 0.002) begin
        fail($sformatf("core_clk missed a pulse: period %0.3f ns", period));
      end
    end else begin
      aligned = on_source && core_rise >= target_since ? aligned + 1 : 0;
      if (aligned >= 2) begin
        settled = 1;
        switches++;
        if (core_rise - target_since > longest_switch) longest_switch = core_rise - target_since;
        if (core_rise - target_since > SWITCH_LIMIT) begin
          fail($sformatf("switch to core_%s took %0.3f ns", target_b ? "b" : "a", core_rise - target_since));
        end
      end
    end
  end

  // cfg_clk high for one core phase in two periods outside reset
  real cfg_rise = -10.0;
  real cfg_fall = -10.0;
  int  core_periods = 0;
  int  quiet_periods = 0;
  bit  cfg_was_high = 0;
  bit  cfg_checked = 0;

  always @(posedge cfg_clk) cfg_rise = $realtime;
  always @(negedge cfg_clk) cfg_fall = $realtime;

  always @(negedge core_clk) begin
    core_periods++;
    quiet_periods = core_rst ? 0 : quiet_periods + 1;
    cfg_was_high = cfg_rise == core_rise;
    if (quiet_periods >= 4) begin
      if (cfg_rise > core_rise - 0.001 && !cfg_was_high) fail("cfg_clk rose without core_clk");
      if (cfg_was_high && core_periods != 2) begin
        fail($sformatf("cfg_clk high again after %0d core periods", core_periods));
      end
      if (!cfg_was_high && core_periods >= 2) fail("cfg_clk missed a pulse");
      cfg_checked = 1;
    end
    if (cfg_was_high) core_periods = 0;
  end

  always @(posedge core_clk) begin
    if (quiet_periods >= 4 && cfg_was_high && cfg_fall != core_fall) fail("cfg_clk did not fall with core_clk");
  end

  initial begin
    int resets;
    resets = 0;
    core_clk_sel = 1'b0;
    #0.002;
    core_clk_sel = next_random() % 2;

    // start from whatever state the flops hold
    #100.0;
    core_rst_n = 1;
    #0.01;

    repeat (60) begin
      real gap;
      gap = random_ns(SWITCH_LIMIT + 4.0, 70.0);
      wait (settled);
      #(random_ns(0.0, 2.0 * PERIOD_B));
      case (next_random() % 4)
        0: begin
          // reset alone forces core_a
          core_rst_n = 0;
          resets++;
          #0.01;
          #(gap);
          wait (settled);
          #(random_ns(100.0, 110.0) - gap);
          core_rst_n = 1;
          #0.01;
        end
        1: begin
          // select and reset change together
          core_clk_sel = ~core_clk_sel;
          core_rst_n = 0;
          resets++;
          #0.01;
          #(gap);
          wait (settled);
          #(random_ns(100.0, 110.0) - gap);
          core_rst_n = 1;
          #0.01;
        end
        default: core_clk_sel = ~core_clk_sel;
      endcase
      #0.01;
      #(gap);
    end
    wait (settled);
    #20.0;

    if (!cfg_checked) fail("cfg_clk never checked");
    $display("clkgen: %0d switches, %0d with core_rst_n, longest %0.3f ns, %0d short phases before the first settle",
             switches, resets, longest_switch, early_short);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL clkgen: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000.0;
    fail("watchdog");
    $display("BENCH FAIL clkgen: %0d errors", errors);
    $finish;
  end

endmodule
