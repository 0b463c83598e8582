module dtl_fetch_pages (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        start,
  input  logic [7:0]  pages_x,
  input  logic [7:0]  pages_y,
  input  logic [1:0]  rotation,
  input  logic        mirror,
  input  logic        admit_ok,
  output logic        admit_take,
  output logic        page_valid,
  output logic [15:0] page_index,
  output logic [2:0]  page_sub,
  output logic        page_first,
  output logic        page_last,
  input  logic        page_ready
);

  logic        columns;
  logic        forward;
  logic        band_up;
  logic [7:0]  along_last;
  logic [10:0] across_last;
  logic [7:0]  along_start;
  logic [7:0]  along_end;
  logic [10:0] across_end;
  logic        active;
  logic        admitted;
  logic        first;
  logic [7:0]  along;
  logic [10:0] across;
  logic        along_done;
  logic        across_done;
  logic        emit;
  logic        settled;
  logic [7:0]  page_x;
  logic [7:0]  page_y;
  logic [2:0]  sub;

  // frame geometry, taken once at the start of a frame
  assign along_last  = rotation[0] ? pages_y - 8'd1 : pages_x - 8'd1;
  assign across_last = rotation[0] ? {pages_x, 3'b000} - 11'd1 : {1'b0, pages_y, 2'b00} - 11'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      columns     <= 1'b0;
      forward     <= 1'b1;
      band_up     <= 1'b1;
      along_start <= '0;
      along_end   <= '0;
      across_end  <= '0;
    end else if (start) begin
      columns     <= rotation[0];
      forward     <= (rotation == 2'd0 || rotation == 2'd3) ^ mirror;
      band_up     <= !rotation[1];
      along_start <= ((rotation == 2'd0 || rotation == 2'd3) ^ mirror) ? 8'd0 : along_last;
      along_end   <= ((rotation == 2'd0 || rotation == 2'd3) ^ mirror) ? along_last : 8'd0;
      across_end  <= rotation[1] ? 11'd0 : across_last;
    end
  end

  // band and page position
  assign emit       = active && admitted && settled && !page_valid;
  assign admit_take = active && !admitted && admit_ok;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      active   <= 1'b0;
      admitted <= 1'b0;
      first    <= 1'b0;
      along    <= '0;
      across   <= '0;
    end else if (start) begin
      active   <= 1'b1;
      admitted <= 1'b1;
      first    <= 1'b1;
      along    <= ((rotation == 2'd0 || rotation == 2'd3) ^ mirror) ? 8'd0 : along_last;
      across   <= rotation[1] ? across_last : 11'd0;
    end else if (emit) begin
      first <= 1'b0;
      if (!along_done) begin
        along <= forward ? along + 8'd1 : along - 8'd1;
      end else begin
        along    <= along_start;
        across   <= band_up ? across + 11'd1 : across - 11'd1;
        admitted <= 1'b0;
        active   <= !across_done;
      end
    end else if (admit_take) begin
      admitted <= 1'b1;
    end
  end

  // the position is decoded in the cycle after it moves, which keeps the
  // compares and the multiplier apart, and an emit waits for the decode
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      settled <= 1'b0;
    end else begin
      settled <= !(start || emit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      along_done  <= 1'b0;
      across_done <= 1'b0;
      page_x      <= '0;
      page_y      <= '0;
      sub         <= '0;
    end else begin
      along_done  <= along == along_end;
      across_done <= across == across_end;
      page_x      <= columns ? across[10:3] : along;
      page_y      <= columns ? along : across[9:2];
      sub         <= columns ? across[2:0] : {1'b0, across[1:0]};
    end
  end

  // page record
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      page_valid <= 1'b0;
    end else if (emit) begin
      page_valid <= 1'b1;
    end else if (page_ready) begin
      page_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      page_index <= page_y * pages_x + {8'd0, page_x};
      page_sub   <= sub;
      page_first <= first;
      page_last  <= along_done && across_done;
    end
  end

endmodule
