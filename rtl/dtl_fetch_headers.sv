module dtl_fetch_headers (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         columns,

  input  logic         push,
  input  logic [15:0]  push_index,
  input  logic [2:0]   push_sub,
  input  logic         push_first,
  input  logic         push_last,
  output logic         space,

  input  logic         fill,
  input  logic [127:0] fill_data,

  output logic         head_valid,
  output logic [15:0]  head_index,
  output logic [2:0]   head_sub,
  output logic         head_first,
  output logic         head_last,
  output logic [31:0]  head_nibbles,
  input  logic         pop
);

  logic [15:0] index   [8];
  logic [2:0]  sub     [8];
  logic        first   [8];
  logic        last    [8];
  logic [31:0] nibbles [8];
  logic [2:0]  write_pointer;
  logic [2:0]  fill_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  used;
  logic [3:0]  filled;
  logic [2:0]  fill_sub;
  logic [31:0] kept;

  // occupancy
  // a page leaves at pop, because the tile walker keeps its own copy of the
  // record from then on, so all eight entries serve pages ahead of it
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      fill_pointer  <= '0;
      read_pointer  <= '0;
      used          <= '0;
      filled        <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      fill_pointer  <= fill_pointer + 3'(fill);
      read_pointer  <= read_pointer + 3'(pop);
      used          <= used + 4'(push) - 4'(pop);
      filled        <= filled + 4'(fill) - 4'(pop);
    end
  end

  assign space      = used != 4'd8;
  assign head_valid = filled != 4'd0;

  // page record at header issue
  always_ff @(posedge clk) begin
    if (push) begin
      index[write_pointer] <= push_index;
      sub[write_pointer]   <= push_sub;
      first[write_pointer] <= push_first;
      last[write_pointer]  <= push_last;
    end
  end

  // slot s holds tile column {s[4], s[2], s[0]} and row {s[3], s[1]}, and the
  // band keeps eight nibbles of one row or four of one column, in tile order
  assign fill_sub = sub[fill_pointer];

  always_comb begin
    kept = '0;
    for (int position = 0; position < 8; position++) begin
      logic [2:0] x;
      logic [1:0] y;
      logic [4:0] slot;
      if (columns) begin
        x = fill_sub;
        y = position[1:0];
      end else begin
        x = position[2:0];
        y = fill_sub[1:0];
      end
      slot = {x[2], y[1], x[1], y[0], x[0]};
      if (!columns || position < 4) begin
        kept[4*position +: 4] = fill_data[4*slot +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      nibbles[fill_pointer] <= kept;
    end
  end

  assign head_index   = index[read_pointer];
  assign head_sub     = sub[read_pointer];
  assign head_first   = first[read_pointer];
  assign head_last    = last[read_pointer];
  assign head_nibbles = nibbles[read_pointer];

endmodule
