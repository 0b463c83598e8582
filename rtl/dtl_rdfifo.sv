module dtl_rdfifo (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_clear,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic         wr_ready,
  output logic         wr_cleared,

  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_clear,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         rd_ready,
  output logic         rd_cleared
);

  logic [6:0]   wr_bin;
  logic [6:0]   wr_gray;
  logic [6:0]   wr_gray_next;
  logic [6:0]   rd_bin;
  logic [6:0]   rd_gray;
  logic [6:0]   rd_gray_at_wr;
  logic [6:0]   wr_gray_at_rd;
  logic         push;
  logic         space;
  logic         read;
  logic         empty;
  logic         ram_valid;
  logic         move;
  logic         pop;
  logic [1:0]   out_count;
  logic [127:0] out_data [2];
  logic [127:0] ram_data;

  // write side
  assign push = wr_valid && wr_ready;

  dtl_gray_pointer #(.WIDTH(7)) u_wr_pointer (
    .clk       (wr_clk),
    .rst       (wr_rst),
    .clear     (wr_clear),
    .inc       (push),
    .bin       (wr_bin),
    .gray      (wr_gray),
    .gray_next (wr_gray_next)
  );

  dtl_sync #(.WIDTH(7)) u_rd_to_wr (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // full is registered from the next write pointer, so it can only be late
  // in showing free space, never in showing a full memory
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      space <= 1'b0;
    end else begin
      space <= wr_gray_next != {~rd_gray_at_wr[6:5], rd_gray_at_wr[4:0]};
    end
  end

  assign wr_ready   = space && !wr_clear;
  assign wr_cleared = (wr_bin == 7'd0) && (rd_gray_at_wr == 7'd0);

  dtl_fifo_ram u_ram (
    .wclk  (wr_clk),
    .wen   (push),
    .waddr (wr_bin[5:0]),
    .wdata (wr_data),
    .rclk  (rd_clk),
    .ren   (read),
    .raddr (rd_bin[5:0]),
    .rdata (ram_data)
  );

  // read side
  dtl_sync #(.WIDTH(7)) u_wr_to_rd (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  assign empty = rd_gray == wr_gray_at_rd;

  // the memory output is one stage and a two-entry buffer follows it, and
  // both advance on registered counts, so rd_ready reaches no memory pin
  assign move = ram_valid && (out_count != 2'd2);
  assign read = !empty && !rd_clear && (!ram_valid || move);
  assign pop  = rd_valid && rd_ready;

  dtl_gray_pointer #(.WIDTH(7)) u_rd_pointer (
    .clk       (rd_clk),
    .rst       (rd_rst),
    .clear     (rd_clear),
    .inc       (read),
    .bin       (rd_bin),
    .gray      (rd_gray),
    .gray_next ()
  );

  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_clear) begin
      ram_valid <= 1'b0;
    end else if (read) begin
      ram_valid <= 1'b1;
    end else if (move) begin
      ram_valid <= 1'b0;
    end
  end

  // output buffer
  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_clear) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_count + 2'(move) - 2'(pop);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      out_data[0] <= (out_count == 2'd2) ? out_data[1] : ram_data;
      if (out_count == 2'd2) begin
        out_data[1] <= ram_data;
      end
    end else if (move) begin
      if (out_count == 2'd0) begin
        out_data[0] <= ram_data;
      end else begin
        out_data[1] <= ram_data;
      end
    end
  end

  assign rd_valid   = out_count != 2'd0;
  assign rd_data    = out_data[0];
  assign rd_cleared = (rd_bin == 7'd0) && (wr_gray_at_rd == 7'd0);

endmodule
