module dtl_gather #(
  parameter int DECODE_PIXELS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         flush,

  input  logic                         px_valid,
  input  logic [32*DECODE_PIXELS-1:0]  px_data,
  input  logic                         px_last,
  input  logic                         px_frame_start,
  output logic                         px_ready,

  input  logic [1:0]                   commit_count,
  input  logic [1:0]                   act_rotation,
  input  logic                         act_mirror,
  input  logic [7:0]                   act_pages_x,
  input  logic [7:0]                   act_pages_y,

  output logic                         wr_valid,
  output logic [2:0]                   wr_bank,
  output logic [7:0]                   wr_addr,
  output logic [255:0]                 wr_data,
  input  logic                         wr_ready,

  output logic                         band_valid,
  output logic                         band_frame_start,
  output logic [7:0]                   band_words,
  input  logic                         band_ready
);

  localparam int GROUPS     = 16 / DECODE_PIXELS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS  = $clog2(DECODE_PIXELS);
  localparam int MAX_WORDS  = 180;

  if (DECODE_PIXELS != 2 && DECODE_PIXELS != 4) begin : g_width_check
    $error("dtl_gather: DECODE_PIXELS must be 2 or 4");
  end

  logic clear;

  assign clear = rst || flush;

  // frame queue
  logic [1:0] queue_count;
  logic [2:0] queue_used;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [1:0] queue_rotation [4];
  logic       queue_mirror [4];
  logic [9:0] queue_last_word [4];
  logic [7:0] queue_line_words [4];
  logic       queue_push;
  logic       queue_pop;
  logic [9:0] act_words;

  assign act_words = act_rotation[0] ? {1'b0, act_pages_y, 1'b0} : {act_pages_x, 2'b00};
  assign queue_push = (commit_count != queue_count) && (queue_used != 3'd4);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_rotation[queue_tail] <= act_rotation;
      queue_mirror[queue_tail] <= act_mirror;
      queue_last_word[queue_tail] <= act_words - 10'd1;
      queue_line_words[queue_tail] <= (act_words > 10'(MAX_WORDS)) ? 8'(MAX_WORDS) : act_words[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_count <= commit_count;
      queue_used <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_push) begin
        queue_count <= queue_count + 2'd1;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_used <= queue_used + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  // input stage
  logic                        stage_valid;
  logic [32*DECODE_PIXELS-1:0] stage_data;
  logic [GROUP_BITS-1:0]       stage_group;
  logic                        stage_last;
  logic                        stage_frame_start;
  logic                        stage_move;
  logic [GROUP_BITS-1:0]       input_group;
  logic                        tile_start;
  logic                        frame_hold;
  logic                        px_take;

  assign tile_start = (input_group == '0);
  assign frame_hold = px_frame_start && tile_start && (queue_used == '0);
  assign px_ready = !clear && (!stage_valid || stage_move) && !frame_hold;
  assign px_take = px_valid && px_ready;
  assign queue_pop = px_take && px_frame_start && tile_start;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
      input_group <= '0;
    end else begin
      if (px_take) begin
        stage_valid <= 1'b1;
        input_group <= px_last ? '0 : input_group + 1'b1;
      end else if (stage_move) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (px_take) begin
      stage_data <= px_data;
      stage_group <= input_group;
      stage_last <= px_last;
      stage_frame_start <= px_frame_start && tile_start;
    end
  end

  // frame settings in use
  logic [1:0] frame_rotation;
  logic       frame_mirror;
  logic [9:0] frame_last_word;
  logic [7:0] frame_line_words;

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_rotation <= '0;
      frame_mirror <= 1'b0;
      frame_last_word <= '0;
      frame_line_words <= '0;
    end else if (queue_pop) begin
      frame_rotation <= queue_rotation[queue_head];
      frame_mirror <= queue_mirror[queue_head];
      frame_last_word <= queue_last_word[queue_head];
      frame_line_words <= queue_line_words[queue_head];
    end
  end

  // source group and lane of each output position
  logic [GROUP_BITS-1:0] source_group [4][4];
  logic [LANE_BITS-1:0]  source_lane [4][4];

  always_comb begin
    for (int oy = 0; oy < 4; oy++) begin
      for (int ox = 0; ox < 4; ox++) begin
        logic [1:0] ux;
        logic [1:0] uy;
        logic [1:0] sx;
        logic [1:0] sy;
        ux = frame_mirror ? 2'(3 - ox) : 2'(ox);
        uy = 2'(oy);
        case (frame_rotation)
          2'd0: begin
            sx = ux;
            sy = uy;
          end
          2'd1: begin
            sx = uy;
            sy = ~ux;
          end
          2'd2: begin
            sx = ~ux;
            sy = ~uy;
          end
          default: begin
            sx = ~uy;
            sy = ux;
          end
        endcase
        if (DECODE_PIXELS == 4) begin
          source_group[oy][ox] = GROUP_BITS'(sy);
          source_lane[oy][ox] = LANE_BITS'(sx);
        end else begin
          source_group[oy][ox] = GROUP_BITS'({sy, sx[1]});
          source_lane[oy][ox] = LANE_BITS'(sx[0]);
        end
      end
    end
  end

  // pair stores, written in output orientation
  logic [31:0] pair_store [2][2][4][4];
  logic        fill_select;
  logic        fill_half;
  logic [1:0]  store_full;

  assign stage_move = stage_valid && !store_full[fill_select];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        for (int oy = 0; oy < 4; oy++) begin
          for (int ox = 0; ox < 4; ox++) begin
            if (stage_move && fill_select == b[0] && fill_half == h[0] && stage_group == source_group[oy][ox]) begin
              pair_store[b][h][oy][ox] <= stage_data[32*source_lane[oy][ox] +: 32];
            end
          end
        end
      end
    end
  end

  // pair and band position
  logic [9:0] fill_word;
  logic [3:0] fill_slot;
  logic       fill_frame_start;
  logic       pair_done;
  logic       band_done;
  logic [9:0] tag_word [2];
  logic [3:0] tag_slot [2];
  logic       tag_band_end [2];
  logic       tag_frame_start [2];
  logic [7:0] tag_words [2];

  assign pair_done = stage_move && stage_last && fill_half;
  assign band_done = (fill_word == frame_last_word);

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_select <= 1'b0;
      fill_half <= 1'b0;
      fill_word <= '0;
      fill_slot <= '0;
      fill_frame_start <= 1'b0;
    end else if (stage_move) begin
      if (stage_frame_start) begin
        fill_frame_start <= 1'b1;
      end
      if (stage_last) begin
        fill_half <= !fill_half;
      end
      if (pair_done) begin
        fill_select <= !fill_select;
        if (band_done) begin
          fill_word <= '0;
          fill_slot <= (fill_slot >= 4'd7) ? fill_slot - 4'd7 : fill_slot + 4'd4;
          fill_frame_start <= 1'b0;
        end else begin
          fill_word <= fill_word + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      tag_word[fill_select] <= fill_word;
      tag_slot[fill_select] <= fill_slot;
      tag_band_end[fill_select] <= band_done;
      tag_frame_start[fill_select] <= fill_frame_start;
      tag_words[fill_select] <= frame_line_words;
    end
  end

  // drain into the write register
  logic       drain_select;
  logic [1:0] drain_row;
  logic       out_full;
  logic       out_band_end;
  logic       out_frame_start;
  logic [7:0] out_words;
  logic       out_accept;
  logic       out_load;
  logic [3:0] row_slot;

  assign wr_valid = out_full && !(out_band_end && band_valid);
  assign out_accept = wr_valid && wr_ready;
  assign out_load = store_full[drain_select] && (!out_full || out_accept);
  assign row_slot = (tag_slot[drain_select] + 4'(drain_row) >= 4'd11) ? tag_slot[drain_select] + 4'(drain_row) - 4'd11 : tag_slot[drain_select] + 4'(drain_row);

  always_ff @(posedge clk) begin
    if (clear) begin
      store_full <= '0;
    end else begin
      if (pair_done) begin
        store_full[fill_select] <= 1'b1;
      end
      if (out_load && drain_row == 2'd3) begin
        store_full[drain_select] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      drain_select <= 1'b0;
      drain_row <= '0;
      out_full <= 1'b0;
    end else begin
      if (out_load) begin
        drain_row <= drain_row + 2'd1;
        if (drain_row == 2'd3) begin
          drain_select <= !drain_select;
        end
      end
      if (out_load) begin
        out_full <= 1'b1;
      end else if (out_accept) begin
        out_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int k = 0; k < 4; k++) begin
        wr_data[32*k +: 32] <= pair_store[drain_select][0][drain_row][k];
        wr_data[32*(k+4) +: 32] <= pair_store[drain_select][1][drain_row][k];
      end
      wr_bank <= tag_word[drain_select][2:0];
      wr_addr <= 8'(23 * row_slot) + 8'(tag_word[drain_select][9:3]);
      out_band_end <= tag_band_end[drain_select] && (drain_row == 2'd3);
      out_frame_start <= tag_frame_start[drain_select];
      out_words <= tag_words[drain_select];
    end
  end

  // band record
  always_ff @(posedge clk) begin
    if (clear) begin
      band_valid <= 1'b0;
      band_frame_start <= 1'b0;
      band_words <= '0;
    end else if (out_accept && out_band_end) begin
      band_valid <= 1'b1;
      band_frame_start <= out_frame_start;
      band_words <= out_words;
    end else if (band_ready) begin
      band_valid <= 1'b0;
    end
  end

endmodule
