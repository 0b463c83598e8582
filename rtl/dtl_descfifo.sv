module dtl_descfifo (
  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       wr_clear,
  input  logic       wr_valid,
  input  logic [3:0] wr_data,
  output logic       wr_ready,
  output logic       wr_cleared,

  input  logic       rd_clk,
  input  logic       rd_rst,
  input  logic       rd_clear,
  output logic       rd_valid,
  output logic [3:0] rd_data,
  input  logic       rd_ready,
  output logic       rd_cleared
);

  logic [6:0] wr_bin;
  logic [6:0] wr_gray;
  logic [6:0] wr_gray_next;
  logic [6:0] rd_bin;
  logic [6:0] rd_gray;
  logic [6:0] rd_gray_at_wr;
  logic [6:0] wr_gray_at_rd;
  logic [3:0] memory [64];
  logic       push;
  logic       space;
  logic       read;
  logic       empty;
  logic       pop;
  logic [1:0] out_count;
  logic [3:0] out_data [2];
  logic [3:0] read_data;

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

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      space <= 1'b0;
    end else begin
      space <= wr_gray_next != {~rd_gray_at_wr[6:5], rd_gray_at_wr[4:0]};
    end
  end

  assign wr_ready   = space && !wr_clear;
  assign wr_cleared = (wr_bin == 7'd0) && (rd_gray_at_wr == 7'd0);

  always_ff @(posedge wr_clk) begin
    if (push) begin
      memory[wr_bin[5:0]] <= wr_data;
    end
  end

  // read side
  dtl_sync #(.WIDTH(7)) u_wr_to_rd (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  assign empty     = rd_gray == wr_gray_at_rd;
  assign read      = !empty && !rd_clear && (out_count != 2'd2);
  assign read_data = memory[rd_bin[5:0]];
  assign pop       = rd_valid && rd_ready;

  dtl_gray_pointer #(.WIDTH(7)) u_rd_pointer (
    .clk       (rd_clk),
    .rst       (rd_rst),
    .clear     (rd_clear),
    .inc       (read),
    .bin       (rd_bin),
    .gray      (rd_gray),
    .gray_next ()
  );

  // output buffer
  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_clear) begin
      out_count <= 2'd0;
    end else begin
      out_count <= out_count + 2'(read) - 2'(pop);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      out_data[0] <= (out_count == 2'd2) ? out_data[1] : read_data;
      if (out_count == 2'd2) begin
        out_data[1] <= read_data;
      end
    end else if (read) begin
      if (out_count == 2'd0) begin
        out_data[0] <= read_data;
      end else begin
        out_data[1] <= read_data;
      end
    end
  end

  assign rd_valid   = out_count != 2'd0;
  assign rd_data    = out_data[0];
  assign rd_cleared = (rd_bin == 7'd0) && (wr_gray_at_rd == 7'd0);

endmodule
