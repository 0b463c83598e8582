module dtl_banks (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         wr_valid,
  input  logic [2:0]   wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic         wr_ready,

  input  logic         rd_valid,
  input  logic [2:0]   rd_bank,
  input  logic [7:0]   rd_addr,
  input  logic         shift_valid,
  input  logic [2:0]   shift_bank,
  output logic [59:0]  spine
);

  logic [255:0] bank_rdata [8];
  logic [239:0] word_register [8];
  logic [7:0]   load_pending;

  // a read takes its bank this cycle, so a write to the same bank waits
  assign wr_ready = !rst && !flush && !(rd_valid && rd_bank == wr_bank);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic read_hit;
    logic write_hit;

    assign read_hit = rd_valid && rd_bank == 3'(b);
    assign write_hit = wr_valid && wr_ready && wr_bank == 3'(b);

    dtl_bank_ram u_ram (
      .clk   (clk),
      .ce    (read_hit || write_hit),
      .we    (!read_hit),
      .addr  (read_hit ? rd_addr : wr_addr),
      .wdata (wr_data),
      .rdata (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        load_pending[b] <= 1'b0;
      end else begin
        load_pending[b] <= read_hit;
      end
    end

    // word register, alpha dropped
    always_ff @(posedge clk) begin
      if (load_pending[b]) begin
        for (int k = 0; k < 8; k++) begin
          word_register[b][30*k +: 30] <= bank_rdata[b][32*k +: 30];
        end
      end else if (shift_valid && shift_bank == 3'(b)) begin
        word_register[b] <= {60'd0, word_register[b][239:60]};
      end
    end
  end

  assign spine = word_register[shift_bank][59:0];

endmodule
