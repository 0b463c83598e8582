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

  // width check
  if (DECODE_PIXELS != 2 && DECODE_PIXELS != 4) begin : g_width_check
    $error("DECODE_PIXELS must be 2 or 4, not %0d", DECODE_PIXELS);
  end

  // clocks and resets
  logic fab_clk_root;
  logic core_clk;
  logic cfg_clk;
  logic pix_clk_root;
  logic fab_rst;
  logic core_rst;
  logic pix_rst;

  // fetch to the crossing FIFOs
  logic                        fetch_beat_valid;
  logic [127:0]                fetch_beat_data;
  logic                        fetch_beat_ready;
  logic                        fetch_desc_valid;
  logic [3:0]                  fetch_desc_data;
  logic                        fetch_desc_ready;
  logic                        rdfifo_clear;
  logic                        rdfifo_cleared;
  logic                        descfifo_clear;
  logic                        descfifo_cleared;

  // crossing FIFOs to the decoder
  logic                        beat_valid;
  logic [127:0]                beat_data;
  logic                        beat_ready;
  logic                        desc_valid;
  logic [3:0]                  desc_data;
  logic                        desc_ready;
  logic                        rdfifo_rd_cleared;
  logic                        descfifo_rd_cleared;

  // decoder to gather
  logic                        px_valid;
  logic [32*DECODE_PIXELS-1:0] px_data;
  logic                        px_last;
  logic                        px_frame_start;
  logic                        px_ready;

  // gather to banks and reader
  logic                        bank_wr_valid;
  logic [2:0]                  bank_wr_bank;
  logic [7:0]                  bank_wr_addr;
  logic [255:0]                bank_wr_data;
  logic                        bank_wr_ready;
  logic                        band_valid;
  logic                        band_frame_start;
  logic [7:0]                  band_words;
  logic                        band_ready;

  // reader and banks
  logic                        bank_rd_valid;
  logic [2:0]                  bank_rd_bank;
  logic [7:0]                  bank_rd_addr;
  logic                        shift_valid;
  logic [2:0]                  shift_bank;
  logic [59:0]                 spine;
  logic                        entry_valid;
  logic [61:0]                 entry_data;
  logic                        entry_ready;
  logic [7:0]                  release_gray;
  logic                        pixfifo_wr_cleared;

  // configuration
  logic                        cfg_req;
  logic                        cfg_ack;
  logic [1:0]                  commit_count;
  logic [39:0]                 act_src_base;
  logic [39:0]                 act_hdr_base;
  logic [7:0]                  act_pages_x;
  logic [7:0]                  act_pages_y;
  logic [1:0]                  act_rotation;
  logic                        act_mirror;
  logic [5:0]                  act_outstanding;
  logic [3:0]                  act_qos_normal;
  logic [3:0]                  act_qos_urgent;
  logic [3:0]                  act_qos_lines;
  logic [3:0]                  act_arcache;
  logic [2:0]                  act_arprot;

  // flush and status
  logic                        flush_req;
  logic                        core_flush;
  logic                        fab_notice;
  logic                        fab_drained;
  logic                        pix_notice;
  logic                        pix_drained;
  logic                        read_error;
  logic                        read_error_toggle;
  logic                        read_error_ack;
  logic                        underflow;
  logic                        underflow_toggle;
  logic                        underflow_ack;

  dtl_clkgen u_clkgen (
    .fab_clk      (fab_clk),
    .core_a_clk   (core_a_clk),
    .core_b_clk   (core_b_clk),
    .pix_clk      (pix_clk),
    .scan_clk     (scan_clk),
    .core_clk_sel (core_clk_sel),
    .fab_rst_n    (fab_rst_n),
    .core_rst_n   (core_rst_n),
    .pix_rst_n    (pix_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .fab_clk_root (fab_clk_root),
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .pix_clk_root (pix_clk_root),
    .cfg_clk_out  (cfg_clk_out),
    .fab_rst      (fab_rst),
    .core_rst     (core_rst),
    .pix_rst      (pix_rst)
  );

  // fab domain
  dtl_fetch u_fetch (
    .clk               (fab_clk_root),
    .rst               (fab_rst),
    .araddr            (m_axi_araddr),
    .arlen             (m_axi_arlen),
    .arcache           (m_axi_arcache),
    .arprot            (m_axi_arprot),
    .arqos             (m_axi_arqos),
    .arvalid           (m_axi_arvalid),
    .arready           (m_axi_arready),
    .rdata             (m_axi_rdata),
    .rresp             (m_axi_rresp),
    .rlast             (m_axi_rlast),
    .rvalid            (m_axi_rvalid),
    .rready            (m_axi_rready),
    .beat_valid        (fetch_beat_valid),
    .beat_data         (fetch_beat_data),
    .beat_ready        (fetch_beat_ready),
    .desc_valid        (fetch_desc_valid),
    .desc_data         (fetch_desc_data),
    .desc_ready        (fetch_desc_ready),
    .rdfifo_clear      (rdfifo_clear),
    .rdfifo_cleared    (rdfifo_cleared),
    .descfifo_clear    (descfifo_clear),
    .descfifo_cleared  (descfifo_cleared),
    .release_gray      (release_gray),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .act_src_base      (act_src_base),
    .act_hdr_base      (act_hdr_base),
    .act_pages_x       (act_pages_x),
    .act_pages_y       (act_pages_y),
    .act_rotation      (act_rotation),
    .act_mirror        (act_mirror),
    .act_outstanding   (act_outstanding),
    .act_qos_normal    (act_qos_normal),
    .act_qos_urgent    (act_qos_urgent),
    .act_qos_lines     (act_qos_lines),
    .act_arcache       (act_arcache),
    .act_arprot        (act_arprot),
    .flush_req         (flush_req),
    .fab_notice        (fab_notice),
    .fab_drained       (fab_drained),
    .read_error        (read_error)
  );

  dtl_event_send u_read_error_send (
    .clk      (fab_clk_root),
    .rst      (fab_rst),
    .event_in (read_error),
    .ack      (read_error_ack),
    .toggle   (read_error_toggle)
  );

  dtl_passthru u_passthru (
    .clk    (fab_clk_root),
    .wb_in  (wb_in),
    .wb_out (wb_out)
  );

  // fab to core crossings
  dtl_rdfifo u_rdfifo (
    .wr_clk     (fab_clk_root),
    .wr_rst     (fab_rst),
    .wr_clear   (rdfifo_clear),
    .wr_valid   (fetch_beat_valid),
    .wr_data    (fetch_beat_data),
    .wr_ready   (fetch_beat_ready),
    .wr_cleared (rdfifo_cleared),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_clear   (core_flush),
    .rd_valid   (beat_valid),
    .rd_data    (beat_data),
    .rd_ready   (beat_ready),
    .rd_cleared (rdfifo_rd_cleared)
  );

  dtl_descfifo u_descfifo (
    .wr_clk     (fab_clk_root),
    .wr_rst     (fab_rst),
    .wr_clear   (descfifo_clear),
    .wr_valid   (fetch_desc_valid),
    .wr_data    (fetch_desc_data),
    .wr_ready   (fetch_desc_ready),
    .wr_cleared (descfifo_cleared),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_clear   (core_flush),
    .rd_valid   (desc_valid),
    .rd_data    (desc_data),
    .rd_ready   (desc_ready),
    .rd_cleared (descfifo_rd_cleared)
  );

  // core domain
  dtl_decode #(
    .DECODE_PIXELS (DECODE_PIXELS)
  ) u_decode (
    .clk            (core_clk),
    .rst            (core_rst),
    .flush          (core_flush),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ready     (beat_ready),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_last        (px_last),
    .px_frame_start (px_frame_start),
    .px_ready       (px_ready)
  );

  dtl_gather #(
    .DECODE_PIXELS (DECODE_PIXELS)
  ) u_gather (
    .clk              (core_clk),
    .rst              (core_rst),
    // the gather leaves its flush with the request, not with core_flush, so
    // that its frame queue counts a commit made while the other units finish
    // the release handshake
    .flush            (flush_req),
    .px_valid         (px_valid),
    .px_data          (px_data),
    .px_last          (px_last),
    .px_frame_start   (px_frame_start),
    .px_ready         (px_ready),
    .commit_count     (commit_count),
    .act_rotation     (act_rotation),
    .act_mirror       (act_mirror),
    .act_pages_x      (act_pages_x),
    .act_pages_y      (act_pages_y),
    .wr_valid         (bank_wr_valid),
    .wr_bank          (bank_wr_bank),
    .wr_addr          (bank_wr_addr),
    .wr_data          (bank_wr_data),
    .wr_ready         (bank_wr_ready),
    .band_valid       (band_valid),
    .band_frame_start (band_frame_start),
    .band_words       (band_words),
    .band_ready       (band_ready)
  );

  dtl_banks u_banks (
    .clk         (core_clk),
    .rst         (core_rst),
    .flush       (core_flush),
    .wr_valid    (bank_wr_valid),
    .wr_bank     (bank_wr_bank),
    .wr_addr     (bank_wr_addr),
    .wr_data     (bank_wr_data),
    .wr_ready    (bank_wr_ready),
    .rd_valid    (bank_rd_valid),
    .rd_bank     (bank_rd_bank),
    .rd_addr     (bank_rd_addr),
    .shift_valid (shift_valid),
    .shift_bank  (shift_bank),
    .spine       (spine)
  );

  dtl_scanout u_scanout (
    .clk              (core_clk),
    .rst              (core_rst),
    .flush            (core_flush),
    .band_valid       (band_valid),
    .band_frame_start (band_frame_start),
    .band_words       (band_words),
    .band_ready       (band_ready),
    .rd_valid         (bank_rd_valid),
    .rd_bank          (bank_rd_bank),
    .rd_addr          (bank_rd_addr),
    .shift_valid      (shift_valid),
    .shift_bank       (shift_bank),
    .spine            (spine),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_ready      (entry_ready),
    .release_gray     (release_gray)
  );

  dtl_flush u_flush (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .fab_notice          (fab_notice),
    .fab_drained         (fab_drained),
    .pix_notice          (pix_notice),
    .pix_drained         (pix_drained),
    .rdfifo_rd_cleared   (rdfifo_rd_cleared),
    .descfifo_rd_cleared (descfifo_rd_cleared),
    .pixfifo_wr_cleared  (pixfifo_wr_cleared),
    .flush_req           (flush_req),
    .core_flush          (core_flush)
  );

  // core to pix crossing and pixel output
  dtl_pixfifo u_pixfifo (
    .wr_clk           (core_clk),
    .wr_rst           (core_rst),
    .wr_clear         (core_flush),
    .wr_valid         (entry_valid),
    .wr_data          (entry_data),
    .wr_ready         (entry_ready),
    .wr_cleared       (pixfifo_wr_cleared),
    .rd_clk           (pix_clk_root),
    .rd_rst           (pix_rst),
    .flush_req        (flush_req),
    .pix_notice       (pix_notice),
    .pix_drained      (pix_drained),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_sof          (pix_sof),
    .pix_eol          (pix_eol),
    .pix_ready        (pix_ready),
    .underflow        (underflow)
  );

  dtl_event_send u_underflow_send (
    .clk      (pix_clk_root),
    .rst      (pix_rst),
    .event_in (underflow),
    .ack      (underflow_ack),
    .toggle   (underflow_toggle)
  );

  // cfg domain
  dtl_regs u_regs (
    .clk               (cfg_clk),
    .rst               (core_rst),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .commit_count      (commit_count),
    .act_src_base      (act_src_base),
    .act_hdr_base      (act_hdr_base),
    .act_pages_x       (act_pages_x),
    .act_pages_y       (act_pages_y),
    .act_rotation      (act_rotation),
    .act_mirror        (act_mirror),
    .act_outstanding   (act_outstanding),
    .act_qos_normal    (act_qos_normal),
    .act_qos_urgent    (act_qos_urgent),
    .act_qos_lines     (act_qos_lines),
    .act_arcache       (act_arcache),
    .act_arprot        (act_arprot),
    .underflow_toggle  (underflow_toggle),
    .read_error_toggle (read_error_toggle),
    .underflow_ack     (underflow_ack),
    .read_error_ack    (read_error_ack),
    .flushing          (flush_req)
  );

  // chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
