module tb_dtl_pixfifo;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 30000;

  // clocks at a random ratio, the core clock held low while a toggling
  // select keeps the mux closed
  real core_half;
  real pix_half;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  bit   core_held = 1'b0;

  initial begin
    core_half = $urandom_range(425, 1000) / 1000.0;
    pix_half = $urandom_range(450, 4000) / 1000.0;
    #($urandom_range(0, 1000) / 1000.0);
    forever #(core_half) wr_clk = core_held ? 1'b0 : ~wr_clk;
  end

  initial begin
    #($urandom_range(0, 3000) / 1000.0);
    forever #(pix_half) rd_clk = ~rd_clk;
  end

  logic        wr_rst = 1'b1;
  logic        wr_clear = 1'b0;
  logic        wr_valid = 1'b0;
  logic [61:0] wr_data = '0;
  logic        wr_ready;
  logic        wr_cleared;
  logic        rd_rst = 1'b1;
  logic        flush_req = 1'b0;
  logic        pix_notice;
  logic        pix_drained;
  logic [59:0] pix_data;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_ready = 1'b0;
  logic        underflow;

  dtl_pixfifo dut (.*);

  int errors = 0;

  // core side: writer and a flush controller
  int  epoch = 0;
  int  index = 0;
  int  line_left = 4;
  int  written = 0;
  int  flushes = 0;
  int  core_resets = 0;
  int  pix_resets = 0;
  int  core_reset_cycles = 0;
  bit  flushing = 1'b0;
  bit  wait_drop = 1'b0;
  int  gap = 0;
  bit  done = 1'b0;
  bit  directed = 1'b0;
  int  entry_limit = ENTRIES;
  logic [2:0] notice_sync = '0;
  logic [2:0] drained_sync = '0;

  always @(posedge wr_clk) begin
    notice_sync <= {notice_sync[1:0], pix_notice};
    drained_sync <= {drained_sync[1:0], pix_drained};

    if (wr_valid && wr_ready) begin
      written++;
      index++;
      line_left--;
      if (line_left == 0) begin
        line_left = $urandom_range(1, 24);
      end
    end

    // core reset alone, in mid-traffic
    if (core_reset_cycles > 0) begin
      core_reset_cycles--;
      if (core_reset_cycles == 0) begin
        wr_rst <= 1'b0;
      end
    end else if (!wr_rst && !done && !directed && $urandom_range(9999) < 2 && core_resets < 3) begin
      core_reset_cycles = $urandom_range(2, 40);
      core_resets++;
      wr_rst <= 1'b1;
    end

    // flush: on a core reset, on the pix notice, or at random
    if (wr_rst || core_reset_cycles > 0) begin
      if (!flushing) begin
        flushing = 1'b1;
        flushes++;
      end
    end else if (!flushing && !wait_drop && (notice_sync[2] || ($urandom_range(9999) < 3 && !done && !directed))) begin
      flushing = 1'b1;
      flushes++;
    end else if (flushing && flush_req && wr_clear && drained_sync[2] && wr_cleared) begin
      flushing = 1'b0;
      wait_drop = 1'b1;
      epoch++;
      index = 0;
      line_left = $urandom_range(1, 24);
    end else if (wait_drop && !drained_sync[2]) begin
      wait_drop = 1'b0;
    end
    flush_req <= flushing;
    wr_clear <= flushing;

    // writer with gaps inside lines
    if (flushing || wr_rst) begin
      wr_valid <= 1'b0;
    end else if (!wr_valid || wr_ready) begin
      if (gap > 0) begin
        gap--;
        wr_valid <= 1'b0;
      end else if (written < entry_limit) begin
        wr_valid <= 1'b1;
        wr_data <= {line_left == 1, index == 0, 8'(epoch), 20'(index), 32'($urandom)};
        if ($urandom_range(99) < 3) begin
          gap = $urandom_range(1, 60);
        end
      end else begin
        wr_valid <= 1'b0;
        done = 1'b1;
      end
    end
  end

  // pix side: sink with stalls, pix resets
  int  read_epoch = 0;
  int  read_index = 0;
  int  received = 0;
  int  pix_reset_cycles = 0;
  int  stall = 0;
  bit  last_wait = 1'b0;
  logic [61:0] last_out;
  bit  in_line = 1'b0;
  logic expect_underflow = 1'b0;
  int  underflow_pulses = 0;
  int  underflows = 0;
  int  flush_holds = 0;
  bit  flush_seen_tb = 1'b0;
  int  drained_late = 0;
  logic [1:0] flush_pipe = '0;
  bit  rst_delayed = 1'b1;
  bit  expect_notice = 1'b1;

  always @(posedge rd_clk) begin

    // output held while waiting, even through a flush
    if (!rd_rst && last_wait && !(pix_valid && {pix_eol, pix_sof, pix_data} == last_out)) begin
      errors++;
      $error("output changed while waiting for pix_ready");
    end
    if (!rd_rst && last_wait && flush_req) begin
      flush_holds++;
    end
    last_wait = pix_valid && !pix_ready;
    last_out = {pix_eol, pix_sof, pix_data};

    if (pix_notice != expect_notice && !rd_rst) begin
      errors++;
      $error("pix_notice %0b, expected %0b", pix_notice, expect_notice);
    end
    if (rd_rst) begin
      expect_notice = 1'b1;
    end else if (flush_pipe[1]) begin
      expect_notice = 1'b0;
    end
    if (rd_rst && rst_delayed && pix_valid) begin
      errors++;
      $error("pix_valid during pix reset");
    end
    if (pix_drained && pix_valid) begin
      errors++;
      $error("pix_drained with a transfer offered");
    end
    if (pix_drained && !flush_req) begin
      drained_late++;
      if (drained_late > 4) begin
        errors++;
        $error("pix_drained stays high after flush_req fell");
      end
    end else begin
      drained_late = 0;
    end

    // order: each epoch from its index 0, an old one may be cut short
    if (pix_valid && pix_ready) begin
      int e;
      int i;
      e = pix_data[59:52];
      i = pix_data[51:32];
      if (!((e == read_epoch && i == read_index) || (e > read_epoch && i == 0))) begin
        errors++;
        $error("received epoch %0d index %0d, expected epoch %0d index %0d or a later epoch from 0", e, i, read_epoch, read_index);
      end
      read_epoch = e;
      read_index = i + 1;
      received++;
    end

    // underflow model, one pulse per gap, with the flush request seen through
    // two flops
    if (underflow !== expect_underflow && !rd_rst) begin
      errors++;
      $error("underflow %0b, expected %0b", underflow, expect_underflow);
    end
    if (underflow === 1'b1 && !rd_rst) begin
      underflow_pulses++;
    end
    expect_underflow = 1'b0;
    if (rd_rst) begin
      in_line = 1'b0;
    end else if (flush_pipe[1]) begin
      in_line = 1'b0;
    end else if (pix_valid && pix_ready) begin
      in_line = !pix_eol;
    end else if (pix_ready && !pix_valid && in_line) begin
      in_line = 1'b0;
      expect_underflow = 1'b1;
      underflows++;
    end

    // pix reset alone, in mid-traffic
    if (pix_reset_cycles > 0) begin
      pix_reset_cycles--;
      if (pix_reset_cycles == 0) begin
        rd_rst <= 1'b0;
      end
    end else if (!rd_rst && !done && !directed && $urandom_range(9999) < 4 && pix_resets < 3) begin
      pix_reset_cycles = $urandom_range(16, 40);
      pix_resets++;
      rd_rst <= 1'b1;
    end

    // long stalls, one right at each flush
    if (stall > 0) begin
      stall--;
      pix_ready <= 1'b0;
    end else if (flush_req && !flush_seen_tb) begin
      stall = $urandom_range(2, 12);
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ($urandom_range(99) < 80);
      if ($urandom_range(99) < 2) begin
        stall = $urandom_range(1, 30);
      end
    end
    flush_seen_tb = flush_req;
    rst_delayed = rd_rst;
    flush_pipe = {flush_pipe[0], flush_req};
  end

  // after a pix reset with the core clock held, nothing may be offered before
  // the new frame's first transfer
  bit      watch_restart = 1'b0;
  int      restart_epoch;
  realtime restart_at;
  int      old_offers = 0;
  int      restarts_checked = 0;
  bit      offer_reported = 1'b0;
  int      entries_at_reset = 0;

  always @(posedge rd_clk) begin
    if (watch_restart && !rd_rst && pix_valid) begin
      if ((pix_data[59:52] == restart_epoch || !pix_sof || pix_data[51:32] != 0) && !offer_reported) begin
        errors++;
        old_offers++;
        offer_reported = !pix_ready;
        $error("offered %0.1f ns after the pix reset, before the new frame: epoch %0d index %0d sof %0b eol %0b (flush request %0s)",
               $realtime - restart_at, pix_data[59:52], pix_data[51:32], pix_sof, pix_eol,
               flush_pipe[1] ? "seen" : "not yet seen");
      end
      if (pix_ready) begin
        offer_reported = 1'b0;
      end
      if (pix_ready && pix_data[59:52] != restart_epoch) begin
        watch_restart = 1'b0;
        restarts_checked++;
      end
    end
  end

  task automatic pix_reset_core_held();
    int start;
    realtime timeout;

    // traffic in mid-line, then a sink stall so that the FIFO holds entries
    entry_limit = written + 600;
    done = 1'b0;
    start = received;
    wait (received > start + 40 + $urandom_range(0, 40));
    @(posedge rd_clk);
    stall = 40;
    while (read_epoch != epoch || index - read_index < 4) begin
      @(posedge rd_clk);
      if (stall < 20) begin
        stall = 40;
      end
    end

    // core clock held off, then a pix reset of 16 cycles
    core_held = 1'b1;
    repeat ($urandom_range(2, 8)) @(posedge rd_clk);
    if (read_epoch != epoch || index - read_index < 2) begin
      errors++;
      $error("pix reset trial without entries in the FIFO: %0d written, next read %0d", index, read_index);
    end
    entries_at_reset += index - read_index;
    rd_rst <= 1'b1;
    repeat (16) @(posedge rd_clk);
    restart_epoch = epoch;
    rd_rst <= 1'b0;
    @(posedge rd_clk);
    restart_at = $realtime;
    watch_restart = 1'b1;
    #($urandom_range(30, 200));
    core_held = 1'b0;

    timeout = $realtime + 5000;
    wait (!watch_restart || $realtime > timeout);
    if (watch_restart) begin
      errors++;
      $error("no transfer of the new frame within 5 us of the core clock's return");
      watch_restart = 1'b0;
    end
    wait (done);
  endtask

  initial begin
    repeat (4) @(posedge wr_clk);
    repeat (20) @(posedge rd_clk);
    @(posedge wr_clk);
    wr_rst <= 1'b0;
    @(posedge rd_clk);
    rd_rst <= 1'b0;
    fork
      wait (done && !flushing && (index == 0 || (read_epoch == epoch && read_index == index)));
      begin
        #2000000;
        errors++;
        $error("timeout: written %0d received %0d, epoch %0d", written, received, epoch);
      end
    join_any

    directed = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      pix_reset_core_held();
    end
    fork
      wait (done && !flushing && (index == 0 || (read_epoch == epoch && read_index == index)));
      begin
        #200000;
        errors++;
        $error("timeout after the pix resets with the core clock held");
      end
    join_any
    #100;
    if (underflow_pulses != underflows) begin
      errors++;
      $error("%0d underflow pulses for %0d gaps", underflow_pulses, underflows);
    end
    $display("pixfifo: %0d restarts after a pix reset with the core clock held, %0d entries unread at the resets, %0d old transfers offered",
             restarts_checked, entries_at_reset, old_offers);
    $display("pixfifo: core %0.3f ns pix %0.3f ns, %0d written, %0d received, %0d flushes, %0d core and %0d pix resets, %0d waits held in a flush, %0d underflows, %0d errors",
             2 * core_half, 2 * pix_half, written, received, flushes, core_resets, pix_resets, flush_holds, underflows, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
