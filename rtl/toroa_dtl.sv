module toroa_dtl #(
  parameter int DECODE_PIXELS = 4
) (
  // clocks
  input  logic         fab_clk,
  input  logic         core_a_clk,
  input  logic         core_b_clk,
  input  logic         pix_clk,
  input  logic         scan_clk,
  output logic         cfg_clk_out,

  // clock select and resets
  input  logic         core_clk_sel,
  input  logic         fab_rst_n,
  input  logic         core_rst_n,
  input  logic         pix_rst_n,

  // AXI4 read master
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-Lite registers
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // pixel output
  output logic [59:0]  pix_data,
  output logic         pix_valid,
  output logic         pix_sof,
  output logic         pix_eol,
  input  logic         pix_ready,

  // pass-through bus
  input  logic [575:0] wb_in,
  output logic [575:0] wb_out,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
