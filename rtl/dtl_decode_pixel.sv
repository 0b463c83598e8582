module dtl_decode_pixel #(
  parameter int WINDOW      = 128,
  parameter int OFFSET_BITS = 7
) (
  input  logic [WINDOW-1:0]           window,
  input  logic [3:0][OFFSET_BITS-1:0] offset,
  input  logic [3:0][9:0]             mask,
  input  logic [31:0]                 minimum,
  output logic [31:0]                 pixel
);

  logic [3:0][9:0] field;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign field[channel] = 10'(window >> offset[channel]) & mask[channel];
  end

  // channel sums wrap, as the format defines
  assign pixel[9:0]   = minimum[9:0] + field[0];
  assign pixel[19:10] = minimum[19:10] + field[1];
  assign pixel[29:20] = minimum[29:20] + field[2];
  assign pixel[31:30] = minimum[31:30] + field[3][1:0];

endmodule
