module tb_decode;

  parameter int DECODE_PIXELS = 4;

  localparam int GROUPS = 16 / DECODE_PIXELS;
  localparam int WIDTH  = 32 * DECODE_PIXELS;

  typedef struct packed {
    logic [WIDTH-1:0] data;
    logic             last;
    logic             frame_start;
    logic             check;
  } group_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  logic             desc_valid = 1'b0;
  logic [3:0]       desc_data = '0;
  logic             desc_ready;
  logic             beat_valid = 1'b0;
  logic [127:0]     beat_data = '0;
  logic             beat_ready;
  logic             px_valid;
  logic [WIDTH-1:0] px_data;
  logic             px_last;
  logic             px_frame_start;
  logic             px_ready = 1'b0;

  always #1 clk = !clk;

  dtl_decode #(
    .DECODE_PIXELS (DECODE_PIXELS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ready     (beat_ready),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_last        (px_last),
    .px_frame_start (px_frame_start),
    .px_ready       (px_ready)
  );

  // stimulus and expected output
  logic [3:0]   descs[$];
  logic [127:0] beats[$];
  group_t       expected[$];

  int errors = 0;
  int groups_seen = 0;
  int unchecked_groups = 0;
  int tiles_pushed = 0;

  function automatic int beats_needed(int sum);
    return (48 + 16 * sum + 127) / 128;
  endfunction

  // one tile from its pixels, encoded as the format defines
  function automatic void push_tile(bit coded, int width_r, int width_g, int width_b, int width_a,
                                    int beat_count, bit check, bit frame_start);
    logic [511:0] bits;
    logic [31:0]  pixel[16];
    int           width[4];
    int           top[4];
    int           minimum[4];
    int           residual[16][4];
    int           position;
    int           sum;
    group_t       group;

    bits = '0;
    width = '{width_r, width_g, width_b, width_a};
    top = '{1023, 1023, 1023, 3};
    sum = width_r + width_g + width_b + width_a;

    if (!coded) begin
      for (int i = 0; i < 16; i++) begin
        pixel[i] = $urandom;
        bits[32*i +: 32] = pixel[i];
      end
      beat_count = 4;
      descs.push_back({frame_start, 1'b0, 2'($urandom_range(0, 3))});
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        int largest = 0;
        for (int i = 0; i < 16; i++) begin
          residual[i][channel] = width[channel] == 0 ? 0 : int'($urandom_range(0, (1 << width[channel]) - 1));
          if (residual[i][channel] > largest) largest = residual[i][channel];
        end
        minimum[channel] = largest > top[channel] ? 0 : int'($urandom_range(0, top[channel] - largest));
      end
      bits[9:0]   = 10'(minimum[0]);
      bits[19:10] = 10'(minimum[1]);
      bits[29:20] = 10'(minimum[2]);
      bits[31:30] = 2'(minimum[3]);
      bits[35:32] = 4'(width_r);
      bits[39:36] = 4'(width_g);
      bits[43:40] = 4'(width_b);
      bits[45:44] = 2'(width_a);
      position = 48;
      for (int i = 0; i < 16; i++) begin
        for (int channel = 0; channel < 4; channel++) begin
          for (int b = 0; b < width[channel]; b++) begin
            if (position < 512) bits[position] = residual[i][channel][b];
            position++;
          end
        end
        pixel[i][9:0]   = 10'(minimum[0] + residual[i][0]);
        pixel[i][19:10] = 10'(minimum[1] + residual[i][1]);
        pixel[i][29:20] = 10'(minimum[2] + residual[i][2]);
        pixel[i][31:30] = 2'(minimum[3] + residual[i][3]);
      end
      descs.push_back({frame_start, 1'b1, 2'(beat_count - 1)});
    end

    for (int b = 0; b < beat_count; b++) begin
      beats.push_back(bits[128*b +: 128]);
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < DECODE_PIXELS; p++) begin
        group.data[32*p +: 32] = pixel[DECODE_PIXELS*g + p];
      end
      group.last = g == GROUPS - 1;
      group.frame_start = frame_start;
      group.check = check;
      expected.push_back(group);
    end
    tiles_pushed++;
  endfunction

  function automatic void random_widths(ref int width[4], input int color_top, input int alpha_top);
    width[0] = $urandom_range(0, color_top);
    width[1] = $urandom_range(0, color_top);
    width[2] = $urandom_range(0, color_top);
    width[3] = $urandom_range(0, alpha_top);
  endfunction

  // mix of raw, coded, padded and malformed tiles
  function automatic void push_random_tile();
    int kind = $urandom_range(0, 99);
    bit frame_start = $urandom_range(0, 15) == 0;
    bit coded = 1'b1;
    bit check = 1'b1;
    int width[4];
    int sum;
    int beat_count;

    if (kind < 20) begin
      coded = 1'b0;
      width = '{10, 10, 10, 2};
      beat_count = 4;
    end else if (kind < 85) begin
      do begin
        random_widths(width, 10, 2);
        if ($urandom_range(0, 3) == 0) width[$urandom_range(0, 2)] = 0;
        sum = width[0] + width[1] + width[2] + width[3];
      end while (sum > 29);
      beat_count = beats_needed(sum);
      // padded with spare beats, decoded as usual
      if (kind >= 80) beat_count = $urandom_range(beat_count, 4);
    end else if (kind < 93) begin
      // a width above its limit
      random_widths(width, 15, 3);
      if ($urandom_range(0, 3) == 0) width[3] = 3;
      else width[$urandom_range(0, 2)] = $urandom_range(11, 15);
      beat_count = $urandom_range(1, 4);
      check = 1'b0;
    end else begin
      // residuals past the last beat
      do begin
        random_widths(width, 10, 2);
        sum = width[0] + width[1] + width[2] + width[3];
      end while (sum < 6 || sum > 29);
      beat_count = $urandom_range(1, beats_needed(sum) - 1);
      check = 1'b0;
    end
    push_tile(coded, width[0], width[1], width[2], width[3], beat_count, check, frame_start);
  endfunction

  // back-to-back tiles of different widths for the rate run
  function automatic void push_rate_mix();
    int mix[8][4] = '{'{3, 3, 3, 0}, '{10, 2, 1, 0}, '{10, 10, 10, 2}, '{2, 2, 1, 0},
                      '{10, 10, 1, 2}, '{0, 0, 0, 0}, '{7, 7, 7, 0}, '{9, 9, 9, 2}};
    for (int t = 0; t < 8; t++) begin
      int sum = mix[t][0] + mix[t][1] + mix[t][2] + mix[t][3];
      bit coded = t != 2;
      push_tile(coded, mix[t][0], mix[t][1], mix[t][2], mix[t][3], coded ? beats_needed(sum) : 4,
                1'b1, 1'b0);
    end
  endfunction

  // sources and sink
  int  desc_percent = 100;
  int  beat_percent = 100;
  int  ready_percent = 100;
  int  flush_per_mille = 0;
  int  reset_per_mille = 0;
  int  hold_cycles = 0;
  bit  hold_is_reset = 1'b0;
  bit  held = 1'b0;
  logic [WIDTH+1:0] held_output;
  longint cycle = 0;
  longint first_output = -1;
  longint last_output = -1;
  int  outputs = 0;
  int  stall_cycles = 0;

  function automatic void clear_streams();
    descs.delete();
    beats.delete();
    expected.delete();
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst && $isunknown({desc_ready, beat_ready, px_valid, px_valid && {px_last, px_frame_start}})) begin
      $display("ERROR cycle %0d: unknown handshake or flag out of reset", cycle);
      errors++;
    end

    // nothing moves while held
    if (rst || flush) begin
      if (desc_ready || beat_ready || px_valid) begin
        $display("ERROR cycle %0d: handshake open during %s (desc_ready %b beat_ready %b px_valid %b)",
                 cycle, rst ? "reset" : "flush", desc_ready, beat_ready, px_valid);
        errors++;
      end
    end else begin
      if (desc_valid && desc_ready) void'(descs.pop_front());
      if (beat_valid && beat_ready) void'(beats.pop_front());

      if (held && !(px_valid && px_data === held_output[WIDTH+1:2] &&
                    {px_last, px_frame_start} === held_output[1:0])) begin
        $display("ERROR cycle %0d: output changed while stalled", cycle);
        errors++;
      end

      if (px_valid && px_ready) begin
        group_t want;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected output %h", cycle, px_data);
          errors++;
        end else begin
          want = expected.pop_front();
          if (px_last !== want.last || px_frame_start !== want.frame_start ||
              (want.check && px_data !== want.data)) begin
            $display("ERROR cycle %0d: group %0d got %h last %b start %b, want %h last %b start %b%s",
                     cycle, groups_seen, px_data, px_last, px_frame_start, want.data, want.last,
                     want.frame_start, want.check ? "" : " (value unchecked)");
            errors++;
          end
          if (!want.check) unchecked_groups++;
        end
        groups_seen++;
        outputs++;
        if (first_output < 0) first_output = cycle;
        last_output = cycle;
      end else if (first_output >= 0 && expected.size() != 0) begin
        stall_cycles++;
      end
    end
    held = !rst && !flush && px_valid && !px_ready;
    held_output = {px_data, px_last, px_frame_start};

    // flush or reset at a random point, streams restart behind it
    if (hold_cycles > 0) begin
      hold_cycles--;
      if (hold_cycles == 0) clear_streams();
    end else if ($urandom_range(0, 999) < flush_per_mille) begin
      hold_cycles = $urandom_range(1, 3);
      hold_is_reset = 1'b0;
    end else if ($urandom_range(0, 999) < reset_per_mille) begin
      hold_cycles = $urandom_range(1, 3);
      hold_is_reset = 1'b1;
    end
    if (hold_cycles > 0) begin
      flush <= !hold_is_reset;
      rst <= hold_is_reset;
      desc_valid <= $urandom_range(0, 1);
      beat_valid <= $urandom_range(0, 1);
      desc_data <= 4'($urandom);
      beat_data <= {4{$urandom}};
      px_ready <= $urandom_range(0, 1);
    end else begin
      flush <= 1'b0;
      rst <= 1'b0;
      if (!(desc_valid && !desc_ready && !rst && !flush && descs.size() != 0)) begin
        desc_valid <= descs.size() != 0 && $urandom_range(0, 99) < desc_percent;
        desc_data <= descs.size() != 0 ? descs[0] : 4'hx;
      end
      if (!(beat_valid && !beat_ready && !rst && !flush && beats.size() != 0)) begin
        beat_valid <= beats.size() != 0 && $urandom_range(0, 99) < beat_percent;
        beat_data <= beats.size() != 0 ? beats[0] : 128'hx;
      end
      px_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  task automatic run_until_drained(int limit);
    int idle = 0;
    while ((expected.size() != 0 || descs.size() != 0 || beats.size() != 0) && idle < limit) begin
      int previous = groups_seen;
      @(posedge clk);
      idle = groups_seen == previous ? idle + 1 : 0;
    end
    if (expected.size() != 0 || descs.size() != 0 || beats.size() != 0) begin
      $display("ERROR: stream stuck with %0d groups, %0d descriptors, %0d beats left",
               expected.size(), descs.size(), beats.size());
      errors++;
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic reset_pulse(int length);
    hold_cycles = length;
    hold_is_reset = 1'b1;
    repeat (length + 1) @(posedge clk);
  endtask

  initial begin
    int random_tiles;
    longint span;

    if (!$value$plusargs("tiles=%d", random_tiles)) random_tiles = 3000;
    reset_pulse(4);

    // sustained rate across a mix of tile kinds, no stalls
    ready_percent = 100;
    for (int repeat_count = 0; repeat_count < 40; repeat_count++) push_rate_mix();
    first_output = -1;
    outputs = 0;
    stall_cycles = 0;
    run_until_drained(100);
    span = last_output - first_output + 1;
    $display("RATE: %0d groups of %0d pixels in %0d cycles, %0.3f pixels per cycle, %0d stalled cycles",
             outputs, DECODE_PIXELS, span, real'(outputs * DECODE_PIXELS) / real'(span), stall_cycles);
    if (outputs != 320 * GROUPS || span != outputs) begin
      $display("ERROR: sustained rate below %0d pixels per cycle", DECODE_PIXELS);
      errors++;
    end

    // random stalls on all three streams
    for (int phase = 0; phase < 4; phase++) begin
      desc_percent = phase == 0 ? 100 : $urandom_range(20, 100);
      beat_percent = phase == 0 ? 100 : $urandom_range(20, 100);
      ready_percent = phase == 3 ? 100 : $urandom_range(20, 100);
      for (int t = 0; t < random_tiles / 4; t++) push_random_tile();
      run_until_drained(200);
    end

    // flush and reset in mid-traffic
    desc_percent = 80;
    beat_percent = 80;
    ready_percent = 70;
    flush_per_mille = 4;
    reset_per_mille = 2;
    for (int t = 0; t < random_tiles; t++) begin
      if (descs.size() < 8) begin
        for (int extra = 0; extra < 8; extra++) push_random_tile();
      end
      @(posedge clk);
    end
    flush_per_mille = 0;
    reset_per_mille = 0;
    while (hold_cycles > 0) @(posedge clk);
    run_until_drained(200);

    $display("%0d tiles, %0d groups, %0d of them unchecked malformed", tiles_pushed, groups_seen,
             unchecked_groups);
    if (errors == 0) begin
      $display("PASS dtl_decode DECODE_PIXELS=%0d", DECODE_PIXELS);
    end else begin
      $display("FAIL dtl_decode DECODE_PIXELS=%0d: %0d errors", DECODE_PIXELS, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
