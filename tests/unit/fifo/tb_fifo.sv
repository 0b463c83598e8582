`timescale 1ps/1ps

module tb_fifo;

  parameter int KIND = 0;

  localparam int WIDTH   = (KIND == 0) ? 128 : 4;
  localparam int DEPTH   = (KIND == 0) ? 64 : 64;
  localparam int STAGES  = (KIND == 0) ? 3 : 2;
  localparam int POINTER = 2 * DEPTH;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  int               wr_half;
  int               rd_half;
  logic             wr_rst = 1'b1;
  logic             rd_rst = 1'b1;
  logic             wr_clear = 1'b0;
  logic             rd_clear = 1'b0;
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready;
  logic             wr_cleared;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready = 1'b0;
  logic             rd_cleared;

  int errors = 0;
  int checks = 0;

  // stimulus settings, changed by the test sequence
  int  write_percent = 100;
  int  read_percent = 100;
  bit  writer_on = 1'b0;
  int  epoch = 0;
  int  wr_sequence = 0;
  int  rd_sequence = 0;
  int  wr_pointer_model = 0;
  int  written = 0;
  int  read_count = 0;
  bit  clearing = 1'b0;

  if (KIND == 0) begin : g_dut
    dtl_rdfifo u_dut (.*);
  end else begin : g_dut
    dtl_descfifo u_dut (.*);
  end

  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  function automatic logic [WIDTH-1:0] pattern(int number, int phase);
    logic [127:0] value;
    value = {4{32'(number * 32'h9E3779B1 + phase * 32'h85EBCA77)}};
    value = value ^ {32'(number), 32'(phase), 32'(~number), 32'(number * 7)};
    value[3:0] = 4'(number) ^ 4'(number >> 4) ^ 4'(phase);
    return value[WIDTH-1:0];
  endfunction

  task automatic fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // writer
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      wr_sequence <= wr_sequence + 1;
      written <= written + 1;
    end
    if (wr_clear || wr_rst) begin
      wr_pointer_model <= 0;
    end else if (wr_valid && wr_ready) begin
      wr_pointer_model <= (wr_pointer_model + 1) % POINTER;
    end
    if (!wr_valid || wr_ready || !writer_on) begin
      if (writer_on && ($urandom_range(99) < write_percent)) begin
        wr_valid <= 1'b1;
        wr_data <= pattern((wr_valid && wr_ready) ? wr_sequence + 1 : wr_sequence, epoch);
      end else begin
        wr_valid <= 1'b0;
      end
    end
  end

  // reader
  always @(posedge rd_clk) begin
    // a read side that is not yet clear may read stale entries after the
    // write side has cleared, so reads inside a clear are not checked
    if (rd_valid && rd_ready && !clearing) begin
      checks++;
      if (rd_data !== pattern(rd_sequence, epoch)) begin
        fail($sformatf("read %0d of epoch %0d: got %h, expected %h", rd_sequence, epoch,
                       rd_data, pattern(rd_sequence, epoch)));
      end
      rd_sequence <= rd_sequence + 1;
      read_count <= read_count + 1;
    end
    rd_ready <= $urandom_range(99) < read_percent;
  end

  // side rules, sampled between edges
  always @(negedge wr_clk) begin
    if ((wr_rst || wr_clear) && wr_ready) begin
      fail("wr_ready high during reset or clear");
    end
    if (wr_cleared && (wr_pointer_model != 0)) begin
      fail($sformatf("wr_cleared high with %0d written since the clear", wr_pointer_model));
    end
  end

  // The read pointer runs up to STAGES entries ahead of the pops, so it is
  // zero only at a clear, or at a wrap when the pops are within STAGES of one.
  int rd_pointer_model = 0;

  always @(posedge rd_clk) begin
    if (rd_clear || rd_rst) begin
      rd_pointer_model <= 0;
    end else if (rd_valid && rd_ready) begin
      rd_pointer_model <= (rd_pointer_model + 1) % POINTER;
    end
  end

  int rd_clear_cycles = 0;
  int wr_pointer_stable = 0;
  int last_pointer_seen = 0;

  always @(negedge rd_clk) begin
    rd_clear_cycles = rd_clear ? rd_clear_cycles + 1 : 0;
    if (rd_rst && rd_valid) begin
      fail("rd_valid high during reset");
    end
    if ((rd_clear_cycles > 1) && rd_valid) begin
      fail("rd_valid high during clear");
    end
    wr_pointer_stable = (wr_pointer_model == last_pointer_seen) ? wr_pointer_stable + 1 : 0;
    last_pointer_seen = wr_pointer_model;
    if (rd_cleared && (wr_pointer_model != 0) && (wr_pointer_stable > 4)) begin
      fail("rd_cleared high while the write pointer is not zero");
    end
    if (rd_cleared && (rd_pointer_model != 0) && (rd_pointer_model < POINTER - STAGES)) begin
      fail($sformatf("rd_cleared high with %0d read since the clear", rd_pointer_model));
    end
  end

  task automatic wr_cycles(int count);
    repeat (count) @(posedge wr_clk);
  endtask

  task automatic rd_cycles(int count);
    repeat (count) @(posedge rd_clk);
  endtask

  task automatic traffic(int items);
    int target;
    target = read_count + items;
    writer_on = 1'b1;
    fork
      begin
        while (read_count < target) @(posedge rd_clk);
      end
      begin
        #(2000 * (wr_half + rd_half) * items / 10 + 1000000);
        fail("traffic stalled");
      end
    join_any
    disable fork;
  endtask

  // the write side's cleared reaches the read side as in the flush, held for
  // eight write cycles and then through a two-stage synchronizer
  int   wr_cleared_run = 0;
  logic wr_settled = 1'b0;
  logic [1:0] wr_settled_at_rd = '0;

  always @(posedge wr_clk) begin
    wr_cleared_run <= wr_cleared ? wr_cleared_run + 1 : 0;
    wr_settled <= wr_cleared && (wr_cleared_run >= 7);
  end

  always @(posedge rd_clk) begin
    wr_settled_at_rd <= {wr_settled_at_rd[0], wr_settled};
  end

  // clear both sides in a random order, wait for both cleared, release in a random order
  task automatic clear_both();
    int timeout;
    bit wr_first;
    wr_first = $urandom_range(1);
    @(posedge wr_clk);
    clearing = 1'b1;
    if ($urandom_range(1)) writer_on <= 1'b0;
    if (wr_first) begin
      @(posedge wr_clk) wr_clear <= 1'b1;
      rd_cycles($urandom_range(6));
      @(posedge rd_clk) rd_clear <= 1'b1;
    end else begin
      @(posedge rd_clk) rd_clear <= 1'b1;
      wr_cycles($urandom_range(6));
      @(posedge wr_clk) wr_clear <= 1'b1;
    end
    writer_on <= 1'b0;
    timeout = 0;
    while (!(wr_settled_at_rd[1] && rd_cleared)) begin
      @(posedge rd_clk);
      timeout++;
      if (timeout > 40 + 20 * wr_half / rd_half) begin
        fail("cleared not reached with both sides held clear");
        break;
      end
    end
    checks++;
    epoch++;
    rd_sequence = 0;
    wr_sequence = 0;
    if ($urandom_range(1)) begin
      @(posedge wr_clk) wr_clear <= 1'b0;
      rd_cycles($urandom_range(6));
      @(posedge rd_clk) rd_clear <= 1'b0;
    end else begin
      @(posedge rd_clk) rd_clear <= 1'b0;
      wr_cycles($urandom_range(6));
      @(posedge wr_clk) wr_clear <= 1'b0;
    end
    clearing = 1'b0;
    rd_cycles(8);
    if (rd_valid) begin
      fail("stale data after a clear");
    end
  endtask

  initial begin
    int run_length;
    int start_count;
    int gaps;
    wr_half = 350 + $urandom_range(1150);
    rd_half = 350 + $urandom_range(1150);
    $display("tb_fifo KIND=%0d wr period %0d ps, rd period %0d ps", KIND, 2 * wr_half, 2 * rd_half);

    // reset
    wr_cycles(12);
    rd_cycles(12);
    @(posedge wr_clk) wr_rst <= 1'b0;
    @(posedge rd_clk) rd_rst <= 1'b0;
    rd_cycles(4);

    // random stalls
    for (int round = 0; round < 6; round++) begin
      write_percent = 20 + $urandom_range(80);
      read_percent = 20 + $urandom_range(80);
      traffic(500);
    end

    // fill, then read one entry every cycle
    read_percent = 0;
    write_percent = 100;
    writer_on = 1'b1;
    rd_cycles(4);
    while (wr_ready || wr_valid && wr_ready) wr_cycles(1);
    wr_cycles(4 * (rd_half / wr_half + 2));
    checks++;
    if ((written - read_count) < DEPTH || (written - read_count) > DEPTH + STAGES) begin
      fail($sformatf("full at %0d entries", written - read_count));
    end
    writer_on = 1'b0;
    read_percent = 100;
    @(posedge rd_clk);
    @(posedge rd_clk);
    start_count = read_count;
    gaps = 0;
    run_length = DEPTH - 4;
    repeat (run_length) begin
      @(negedge rd_clk);
      if (!rd_valid) gaps++;
    end
    checks++;
    if (gaps != 0) begin
      fail($sformatf("%0d empty cycles while reading a full FIFO", gaps));
    end
    traffic(200);

    // clear handshakes in and out of traffic
    for (int round = 0; round < 12; round++) begin
      write_percent = 30 + $urandom_range(70);
      read_percent = 30 + $urandom_range(70);
      writer_on = 1'b1;
      wr_cycles($urandom_range(40));
      clear_both();
      traffic(100 + $urandom_range(200));
    end

    $display("tb_fifo KIND=%0d: %0d passed, %0d failed", KIND, checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_fifo failed");
    end
    $finish;
  end

endmodule
