`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int CYCLES = 3 * LONGEST_CHAIN + 64;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic stream [CHAINS][CYCLES];
  int   errors [CHAINS];
  int   unknown [CHAINS];
  int   checked [CHAINS];

  // The tester drives every clock pin with the shift clock, holds the
  // resets released and every functional input low.
  toroa_dtl dut (
    .fab_clk        (scan_clk),
    .core_a_clk     (scan_clk),
    .core_b_clk     (scan_clk),
    .pix_clk        (scan_clk),
    .scan_clk       (scan_clk),
    .cfg_clk_out    (),
    .core_clk_sel   (1'b0),
    .fab_rst_n      (1'b1),
    .core_rst_n     (1'b1),
    .pix_rst_n      (1'b1),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arqos    (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .pix_data       (),
    .pix_valid      (),
    .pix_sof        (),
    .pix_eol        (),
    .pix_ready      (1'b0),
    .wb_in          ('0),
    .wb_out         (),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // patterns: alternating, pairs, then random
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < LONGEST_CHAIN) begin
          stream[chain][cycle] = cycle[0] ^ chain[0];
        end else if (cycle < 2 * LONGEST_CHAIN) begin
          stream[chain][cycle] = cycle[1];
        end else begin
          stream[chain][cycle] = $urandom_range(1);
        end
      end
      errors[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
    end
  end

  // Inputs change at the falling edge and outputs are read just before the
  // rising edge, as a tester strobes them.
  initial begin
    #(PERIOD / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle + 1 - CHAIN_LENGTH[chain];
        if (source >= 0) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (stream[chain][source] ^ CHAIN_INVERT[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d read %b, expected %b", chain, cycle, scan_out[chain],
                       stream[chain][source] ^ CHAIN_INVERT[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end
    finish_run();
  end

  task automatic finish_run();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain], unknown[chain]);
      if (errors[chain] != 0 || unknown[chain] != 0 || checked[chain] < 2 * LONGEST_CHAIN) begin
        failed++;
      end
    end
    $display("FIGURE scan_chains_failed %0d", failed);
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  endtask

endmodule
