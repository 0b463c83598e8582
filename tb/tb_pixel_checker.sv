module tb_pixel_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [59:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        pix_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CONFIGS = 8;
  localparam int MAX_ENTRIES = 262144;

  // settings from the bench top
  int unsigned seed = 1;
  int          ready_pct = 100;
  bit          strict = 0;

  int errors = 0;
  int print_limit = 10;

  // expected frames, one per configuration
  logic [61:0] expected [MAX_ENTRIES];
  int          entries_loaded = 0;
  int          frame_first [MAX_CONFIGS];
  int          frame_total [MAX_CONFIGS];
  int          line_width [MAX_CONFIGS];

  // frame schedule, one candidate mask per frame
  int  schedule [$];
  int  last_mask = 0;
  int  alive = 0;
  int  position = 0;
  bit  in_frame = 0;
  bit  restart_pending = 0;
  int  restart_mask = 0;
  int  frame_used [$];
  int  frames_started = 0;
  int  frames_done = 0;

  // progress and figures
  longint transfers = 0;
  int     lines_done = 0;
  int     gaps_in_line = 0;
  int     gaps_in_frame = 0;
  real    last_transfer = 0.0;
  real    last_sof_time = -1.0;
  longint frame_ready_cycles = 0;
  longint frame_transfers = 0;
  real    frame_rate [$];
  real    sof_times [$];
  real    frame_start_time [$];
  real    frame_end_time [$];
  bit     after_eol = 1;

  // valid/ready hold
  bit          offer_pending = 0;
  logic [61:0] offer_held;
  int          reset_cycles = 0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= print_limit) $display("BENCH FAIL %0.3f ns pixel output: %s", $realtime, message);
  endfunction

  task automatic load_frame(input int k, input string path);
    int fd;
    string text;
    logic [63:0] value;
    int eol_seen;
    frame_first[k] = entries_loaded;
    line_width[k] = 0;
    eol_seen = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (text.len() < 16 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h", value) != 1) continue;
      if (entries_loaded >= MAX_ENTRIES) begin
        fail("expected frames too large");
        break;
      end
      expected[entries_loaded] = value[61:0];
      entries_loaded++;
      if (value[61] && eol_seen == 0) begin
        line_width[k] = 2 * (entries_loaded - frame_first[k]);
        eol_seen = 1;
      end
    end
    $fclose(fd);
    frame_total[k] = entries_loaded - frame_first[k];
  endtask

  function automatic void expect_frame(input int mask);
    schedule.push_back(mask);
  endfunction

  function automatic void restart(input int mask);
    restart_pending = 1;
    restart_mask = mask;
  endfunction

  function automatic int lowest(input int mask);
    for (int k = 0; k < MAX_CONFIGS; k++) begin
      if (mask[k]) return k;
    end
    return -1;
  endfunction

  function automatic void start_frame(input int mask);
    if (mask == 0) begin
      fail("frame started with no frame expected");
      mask = last_mask;
    end
    alive = mask;
    last_mask = mask;
    position = 0;
    in_frame = 1;
    frames_started++;
    frame_ready_cycles = 0;
    frame_transfers = 0;
    last_sof_time = $realtime;
    sof_times.push_back($realtime);
  endfunction

  function automatic void check_transfer(input logic [61:0] entry);
    int survivors;
    int first;
    if (entry[60]) begin
      if (in_frame && !restart_pending) begin
        fail($sformatf("sof at entry %0d of a frame of %0d", position, frame_total[lowest(alive)]));
      end
      if (restart_pending) begin
        restart_pending = 0;
        schedule.delete();
        start_frame(restart_mask);
      end else if (schedule.size() > 0) begin
        start_frame(schedule.pop_front());
      end else if (frame_used.size() > 0) begin
        start_frame(1 << frame_used[$]);
      end else begin
        start_frame(last_mask);
      end
    end else if (!in_frame) begin
      fail($sformatf("transfer %h outside a frame", entry));
      return;
    end

    survivors = 0;
    first = lowest(alive);
    for (int k = 0; k < MAX_CONFIGS; k++) begin
      if (alive[k] && position < frame_total[k] &&
          expected[frame_first[k] + position] == entry) survivors |= 1 << k;
    end
    if (survivors == 0) begin
      fail($sformatf("frame %0d entry %0d (line %0d): expected %h, seen %h", frames_started - 1,
                     position, position / (line_width[first] / 2),
                     expected[frame_first[first] + position], entry));
      survivors = alive;
    end
    alive = survivors;
    position++;
    first = lowest(alive);
    if (position >= frame_total[first]) begin
      in_frame = 0;
      frames_done++;
      frame_used.push_back(first);
      frame_rate.push_back(real'(frame_transfers + 1) / real'(frame_ready_cycles + 1));
      frame_start_time.push_back(last_sof_time);
      frame_end_time.push_back($realtime);
    end
  endfunction

  always @(posedge clk) begin
    logic [61:0] entry;
    entry = {pix_eol, pix_sof, pix_data};
    if (!rst_n) begin
      reset_cycles++;
      offer_pending = 0;
      after_eol = 1;
      if (reset_cycles > 4 && pix_valid) fail("pix_valid high during pix reset");
    end else begin
      reset_cycles = 0;

      if (offer_pending) begin
        if (!pix_valid) fail("pix_valid dropped before pix_ready");
        else if (entry !== offer_held) fail($sformatf("held output changed from %h to %h", offer_held, entry));
      end
      offer_pending = pix_valid && !pix_ready;
      offer_held = entry;

      // gaps with ready high inside a frame
      if (pix_ready && !pix_valid && in_frame && position > 0) begin
        gaps_in_frame++;
        if (!after_eol) gaps_in_line++;
        if (strict) fail($sformatf("pix_valid low inside frame %0d at entry %0d", frames_started - 1, position));
      end
      if (strict && pix_ready && !pix_valid && !in_frame && frames_done > 0) begin
        fail($sformatf("pix_valid low between frame %0d and the next", frames_done - 1));
      end
      if (in_frame && pix_ready) frame_ready_cycles++;

      if (pix_valid && pix_ready) begin
        if ($isunknown(entry)) fail($sformatf("unknown bits in output %h", entry));
        transfers++;
        last_transfer = $realtime;
        after_eol = pix_eol;
        if (pix_eol) begin
          lines_done++;
        end
        if (in_frame && !pix_sof) frame_transfers++;
        check_transfer(entry);
      end
    end
  end

  // drive ready away from the sampling edge
  always @(negedge clk) begin
    pix_ready <= ready_pct >= 100 || int'(next_random() % 100) < ready_pct;
  end

  initial pix_ready = 0;

endmodule
