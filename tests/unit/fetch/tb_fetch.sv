`timescale 1ps/1ps

module tb_fetch;

  localparam int FAB_HALF  = 500;
  localparam int CORE_HALF = 444;
  localparam int CFG_HALF  = 889;

  localparam logic [39:0] SRC_REGION = 40'h12_3400_0000;
  localparam logic [39:0] HDR_REGION = 40'h98_0000_0000;

  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(FAB_HALF) fab_clk = !fab_clk;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(CFG_HALF) cfg_clk = !cfg_clk;

  // unit under test with both crossing FIFOs
  logic         fab_rst = 1'b1;
  logic         core_rst = 1'b1;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic [3:0]   arqos;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [127:0] rdata = '0;
  logic [1:0]   rresp = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_ready;
  logic         desc_valid;
  logic [3:0]   desc_data;
  logic         desc_ready;
  logic         rdfifo_clear;
  logic         rdfifo_cleared;
  logic         descfifo_clear;
  logic         descfifo_cleared;
  logic [7:0]   release_gray = '0;
  logic         cfg_req;
  logic         cfg_ack = 1'b0;
  logic [39:0]  act_src_base = '0;
  logic [39:0]  act_hdr_base = '0;
  logic [7:0]   act_pages_x = 8'd1;
  logic [7:0]   act_pages_y = 8'd1;
  logic [1:0]   act_rotation = '0;
  logic         act_mirror = 1'b0;
  logic [5:0]   act_outstanding = 6'd1;
  logic [3:0]   act_qos_normal = '0;
  logic [3:0]   act_qos_urgent = '0;
  logic [3:0]   act_qos_lines = '0;
  logic [3:0]   act_arcache = '0;
  logic [2:0]   act_arprot = '0;
  logic         flush_req = 1'b0;
  logic         fab_notice;
  logic         fab_drained;
  logic         read_error;

  logic         core_flush = 1'b0;
  logic         core_beat_valid;
  logic [127:0] core_beat_data;
  logic         core_beat_ready = 1'b0;
  logic         core_beat_cleared;
  logic         core_desc_valid;
  logic [3:0]   core_desc_data;
  logic         core_desc_ready = 1'b0;
  logic         core_desc_cleared;

  dtl_fetch u_fetch (
    .clk (fab_clk),
    .rst (fab_rst),
    .*
  );

  dtl_rdfifo u_rdfifo (
    .wr_clk     (fab_clk),
    .wr_rst     (fab_rst),
    .wr_clear   (rdfifo_clear),
    .wr_valid   (beat_valid),
    .wr_data    (beat_data),
    .wr_ready   (beat_ready),
    .wr_cleared (rdfifo_cleared),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_clear   (core_flush),
    .rd_valid   (core_beat_valid),
    .rd_data    (core_beat_data),
    .rd_ready   (core_beat_ready),
    .rd_cleared (core_beat_cleared)
  );

  dtl_descfifo u_descfifo (
    .wr_clk     (fab_clk),
    .wr_rst     (fab_rst),
    .wr_clear   (descfifo_clear),
    .wr_valid   (desc_valid),
    .wr_data    (desc_data),
    .wr_ready   (desc_ready),
    .wr_cleared (descfifo_cleared),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_clear   (core_flush),
    .rd_valid   (core_desc_valid),
    .rd_data    (core_desc_data),
    .rd_ready   (core_desc_ready),
    .rd_cleared (core_desc_cleared)
  );

  // results
  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // memory contents
  function automatic logic [127:0] hash128(logic [39:0] address);
    logic [63:0] state;
    logic [127:0] value;
    state = {24'h5bd1e9, address} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 4; i++) begin
      state = state ^ (state >> 29);
      state = state * 64'hBF58_476D_1CE4_E5B9;
      state = state ^ (state >> 32);
      value[32*i +: 32] = state[31:0] ^ state[63:32];
    end
    return value;
  endfunction

  // header nibbles keep bit 2 at zero, as the header plane defines it
  function automatic logic [127:0] memory_word(logic [39:0] address);
    logic [127:0] value;
    value = hash128(address);
    if (address >= HDR_REGION) begin
      for (int s = 0; s < 32; s++) begin
        value[4*s+2] = 1'b0;
      end
    end
    return value;
  endfunction

  // frame settings
  typedef struct {
    int          pages_x;
    int          pages_y;
    int          rotation;
    bit          mirror;
    int          outstanding;
    int          qos_normal;
    int          qos_urgent;
    int          qos_lines;
    int          arcache;
    int          arprot;
    logic [39:0] src_base;
    logic [39:0] hdr_base;
  } frame_t;

  frame_t frames[$];
  frame_t frame_log[int];
  int     frames_given = 0;

  // reference walk
  typedef struct {
    logic [39:0] address;
    int          beats;
    bit          coded;
    bit          frame_start;
    int          band;
    int          page;
    bit          page_end;
    int          frame;
  } tile_t;

  typedef struct {
    logic [39:0] address;
    int          band;
    int          page;
    bit          band_start;
    int          frame;
  } header_t;

  tile_t       expect_tiles[$];
  header_t     expect_headers[$];
  logic [3:0]  expect_descs[$];
  logic [39:0] expect_beat_address[$];
  int          expect_beat_band[$];
  int          band_beats[int];
  int          next_band = 0;
  int          next_page = 0;

  task automatic build_frame(int frame_number);
    frame_t f;
    int wt, ht, tiles_per_band, bands;
    int u, tx, ty, px, py, cx, cy, slot, page_number;
    int last_page, page_of_tile;
    logic [127:0] header;
    logic [3:0] nibble;
    logic [39:0] address;
    tile_t tile;
    header_t head;
    f = frame_log[frame_number];
    wt = 8 * f.pages_x;
    ht = 4 * f.pages_y;
    tiles_per_band = (f.rotation % 2 == 0) ? wt : ht;
    bands = (f.rotation % 2 == 0) ? ht : wt;
    for (int b = 0; b < bands; b++) begin
      last_page = -1;
      band_beats[next_band + b] = 0;
      for (int t = 0; t < tiles_per_band; t++) begin
        u = f.mirror ? tiles_per_band - 1 - t : t;
        case (f.rotation)
          0: begin tx = u;          ty = b;          end
          1: begin tx = b;          ty = ht - 1 - u; end
          2: begin tx = wt - 1 - u; ty = ht - 1 - b; end
          default: begin tx = wt - 1 - b; ty = u;    end
        endcase
        px = tx / 8;
        py = ty / 4;
        cx = tx % 8;
        cy = ty % 4;
        slot = ((cx >> 2) & 1) * 16 + ((cy >> 1) & 1) * 8 + ((cx >> 1) & 1) * 4 + (cy & 1) * 2 + (cx & 1);
        page_number = py * f.pages_x + px;
        if (page_number != last_page) begin
          head.address = f.hdr_base + 16 * page_number;
          head.band = next_band + b;
          head.page = next_page;
          head.band_start = (last_page == -1);
          head.frame = frame_number;
          expect_headers.push_back(head);
          next_page++;
          last_page = page_number;
        end
        header = memory_word(f.hdr_base + 16 * page_number);
        nibble = header[4*slot +: 4];
        address = f.src_base + 2048 * page_number + 64 * slot;
        tile.address = address;
        tile.coded = nibble[3];
        tile.beats = nibble[3] ? nibble[1:0] + 1 : 4;
        tile.frame_start = (b == 0) && (t == 0);
        tile.band = next_band + b;
        tile.page = next_page - 1;
        tile.page_end = (f.rotation % 2 == 0) ? (t % 8 == 7) : (t % 4 == 3);
        tile.frame = frame_number;
        expect_tiles.push_back(tile);
        expect_descs.push_back({tile.frame_start, tile.coded, 2'(tile.beats - 1)});
        for (int i = 0; i < tile.beats; i++) begin
          expect_beat_address.push_back(address + 16 * i);
          expect_beat_band.push_back(next_band + b);
        end
        band_beats[next_band + b] += tile.beats;
      end
    end
    next_band += bands;
  endtask

  // test phase controls
  bit  flushing = 1'b0;
  int  arready_percent = 70;
  bit  arready_hold_low = 1'b0;
  int  latency_min = 4;
  int  latency_max = 40;
  int  rvalid_percent = 85;
  int  error_percent = 2;
  int  core_ready_percent = 80;
  bit  release_frozen = 1'b0;
  int  release_gap = 3;
  bit  cfg_enabled = 1'b1;

  // eight pages ahead and the page that the tile walker holds
  localparam int HEADER_PAGES = 9;

  // coverage
  int  max_lookahead = 0;
  int  max_outstanding_seen = 0;
  int  limit_reached = 0;
  int  admission_waits = 0;
  int  qos_urgent_checked = 0;
  int  qos_normal_checked = 0;
  int  flush_with_arvalid = 0;
  int  flush_with_outstanding = 0;
  int  rready_low = 0;

  // configuration handshake in the cfg domain
  logic [1:0] req_at_cfg = '0;

  always @(posedge cfg_clk) begin
    req_at_cfg <= {req_at_cfg[0], cfg_req};
  end

  initial begin
    frame_t f;
    forever begin
      @(posedge cfg_clk);
      if (req_at_cfg[1] && !cfg_ack && cfg_enabled && (frames.size() != 0)) begin
        // the set may change until the acknowledge rises
        act_src_base <= $urandom();
        act_pages_x <= $urandom();
        act_rotation <= $urandom();
        repeat ($urandom_range(3)) @(posedge cfg_clk);
        f = frames[0];
        act_src_base <= f.src_base;
        act_hdr_base <= f.hdr_base;
        act_pages_x <= 8'(f.pages_x);
        act_pages_y <= 8'(f.pages_y);
        act_rotation <= 2'(f.rotation);
        act_mirror <= f.mirror;
        act_outstanding <= 6'(f.outstanding);
        act_qos_normal <= 4'(f.qos_normal);
        act_qos_urgent <= 4'(f.qos_urgent);
        act_qos_lines <= 4'(f.qos_lines);
        act_arcache <= 4'(f.arcache);
        act_arprot <= 3'(f.arprot);
        @(posedge cfg_clk);
        cfg_ack <= 1'b1;
        void'(frames.pop_front());
        if (!flushing) begin
          frame_log[frames_given] = f;
          build_frame(frames_given);
        end
        frames_given++;
      end else if (!req_at_cfg[1] && cfg_ack) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // handshake rules at the request
  logic cfg_req_last = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_req_last <= cfg_req;
  end

  always @(negedge fab_clk) begin
    if (!fab_rst) begin
      if (cfg_req && !cfg_req_last && cfg_ack) begin
        fail("cfg_req raised while cfg_ack is still high");
      end
    end
  end

  // fabric memory
  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      due;
    bit          header;
    int          page;
  } burst_t;

  burst_t bursts[$];
  longint fab_cycle = 0;
  int     beat_number = 0;
  bit     burst_error = 1'b0;
  int     error_bursts = 0;
  int     error_pulses = 0;
  bit     header_returned[int];

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // AR acceptance
  always @(posedge fab_clk) begin
    if (fab_rst) begin
      arready <= 1'b0;
    end else begin
      arready <= !arready_hold_low && ($urandom_range(99) < arready_percent);
    end
  end

  // AR classification and rules
  logic         ar_waiting = 1'b0;
  logic [39:0]  ar_last_addr;
  logic [7:0]   ar_last_len;
  logic [3:0]   ar_last_qos;
  logic [3:0]   ar_last_cache;
  logic [2:0]   ar_last_prot;
  int           pages_done = 0;
  int           headers_raised = 0;
  int           current_limit = 1;
  bit           ar_is_header;
  int           ar_page;
  int           released_driven = 0;
  longint       release_changed = 0;
  longint       flush_seen_cycle = -1;
  longint       flush_cleared_cycle = -1;

  function automatic int release_margin(int released, int band);
    return (released - (4 * band - 7)) & 255;
  endfunction

  task automatic check_qos(int frame, int band);
    frame_t f;
    int low, high, admitted_max;
    f = frame_log[frame];
    check((arqos == 4'(f.qos_normal)) || (arqos == 4'(f.qos_urgent)),
          $sformatf("ARQOS %0d is neither setting of frame %0d", arqos, frame));
    if (fab_cycle - release_changed < 200) return;
    admitted_max = (released_driven + 7) / 4 + 1;
    low = 4 * (band + 1) - released_driven;
    high = 4 * admitted_max - released_driven;
    if (f.qos_normal == f.qos_urgent) return;
    if (high < f.qos_lines) begin
      qos_urgent_checked++;
      check(arqos == 4'(f.qos_urgent), $sformatf("ARQOS normal with %0d to %0d lines ahead", low, high));
    end else if (low >= f.qos_lines) begin
      qos_normal_checked++;
      check(arqos == 4'(f.qos_normal), $sformatf("ARQOS urgent with %0d to %0d lines ahead", low, high));
    end
  endtask

  // QoS rule on every read raised in the QoS phases. Admission is not visible
  // at the ports, so the lines ahead come from the walker's own band and
  // release counts, and a rule applies only when they held for four cycles.
  bit         qos_strict = 1'b0;
  int         ahead_history[5];
  int         frame_taken = -1;
  logic       cfg_req_seen = 1'b0;
  int         qos_rule_urgent = 0;
  int         qos_rule_normal = 0;
  int         reads_after_next_set = 0;
  longint     stall_end_cycle = -100;
  int         reads_after_stall = 0;
  int         tiles_raised = 0;

  always @(negedge fab_clk) begin
    for (int i = 4; i > 0; i--) begin
      ahead_history[i] = ahead_history[i-1];
    end
    ahead_history[0] = 8'({u_fetch.admit_band, 2'b00} - u_fetch.released);
    if (cfg_req_seen && !cfg_req && !fab_rst) begin
      frame_taken = frames_given - 1;
    end
    cfg_req_seen = cfg_req;
  end

  task automatic check_qos_rule(int frame);
    frame_t f;
    bit below;
    bit above;
    string when;
    f = frame_log[frame];
    below = 1'b1;
    above = 1'b1;
    for (int i = 1; i <= 4; i++) begin
      if (ahead_history[i] < f.qos_lines) begin
        above = 1'b0;
      end else begin
        below = 1'b0;
      end
    end
    when = (frame < frame_taken) ? $sformatf(" after frame %0d's set was taken", frame_taken) : "";
    if (frame < frame_taken) reads_after_next_set++;
    if (fab_cycle - stall_end_cycle < 8) reads_after_stall++;
    if (below) begin
      qos_rule_urgent++;
      check(arqos == 4'(f.qos_urgent),
            $sformatf("read %h of frame %0d raised with %0d lines ahead (QOS_LINES %0d)%s carries ARQOS %0d, not QOS_URGENT %0d",
                      araddr, frame, ahead_history[1], f.qos_lines, when, arqos, f.qos_urgent));
    end else if (above) begin
      qos_rule_normal++;
      check(arqos == 4'(f.qos_normal),
            $sformatf("read %h of frame %0d raised with %0d lines ahead (QOS_LINES %0d)%s carries ARQOS %0d, not QOS_NORMAL %0d",
                      araddr, frame, ahead_history[1], f.qos_lines, when, arqos, f.qos_normal));
    end
  endtask

  always @(posedge fab_clk) begin
    header_t head;
    tile_t tile;
    if (fab_rst) begin
      ar_waiting <= 1'b0;
    end else begin
      // an ARVALID once raised keeps its request until ARREADY
      if (ar_waiting) begin
        check(arvalid && (araddr == ar_last_addr) && (arlen == ar_last_len) && (arqos == ar_last_qos)
              && (arcache == ar_last_cache) && (arprot == ar_last_prot),
              "AR request changed or dropped before ARREADY");
      end
      if (arvalid && !ar_waiting) begin
        // a new request
        if ((flush_seen_cycle >= 0) && (fab_cycle > flush_seen_cycle)) begin
          fail($sformatf("new AR %h raised during a flush", araddr));
        end else if (!flushing && (flush_seen_cycle < 0)) begin
          if ((expect_headers.size() != 0) && (araddr == expect_headers[0].address)) begin
            head = expect_headers.pop_front();
            current_limit = frame_log[head.frame].outstanding;
            check(arlen == 8'd0, "header burst longer than one beat");
            check(arcache == 4'(frame_log[head.frame].arcache) && arprot == 3'(frame_log[head.frame].arprot),
                  "ARCACHE or ARPROT not from the frame settings");
            checks++;
            if (release_margin(released_driven, head.band) >= 128) begin
              fail($sformatf("band %0d read with only %0d lines released", head.band, released_driven));
            end
            headers_raised++;
            if (headers_raised - pages_done > HEADER_PAGES) begin
              fail($sformatf("header read %0d pages ahead of the tile reads", headers_raised - pages_done));
            end
            if (headers_raised - pages_done > max_lookahead) max_lookahead = headers_raised - pages_done;
            check_qos(head.frame, head.band);
            if (qos_strict) check_qos_rule(head.frame);
            ar_is_header = 1'b1;
            ar_page = head.page;
          end else if ((expect_tiles.size() != 0) && (araddr == expect_tiles[0].address)) begin
            tile = expect_tiles.pop_front();
            current_limit = frame_log[tile.frame].outstanding;
            check(arlen == 8'(tile.beats - 1), $sformatf("tile %h ARLEN %0d, expected %0d", araddr, arlen, tile.beats - 1));
            check(arcache == 4'(frame_log[tile.frame].arcache) && arprot == 3'(frame_log[tile.frame].arprot),
                  "ARCACHE or ARPROT not from the frame settings");
            check(header_returned.exists(tile.page), $sformatf("tile %h read before its page header returned", araddr));
            if (tile.page_end) pages_done++;
            check_qos(tile.frame, tile.band);
            if (qos_strict) check_qos_rule(tile.frame);
            tiles_raised++;
            ar_is_header = 1'b0;
            ar_page = tile.page;
          end else begin
            fail($sformatf("unexpected AR %h (next header %h, next tile %h)", araddr,
                           (expect_headers.size() != 0) ? expect_headers[0].address : 40'h0,
                           (expect_tiles.size() != 0) ? expect_tiles[0].address : 40'h0));
            ar_is_header = 1'b0;
            ar_page = -1;
          end
        end
      end
      if (arvalid && arready) begin
        bursts.push_back('{address: araddr, beats: arlen + 1,
                           due: fab_cycle + $urandom_range(latency_max - latency_min) + latency_min,
                           header: ar_is_header, page: ar_page});
      end
      ar_waiting <= arvalid && !arready;
      ar_last_addr <= araddr;
      ar_last_len <= arlen;
      ar_last_qos <= arqos;
      ar_last_cache <= arcache;
      ar_last_prot <= arprot;

    end
  end

  // outstanding limit, counting a raised ARVALID
  always @(negedge fab_clk) begin
    int outstanding_now;
    if (!fab_rst) begin
      // a request raised in this cycle is classified at the next edge
      if (arvalid && !ar_waiting) begin
        if ((expect_headers.size() != 0) && (araddr == expect_headers[0].address)) begin
          current_limit = frame_log[expect_headers[0].frame].outstanding;
        end else if ((expect_tiles.size() != 0) && (araddr == expect_tiles[0].address)) begin
          current_limit = frame_log[expect_tiles[0].frame].outstanding;
        end
      end
      outstanding_now = bursts.size() + (arvalid ? 1 : 0);
      if (outstanding_now > max_outstanding_seen) max_outstanding_seen = outstanding_now;
      if (outstanding_now == current_limit) limit_reached++;
      if (!flushing && (outstanding_now > current_limit)) begin
        fail($sformatf("%0d bursts outstanding, limit %0d", outstanding_now, current_limit));
      end
    end
  end

  // R channel
  always @(posedge fab_clk) begin
    if (fab_rst) begin
      rvalid <= 1'b0;
      bursts.delete();
      beat_number = 0;
      burst_error = 1'b0;
    end else begin
      if (rvalid && rready) begin
        if ((rresp != 2'd0) && !burst_error) begin
          burst_error = 1'b1;
          error_bursts++;
        end
        if (rlast) begin
          if (bursts[0].header) header_returned[bursts[0].page] = 1'b1;
          burst_error = 1'b0;
          void'(bursts.pop_front());
          beat_number = 0;
        end else begin
          beat_number++;
        end
      end
      if (!rvalid || rready) begin
        if ((bursts.size() != 0) && (bursts[0].due <= fab_cycle) && ($urandom_range(99) < rvalid_percent)) begin
          rvalid <= 1'b1;
          rdata <= memory_word(bursts[0].address + 16 * beat_number);
          rlast <= (beat_number == bursts[0].beats - 1);
          rresp <= ($urandom_range(99) < error_percent) ? 2'd2 : 2'd0;
        end else begin
          rvalid <= 1'b0;
          rdata <= 'x;
        end
      end
    end
  end

  // port rules
  always @(negedge fab_clk) begin
    if (fab_rst) begin
      if (arvalid || rready) fail("ARVALID or RREADY high during the fab reset");
    end else begin
      if (rvalid && !rready && !(beat_valid && !beat_ready)) begin
        fail("RREADY low without a tile beat held at a full read-beat FIFO");
      end
      if (rvalid && !rready) rready_low++;
      if ((flush_seen_cycle >= 0) && (fab_cycle > flush_seen_cycle) && !rready) begin
        fail("RREADY low during a flush");
      end
    end
    // one read_error pulse for each burst with an error response
    if (!fab_rst && read_error) error_pulses++;
  end

  // core side: descriptors, beats and line releases
  int bands_complete = 0;
  int lines_released = 0;
  int release_wait = 0;

  always @(posedge core_clk) begin
    logic [39:0] address;
    int band;
    logic [3:0] descriptor;
    if (core_rst || core_flush || flushing) begin
      core_beat_ready <= 1'b0;
      core_desc_ready <= 1'b0;
    end else begin
      if (core_desc_valid && core_desc_ready) begin
        if (expect_descs.size() == 0) begin
          fail($sformatf("unexpected descriptor %h", core_desc_data));
        end else begin
          descriptor = expect_descs.pop_front();
          check(core_desc_data == descriptor, $sformatf("descriptor %h, expected %h", core_desc_data, descriptor));
        end
      end
      if (core_beat_valid && core_beat_ready) begin
        if (expect_beat_address.size() == 0) begin
          fail("unexpected read beat");
        end else begin
          address = expect_beat_address.pop_front();
          band = expect_beat_band.pop_front();
          check(core_beat_data == memory_word(address), $sformatf("beat of %h wrong", address));
          band_beats[band]--;
          if (band_beats[band] == 0) begin
            band_beats.delete(band);
            bands_complete++;
          end
        end
      end
      core_beat_ready <= $urandom_range(99) < core_ready_percent;
      core_desc_ready <= $urandom_range(99) < core_ready_percent;
    end

    // the reader releases the lines of completed bands one at a time
    if (core_flush) begin
      lines_released = 0;
      bands_complete = 0;
    end else if (!release_frozen && (lines_released < 4 * bands_complete)) begin
      release_wait++;
      if (release_wait >= release_gap) begin
        release_wait = 0;
        lines_released++;
      end
    end
    release_gray <= 8'(lines_released) ^ (8'(lines_released) >> 1);
  end

  always @(posedge fab_clk) begin
    if (lines_released != released_driven) begin
      release_changed <= fab_cycle;
    end
    released_driven <= lines_released;
  end

  // flush, run by the bench as the flush controller would
  logic [1:0] drained_at_core = '0;
  logic [1:0] flush_at_fab = '0;

  always @(posedge core_clk) begin
    drained_at_core <= {drained_at_core[0], fab_drained};
  end

  always @(posedge fab_clk) begin
    flush_at_fab <= {flush_at_fab[0], flush_req};
    if (flush_at_fab[1] && (flush_seen_cycle < 0)) begin
      flush_seen_cycle <= fab_cycle;
      if (arvalid) flush_with_arvalid++;
      if (bursts.size() != 0) flush_with_outstanding++;
    end else if (!flush_at_fab[1] && (flush_seen_cycle >= 0)) begin
      flush_seen_cycle <= -1;
      flush_cleared_cycle <= fab_cycle;
    end
    if (fab_drained) begin
      check((bursts.size() == 0) && !arvalid, "fab_drained with bursts outstanding");
    end
  end

  task automatic flush();
    int timeout;
    @(posedge core_clk);
    flushing = 1'b1;
    flush_req <= 1'b1;
    core_flush <= 1'b1;
    expect_tiles.delete();
    expect_headers.delete();
    expect_descs.delete();
    expect_beat_address.delete();
    expect_beat_band.delete();
    band_beats.delete();
    next_band = 0;
    headers_raised = 0;
    pages_done = 0;
    timeout = 0;
    while (!(drained_at_core[1] && core_beat_cleared && core_desc_cleared)) begin
      @(posedge core_clk);
      timeout++;
      if (timeout > 20000) begin
        fail("flush did not drain");
        break;
      end
    end
    @(posedge core_clk);
    flush_req <= 1'b0;
    core_flush <= 1'b0;
    flushing = 1'b0;
    repeat (4) @(posedge fab_clk);
    check(!fab_drained, "fab_drained still high after the flush request fell");
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_given();
    int timeout;
    timeout = 0;
    while (frames.size() != 0) begin
      @(posedge fab_clk);
      timeout++;
      if (timeout > 400000) begin
        fail("frames stalled");
        break;
      end
    end
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((expect_tiles.size() != 0) || (expect_beat_address.size() != 0) || (expect_descs.size() != 0)) begin
      @(posedge fab_clk);
      timeout++;
      if (timeout > 400000) begin
        fail($sformatf("walk stalled with %0d tiles, %0d beats and %0d descriptors left",
                       expect_tiles.size(), expect_beat_address.size(), expect_descs.size()));
        break;
      end
    end
  endtask

  function automatic frame_t make_frame(int pages_x, int pages_y, int rotation, bit mirror, int outstanding);
    frame_t f;
    f.pages_x = pages_x;
    f.pages_y = pages_y;
    f.rotation = rotation;
    f.mirror = mirror;
    f.outstanding = outstanding;
    f.qos_normal = 1 + $urandom_range(6);
    f.qos_urgent = 8 + $urandom_range(7);
    f.qos_lines = $urandom_range(15);
    f.arcache = $urandom_range(15);
    f.arprot = $urandom_range(7);
    f.src_base = SRC_REGION + 40'(2048 * $urandom_range(1000));
    f.hdr_base = HDR_REGION + 40'(16 * $urandom_range(100000));
    return f;
  endfunction

  function automatic int reads_left(int frame);
    int count = 0;
    foreach (expect_tiles[i]) if (expect_tiles[i].frame == frame) count++;
    foreach (expect_headers[i]) if (expect_headers[i].frame == frame) count++;
    return count;
  endfunction

  initial begin
    int admission_start;
    int timeout;
    int first_frame;
    int tiles_at_admission;
    frame_t qos_frame;
    frame_t next_frame;

    // every rotation and mirror, then wider and taller surfaces
    for (int rotation = 0; rotation < 4; rotation++) begin
      for (int mirror = 0; mirror < 2; mirror++) begin
        frames.push_back(make_frame(1 + $urandom_range(2), 1 + $urandom_range(2), rotation, mirror, 32));
      end
    end
    frames.push_back(make_frame(1, 1, 0, 0, 48));
    frames.push_back(make_frame(12, 1, 0, 1, 48));
    frames.push_back(make_frame(1, 12, 1, 0, 48));
    frames.push_back(make_frame(11, 2, 2, 0, 48));
    frames.push_back(make_frame(2, 11, 3, 1, 48));

    // reset, then the flush that every reset starts
    fab_cycles(20);
    @(posedge fab_clk) fab_rst <= 1'b0;
    @(posedge core_clk) core_rst <= 1'b0;
    fab_cycles(3);
    check(fab_notice && !cfg_req && !arvalid, "fab_notice low or a request after reset");
    fab_cycles(40);
    check(!cfg_req && !arvalid, "requests before the first flush");
    flush();
    fab_cycles(2);
    check(!fab_notice, "fab_notice still high after the flush");

    // walk order for every rotation and mirror
    $display("%0t: %s", $time, "walk order");
    wait_given();
    wait_idle();

    // slow fabric with small burst limits
    $display("%0t: %s", $time, "burst limits");
    latency_min = 60;
    latency_max = 120;
    frames.push_back(make_frame(2, 2, 1, 0, 1));
    frames.push_back(make_frame(3, 1, 0, 0, 3));
    frames.push_back(make_frame(1, 3, 3, 1, 7));
    wait_given();
    wait_idle();
    check(limit_reached > 0, "outstanding limit never reached");

    // slow reader, so that the read-beat FIFO fills and RREADY falls
    $display("%0t: %s", $time, "full FIFO");
    core_ready_percent = 4;
    frames.push_back(make_frame(1, 8, 3, 0, 48));
    wait_given();
    wait_idle();
    core_ready_percent = 80;
    check(rready_low > 100, $sformatf("RREADY low in only %0d cycles", rready_low));

    // admission against a frozen release count
    $display("%0t: %s", $time, "admission");
    latency_min = 4;
    latency_max = 30;
    release_frozen = 1'b1;
    frames.push_back(make_frame(2, 3, 2, 1, 32));
    frames.push_back(make_frame(3, 2, 1, 0, 32));
    fab_cycles(6000);
    admission_start = expect_headers.size();
    fab_cycles(2000);
    check(expect_headers.size() == admission_start, "headers read while the release count is frozen");
    admission_waits = expect_headers.size();
    check(admission_waits > 0, "no header waited for the release count");
    release_frozen = 1'b0;
    wait_given();
    wait_idle();

    // flushes with ARVALID held and bursts outstanding
    $display("%0t: %s", $time, "flushes");
    latency_min = 30;
    latency_max = 90;
    for (int round = 0; round < 12; round++) begin
      frames.push_back(make_frame(2 + $urandom_range(2), 2 + $urandom_range(2), $urandom_range(3), $urandom_range(1),
                                  8 + $urandom_range(40)));
      wait_given();
      fab_cycles(50 + $urandom_range(250));
      if (round % 2 == 0) begin
        // ARVALID waits on a low ARREADY across the start of the flush
        arready_hold_low = 1'b1;
        fab_cycles(20 + $urandom_range(20));
        fork
          flush();
          begin
            fab_cycles(10 + $urandom_range(60));
            arready_hold_low = 1'b0;
          end
        join
      end else begin
        // requests queue behind a busy ARREADY when the flush starts
        arready_percent = 40;
        flush();
        arready_percent = 70;
      end
    end
    check(flush_with_arvalid > 0, "no flush met a raised ARVALID");
    check(flush_with_outstanding > 0, "no flush met outstanding bursts");

    // reads wait in the request queue through an ARREADY stall while the
    // reader drains the lines ahead below QOS_LINES
    $display("%0t: %s", $time, "QoS after a stall");
    latency_min = 4;
    latency_max = 8;
    release_gap = 100;
    qos_strict = 1'b1;
    qos_frame = make_frame(4, 2, 1, 0, 48);
    qos_frame.qos_lines = 11;
    qos_frame.qos_normal = 8;
    qos_frame.qos_urgent = 2;
    frames.push_back(qos_frame);
    wait_given();
    for (int trial = 0; trial < 6; trial++) begin
      timeout = 0;
      do begin
        @(negedge fab_clk);
        timeout++;
      end while (!(ahead_history[0] >= 11 && ahead_history[1] < 11) && timeout < 20000);
      tiles_at_admission = tiles_raised;
      do begin
        @(negedge fab_clk);
        timeout++;
      end while (tiles_raised == tiles_at_admission && timeout < 20000);
      arready_hold_low = 1'b1;
      do begin
        @(negedge fab_clk);
        timeout++;
      end while (ahead_history[0] > 8 && timeout < 40000);
      fab_cycles(20);
      check(timeout < 40000, "no admission or release for the QoS stall");
      arready_percent = 100;
      arready_hold_low = 1'b0;
      stall_end_cycle = fab_cycle;
      fab_cycles(60);
      arready_percent = 70;
    end
    wait_idle();
    check(reads_after_stall >= 18, $sformatf("only %0d reads raised in the first cycles after the QoS stalls", reads_after_stall));

    // the last reads of a frame wait in the queue while the walker takes the
    // next frame's set, whose QoS fields differ
    $display("%0t: %s", $time, "QoS across a set change");
    release_gap = 3;
    for (int trial = 0; trial < 2; trial++) begin
      qos_frame = make_frame(2, 2, 1, 0, 48);
      next_frame = make_frame(2, 2, 3, 1, 48);
      qos_frame.qos_normal = 1;
      qos_frame.qos_urgent = 3;
      qos_frame.qos_lines = trial ? 0 : 15;
      next_frame.qos_normal = 9;
      next_frame.qos_urgent = 12;
      next_frame.qos_lines = trial ? 15 : 0;
      first_frame = frames_given;
      frames.push_back(qos_frame);
      frames.push_back(next_frame);
      timeout = 0;
      do begin
        @(negedge fab_clk);
        timeout++;
      end while (!(frames_given > first_frame && reads_left(first_frame) <= 4) && timeout < 100000);
      arready_hold_low = 1'b1;
      do begin
        @(negedge fab_clk);
        timeout++;
      end while (frame_taken <= first_frame && timeout < 100000);
      check(timeout < 100000, "the next frame's set was not taken during the stall");
      fab_cycles(10);
      arready_hold_low = 1'b0;
      wait_given();
      wait_idle();
    end
    check(reads_after_next_set >= 2, $sformatf("only %0d reads raised after the next frame's set was taken",
                                               reads_after_next_set));
    qos_strict = 1'b0;

    // fab reset in mid traffic
    $display("%0t: %s", $time, "fab reset");
    latency_min = 4;
    latency_max = 40;
    frames.push_back(make_frame(3, 3, 1, 1, 32));
    wait_given();
    fab_cycles(300);
    fork
      flush();
      begin
        @(posedge fab_clk) fab_rst <= 1'b1;
        fab_cycles(16);
        check(fab_notice, "fab_notice low in the fab reset");
        @(posedge fab_clk) fab_rst <= 1'b0;
      end
    join
    frames.push_back(make_frame(2, 2, 0, 1, 32));
    wait_given();
    wait_idle();

    fab_cycles(200);
    check(error_pulses == error_bursts, $sformatf("%0d read_error pulses for %0d bursts with errors", error_pulses, error_bursts));
    check(max_lookahead == HEADER_PAGES, $sformatf("header lookahead reached %0d pages", max_lookahead));
    check(qos_urgent_checked > 0 && qos_normal_checked > 0,
          $sformatf("QoS checked %0d urgent and %0d normal", qos_urgent_checked, qos_normal_checked));

    $display("tb_fetch: lookahead %0d, outstanding %0d, limit reached %0d cycles, admission waited %0d headers",
             max_lookahead, max_outstanding_seen, limit_reached, admission_waits);
    $display("tb_fetch: %0d error bursts, QoS checked %0d urgent %0d normal, flushes with ARVALID %0d",
             error_bursts, qos_urgent_checked, qos_normal_checked, flush_with_arvalid);
    $display("tb_fetch: QoS rule held to %0d urgent and %0d normal reads, %0d raised just after a stall, %0d after the next set",
             qos_rule_urgent, qos_rule_normal, reads_after_stall, reads_after_next_set);
    $display("tb_fetch: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tb_fetch failed");
    end
    $finish;
  end

endmodule
