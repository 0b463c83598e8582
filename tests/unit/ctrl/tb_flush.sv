`timescale 1ns/1ps

module tb_flush;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic rst;
  logic fab_notice;
  logic fab_drained;
  logic pix_notice;
  logic pix_drained;
  logic rdfifo_rd_cleared;
  logic descfifo_rd_cleared;
  logic pixfifo_wr_cleared;
  logic flush_req;
  logic core_flush;

  dtl_flush dut (
    .clk                 (core_clk),
    .rst                 (rst),
    .fab_notice          (fab_notice),
    .fab_drained         (fab_drained),
    .pix_notice          (pix_notice),
    .pix_drained         (pix_drained),
    .rdfifo_rd_cleared   (rdfifo_rd_cleared),
    .descfifo_rd_cleared (descfifo_rd_cleared),
    .pixfifo_wr_cleared  (pixfifo_wr_cleared),
    .flush_req           (flush_req),
    .core_flush          (core_flush)
  );

  int errors = 0;
  int seed = 1;

  // perf clocks, or low with +low
  realtime core_half = 0.4444;
  realtime pix_half = 1.3889;

  initial begin
    if ($test$plusargs("low")) begin
      core_half = 0.8889;
      pix_half = 3.3333;
    end
  end

  always #(core_half) core_clk = ~core_clk;
  always #0.5 fab_clk = ~fab_clk;
  always #(pix_half) pix_clk = ~pix_clk;

  // far side of one domain: drains on the request, runs without it
  logic fab_rst = 1'b0;
  logic pix_rst = 1'b0;
  logic [1:0] fab_req_sync;
  logic [1:0] pix_req_sync;
  logic fab_req_last;
  logic pix_req_last;
  int   fab_drain_left;
  int   pix_drain_left;
  logic fab_clearing;
  logic pix_clearing;
  int   fab_max_drain = 12;
  int   pix_max_drain = 6;

  always @(posedge fab_clk) begin
    fab_req_sync <= {fab_req_sync[0], flush_req};
    fab_req_last <= fab_req_sync[1];
    if (fab_rst) begin
      fab_notice     <= 1'b1;
      fab_drained    <= 1'b0;
      fab_clearing   <= 1'b1;
      fab_drain_left <= $urandom_range(0, fab_max_drain);
    end else if (fab_req_sync[1]) begin
      fab_notice   <= 1'b0;
      fab_clearing <= 1'b1;
      if (fab_notice) begin
        fab_drained <= 1'b0;
      end else if (fab_drain_left > 0) begin
        fab_drain_left <= fab_drain_left - 1;
      end else begin
        fab_drained <= 1'b1;
      end
    end else begin
      if (fab_req_last && !fab_drained && !fab_notice) begin
        $error("fab released before it drained at %0t", $realtime);
        errors++;
      end
      if (!fab_notice) begin
        fab_drained    <= 1'b0;
        fab_clearing   <= 1'b0;
        fab_drain_left <= $urandom_range(0, fab_max_drain);
      end
    end
  end

  always @(posedge pix_clk) begin
    pix_req_sync <= {pix_req_sync[0], flush_req};
    pix_req_last <= pix_req_sync[1];
    if (pix_rst) begin
      pix_notice     <= 1'b1;
      pix_drained    <= 1'b0;
      pix_clearing   <= 1'b1;
      pix_drain_left <= $urandom_range(0, pix_max_drain);
    end else if (pix_req_sync[1]) begin
      pix_notice   <= 1'b0;
      pix_clearing <= 1'b1;
      if (pix_notice) begin
        pix_drained <= 1'b0;
      end else if (pix_drain_left > 0) begin
        pix_drain_left <= pix_drain_left - 1;
      end else begin
        pix_drained <= 1'b1;
      end
    end else begin
      if (pix_req_last && !pix_drained && !pix_notice) begin
        $error("pix released before it drained at %0t", $realtime);
        errors++;
      end
      if (!pix_notice) begin
        pix_drained    <= 1'b0;
        pix_clearing   <= 1'b0;
        pix_drain_left <= $urandom_range(0, pix_max_drain);
      end
    end
  end

  initial begin
    fab_drained = 1'b0;
    pix_drained = 1'b0;
  end

  // a notice older than its crossing blocks the release
  realtime fab_notice_rise = 0;
  realtime pix_notice_rise = 0;

  always @(posedge fab_notice) fab_notice_rise = $realtime;
  always @(posedge pix_notice) pix_notice_rise = $realtime;

  always @(negedge flush_req) begin
    if (!rst && fab_notice === 1'b1 && $realtime - fab_notice_rise > 6.0) begin
      $error("request released during a fab notice at %0t", $realtime);
      errors++;
    end
    if (!rst && pix_notice === 1'b1 && $realtime - pix_notice_rise > 12.0) begin
      $error("request released during a pix notice at %0t", $realtime);
      errors++;
    end
  end

  // core sides of the crossing FIFOs see the far sides' pointers held at zero
  logic [1:0] fab_clear_sync;
  logic [1:0] pix_clear_sync;
  logic       hold_cleared_low = 1'b0;

  always @(posedge core_clk) begin
    fab_clear_sync <= {fab_clear_sync[0], fab_clearing};
    pix_clear_sync <= {pix_clear_sync[0], pix_clearing};
  end

  assign rdfifo_rd_cleared   = core_flush & fab_clear_sync[1] & ~hold_cleared_low;
  assign descfifo_rd_cleared = core_flush & fab_clear_sync[1];
  assign pixfifo_wr_cleared  = core_flush & pix_clear_sync[1];

  // the core may write the pixel FIFO only once its read side runs
  logic core_flush_last;
  logic flush_req_last;

  always @(posedge core_clk) begin
    core_flush_last <= core_flush;
    flush_req_last  <= flush_req;
    if (!rst && core_flush_last && !core_flush && pix_clearing && !pix_rst && !pix_notice) begin
      $error("core left the flush while the pix read side was clearing at %0t", $realtime);
      errors++;
    end
    if (!rst && flush_req_last && !flush_req && !(rdfifo_rd_cleared || $past(rdfifo_rd_cleared))) begin
      $error("request released without the FIFO sides cleared at %0t", $realtime);
      errors++;
    end
    if (!core_flush && flush_req) begin
      $error("flush request without core_flush at %0t", $realtime);
      errors++;
    end
  end

  task automatic expect_state(input logic request, input logic flush, input string label);
    if (flush_req !== request || core_flush !== flush) begin
      $error("%s: flush_req %b core_flush %b, expected %b %b", label, flush_req, core_flush, request, flush);
      errors++;
    end
  endtask

  task automatic wait_run(input int limit_ns, input string label);
    realtime start;
    #30;
    start = $realtime;
    while (!(flush_req === 1'b0 && core_flush === 1'b0) && $realtime - start < limit_ns) begin
      @(posedge core_clk);
    end
    #0.1;
    if (flush_req !== 1'b0 || core_flush !== 1'b0) begin
      $display("stuck: fab n%b d%b c%b rst%b pix n%b d%b c%b rst%b cleared %b%b%b seen %b", fab_notice, fab_drained,
               fab_clearing, fab_rst, pix_notice, pix_drained, pix_clearing, pix_rst, rdfifo_rd_cleared,
               descfifo_rd_cleared, pixfifo_wr_cleared, dut.far_seen);
    end
    expect_state(1'b0, 1'b0, label);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // every domain in reset together
    rst = 1'b1;
    fab_rst = 1'b1;
    pix_rst = 1'b1;
    repeat (20) @(posedge core_clk);
    #0.1;
    expect_state(1'b1, 1'b1, "in reset");
    rst = 1'b0;
    fab_rst = 1'b0;
    pix_rst = 1'b0;
    wait_run(200, "after the first reset");

    // a FIFO side that stays uncleared holds the request
    hold_cleared_low = 1'b1;
    pix_rst = 1'b1;
    repeat (10) @(posedge pix_clk);
    pix_rst = 1'b0;
    #200;
    expect_state(1'b1, 1'b1, "held by an uncleared FIFO side");
    hold_cleared_low = 1'b0;
    wait_run(200, "after the FIFO side cleared");

    // a notice held by a long reset holds the request
    fab_rst = 1'b1;
    #300;
    expect_state(1'b1, 1'b1, "held by a fab reset");
    fab_rst = 1'b0;
    wait_run(200, "after the fab reset");

    // a core reset during release
    pix_rst = 1'b1;
    #20;
    pix_rst = 1'b0;
    @(negedge flush_req);
    repeat (2) @(posedge core_clk);
    rst = 1'b1;
    #100;
    @(posedge core_clk);
    rst = 1'b0;
    wait_run(200, "after a core reset in release");

    // random resets of every domain at random times
    repeat (300) begin
      #($urandom_range(1000, 80000) * 0.001);
      case ($urandom_range(0, 2))
        0: begin
          fab_rst = 1'b1;
          #($urandom_range(16, 40));
          fab_rst = 1'b0;
        end
        1: begin
          pix_rst = 1'b1;
          #($urandom_range(45, 100));
          pix_rst = 1'b0;
        end
        default: begin
          @(posedge core_clk);
          rst = 1'b1;
          #($urandom_range(100, 150));
          @(posedge core_clk);
          rst = 1'b0;
        end
      endcase
      if ($urandom_range(0, 3) == 0) begin
        wait_run(300, "after a random reset");
      end
    end
    wait_run(300, "at the end");

    if (errors == 0) begin
      $display("PASS tb_flush seed %0d", seed);
    end else begin
      $display("FAIL tb_flush seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
