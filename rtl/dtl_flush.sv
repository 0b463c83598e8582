module dtl_flush (
  input  logic clk,
  input  logic rst,
  input  logic fab_notice,
  input  logic fab_drained,
  input  logic pix_notice,
  input  logic pix_drained,
  input  logic rdfifo_rd_cleared,
  input  logic descfifo_rd_cleared,
  input  logic pixfifo_wr_cleared,
  output logic flush_req,
  output logic core_flush
);

  // state: run (0, 0), flush (1, 1), release (0, 1) in {flush_req, core_flush}
  logic [3:0] far_seen;
  logic       fab_notice_seen;
  logic       fab_drained_seen;
  logic       pix_notice_seen;
  logic       pix_drained_seen;
  logic       notice;
  logic       drained;
  logic       undrained;
  logic       cleared;

  dtl_sync #(
    .WIDTH (4)
  ) u_far_sync (
    .clk (clk),
    .d   ({fab_notice, fab_drained, pix_notice, pix_drained}),
    .q   (far_seen)
  );

  assign fab_notice_seen  = far_seen[3];
  assign fab_drained_seen = far_seen[2];
  assign pix_notice_seen  = far_seen[1];
  assign pix_drained_seen = far_seen[0];

  assign notice    = fab_notice_seen | pix_notice_seen;
  assign drained   = fab_drained_seen & pix_drained_seen;
  assign undrained = ~fab_drained_seen & ~pix_drained_seen;
  assign cleared   = rdfifo_rd_cleared & descfifo_rd_cleared & pixfifo_wr_cleared;

  // the release condition must hold for four cycles, so that no pointer
  // change is still inside a synchronizer when the FIFO sides restart
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge clk) begin
    if (rst || !(flush_req && drained && !notice && cleared)) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = (settle == 2'd3);

  // Release waits for both drained levels to fall before a new flush can
  // start, so a drained level seen in the flush state always answers the
  // current request and never a stale one.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_req  <= 1'b1;
      core_flush <= 1'b1;
    end else if (flush_req) begin
      if (settled && drained && !notice && cleared) begin
        flush_req <= 1'b0;
      end
    end else if (core_flush) begin
      if (undrained) begin
        core_flush <= 1'b0;
      end
    end else if (notice) begin
      flush_req  <= 1'b1;
      core_flush <= 1'b1;
    end
  end

endmodule
