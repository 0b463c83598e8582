module dtl_fifo_ram (
  input  logic         wclk,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [127:0] rdata
);

  // two 64-bit register files side by side give one 128-bit entry
  for (genvar half = 0; half < 2; half++) begin : g_half
    fakeregfile_64x64 u_ram (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata[64*half +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (rdata[64*half +: 64])
    );
  end

endmodule
