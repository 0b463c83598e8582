module dtl_fetch_kinds #(
  parameter int DEPTH = 48
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic push,
  input  logic push_header,
  input  logic pop,
  output logic head_header
);

  // a shift register keeps the head in a flop, because the head kind
  // drives m_axi_rready through one gate
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]       header;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] slot;
  logic [DEPTH-1:0]       shifted;

  assign slot    = pop ? count - COUNT_WIDTH'(1) : count;
  assign shifted = pop ? {1'b0, header[DEPTH-1:1]} : header;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      header <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        header[i] <= (push && (slot == COUNT_WIDTH'(i))) ? push_header : shifted[i];
      end
    end
  end

  assign head_header = header[0];

endmodule
