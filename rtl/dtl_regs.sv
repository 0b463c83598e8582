module dtl_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [1:0]  commit_count,
  output logic [39:0] act_src_base,
  output logic [39:0] act_hdr_base,
  output logic [7:0]  act_pages_x,
  output logic [7:0]  act_pages_y,
  output logic [1:0]  act_rotation,
  output logic        act_mirror,
  output logic [5:0]  act_outstanding,
  output logic [3:0]  act_qos_normal,
  output logic [3:0]  act_qos_urgent,
  output logic [3:0]  act_qos_lines,
  output logic [3:0]  act_arcache,
  output logic [2:0]  act_arprot,

  input  logic        underflow_toggle,
  input  logic        read_error_toggle,
  output logic        underflow_ack,
  output logic        read_error_ack,
  input  logic        flushing
);

  typedef struct packed {
    logic [20:0] src_lo;
    logic [7:0]  src_hi;
    logic [27:0] hdr_lo;
    logic [7:0]  hdr_hi;
    logic [7:0]  pages_x;
    logic [7:0]  pages_y;
    logic [1:0]  rotation;
    logic        mirror;
    logic [5:0]  outstanding;
    logic [3:0]  qos_normal;
    logic [3:0]  qos_urgent;
    logic [3:0]  qos_lines;
    logic [3:0]  arcache;
    logic [2:0]  arprot;
  } config_set_t;

  localparam logic [31:0] ID_VALUE = 32'h5444_0001;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h004;
  localparam logic [9:0] ADDR_SRC_BASE_LO = 10'h008;
  localparam logic [9:0] ADDR_SRC_BASE_HI = 10'h009;
  localparam logic [9:0] ADDR_HDR_BASE_LO = 10'h00a;
  localparam logic [9:0] ADDR_HDR_BASE_HI = 10'h00b;
  localparam logic [9:0] ADDR_SIZE        = 10'h00c;
  localparam logic [9:0] ADDR_MODE        = 10'h00d;
  localparam logic [9:0] ADDR_FETCH       = 10'h00e;

  localparam config_set_t SET_RESET = '{
    src_lo:      '0,
    src_hi:      '0,
    hdr_lo:      '0,
    hdr_hi:      '0,
    pages_x:     8'd1,
    pages_y:     8'd1,
    rotation:    '0,
    mirror:      1'b0,
    outstanding: 6'd48,
    qos_normal:  '0,
    qos_urgent:  '0,
    qos_lines:   4'd4,
    arcache:     4'd3,
    arprot:      '0
  };

  // byte lanes of a write
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    for (int i = 0; i < 4; i++) begin
      merge[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  function automatic config_set_t normalize(input config_set_t raw);
    normalize = raw;
    if (raw.pages_x == 8'd0) begin
      normalize.pages_x = 8'd1;
    end
    if (raw.pages_y == 8'd0) begin
      normalize.pages_y = 8'd1;
    end
    if (raw.outstanding == 6'd0) begin
      normalize.outstanding = 6'd1;
    end else if (raw.outstanding > 6'd48) begin
      normalize.outstanding = 6'd48;
    end
  endfunction

  logic        enable;
  logic [2:0]  irq_enable;
  logic [2:0]  events;
  logic [15:0] frame_count;
  config_set_t shadow;
  config_set_t pending;
  config_set_t active;
  logic        pending_valid;
  logic        active_valid;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        write_now;
  logic        update;
  logic [2:0]  event_clear;

  logic [31:0] view_ctrl;
  logic [31:0] view_status;
  logic [31:0] view_irq_enable;
  logic [31:0] view_frame_count;
  logic [31:0] view_src_lo;
  logic [31:0] view_src_hi;
  logic [31:0] view_hdr_lo;
  logic [31:0] view_hdr_hi;
  logic [31:0] view_size;
  logic [31:0] view_mode;
  logic [31:0] view_fetch;
  logic [31:0] read_value;
  logic [31:0] write_value;

  logic        req_seen;
  logic        commit;
  logic [1:0]  toggle_seen;
  logic [1:0]  toggle_last;
  logic [2:0]  event_set;
  logic [2:0]  events_next;
  logic [2:0]  irq_enable_next;

  // register views
  assign view_ctrl        = {31'd0, enable};
  assign view_status      = {21'd0, events, 5'd0, flushing, active_valid, pending_valid};
  assign view_irq_enable  = {21'd0, irq_enable, 8'd0};
  assign view_frame_count = {16'd0, frame_count};
  assign view_src_lo      = {shadow.src_lo, 11'd0};
  assign view_src_hi      = {24'd0, shadow.src_hi};
  assign view_hdr_lo      = {shadow.hdr_lo, 4'd0};
  assign view_hdr_hi      = {24'd0, shadow.hdr_hi};
  assign view_size        = {8'd0, shadow.pages_y, 8'd0, shadow.pages_x};
  assign view_mode        = {27'd0, shadow.mirror, 2'd0, shadow.rotation};
  assign view_fetch       = {5'd0, shadow.arprot, shadow.arcache, shadow.qos_lines,
                             shadow.qos_urgent, shadow.qos_normal, 2'd0, shadow.outstanding};

  // read channel
  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = view_ctrl;
      ADDR_STATUS:      read_value = view_status;
      ADDR_IRQ_ENABLE:  read_value = view_irq_enable;
      ADDR_FRAME_COUNT: read_value = view_frame_count;
      ADDR_SRC_BASE_LO: read_value = view_src_lo;
      ADDR_SRC_BASE_HI: read_value = view_src_hi;
      ADDR_HDR_BASE_LO: read_value = view_hdr_lo;
      ADDR_HDR_BASE_HI: read_value = view_hdr_hi;
      ADDR_SIZE:        read_value = view_size;
      ADDR_MODE:        read_value = view_mode;
      ADDR_FETCH:       read_value = view_fetch;
      default:          read_value = 32'd0;
    endcase
  end

  // The ready outputs are flops, because the port budget leaves no room for
  // logic after the pin or the core reset. Each one is low in the first cycle
  // after reset.
  assign s_axil_rresp = 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid  <= 1'b1;
      s_axil_arready <= 1'b0;
    end else if (s_axil_rready || !s_axil_rvalid) begin
      s_axil_rvalid  <= 1'b0;
      s_axil_arready <= 1'b1;
    end
  end

  // rdata is qualified by rvalid
  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rdata <= read_value;
    end
  end

  // write channels
  assign s_axil_bresp   = 2'b00;
  assign write_now      = aw_held & w_held & (~s_axil_bvalid | s_axil_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held        <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (write_now || !aw_held) begin
        aw_held        <= 1'b0;
        s_axil_awready <= 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held        <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (write_now || !w_held) begin
        w_held        <= 1'b0;
        s_axil_wready <= 1'b1;
      end
      if (write_now) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // address and data are qualified by aw_held and w_held
  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      w_data   <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
  end

  // register writes
  always_comb begin
    case (aw_word)
      ADDR_CTRL:        write_value = merge(view_ctrl, w_data, w_strobe);
      ADDR_IRQ_ENABLE:  write_value = merge(view_irq_enable, w_data, w_strobe);
      ADDR_SRC_BASE_LO: write_value = merge(view_src_lo, w_data, w_strobe);
      ADDR_SRC_BASE_HI: write_value = merge(view_src_hi, w_data, w_strobe);
      ADDR_HDR_BASE_LO: write_value = merge(view_hdr_lo, w_data, w_strobe);
      ADDR_HDR_BASE_HI: write_value = merge(view_hdr_hi, w_data, w_strobe);
      ADDR_SIZE:        write_value = merge(view_size, w_data, w_strobe);
      ADDR_MODE:        write_value = merge(view_mode, w_data, w_strobe);
      ADDR_FETCH:       write_value = merge(view_fetch, w_data, w_strobe);
      default:          write_value = w_data;
    endcase
  end

  assign irq_enable_next = (write_now && aw_word == ADDR_IRQ_ENABLE) ? write_value[10:8] : irq_enable;

  assign update      = write_now && aw_word == ADDR_CTRL && w_strobe[0] && w_data[1];
  assign event_clear = (write_now && aw_word == ADDR_STATUS && w_strobe[1]) ? w_data[10:8] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable     <= 1'b0;
      irq_enable <= 3'd0;
      shadow     <= SET_RESET;
    end else if (write_now) begin
      case (aw_word)
        ADDR_CTRL: begin
          enable <= write_value[0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= write_value[10:8];
        end
        ADDR_SRC_BASE_LO: begin
          shadow.src_lo <= write_value[31:11];
        end
        ADDR_SRC_BASE_HI: begin
          shadow.src_hi <= write_value[7:0];
        end
        ADDR_HDR_BASE_LO: begin
          shadow.hdr_lo <= write_value[31:4];
        end
        ADDR_HDR_BASE_HI: begin
          shadow.hdr_hi <= write_value[7:0];
        end
        ADDR_SIZE: begin
          shadow.pages_x <= write_value[7:0];
          shadow.pages_y <= write_value[23:16];
        end
        ADDR_MODE: begin
          shadow.rotation <= write_value[1:0];
          shadow.mirror   <= write_value[4];
        end
        ADDR_FETCH: begin
          shadow.outstanding <= write_value[5:0];
          shadow.qos_normal  <= write_value[11:8];
          shadow.qos_urgent  <= write_value[15:12];
          shadow.qos_lines   <= write_value[19:16];
          shadow.arcache     <= write_value[23:20];
          shadow.arprot      <= write_value[26:24];
        end
        default: begin
        end
      endcase
    end
  end

  // configuration request from the walker
  logic flush_answer;

  dtl_sync u_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_seen)
  );

  // a request left open by a flush is answered without a commit, so the
  // walker can drain even when the registers hold no set after a core reset
  assign commit = req_seen & ~cfg_ack & ~flushing & enable & (pending_valid | active_valid);
  assign flush_answer = req_seen & ~cfg_ack & flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (commit || flush_answer) begin
      cfg_ack <= 1'b1;
    end else if (!req_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  // pending and active sets
  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= SET_RESET;
      pending_valid <= 1'b0;
      active        <= SET_RESET;
      active_valid  <= 1'b0;
      commit_count  <= 2'd0;
      frame_count   <= 16'd0;
    end else begin
      if (commit) begin
        commit_count <= commit_count + 2'd1;
        frame_count  <= frame_count + 16'd1;
        if (pending_valid) begin
          active        <= pending;
          active_valid  <= 1'b1;
          pending_valid <= 1'b0;
        end
      end
      if (update) begin
        pending       <= normalize(shadow);
        pending_valid <= 1'b1;
      end
    end
  end

  assign act_src_base    = {active.src_hi, active.src_lo, 11'd0};
  assign act_hdr_base    = {active.hdr_hi, active.hdr_lo, 4'd0};
  assign act_pages_x     = active.pages_x;
  assign act_pages_y     = active.pages_y;
  assign act_rotation    = active.rotation;
  assign act_mirror      = active.mirror;
  assign act_outstanding = active.outstanding;
  assign act_qos_normal  = active.qos_normal;
  assign act_qos_urgent  = active.qos_urgent;
  assign act_qos_lines   = active.qos_lines;
  assign act_arcache     = active.arcache;
  assign act_arprot      = active.arprot;

  // status events from the fab and pix domains
  dtl_sync #(
    .WIDTH  (2),
    .STAGES (3)
  ) u_toggle_sync (
    .clk (clk),
    .d   ({read_error_toggle, underflow_toggle}),
    .q   (toggle_seen)
  );

  // A fab or pix reset returns its toggle to zero and also starts a flush.
  // The third stage above lets flushing rise first, so edges seen while it is
  // high are dropped rather than reported. The registered toggles are the
  // senders' acknowledges.
  always_ff @(posedge clk) begin
    toggle_last <= toggle_seen;
  end

  assign read_error_ack = toggle_last[1];
  assign underflow_ack  = toggle_last[0];

  assign event_set = {commit, (toggle_seen ^ toggle_last) & {2{~flushing}}};

  assign events_next = (events & ~event_clear) | event_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 3'd0;
      irq    <= 1'b0;
    end else begin
      events <= events_next;
      irq    <= |(events_next & irq_enable_next);
    end
  end

endmodule
