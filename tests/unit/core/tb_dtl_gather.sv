module tb_dtl_gather;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int DECODE_PIXELS = 4;

  localparam int GROUPS = 16 / DECODE_PIXELS;
  localparam int FRAMES = 22;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  always #0.5 clk = ~clk;

  logic                        px_valid = 1'b0;
  logic [32*DECODE_PIXELS-1:0] px_data = '0;
  logic                        px_last = 1'b0;
  logic                        px_frame_start = 1'b0;
  logic                        px_ready;
  logic [1:0]                  commit_count = '0;
  logic [1:0]                  act_rotation = '0;
  logic                        act_mirror = 1'b0;
  logic [7:0]                  act_pages_x = 8'd1;
  logic [7:0]                  act_pages_y = 8'd1;
  logic                        wr_valid;
  logic [2:0]                  wr_bank;
  logic [7:0]                  wr_addr;
  logic [255:0]                wr_data;
  logic                        wr_ready = 1'b0;
  logic                        band_valid;
  logic                        band_frame_start;
  logic [7:0]                  band_words;
  logic                        band_ready = 1'b0;

  dtl_gather #(.DECODE_PIXELS(DECODE_PIXELS)) dut (.*);

  // frame settings
  int  cfg_rotation [FRAMES];
  bit  cfg_mirror [FRAMES];
  int  cfg_pages_x [FRAMES];
  int  cfg_pages_y [FRAMES];
  bit  cfg_full_rate [FRAMES];
  int  cfg_flush_at [FRAMES];
  int  cfg_commit_at [FRAMES];

  function automatic int width_of(int f);
    return 32 * cfg_pages_x[f];
  endfunction

  function automatic int height_of(int f);
    return 16 * cfg_pages_y[f];
  endfunction

  function automatic int out_width(int f);
    return cfg_rotation[f][0] ? height_of(f) : width_of(f);
  endfunction

  function automatic int out_height(int f);
    return cfg_rotation[f][0] ? width_of(f) : height_of(f);
  endfunction

  function automatic int tiles_per_band(int f);
    return out_width(f) / 4;
  endfunction

  function automatic int groups_per_frame(int f);
    return out_height(f) / 4 * tiles_per_band(f) * GROUPS;
  endfunction

  function automatic logic [31:0] source_pixel(int f, int sx, int sy);
    return {4'(f), 14'(sy), 14'(sx)};
  endfunction

  // source pixel i (raster order) of output tile t in band b, from the walk order table
  function automatic logic [31:0] tile_pixel(int f, int b, int t, int i);
    int u;
    int tx;
    int ty;
    int wt;
    int ht;
    wt = width_of(f) / 4;
    ht = height_of(f) / 4;
    u = cfg_mirror[f] ? tiles_per_band(f) - 1 - t : t;
    case (cfg_rotation[f])
      0: begin
        tx = u;
        ty = b;
      end
      1: begin
        tx = b;
        ty = ht - 1 - u;
      end
      2: begin
        tx = wt - 1 - u;
        ty = ht - 1 - b;
      end
      default: begin
        tx = wt - 1 - b;
        ty = u;
      end
    endcase
    return source_pixel(f, 4 * tx + i % 4, 4 * ty + i / 4);
  endfunction

  // output pixel (x, y) of frame f, from the output geometry table
  function automatic logic [31:0] output_pixel(int f, int x, int y);
    int ux;
    int w;
    int h;
    w = width_of(f);
    h = height_of(f);
    ux = cfg_mirror[f] ? out_width(f) - 1 - x : x;
    case (cfg_rotation[f])
      0: return source_pixel(f, ux, y);
      1: return source_pixel(f, y, h - 1 - ux);
      2: return source_pixel(f, w - 1 - ux, h - 1 - y);
      default: return source_pixel(f, w - 1 - y, ux);
    endcase
  endfunction

  // expected writes and band records
  logic [2:0]   expect_bank [$];
  logic [7:0]   expect_addr [$];
  logic [255:0] expect_data [$];
  bit           expect_band_start [$];
  int           expect_band_words [$];
  int           expect_band_writes [$];
  int           writes_seen;
  int           writes_total;
  int           writes_expected;
  int           bands_seen;
  int           errors;
  int           running_band;

  task automatic expect_band(int f, int b);
    int words;
    words = out_width(f) / 8;
    for (int w = 0; w < words; w++) begin
      for (int r = 0; r < 4; r++) begin
        logic [255:0] data;
        int line;
        line = 4 * running_band + r;
        for (int k = 0; k < 8; k++) begin
          data[32*k +: 32] = output_pixel(f, 8 * w + k, 4 * b + r);
        end
        expect_bank.push_back(3'(w % 8));
        expect_addr.push_back(8'(23 * (line % 11) + w / 8));
        expect_data.push_back(data);
      end
    end
    writes_expected += 4 * words;
    expect_band_start.push_back(b == 0);
    expect_band_words.push_back(words > 180 ? 180 : words);
    expect_band_writes.push_back(writes_expected);
    running_band++;
  endtask

  // frame list: every rotation and mirror, then random ones, one oversize line
  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      cfg_rotation[f] = (f < 8) ? f % 4 : $urandom_range(3);
      cfg_mirror[f] = (f < 8) ? (f / 4) % 2 : $urandom_range(1);
      cfg_pages_x[f] = $urandom_range(1, 3);
      cfg_pages_y[f] = $urandom_range(1, 4);
      cfg_full_rate[f] = (f >= 8 && f < 12);
      cfg_flush_at[f] = -1;
      cfg_commit_at[f] = -1;
    end
    cfg_pages_x[2] = 3;
    cfg_rotation[FRAMES-2] = 0;
    cfg_pages_x[FRAMES-2] = 46;
    cfg_pages_y[FRAMES-2] = 1;
    cfg_full_rate[FRAMES-2] = 1'b0;
    cfg_flush_at[14] = $urandom_range(0, groups_per_frame(14) - 1);
    cfg_flush_at[17] = $urandom_range(0, 3);
    for (int f = 0; f < FRAMES; f++) begin
      int limit;
      limit = groups_per_frame(f);
      cfg_commit_at[f] = (f % 5 == 3) ? limit : $urandom_range(0, limit);
    end
  end

  // driver state
  int  frame = 0;
  int  band = 0;
  int  tile = 0;
  int  group = 0;
  int  frame_groups = 0;
  int  committed = 0;
  int  scramble = 0;
  int  flush_cycles = 0;
  bit  done = 1'b0;
  int  hold_count = 0;
  int  full_rate_stalls = 0;
  int  cycle = 0;
  int  stale_commits = 0;

  function automatic logic [32*DECODE_PIXELS-1:0] group_data(int f, int b, int t, int g);
    logic [32*DECODE_PIXELS-1:0] data;
    for (int lane = 0; lane < DECODE_PIXELS; lane++) begin
      data[32*lane +: 32] = tile_pixel(f, b, t, g * DECODE_PIXELS + lane);
    end
    return data;
  endfunction

  task automatic commit_frame(int f);
    commit_count <= commit_count + 2'd1;
    act_rotation <= 2'(cfg_rotation[f]);
    act_mirror <= cfg_mirror[f];
    act_pages_x <= 8'(cfg_pages_x[f]);
    act_pages_y <= 8'(cfg_pages_y[f]);
    committed = f + 1;
    scramble = 4;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin

      // monitor writes
      if (wr_valid && wr_ready) begin
        if (expect_data.size() == 0) begin
          errors++;
          $error("write with none expected: bank %0d addr %0d", wr_bank, wr_addr);
        end else begin
          logic [2:0] bank;
          logic [7:0] addr;
          logic [255:0] data;
          bank = expect_bank.pop_front();
          addr = expect_addr.pop_front();
          data = expect_data.pop_front();
          if (bank != wr_bank || addr != wr_addr || data != wr_data) begin
            errors++;
            $error("write %0d: bank %0d addr %0d, expected bank %0d addr %0d, data %s", writes_seen, wr_bank, wr_addr, bank, addr, (data == wr_data) ? "equal" : "differs");
          end
          writes_seen++;
          writes_total++;
        end
      end

      // monitor band records
      if (band_valid && band_ready) begin
        if (expect_band_start.size() == 0) begin
          errors++;
          $error("band record with none expected");
        end else begin
          bit start;
          int words;
          int writes;
          start = expect_band_start.pop_front();
          words = expect_band_words.pop_front();
          writes = expect_band_writes.pop_front();
          if (start != band_frame_start || words != band_words || writes_seen < writes) begin
            errors++;
            $error("band %0d: start %0b words %0d after %0d writes, expected start %0b words %0d after %0d", bands_seen, band_frame_start, band_words, writes_seen, start, words, writes);
          end
          bands_seen++;
        end
      end
      if (flush) begin
        expect_bank.delete();
        expect_addr.delete();
        expect_data.delete();
        expect_band_start.delete();
        expect_band_words.delete();
        expect_band_writes.delete();
        writes_seen = 0;
        writes_expected = 0;
        running_band = 0;
      end

      // measured rate
      if (frame < FRAMES && cfg_full_rate[frame] && band > 0 && px_valid && !px_ready) begin
        full_rate_stalls++;
      end

      // pixel groups
      if (px_valid && px_ready) begin
        if (group == 0 && tile == 0) begin
          expect_band(frame, band);
        end
        frame_groups++;
        group++;
        if (group == GROUPS) begin
          group = 0;
          tile++;
          if (tile == tiles_per_band(frame)) begin
            tile = 0;
            band++;
            if (band == out_height(frame) / 4) begin
              band = 0;
              frame++;
              frame_groups = 0;
            end
          end
        end
      end

      // flush in mid-frame
      if (flush_cycles > 0) begin
        flush_cycles--;
        if (flush_cycles == 0) begin
          flush <= 1'b0;
        end

        // a commit that completes inside the flush belongs to no frame
        if (flush_cycles == 2) begin
          commit_count <= commit_count + 2'd1;
          act_rotation <= 2'($urandom);
          act_mirror <= 1'($urandom);
          act_pages_x <= 8'($urandom_range(1, 255));
          act_pages_y <= 8'($urandom_range(1, 255));
          stale_commits++;
        end
      end else if (frame < FRAMES && cfg_flush_at[frame] == frame_groups && (!px_valid || px_ready)) begin
        cfg_flush_at[frame] = -1;
        flush_cycles = $urandom_range(3, 8);
        flush <= 1'b1;
        band = 0;
        tile = 0;
        group = 0;
        frame++;
        frame_groups = 0;
        committed = frame;
      end

      // commits
      if (scramble > 0) begin
        scramble--;
        if (scramble == 0) begin
          act_rotation <= 2'($urandom);
          act_mirror <= 1'($urandom);
          act_pages_x <= 8'($urandom_range(1, 255));
          act_pages_y <= 8'($urandom_range(1, 255));
        end
      end else if (flush_cycles == 0 && committed < FRAMES && scramble == 0) begin
        if (committed == frame || (committed == frame + 1 && frame_groups >= cfg_commit_at[frame])) begin
          commit_frame(committed);
        end
      end

      // offer the next group
      if (flush_cycles > 0) begin
        px_valid <= 1'b0;
      end else if (!px_valid || px_ready) begin
        if (frame < FRAMES && committed > frame && (cfg_full_rate[frame] || $urandom_range(99) < 70)) begin
          px_valid <= 1'b1;
          px_data <= group_data(frame, band, tile, group);
          px_last <= (group == GROUPS - 1);
          px_frame_start <= (band == 0 && tile == 0);
        end else begin
          px_valid <= 1'b0;
          px_data <= {DECODE_PIXELS{32'hdead_beef}};
        end
      end

      // bank and band stalls
      if (flush_cycles > 0) begin
        wr_ready <= 1'b0;
        band_ready <= 1'b0;
      end else if (frame < FRAMES && cfg_full_rate[frame]) begin
        wr_ready <= 1'b1;
        band_ready <= 1'b1;
      end else begin
        wr_ready <= ($urandom_range(99) < 75);
        band_ready <= ($urandom_range(99) < 60);
      end

      // valid held until taken
      if (wr_valid && !wr_ready && !flush) begin
        hold_count++;
      end

      if (frame == FRAMES && expect_data.size() == 0 && expect_band_start.size() == 0) begin
        done = 1'b1;
      end
    end
  end

  // hold rule on the write bus
  logic         last_wait;
  logic [2:0]   last_bank;
  logic [7:0]   last_addr;
  logic [255:0] last_data;

  always @(posedge clk) begin
    if (!rst && !flush && last_wait && !(wr_valid && wr_bank == last_bank && wr_addr == last_addr && wr_data == last_data)) begin
      errors++;
      $error("write bus changed while waiting");
    end
    last_wait <= wr_valid && !wr_ready && !flush;
    last_bank <= wr_bank;
    last_addr <= wr_addr;
    last_data <= wr_data;
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (done);
      begin
        repeat (400000) @(posedge clk);
        $error("timeout at frame %0d band %0d tile %0d", frame, band, tile);
        errors++;
      end
    join_any
    repeat (2) @(posedge clk);
    if (full_rate_stalls != 0) begin
      errors++;
      $error("%0d input stalls at full rate", full_rate_stalls);
    end
    $display("gather DECODE_PIXELS=%0d: %0d frames, %0d writes, %0d bands, %0d held writes, %0d commits inside a flush, %0d errors", DECODE_PIXELS, frame, writes_total, bands_seen, hold_count, stale_commits, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
