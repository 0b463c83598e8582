module dtl_fetch (
  input  logic         clk,
  input  logic         rst,

  // AXI4 read master
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [3:0]   arcache,
  output logic [2:0]   arprot,
  output logic [3:0]   arqos,
  output logic         arvalid,
  input  logic         arready,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready,

  // read-beat and descriptor FIFOs
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready,
  output logic         desc_valid,
  output logic [3:0]   desc_data,
  input  logic         desc_ready,
  output logic         rdfifo_clear,
  input  logic         rdfifo_cleared,
  output logic         descfifo_clear,
  input  logic         descfifo_cleared,

  // line releases
  input  logic [7:0]   release_gray,

  // frame configuration
  output logic         cfg_req,
  input  logic         cfg_ack,
  input  logic [39:0]  act_src_base,
  input  logic [39:0]  act_hdr_base,
  input  logic [7:0]   act_pages_x,
  input  logic [7:0]   act_pages_y,
  input  logic [1:0]   act_rotation,
  input  logic         act_mirror,
  input  logic [5:0]   act_outstanding,
  input  logic [3:0]   act_qos_normal,
  input  logic [3:0]   act_qos_urgent,
  input  logic [3:0]   act_qos_lines,
  input  logic [3:0]   act_arcache,
  input  logic [2:0]   act_arprot,

  // flush
  input  logic         flush_req,
  output logic         fab_notice,
  output logic         fab_drained,

  output logic         read_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    RUN
  } frame_state_t;

  frame_state_t state;

  logic        flushing;
  logic        drop;
  logic        fifo_clear;
  logic        ack_seen;
  logic [7:0]  release_sync;
  logic [7:0]  release_count;
  logic [7:0]  released;

  logic [39:11] src_base;
  logic [39:4]  hdr_base;
  logic [7:0]   pages_x;
  logic [7:0]   pages_y;
  logic [1:0]   rotation;
  logic         mirror;
  logic [5:0]   outstanding;
  logic [3:0]   qos_normal;
  logic [3:0]   qos_urgent;
  logic [3:0]   qos_lines;
  logic [3:0]   cache;
  logic [2:0]   prot;
  logic         columns;
  logic         forward;

  logic [5:0]  admit_band;
  logic [7:0]  admit_margin;
  logic        admit_ok;
  logic        admit_first;
  logic        admit_walk;
  logic [5:0]  admit_band_next;
  logic [7:0]  released_next;
  logic [7:0]  lines_ahead_next;
  logic        start;

  logic        page_valid;
  logic [15:0] page_index;
  logic [2:0]  page_sub;
  logic        page_first;
  logic        page_last;
  logic        header_space;
  logic        header_fill;
  logic        head_valid;
  logic [15:0] head_index;
  logic [2:0]  head_sub;
  logic        head_first;
  logic        head_last;
  logic [31:0] head_nibbles;
  logic        head_pop;
  logic        tile_valid;
  logic [15:0] tile_index;
  logic [4:0]  tile_slot;
  logic        tile_coded;
  logic [1:0]  tile_beats_minus_1;
  logic        tile_frame_start;
  logic        tile_frame_end;

  logic        can_issue;
  logic        header_issue;
  logic        tile_issue;
  logic [5:0]  pending;
  logic [5:0]  accepted;

  logic        issue_valid;
  logic        issue_header;
  logic [15:0] issue_index;
  logic [4:0]  issue_slot;
  logic [1:0]  issue_len;
  logic [11:0] issue_qos;
  logic [35:0] header_line;
  logic [28:0] tile_page;
  logic [39:4] issue_addr;

  logic [39:4] queue_addr  [4];
  logic [1:0]  queue_len   [4];
  logic [11:0] queue_qos   [4];
  logic [3:0]  queue_cache [4];
  logic [2:0]  queue_prot  [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        ar_load;
  logic        queue_ready;
  logic [2:0]  count_kept;
  logic [2:0]  count_loaded;
  logic [5:0]  accepted_kept;
  logic [5:0]  accepted_added;
  logic        ar_accept;
  logic        ar_raised;
  logic [3:0]  queue_lines_next [4];
  logic [3:0]  queue_urgent;
  logic [11:0] ar_qos_set;
  logic [39:4] ar_line;
  logic [1:0]  ar_len;

  logic         beat_held;
  logic [127:0] held_data;
  logic [1:0]   held_resp;
  logic         held_last;
  logic         held_header;
  logic         held_leave;
  logic         held_load;
  logic         burst_end;
  logic         burst_error;

  logic [1:0]  desc_count;
  logic [3:0]  desc_entry [2];
  logic        desc_pop;

  logic        drain_ready;
  logic [2:0]  drain_hold;

  // crossings in
  dtl_sync #(.WIDTH(1)) u_flush_sync (
    .clk (clk),
    .d   (flush_req),
    .q   (flushing)
  );

  dtl_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (ack_seen)
  );

  dtl_sync #(.WIDTH(8)) u_release_sync (
    .clk (clk),
    .d   (release_gray),
    .q   (release_sync)
  );

  dtl_gray_decode #(.WIDTH(8)) u_release_decode (
    .gray (release_sync),
    .bin  (release_count)
  );

  assign released_next = rst ? '0 : release_count;

  always_ff @(posedge clk) begin
    released <= released_next;
  end

  // reset notice and drop
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_notice <= 1'b1;
    end else if (flushing) begin
      fab_notice <= 1'b0;
    end
  end

  assign drop = flushing || fab_notice;

  // the FIFO clears follow drop one cycle late, so that m_axi_rready sees a
  // flop of low fanout, and a beat written in that cycle is cleared anyway
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_clear <= 1'b1;
    end else begin
      fifo_clear <= drop;
    end
  end

  assign rdfifo_clear   = fifo_clear;
  assign descfifo_clear = fifo_clear;

  // frame loop
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= IDLE;
      cfg_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (admit_first) begin
            state   <= REQUEST;
            cfg_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state   <= RELEASE;
            cfg_req <= 1'b0;
          end
        end
        RELEASE: begin
          if (!ack_seen) begin
            state <= drop ? IDLE : RUN;
          end
        end
        RUN: begin
          if (drop || (tile_issue && tile_frame_end)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign start = (state == RELEASE) && !ack_seen && !drop;

  // the active set is stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (rst) begin
      src_base    <= '0;
      hdr_base    <= '0;
      pages_x     <= 8'd1;
      pages_y     <= 8'd1;
      rotation    <= '0;
      mirror      <= 1'b0;
      outstanding <= 6'd1;
      qos_normal  <= '0;
      qos_urgent  <= '0;
      qos_lines   <= '0;
      cache       <= '0;
      prot        <= '0;
    end else if ((state == REQUEST) && ack_seen) begin
      src_base    <= act_src_base[39:11];
      hdr_base    <= act_hdr_base[39:4];
      pages_x     <= act_pages_x;
      pages_y     <= act_pages_y;
      rotation    <= act_rotation;
      mirror      <= act_mirror;
      outstanding <= act_outstanding;
      qos_normal  <= act_qos_normal;
      qos_urgent  <= act_qos_urgent;
      qos_lines   <= act_qos_lines;
      cache       <= act_arcache;
      prot        <= act_arprot;
    end
  end

  assign columns = rotation[0];
  assign forward = (rotation == 2'd0 || rotation == 2'd3) ^ mirror;

  // band admission against the release count
  assign admit_margin = released - {admit_band, 2'b00} + 8'd7;
  assign admit_ok     = !admit_margin[7];
  assign admit_first  = (state == IDLE) && !drop && admit_ok;

  assign admit_band_next = (rst || drop) ? '0 : admit_band + 6'(admit_first || admit_walk);

  always_ff @(posedge clk) begin
    admit_band <= admit_band_next;
  end

  assign lines_ahead_next = {admit_band_next, 2'b00} - released_next;

  // walkers
  dtl_fetch_pages u_pages (
    .clk        (clk),
    .rst        (rst),
    .clear      (drop),
    .start      (start),
    .pages_x    (pages_x),
    .pages_y    (pages_y),
    .rotation   (rotation),
    .mirror     (mirror),
    .admit_ok   (admit_ok),
    .admit_take (admit_walk),
    .page_valid (page_valid),
    .page_index (page_index),
    .page_sub   (page_sub),
    .page_first (page_first),
    .page_last  (page_last),
    .page_ready (header_issue)
  );

  dtl_fetch_headers u_headers (
    .clk          (clk),
    .rst          (rst),
    .clear        (drop),
    .columns      (columns),
    .push         (header_issue),
    .push_index   (page_index),
    .push_sub     (page_sub),
    .push_first   (page_first),
    .push_last    (page_last),
    .space        (header_space),
    .fill         (header_fill),
    .fill_data    (held_data),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .head_sub     (head_sub),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_nibbles (head_nibbles),
    .pop          (head_pop)
  );

  dtl_fetch_tiles u_tiles (
    .clk                (clk),
    .rst                (rst),
    .clear              (drop),
    .columns            (columns),
    .forward            (forward),
    .head_valid         (head_valid),
    .head_index         (head_index),
    .head_sub           (head_sub),
    .head_first         (head_first),
    .head_last          (head_last),
    .head_nibbles       (head_nibbles),
    .head_pop           (head_pop),
    .tile_valid         (tile_valid),
    .tile_index         (tile_index),
    .tile_slot          (tile_slot),
    .tile_coded         (tile_coded),
    .tile_beats_minus_1 (tile_beats_minus_1),
    .tile_frame_start   (tile_frame_start),
    .tile_frame_end     (tile_frame_end),
    .tile_take          (tile_issue)
  );

  // issue, headers first
  assign can_issue    = (state == RUN) && !drop && (pending < outstanding)
                        && (3'(issue_valid) + queue_count < 3'd4);
  assign header_issue = can_issue && page_valid && header_space;
  assign tile_issue   = can_issue && tile_valid && (desc_count != 2'd2) && !header_issue;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      pending <= '0;
    end else begin
      pending <= pending + 6'(header_issue || tile_issue) - 6'(burst_end);
    end
  end

  assign accepted_kept  = accepted - 6'(burst_end);
  assign accepted_added = accepted_kept + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
    end else begin
      accepted <= ar_accept ? accepted_added : accepted_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= header_issue || tile_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue || tile_issue) begin
      issue_header <= header_issue;
      issue_index  <= header_issue ? page_index : tile_index;
      issue_slot   <= tile_slot;
      issue_len    <= header_issue ? 2'd0 : tile_beats_minus_1;
      issue_qos    <= {qos_lines, qos_urgent, qos_normal};
    end
  end

  // address stage
  assign header_line = hdr_base + {20'd0, issue_index};
  assign tile_page   = src_base + {13'd0, issue_index};
  assign issue_addr  = issue_header ? header_line : {tile_page, issue_slot, 2'd0};

  // request queue in front of the AR register
  // ARREADY comes late in the cycle, so it only selects between counts
  // prepared from registers
  assign queue_push   = issue_valid && !drop;
  assign queue_ready  = (queue_count != 3'd0) && !drop;
  assign ar_accept    = arvalid && arready;
  assign ar_load      = queue_ready && (!ar_raised || arready);
  assign count_kept   = queue_count + 3'(queue_push);
  assign count_loaded = count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(queue_push);
      queue_read  <= ar_load ? queue_read + 2'd1 : queue_read;
      queue_count <= ar_load ? count_loaded : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_addr[queue_write]  <= issue_addr;
      queue_len[queue_write]   <= issue_len;
      queue_qos[queue_write]   <= issue_qos;
      queue_cache[queue_write] <= cache;
      queue_prot[queue_write]  <= prot;
    end
  end

  // an ARVALID already raised is held through a flush until accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_raised <= 1'b0;
    end else if (ar_load) begin
      ar_raised <= 1'b1;
    end else if (arready) begin
      ar_raised <= 1'b0;
    end
  end

  assign arvalid = ar_raised && !rst;

  // Each read carries its own frame's QoS set, and its level is chosen as it
  // is raised, from the lines ahead of the reader at that time. The urgency
  // of each waiting read is registered from the next cycle's counts, so
  // ARREADY still selects only between registers.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (queue_push && (queue_write == 2'(entry))) begin
        queue_lines_next[entry] = issue_qos[11:8];
      end else begin
        queue_lines_next[entry] = queue_qos[entry][11:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      queue_urgent[entry] <= lines_ahead_next < {4'd0, queue_lines_next[entry]};
    end
  end

  assign ar_qos_set = queue_qos[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_line  <= '0;
      ar_len   <= '0;
      arqos    <= '0;
      arcache  <= '0;
      arprot   <= '0;
    end else if (ar_load) begin
      ar_line  <= queue_addr[queue_read];
      ar_len   <= queue_len[queue_read];
      arqos    <= queue_urgent[queue_read] ? ar_qos_set[7:4] : ar_qos_set[3:0];
      arcache  <= queue_cache[queue_read];
      arprot   <= queue_prot[queue_read];
    end
  end

  assign araddr = {ar_line, 4'd0};
  assign arlen  = {6'd0, ar_len};

  // burst kinds
  dtl_fetch_kinds #(.DEPTH(48)) u_kinds (
    .clk         (clk),
    .rst         (rst),
    .clear       (drop),
    .push        (header_issue || tile_issue),
    .push_header (header_issue),
    .pop         (burst_end),
    .head_header (held_header)
  );

  // read data stage
  // m_axi_rready drives only the port and the valid flop, the data flops
  // load on the same condition without the reset term
  assign held_leave = beat_held && (held_header || fifo_clear || beat_ready);
  assign held_load  = !beat_held || held_leave;
  assign rready     = !rst && held_load;
  assign burst_end  = held_leave && held_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_held <= 1'b0;
    end else if (rready) begin
      beat_held <= rvalid;
    end else if (held_leave) begin
      beat_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_data <= rdata;
      held_resp <= rresp;
      held_last <= rlast;
    end
  end

  assign beat_valid  = beat_held && !held_header;
  assign beat_data   = held_data;
  assign header_fill = held_leave && held_header && !drop;

  // one error event per burst
  always_ff @(posedge clk) begin
    if (rst) begin
      read_error  <= 1'b0;
      burst_error <= 1'b0;
    end else begin
      read_error <= held_leave && (held_resp != 2'd0) && !burst_error;
      if (held_leave) begin
        burst_error <= !held_last && (burst_error || (held_resp != 2'd0));
      end
    end
  end

  // descriptor output buffer
  assign desc_pop   = desc_valid && desc_ready;
  assign desc_valid = desc_count != 2'd0;
  assign desc_data  = desc_entry[0];

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_count + 2'(tile_issue) - 2'(desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      desc_entry[0] <= (desc_count == 2'd2) ? desc_entry[1] : {tile_frame_start, tile_coded, tile_beats_minus_1};
      if (desc_count == 2'd2) begin
        desc_entry[1] <= {tile_frame_start, tile_coded, tile_beats_minus_1};
      end
    end else if (tile_issue) begin
      if (desc_count == 2'd0) begin
        desc_entry[0] <= {tile_frame_start, tile_coded, tile_beats_minus_1};
      end else begin
        desc_entry[1] <= {tile_frame_start, tile_coded, tile_beats_minus_1};
      end
    end
  end

  // drained waits for eight cycles of every condition, so that the last write
  // pointer change has passed the core side's synchronizer before the core
  // sees drained, also at the 1.78 ns core clock
  assign drain_ready = flushing && (state == IDLE) && !cfg_req && (accepted == 6'd0) && !arvalid
                       && !beat_held && rdfifo_cleared && descfifo_cleared && (released == 8'd0);

  always_ff @(posedge clk) begin
    if (rst || !drain_ready) begin
      drain_hold <= '0;
    end else if (drain_hold != 3'd7) begin
      drain_hold <= drain_hold + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_drained <= 1'b0;
    end else begin
      fab_drained <= drain_ready && (drain_hold == 3'd7);
    end
  end

endmodule
