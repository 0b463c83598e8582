module dtl_fetch_tiles (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        columns,
  input  logic        forward,

  input  logic        head_valid,
  input  logic [15:0] head_index,
  input  logic [2:0]  head_sub,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [31:0] head_nibbles,
  output logic        head_pop,

  output logic        tile_valid,
  output logic [15:0] tile_index,
  output logic [4:0]  tile_slot,
  output logic        tile_coded,
  output logic [1:0]  tile_beats_minus_1,
  output logic        tile_frame_start,
  output logic        tile_frame_end,
  input  logic        tile_take
);

  logic [2:0]  sub;
  logic        first;
  logic        last;
  logic [31:0] nibbles;
  logic [2:0]  step;
  logic        step_last;
  logic [2:0]  along;
  logic [2:0]  x;
  logic [1:0]  y;
  logic [3:0]  nibble;

  // page in progress
  assign step_last = columns ? (step[1:0] == 2'd3) : (step == 3'd7);
  assign head_pop  = head_valid && (!tile_valid || (tile_take && step_last));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tile_valid <= 1'b0;
      step       <= '0;
    end else if (head_pop) begin
      tile_valid <= 1'b1;
      step       <= '0;
    end else if (tile_take) begin
      tile_valid <= !step_last;
      step       <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      tile_index <= head_index;
      sub        <= head_sub;
      first      <= head_first;
      last       <= head_last;
      nibbles    <= head_nibbles;
    end
  end

  // tile position inside the page
  always_comb begin
    if (forward) begin
      along = step;
    end else if (columns) begin
      along = {1'b0, ~step[1:0]};
    end else begin
      along = ~step;
    end
  end

  assign x         = columns ? sub : along;
  assign y         = columns ? along[1:0] : sub[1:0];
  assign tile_slot = {x[2], y[1], x[1], y[0], x[0]};
  assign nibble    = nibbles[4*along +: 4];

  // raw tiles are always four beats
  assign tile_coded         = nibble[3];
  assign tile_beats_minus_1 = nibble[3] ? nibble[1:0] : 2'd3;
  assign tile_frame_start   = first && (step == 3'd0);
  assign tile_frame_end     = last && step_last;

endmodule
