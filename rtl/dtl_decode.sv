module dtl_decode #(
  parameter int DECODE_PIXELS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         flush,

  input  logic                         desc_valid,
  input  logic [3:0]                   desc_data,
  output logic                         desc_ready,

  input  logic                         beat_valid,
  input  logic [127:0]                 beat_data,
  output logic                         beat_ready,

  output logic                         px_valid,
  output logic [32*DECODE_PIXELS-1:0]  px_data,
  output logic                         px_last,
  output logic                         px_frame_start,
  input  logic                         px_ready
);

  localparam int GROUPS      = 16 / DECODE_PIXELS;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int WINDOW      = 32 * DECODE_PIXELS;
  localparam int OFFSET_BITS = $clog2(WINDOW);

  // only widths that divide a tile keep the pointer loop inside one tile
  if (DECODE_PIXELS != 2 && DECODE_PIXELS != 4) begin : g_width_check
    $error("dtl_decode: DECODE_PIXELS is %0d, only 2 and 4 are supported", DECODE_PIXELS);
  end

  logic hold;
  logic go;
  logic skid_valid;

  // the stages stall only on a full skid register, so px_ready reaches no upstream ready
  assign hold = rst || flush;
  assign go   = !skid_valid;

  // descriptor register
  logic       next_valid;
  logic       next_frame_start;
  logic       next_coded;
  logic [1:0] next_last_beat;

  // load stage
  logic         load_active;
  logic         load_full;
  logic [1:0]   load_count;
  logic         load_frame_start;
  logic         load_coded;
  logic [1:0]   load_last_beat;
  logic [511:0] load_tile;

  // drain stage
  logic                  drain_valid;
  logic [GROUP_BITS-1:0] drain_group;
  logic [8:0]            drain_pointer;
  logic                  drain_frame_start;
  logic [511:0]          drain_tile;
  logic [3:0][3:0]       drain_width;
  logic [31:0]           drain_minimum;
  logic [5:0]            drain_sum;
  logic [7:0]            drain_step;

  logic drain_last;
  logic drain_advance;
  logic drain_take;
  logic load_start;
  logic desc_take;
  logic beat_take;
  logic [1:0] load_slot;

  assign drain_last    = drain_group == GROUP_BITS'(GROUPS - 1);
  assign drain_advance = drain_valid && go;
  assign drain_take    = load_full && (!drain_valid || (drain_last && go));
  assign load_start    = next_valid && (!load_active || drain_take);

  assign desc_ready = !hold && (!next_valid || load_start);
  assign beat_ready = !hold && ((load_active && !load_full) || load_start);
  assign desc_take  = desc_valid && desc_ready;
  assign beat_take  = beat_valid && beat_ready;
  assign load_slot  = load_start ? 2'd0 : load_count;

  always_ff @(posedge clk) begin
    if (hold) begin
      next_valid       <= 1'b0;
      next_frame_start <= 1'b0;
      next_coded       <= 1'b0;
      next_last_beat   <= 2'd0;
    end else if (desc_take) begin
      next_valid       <= 1'b1;
      next_frame_start <= desc_data[3];
      next_coded       <= desc_data[2];
      // raw tiles are always four beats
      next_last_beat   <= desc_data[2] ? desc_data[1:0] : 2'd3;
    end else if (load_start) begin
      next_valid <= 1'b0;
    end
  end

  // beat collection
  always_ff @(posedge clk) begin
    if (hold) begin
      load_active      <= 1'b0;
      load_full        <= 1'b0;
      load_count       <= 2'd0;
      load_frame_start <= 1'b0;
      load_coded       <= 1'b0;
      load_last_beat   <= 2'd0;
    end else if (load_start) begin
      load_active      <= 1'b1;
      load_full        <= beat_take && next_last_beat == 2'd0;
      load_count       <= beat_take ? 2'd1 : 2'd0;
      load_frame_start <= next_frame_start;
      load_coded       <= next_coded;
      load_last_beat   <= next_last_beat;
    end else if (drain_take) begin
      load_active <= 1'b0;
      load_full   <= 1'b0;
    end else if (beat_take) begin
      load_full  <= load_count == load_last_beat;
      load_count <= load_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (beat_take && load_slot == 2'(slot)) begin
        load_tile[128*slot +: 128] <= beat_data;
      end
    end
  end

  // header of the loaded tile
  logic [3:0][3:0] load_width;
  logic [31:0]     load_minimum;
  logic [5:0]      load_sum;

  always_comb begin
    if (load_coded) begin
      load_width[0] = load_tile[35:32];
      load_width[1] = load_tile[39:36];
      load_width[2] = load_tile[43:40];
      load_width[3] = {2'b00, load_tile[45:44]};
      load_minimum  = load_tile[31:0];
    end else begin
      load_width[0] = 4'd10;
      load_width[1] = 4'd10;
      load_width[2] = 4'd10;
      load_width[3] = 4'd2;
      load_minimum  = 32'd0;
    end
  end

  assign load_sum = 6'(load_width[0]) + 6'(load_width[1]) + 6'(load_width[2]) + 6'(load_width[3]);

  // residual pointer loop
  always_ff @(posedge clk) begin
    if (hold) begin
      drain_valid       <= 1'b0;
      drain_group       <= '0;
      drain_pointer     <= 9'd0;
      drain_frame_start <= 1'b0;
    end else if (drain_take) begin
      drain_valid       <= 1'b1;
      drain_group       <= '0;
      drain_pointer     <= load_coded ? 9'd48 : 9'd0;
      drain_frame_start <= load_frame_start;
    end else if (drain_advance) begin
      drain_valid   <= !drain_last;
      drain_group   <= drain_group + 1'b1;
      drain_pointer <= drain_pointer + 9'(drain_step);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      drain_tile    <= load_tile;
      drain_width   <= load_width;
      drain_minimum <= load_minimum;
      drain_sum     <= load_sum;
      drain_step    <= 8'(load_sum) * 8'(DECODE_PIXELS);
    end
  end

  // coarse shift and field offsets
  logic                                        window_valid;
  logic                                        window_last;
  logic                                        window_frame_start;
  logic [WINDOW-1:0]                           window_data;
  logic [DECODE_PIXELS-1:0][3:0][OFFSET_BITS-1:0] window_offset;
  logic [3:0][9:0]                             window_mask;
  logic [31:0]                                 window_minimum;

  logic [WINDOW-1:0]                           drain_window;
  logic [3:0][7:0]                             drain_start;
  logic [DECODE_PIXELS-1:0][3:0][OFFSET_BITS-1:0] drain_offset;
  logic [3:0][9:0]                             drain_mask;

  assign drain_window = WINDOW'(drain_tile >> drain_pointer);

  always_comb begin
    drain_start[0] = 8'd0;
    drain_start[1] = 8'(drain_width[0]);
    drain_start[2] = 8'(drain_width[0]) + 8'(drain_width[1]);
    drain_start[3] = 8'(drain_width[0]) + 8'(drain_width[1]) + 8'(drain_width[2]);
    for (int pixel = 0; pixel < DECODE_PIXELS; pixel++) begin
      for (int channel = 0; channel < 4; channel++) begin
        drain_offset[pixel][channel] = OFFSET_BITS'(8'(pixel) * 8'(drain_sum) + drain_start[channel]);
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (drain_width[channel] >= 4'd10) begin
        drain_mask[channel] = 10'h3ff;
      end else begin
        drain_mask[channel] = (10'd1 << drain_width[channel]) - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      window_valid       <= 1'b0;
      window_last        <= 1'b0;
      window_frame_start <= 1'b0;
    end else if (go) begin
      window_valid       <= drain_valid;
      window_last        <= drain_last;
      window_frame_start <= drain_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_advance) begin
      window_data    <= drain_window;
      window_offset  <= drain_offset;
      window_mask    <= drain_mask;
      window_minimum <= drain_minimum;
    end
  end

  // field extraction
  logic [WINDOW-1:0] result_data;

  for (genvar pixel = 0; pixel < DECODE_PIXELS; pixel++) begin : g_pixel
    logic [3:0][OFFSET_BITS-1:0] offset;

    // red of the first pixel always starts the window
    assign offset[0]   = pixel == 0 ? '0 : window_offset[pixel][0];
    assign offset[3:1] = window_offset[pixel][3:1];

    dtl_decode_pixel #(
      .WINDOW      (WINDOW),
      .OFFSET_BITS (OFFSET_BITS)
    ) u_pixel (
      .window  (window_data),
      .offset  (offset),
      .mask    (window_mask),
      .minimum (window_minimum),
      .pixel   (result_data[32*pixel +: 32])
    );
  end

  // output register and skid
  logic              result_valid;
  logic              out_valid;
  logic              out_free;
  logic              skid_last;
  logic              skid_frame_start;
  logic [WINDOW-1:0] skid_data;

  assign result_valid = window_valid && go;
  assign out_free     = !out_valid || px_ready;

  always_ff @(posedge clk) begin
    if (hold) begin
      out_valid        <= 1'b0;
      px_last          <= 1'b0;
      px_frame_start   <= 1'b0;
      skid_valid       <= 1'b0;
      skid_last        <= 1'b0;
      skid_frame_start <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid      <= 1'b1;
        px_last        <= skid_last;
        px_frame_start <= skid_frame_start;
        skid_valid     <= 1'b0;
      end else begin
        out_valid      <= result_valid;
        px_last        <= window_last;
        px_frame_start <= window_frame_start;
      end
    end else if (result_valid) begin
      skid_valid       <= 1'b1;
      skid_last        <= window_last;
      skid_frame_start <= window_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      px_data <= skid_valid ? skid_data : result_data;
    end
    if (!out_free && result_valid) begin
      skid_data <= result_data;
    end
  end

  assign px_valid = out_valid && !hold;

endmodule
