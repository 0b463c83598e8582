module dtl_pixfifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_clear,
  input  logic        wr_valid,
  input  logic [61:0] wr_data,
  output logic        wr_ready,
  output logic        wr_cleared,

  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        flush_req,
  output logic        pix_notice,
  output logic        pix_drained,
  output logic [59:0] pix_data,
  output logic        pix_valid,
  output logic        pix_sof,
  output logic        pix_eol,
  input  logic        pix_ready,
  output logic        underflow
);

  logic [61:0] storage [16];
  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_synced;
  logic [4:0]  write_gray_synced;

  // write side
  logic       full;
  logic       write_take;
  logic [4:0] write_next;

  dtl_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = (write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]});
  assign wr_ready = !wr_rst && !wr_clear && !full;
  assign write_take = wr_valid && wr_ready;
  assign write_next = write_bin + 5'd1;
  assign wr_cleared = (write_gray == '0) && (read_gray_synced == '0);

  always_ff @(posedge wr_clk) begin
    if (wr_rst || wr_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_take) begin
      storage[write_bin[3:0]] <= wr_data;
    end
  end

  // read side
  logic       flush_seen;
  logic       empty;
  logic       read_take;
  logic       output_free;
  logic [4:0] read_next;

  // one stage more than the flush request, so that the pointer's jump at a
  // core reset is never seen before the request that announces it
  dtl_sync #(.WIDTH(5), .STAGES(3)) u_write_pointer_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  dtl_sync #(.WIDTH(1)) u_flush_sync (
    .clk (rd_clk),
    .d   (flush_req),
    .q   (flush_seen)
  );

  assign empty = (read_gray == write_gray_synced);
  assign output_free = !pix_valid || pix_ready;
  // After its own reset the read side waits for the flush request, since the
  // write pointer that it compares with may still be the old frame's.
  assign read_take = !flush_seen && !pix_notice && !empty && output_free;
  assign read_next = read_bin + 5'd1;

  // a flush lets an offered transfer complete before the read side is cleared
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (flush_seen) begin
      if (output_free) begin
        read_bin <= '0;
        read_gray <= '0;
      end
    end else if (read_take) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      pix_valid <= 1'b0;
    end else if (read_take) begin
      pix_valid <= 1'b1;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_take) begin
      {pix_eol, pix_sof, pix_data} <= storage[read_bin[3:0]];
    end
  end

  // flush status
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      pix_notice <= 1'b1;
      pix_drained <= 1'b0;
    end else begin
      if (flush_seen) begin
        pix_notice <= 1'b0;
      end
      pix_drained <= flush_seen && !pix_valid && (read_gray == '0) && (write_gray_synced == '0);
    end
  end

  // underflow, reported once per gap inside a line
  logic in_line;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      in_line <= 1'b0;
      underflow <= 1'b0;
    end else begin
      underflow <= 1'b0;
      if (flush_seen) begin
        in_line <= 1'b0;
      end else if (pix_valid && pix_ready) begin
        in_line <= !pix_eol;
      end else if (pix_ready && !pix_valid && in_line) begin
        in_line <= 1'b0;
        underflow <= 1'b1;
      end
    end
  end

endmodule
