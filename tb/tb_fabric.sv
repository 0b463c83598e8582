module tb_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MEMORY_BEATS = 262144;
  localparam int MAX_CONFIGS = 8;
  localparam int MAX_HEADERS = 8192;
  localparam int MAX_TILES = 32768;
  localparam int MAX_BURSTS = 64;
  localparam int READ_FIFO_BEATS = 64;

  // settings from the bench top
  real         latency_ns = 100.0;
  real         stall_until = 0.0;
  int          outstanding_limit = 48;
  int unsigned seed = 1;
  int          arready_low_pct = 0;
  bit          error_next = 0;
  bit          quick_after_reset = 0;
  bit          check_attributes = 0;
  bit          trace = 0;
  logic [3:0]  expect_cache;
  logic [2:0]  expect_prot;
  logic [3:0]  expect_qos_normal;
  logic [3:0]  expect_qos_urgent;

  int errors = 0;
  int print_limit = 10;

  logic [127:0] memory [MEMORY_BEATS];

  // configurations and their read sequences
  int         config_count = 0;
  logic [39:0] src_base [MAX_CONFIGS];
  logic [39:0] hdr_base [MAX_CONFIGS];
  int         page_count [MAX_CONFIGS];
  int         header_first [MAX_CONFIGS];
  int         header_total [MAX_CONFIGS];
  int         tile_first [MAX_CONFIGS];
  int         tile_total [MAX_CONFIGS];
  logic [39:0] ref_header [MAX_HEADERS];
  logic [39:0] ref_tile [MAX_TILES];
  logic [1:0]  ref_tile_len [MAX_TILES];
  int         ref_tile_headers [MAX_TILES];
  int         headers_loaded = 0;
  int         tiles_loaded = 0;

  // frame schedule, one candidate mask per frame
  int  header_schedule [$];
  int  tile_schedule [$];
  int  header_last_mask = 0;
  int  tile_last_mask = 0;
  int  header_alive = 0;
  int  tile_alive = 0;
  int  header_pos = 0;
  int  tile_pos = 0;
  int  header_frame = -1;
  int  tile_frame = -1;
  bit  header_in_frame = 0;
  bit  tile_in_frame = 0;
  int  header_frame_used [$];
  int  tile_frame_used [$];

  // restart handling after a reset
  real restart_time = -1.0;
  real old_window_ns = 0.0;
  real restart_release = 0.0;
  int  restart_mask = 0;
  bit  restart_pending = 0;

  // bursts accepted and not yet ended by rlast
  logic [39:0] burst_addr [$];
  int          burst_len [$];
  int          burst_kind [$];
  real         burst_due [$];
  bit          burst_error [$];
  int          beat_index = 0;

  // monitor figures
  int  ar_count = 0;
  int  outstanding = 0;
  real first_header_time [$];
  int  header_count = 0;
  int  beat_count = 0;
  real tile_pixels = 0.0;
  real arvalid_since = 0.0;
  bit  arvalid_seen = 0;
  logic [39:0] held_addr;
  logic [7:0]  held_len;
  logic [3:0]  held_cache;
  logic [2:0]  held_prot;
  logic [3:0]  held_qos;
  bit          held_pending = 0;
  int          reset_cycles = 0;
  bit          beat_taken = 0;
  bit          tile_held = 0;

  // rready low windows and beat record for the rates
  real refuse_first = -1.0;
  real refuse_last = -1.0;
  real refuse_best_ns = 0.0;
  real refuse_gap_ns = 200.0;
  real beat_time [$];
  real beat_pixels [$];
  real beat_all [$];
  bit  beat_refused [$];
  bit  tile_refused = 0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= print_limit) $display("BENCH FAIL %0.3f ns fabric: %s", $realtime, message);
  endfunction

  // loading
  task automatic load_memory(input string path);
    foreach (memory[i]) memory[i] = '0;
    $readmemh(path, memory);
  endtask

  task automatic add_config(input logic [39:0] source, input logic [39:0] header,
                            input int pages_x, input int pages_y, input string reads_path);
    int fd;
    int kind;
    logic [39:0] address;
    int length;
    int descriptor;
    int k;
    k = config_count;
    src_base[k] = source;
    hdr_base[k] = header;
    page_count[k] = pages_x * pages_y;
    header_first[k] = headers_loaded;
    tile_first[k] = tiles_loaded;
    fd = $fopen(reads_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", reads_path));
      return;
    end
    while ($fscanf(fd, "%h %h %h %h", kind, address, length, descriptor) == 4) begin
      if (kind == 0) begin
        ref_header[headers_loaded] = address;
        headers_loaded++;
      end else begin
        ref_tile[tiles_loaded] = address;
        ref_tile_len[tiles_loaded] = length[1:0];
        ref_tile_headers[tiles_loaded] = headers_loaded - header_first[k];
        tiles_loaded++;
      end
    end
    $fclose(fd);
    header_total[k] = headers_loaded - header_first[k];
    tile_total[k] = tiles_loaded - tile_first[k];
    config_count++;
  endtask

  // schedule
  function automatic void expect_frame(input int mask);
    header_schedule.push_back(mask);
    tile_schedule.push_back(mask);
  endfunction

  function automatic void restart(input int mask, input real old_ns, input real release_time);
    restart_time = $realtime;
    old_window_ns = old_ns;
    restart_release = release_time;
    restart_mask = mask;
    restart_pending = 1;
  endfunction

  function automatic int lowest(input int mask);
    for (int k = 0; k < MAX_CONFIGS; k++) begin
      if (mask[k]) return k;
    end
    return -1;
  endfunction

  function automatic int classify(input logic [39:0] address);
    for (int k = 0; k < config_count; k++) begin
      if (address >= hdr_base[k] && address < hdr_base[k] + 40'(16 * page_count[k])) return 0;
    end
    for (int k = 0; k < config_count; k++) begin
      if (address >= src_base[k] && address < src_base[k] + 40'(2048 * page_count[k])) return 1;
    end
    return -1;
  endfunction

  function automatic void start_header_frame(input int mask);
    if (mask == 0) begin
      fail($sformatf("header read at %h with no frame expected", araddr));
    end
    header_frame++;
    first_header_time.push_back($realtime);
    header_alive = mask;
    header_pos = 0;
    header_in_frame = 1;
    header_last_mask = mask;
  endfunction

  function automatic void start_tile_frame(input int mask);
    if (mask == 0) begin
      fail($sformatf("tile read at %h with no frame expected", araddr));
    end
    tile_frame++;
    tile_alive = mask;
    tile_pos = 0;
    tile_in_frame = 1;
    tile_last_mask = mask;
  endfunction

  function automatic int next_mask(ref int schedule [$], input int last_mask, input int last_used);
    if (schedule.size() > 0) return schedule.pop_front();
    if (last_used >= 0) return 1 << last_used;
    return last_mask;
  endfunction

  function automatic void check_header(input logic [39:0] address);
    int survivors;
    int first;
    if (!header_in_frame) begin
      start_header_frame(next_mask(header_schedule, header_last_mask,
                                   header_frame_used.size() > 0 ? header_frame_used[$] : -1));
    end
    survivors = 0;
    first = lowest(header_alive);
    for (int k = 0; k < config_count; k++) begin
      if (header_alive[k] && header_pos < header_total[k] &&
          ref_header[header_first[k] + header_pos] == address) survivors |= 1 << k;
    end
    if (survivors == 0) begin
      if (first >= 0 && header_pos < header_total[first]) begin
        fail($sformatf("header read %0d of frame %0d: expected %h, seen %h", header_pos,
                       header_frame, ref_header[header_first[first] + header_pos], address));
      end else begin
        fail($sformatf("header read %0d of frame %0d at %h is past the frame", header_pos,
                       header_frame, address));
      end
      survivors = header_alive;
    end
    header_alive = survivors;
    header_pos++;
    first = lowest(header_alive);
    if (first >= 0 && header_pos >= header_total[first]) begin
      header_frame_used.push_back(first);
      header_in_frame = 0;
    end
  endfunction

  function automatic void check_tile(input logic [39:0] address, input int length);
    int survivors;
    int first;
    int needed;
    if (!tile_in_frame) begin
      start_tile_frame(next_mask(tile_schedule, tile_last_mask,
                                 tile_frame_used.size() > 0 ? tile_frame_used[$] : -1));
    end
    survivors = 0;
    first = lowest(tile_alive);
    for (int k = 0; k < config_count; k++) begin
      if (tile_alive[k] && tile_pos < tile_total[k] &&
          ref_tile[tile_first[k] + tile_pos] == address &&
          int'(ref_tile_len[tile_first[k] + tile_pos]) == length) survivors |= 1 << k;
    end
    if (survivors == 0) begin
      if (first >= 0 && tile_pos < tile_total[first]) begin
        fail($sformatf("tile read %0d of frame %0d: expected %h len %0d, seen %h len %0d",
                       tile_pos, tile_frame, ref_tile[tile_first[first] + tile_pos],
                       ref_tile_len[tile_first[first] + tile_pos], address, length));
      end else begin
        fail($sformatf("tile read %0d of frame %0d at %h is past the frame", tile_pos,
                       tile_frame, address));
      end
      survivors = tile_alive;
    end
    tile_alive = survivors;
    first = lowest(tile_alive);

    // the page header must come first in the same band
    needed = ref_tile_headers[tile_first[first] + tile_pos];
    if (header_frame < tile_frame || (header_frame == tile_frame && header_in_frame &&
                                      header_pos < needed)) begin
      fail($sformatf("tile read %0d of frame %0d at %h before its page header", tile_pos,
                     tile_frame, address));
    end

    tile_pos++;
    if (tile_pos >= tile_total[first]) begin
      tile_frame_used.push_back(first);
      tile_in_frame = 0;
    end
  endfunction

  function automatic void take_restart();
    int frame;
    frame = header_frame > tile_frame ? header_frame : tile_frame;
    header_frame = frame;
    tile_frame = frame;
    restart_pending = 0;
    header_schedule.delete();
    tile_schedule.delete();
    header_in_frame = 0;
    tile_in_frame = 0;
    header_last_mask = restart_mask;
    tile_last_mask = restart_mask;
    header_schedule.push_back(restart_mask);
    tile_schedule.push_back(restart_mask);
  endfunction

  // address channel
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      held_pending <= 0;
      arvalid_seen <= 0;
      if (reset_cycles > 4 && arvalid) fail("arvalid high during fab reset");
      if (reset_cycles > 4 && rready) fail("rready high during fab reset");
    end else begin
      reset_cycles = 0;

      // request held until accepted
      if (held_pending) begin
        if (!arvalid) fail($sformatf("arvalid dropped before arready, address %h", held_addr));
        else if (araddr != held_addr || arlen != held_len || arcache != held_cache ||
                 arprot != held_prot || arqos != held_qos) begin
          fail($sformatf("request changed before arready: %h len %0d became %h len %0d",
                         held_addr, held_len, araddr, arlen));
        end
      end
      if (arvalid && !arvalid_seen) arvalid_since = $realtime;
      arvalid_seen <= arvalid && !arready;

      if (arvalid) begin
        if (arlen > 3) fail($sformatf("arlen %0d at %h", arlen, araddr));
        if (araddr[3:0] != 0) fail($sformatf("unaligned address %h", araddr));
        if ({1'b0, araddr[11:0]} + 13'(16 * (arlen + 1)) > 13'd4096) begin
          fail($sformatf("burst at %h len %0d crosses 4 KB", araddr, arlen));
        end
        if (check_attributes) begin
          if (arcache != expect_cache) fail($sformatf("arcache %h, expected %h", arcache, expect_cache));
          if (arprot != expect_prot) fail($sformatf("arprot %h, expected %h", arprot, expect_prot));
          if (arqos != expect_qos_normal && arqos != expect_qos_urgent) begin
            fail($sformatf("arqos %h, expected %h or %h", arqos, expect_qos_normal, expect_qos_urgent));
          end
        end
      end

      held_pending <= arvalid && !arready;
      held_addr <= araddr;
      held_len <= arlen;
      held_cache <= arcache;
      held_prot <= arprot;
      held_qos <= arqos;

      if (arvalid && arready) accept_request();
    end
  end

  function automatic void accept_request();
    int kind;
    real due;
    kind = classify(araddr);
    ar_count++;
    if (trace) $display("%0.3f ns fabric: read %h len %0d qos %h, %0d outstanding", $realtime, araddr,
                        arlen, arqos, burst_addr.size());
    if (kind < 0) fail($sformatf("read at %h outside every surface and header plane", araddr));
    if (kind == 0 && arlen != 0) fail($sformatf("header read at %h with arlen %0d", araddr, arlen));
    if (kind == 1 && araddr[5:0] != 0) fail($sformatf("tile read at %h not at a 64-byte slot", araddr));
    if (burst_addr.size() >= outstanding_limit) begin
      fail($sformatf("%0d bursts outstanding, limit %0d", burst_addr.size() + 1, outstanding_limit));
    end

    // order against the expected walk
    if (restart_pending && arvalid_since >= restart_time + old_window_ns) begin
      if (arvalid_since < restart_release) begin
        fail($sformatf("read at %h raised during a reset", araddr));
      end
      take_restart();
    end
    if (kind == 0) begin
      check_header(araddr);
      header_count++;
    end else if (kind == 1) begin
      check_tile(araddr, int'(arlen));
    end

    due = $realtime + latency_ns;
    if (quick_after_reset) begin
      due = $realtime;
      quick_after_reset = 0;
    end
    burst_addr.push_back(araddr);
    burst_len.push_back(int'(arlen) + 1);
    burst_kind.push_back(kind);
    burst_due.push_back(due);
    burst_error.push_back(error_next);
    outstanding = burst_addr.size();
    error_next = 0;
  endfunction

  // data channel monitor and rate windows
  always @(posedge clk) begin
    beat_taken = rst_n && rvalid && rready;
    if (!rst_n) tile_held = 0;
    else if (beat_taken && burst_kind.size() > 0) tile_held = burst_kind[0] == 1;
    // RREADY may fall only while the walker holds a tile beat for a full FIFO,
    // so a header beat may wait only behind a tile beat
    if (rst_n && rvalid) begin
      if (!rready && !tile_held && burst_kind.size() > 0 && burst_kind[0] == 0) begin
        fail($sformatf("header beat at %h refused with no tile beat before it", burst_addr[0]));
      end
      if (!rready && burst_kind.size() > 0 && burst_kind[0] == 1) begin
        tile_refused = 1;
        if (refuse_first < 0.0 || $realtime - refuse_last > refuse_gap_ns) begin
          refuse_first = $realtime;
        end
        refuse_last = $realtime;
        if (refuse_last - refuse_first > refuse_best_ns) begin
          refuse_best_ns = refuse_last - refuse_first;
        end
      end
      if (rready) begin
        beat_count++;
        if (burst_kind.size() > 0 && burst_kind[0] == 1) begin
          tile_pixels += 16.0 / real'(burst_len[0]);
          beat_time.push_back($realtime);
          beat_pixels.push_back(tile_pixels);
          beat_all.push_back(real'(beat_count));
          beat_refused.push_back(tile_refused);
          tile_refused = 0;
        end
        finish_beat();
      end
    end
  end

  function automatic void finish_beat();
    beat_index++;
    if (beat_index == burst_len[0]) begin
      beat_index = 0;
      void'(burst_addr.pop_front());
      void'(burst_len.pop_front());
      void'(burst_kind.pop_front());
      void'(burst_due.pop_front());
      void'(burst_error.pop_front());
      outstanding = burst_addr.size();
    end
  endfunction

  // tile pixels per ns over the longest stretch of tile beats
  function automatic void sustained_rate(input real gap_ns, input real trim_ns, output real window_ns,
                                         output real pixels, output real beats, output bit full_ends);
    int first;
    int best_first;
    int best_last;
    int start;
    int stop;
    window_ns = 0.0;
    pixels = 0.0;
    beats = 0.0;
    full_ends = 0;
    if (beat_time.size() < 2) return;
    first = 0;
    best_first = 0;
    best_last = 0;
    for (int i = 1; i <= beat_time.size(); i++) begin
      if (i == beat_time.size() || beat_time[i] - beat_time[i-1] > gap_ns) begin
        if (beat_time[i-1] - beat_time[first] > beat_time[best_last] - beat_time[best_first]) begin
          best_first = first;
          best_last = i - 1;
        end
        first = i;
      end
    end

    // between two beats refused for a full read-beat FIFO the beats arrive as
    // the decoder takes them, and the port's fill of the FIFO stays outside
    start = best_first;
    while (start < best_last && !beat_refused[start]) start++;
    stop = best_last;
    while (stop > start && !beat_refused[stop]) stop--;
    full_ends = beat_refused[start] && beat_refused[stop] && stop > start && start - READ_FIFO_BEATS >= best_first;

    // with no full FIFO the walker or the fabric set the rate, so only the
    // fabric latency and the tail are left out
    if (!full_ends) begin
      start = best_first;
      while (start < best_last && beat_time[start] < beat_time[best_first] + trim_ns) start++;
      stop = best_last;
      while (stop > start && beat_time[stop] > beat_time[best_last] - trim_ns) stop--;
    end

    window_ns = beat_time[stop] - beat_time[start];
    pixels = beat_pixels[stop] - beat_pixels[start];
    beats = beat_all[stop] - beat_all[start];

    // a full FIFO hands the decoder the beat accepted 64 beats earlier, so
    // each refused beat gives the decoder's pixel count at its time, and a
    // slope fitted through them all keeps the FIFO's mix of tile lengths,
    // which differs at the two ends, out of the rate
    if (full_ends) begin
      real count;
      real sum_time;
      real sum_pixels;
      real sum_time_time;
      real sum_time_pixels;
      real time_ns;
      real taken;
      count = 0.0;
      sum_time = 0.0;
      sum_pixels = 0.0;
      sum_time_time = 0.0;
      sum_time_pixels = 0.0;
      for (int i = start; i <= stop; i++) begin
        if (beat_refused[i]) begin
          time_ns = beat_time[i] - beat_time[start];
          taken = beat_pixels[i - READ_FIFO_BEATS] - beat_pixels[start - READ_FIFO_BEATS];
          count += 1.0;
          sum_time += time_ns;
          sum_pixels += taken;
          sum_time_time += time_ns * time_ns;
          sum_time_pixels += time_ns * taken;
        end
      end
      pixels = window_ns * (count * sum_time_pixels - sum_time * sum_pixels)
               / (count * sum_time_time - sum_time * sum_time);
    end
  endfunction

  function automatic logic [127:0] read_beat(input logic [39:0] address);
    if (address >= 40'(16 * MEMORY_BEATS)) begin
      fail($sformatf("read at %h beyond the memory image", address));
      return '0;
    end
    return memory[address[21:4]];
  endfunction

  // drive away from the sampling edge
  always @(negedge clk) begin
    bit stalled;
    bit hold;
    stalled = $realtime < stall_until;

    // ready also during reset, so the first cycle after it can take a request
    arready <= !stalled && burst_addr.size() < MAX_BURSTS &&
               (arready_low_pct == 0 || int'(next_random() % 100) >= arready_low_pct);

    if (!rst_n) begin
      burst_addr.delete();
      burst_len.delete();
      burst_kind.delete();
      burst_due.delete();
      burst_error.delete();
      outstanding = 0;
      beat_index = 0;
      rvalid <= 0;
      rlast <= 0;
      rresp <= 0;
    end else begin
      hold = rvalid && !beat_taken;
      if (!hold) begin
        if (!stalled && burst_addr.size() > 0 && burst_due[0] <= $realtime + 0.5) begin
          rvalid <= 1;
          rdata <= read_beat(burst_addr[0] + 40'(16 * beat_index));
          rlast <= beat_index == burst_len[0] - 1;
          rresp <= burst_error[0] ? 2'b10 : 2'b00;
        end else begin
          rvalid <= 0;
          rlast <= 0;
          rdata <= '0;
          rresp <= 0;
        end
      end
    end
  end

  initial begin
    arready = 0;
    rvalid = 0;
    rlast = 0;
    rresp = 0;
    rdata = '0;
  end

endmodule
