module tb_passthru_checker (
  input  logic         clk,
  output logic [575:0] wb_in,
  input  logic [575:0] wb_out
);
  timeunit 1ns;
  timeprecision 1ps;

  int unsigned seed = 7;
  int errors = 0;
  longint checked = 0;

  logic [575:0] sent [2];
  int           edges = 0;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  always @(posedge clk) begin
    if (edges >= 2) begin
      checked++;
      if (wb_out !== sent[1]) begin
        errors++;
        if (errors <= 10) begin
          int word;
          word = 0;
          while (word < 17 && wb_out[32*word +: 32] === sent[1][32*word +: 32]) word++;
          $display("BENCH FAIL %0.3f ns pass-through: bits %0d:%0d expected %h, seen %h", $realtime,
                   32 * word + 31, 32 * word, sent[1][32*word +: 32], wb_out[32*word +: 32]);
        end
      end
    end
    sent[1] = sent[0];
    sent[0] = wb_in;
    if (edges < 2) edges++;
  end

  // a fresh word every cycle, changed away from the sampling edge
  always @(negedge clk) begin
    logic [575:0] word;
    for (int i = 0; i < 18; i++) word[32*i +: 32] = next_random();
    wb_in <= word;
  end

  initial wb_in = '0;

endmodule
