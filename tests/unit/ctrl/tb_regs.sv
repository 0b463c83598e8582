`timescale 1ns/1ps

module tb_regs;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic [1:0]  commit_count;
  logic [39:0] act_src_base;
  logic [39:0] act_hdr_base;
  logic [7:0]  act_pages_x;
  logic [7:0]  act_pages_y;
  logic [1:0]  act_rotation;
  logic        act_mirror;
  logic [5:0]  act_outstanding;
  logic [3:0]  act_qos_normal;
  logic [3:0]  act_qos_urgent;
  logic [3:0]  act_qos_lines;
  logic [3:0]  act_arcache;
  logic [2:0]  act_arprot;
  logic        underflow_toggle;
  logic        read_error_toggle;
  logic        underflow_ack;
  logic        read_error_ack;
  logic        flushing = 1'b0;

  dtl_regs dut (.*);

  // cfg_clk at the PERF or LOW rate, held low while the core clock is off
  realtime cfg_half = 0.8889;
  bit      cfg_stopped = 1'b0;

  always begin
    #(cfg_half);
    if (clk || !cfg_stopped) begin
      clk = ~clk;
    end
  end

  // event sources in the fab and pix domains, one-cycle pulses sent to the
  // cfg domain as the block sends them
  logic    fab_clk = 1'b0;
  logic    pix_clk = 1'b0;
  realtime pix_half = 1.3889;
  logic    fab_rst = 1'b1;
  logic    pix_rst = 1'b1;
  logic    read_error_event = 1'b0;
  logic    underflow_event = 1'b0;

  initial begin
    #0.13;
    forever #0.5 fab_clk = ~fab_clk;
  end

  initial begin
    #0.29;
    forever #(pix_half) pix_clk = ~pix_clk;
  end

  initial begin
    repeat (4) @(posedge fab_clk);
    fab_rst <= 1'b0;
  end

  initial begin
    repeat (4) @(posedge pix_clk);
    pix_rst <= 1'b0;
  end

  dtl_event_send u_read_error_send (
    .clk      (fab_clk),
    .rst      (fab_rst),
    .event_in (read_error_event),
    .ack      (read_error_ack),
    .toggle   (read_error_toggle)
  );

  dtl_event_send u_underflow_send (
    .clk      (pix_clk),
    .rst      (pix_rst),
    .event_in (underflow_event),
    .ack      (underflow_ack),
    .toggle   (underflow_toggle)
  );

  int errors = 0;
  int seed = 1;
  int edge_count = 0;
  int write_edges[$];
  int commit_edges[$];
  int read_edges[$];
  logic bvalid_last = 1'b0;
  logic ack_last = 1'b0;

  // edge log from values sampled just before each edge
  always @(posedge clk) begin
    edge_count++;
    if (s_axil_bvalid && !bvalid_last) begin
      write_edges.push_back(edge_count - 1);
    end
    if (cfg_ack && !ack_last) begin
      commit_edges.push_back(edge_count - 1);
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_edges.push_back(edge_count);
    end
    bvalid_last = s_axil_bvalid;
    ack_last = cfg_ack;
  end

  // no port takes a transfer in reset
  logic rst_last = 1'b1;

  always @(posedge clk) begin
    if (rst && (s_axil_awready || s_axil_wready || s_axil_arready)
        || rst && rst_last && (s_axil_bvalid || s_axil_rvalid)) begin
      $error("AXI4-Lite handshake signal high in reset at %0t", $realtime);
      errors++;
    end
    rst_last = rst;
    if (s_axil_bvalid && s_axil_bresp != 2'b00 || s_axil_rvalid && s_axil_rresp != 2'b00) begin
      $error("response not OKAY");
      errors++;
    end
  end

  // held data under back-pressure
  logic [31:0] rdata_held;
  logic        r_waiting = 1'b0;

  always @(posedge clk) begin
    if (r_waiting && s_axil_rvalid && s_axil_rdata !== rdata_held) begin
      $error("rdata changed while RREADY was low");
      errors++;
    end
    r_waiting  = s_axil_rvalid && !s_axil_rready;
    rdata_held = s_axil_rdata;
  end

  // active set stable while acknowledged
  logic [127:0] act_bits;
  logic [127:0] act_held;
  logic         act_ack_last = 1'b0;

  assign act_bits = {act_src_base, act_hdr_base, act_pages_x, act_pages_y, act_rotation, act_mirror,
                     act_outstanding, act_qos_normal, act_qos_urgent, act_qos_lines, act_arcache, act_arprot};

  always @(posedge clk) begin
    if (act_ack_last && cfg_ack && act_bits !== act_held) begin
      $error("active set changed while acknowledged at %0t", $realtime);
      errors++;
    end
    act_held = act_bits;
    act_ack_last = cfg_ack;
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.2;
  endtask

  // order: 0 both together, 1 address first, 2 data first
  task automatic write_word(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hf, input int order = 0,
                            input int b_delay = 0);
    fork
      begin
        if (order == 2) step($urandom_range(1, 3));
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        do step(); while (!($past(s_axil_awready, 1, , @(posedge clk))));
        s_axil_awvalid = 1'b0;
      end
      begin
        if (order == 1) step($urandom_range(1, 3));
        s_axil_wdata  = data;
        s_axil_wstrb  = strobe;
        s_axil_wvalid = 1'b1;
        do step(); while (!($past(s_axil_wready, 1, , @(posedge clk))));
        s_axil_wvalid = 1'b0;
      end
    join
    while (!s_axil_bvalid) step();
    step(b_delay);
    s_axil_bready = 1'b1;
    step();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, input int r_delay = 0);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do step(); while (!($past(s_axil_arready, 1, , @(posedge clk))));
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid) begin
      $error("RVALID not one cycle after the AR handshake for 0x%03x", address);
      errors++;
    end
    while (!s_axil_rvalid) step();
    step(r_delay);
    data = s_axil_rdata;
    s_axil_rready = 1'b1;
    step();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    read_word(address, data, $urandom_range(0, 2));
    if (data !== value) begin
      $error("%s: 0x%03x read 0x%08x, expected 0x%08x", label, address, data, value);
      errors++;
    end
  endtask

  // fab side of the configuration handshake
  task automatic request_config(input int limit, output logic answered);
    cfg_req = 1'b1;
    answered = 1'b0;
    for (int i = 0; i < limit && !answered; i++) begin
      step();
      answered = cfg_ack;
    end
  endtask

  task automatic finish_request();
    cfg_req = 1'b0;
    while (cfg_ack) step();
  endtask

  // register model
  typedef struct {
    logic [31:0] src_lo;
    logic [31:0] src_hi;
    logic [31:0] hdr_lo;
    logic [31:0] hdr_hi;
    logic [31:0] size;
    logic [31:0] mode;
    logic [31:0] fetch;
  } shadow_t;

  localparam logic [31:0] MASK_SRC_LO = 32'hffff_f800;
  localparam logic [31:0] MASK_HI     = 32'h0000_00ff;
  localparam logic [31:0] MASK_HDR_LO = 32'hffff_fff0;
  localparam logic [31:0] MASK_SIZE   = 32'h00ff_00ff;
  localparam logic [31:0] MASK_MODE   = 32'h0000_0013;
  localparam logic [31:0] MASK_FETCH  = 32'h07ff_ff3f;

  function automatic shadow_t random_set();
    random_set.src_lo = $urandom() & MASK_SRC_LO;
    random_set.src_hi = $urandom() & MASK_HI;
    random_set.hdr_lo = $urandom() & MASK_HDR_LO;
    random_set.hdr_hi = $urandom() & MASK_HI;
    random_set.size   = $urandom() & MASK_SIZE;
    random_set.mode   = $urandom() & MASK_MODE;
    random_set.fetch  = $urandom() & MASK_FETCH;
  endfunction

  task automatic write_set(input shadow_t set);
    write_word(12'h020, set.src_lo, 4'hf, $urandom_range(0, 2));
    write_word(12'h024, set.src_hi, 4'hf, $urandom_range(0, 2));
    write_word(12'h028, set.hdr_lo, 4'hf, $urandom_range(0, 2));
    write_word(12'h02c, set.hdr_hi, 4'hf, $urandom_range(0, 2));
    write_word(12'h030, set.size, 4'hf, $urandom_range(0, 2));
    write_word(12'h034, set.mode, 4'hf, $urandom_range(0, 2));
    write_word(12'h038, set.fetch, 4'hf, $urandom_range(0, 2));
  endtask

  task automatic expect_active(input shadow_t set, input string label);
    logic [7:0] pages_x;
    logic [7:0] pages_y;
    logic [5:0] outstanding;
    pages_x = set.size[7:0] == 0 ? 8'd1 : set.size[7:0];
    pages_y = set.size[23:16] == 0 ? 8'd1 : set.size[23:16];
    outstanding = set.fetch[5:0] == 0 ? 6'd1 : set.fetch[5:0] > 48 ? 6'd48 : set.fetch[5:0];
    if (act_src_base !== {set.src_hi[7:0], set.src_lo}
        || act_hdr_base !== {set.hdr_hi[7:0], set.hdr_lo}
        || act_pages_x !== pages_x || act_pages_y !== pages_y
        || act_rotation !== set.mode[1:0] || act_mirror !== set.mode[4]
        || act_outstanding !== outstanding
        || act_qos_normal !== set.fetch[11:8] || act_qos_urgent !== set.fetch[15:12]
        || act_qos_lines !== set.fetch[19:16] || act_arcache !== set.fetch[23:20]
        || act_arprot !== set.fetch[26:24]) begin
      $error("%s: active set differs from the committed one", label);
      errors++;
    end
  endtask

  task automatic commit_once(input string label);
    logic answered;
    request_config(20, answered);
    if (!answered) begin
      $error("%s: no acknowledge", label);
      errors++;
    end
    finish_request();
  endtask

  // events, a second one gap cycles after the first when gap is above 0
  task automatic read_error_events(input int gap = 0);
    @(negedge fab_clk);
    read_error_event = 1'b1;
    for (int cycle = 1; cycle <= gap; cycle++) begin
      @(negedge fab_clk);
      read_error_event = (cycle == gap);
    end
    @(negedge fab_clk);
    read_error_event = 1'b0;
  endtask

  task automatic underflow_events(input int gap = 0);
    @(negedge pix_clk);
    underflow_event = 1'b1;
    for (int cycle = 1; cycle <= gap; cycle++) begin
      @(negedge pix_clk);
      underflow_event = (cycle == gap);
    end
    @(negedge pix_clk);
    underflow_event = 1'b0;
  endtask

  // cfg_clk edges seen by each event, to tell pairs that no edge separates
  int cfg_edges = 0;
  int read_error_edges[$];
  int underflow_edges[$];

  always @(posedge clk) begin
    cfg_edges++;
  end

  always @(posedge fab_clk) begin
    if (read_error_event) begin
      read_error_edges.push_back(cfg_edges);
    end
  end

  always @(posedge pix_clk) begin
    if (underflow_event) begin
      underflow_edges.push_back(cfg_edges);
    end
  end

  // tests
  task automatic test_reset_values();
    expect_read(12'h000, 32'h5444_0001, "reset ID");
    expect_read(12'h004, 32'h0, "reset CTRL");
    expect_read(12'h008, 32'h0, "reset STATUS");
    expect_read(12'h00c, 32'h0, "reset IRQ_ENABLE");
    expect_read(12'h010, 32'h0, "reset FRAME_COUNT");
    expect_read(12'h020, 32'h0, "reset SRC_BASE_LO");
    expect_read(12'h024, 32'h0, "reset SRC_BASE_HI");
    expect_read(12'h028, 32'h0, "reset HDR_BASE_LO");
    expect_read(12'h02c, 32'h0, "reset HDR_BASE_HI");
    expect_read(12'h030, 32'h0001_0001, "reset SIZE");
    expect_read(12'h034, 32'h0, "reset MODE");
    expect_read(12'h038, 32'h0034_0030, "reset FETCH");
    if (irq !== 1'b0 || cfg_ack !== 1'b0 || commit_count !== 2'd0) begin
      $error("reset outputs irq %b cfg_ack %b commit_count %0d", irq, cfg_ack, commit_count);
      errors++;
    end
  endtask

  task automatic test_read_write();
    logic [11:0] addresses[7] = '{12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038};
    logic [31:0] masks[7] = '{MASK_SRC_LO, MASK_HI, MASK_HDR_LO, MASK_HI, MASK_SIZE, MASK_MODE, MASK_FETCH};
    logic [31:0] values[7];
    logic [31:0] data;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 7; i++) begin
        data = round == 0 ? 32'hffff_ffff : round == 1 ? 32'h0 : $urandom();
        values[i] = data & masks[i];
        write_word(addresses[i] | 12'($urandom_range(0, 3)), data, 4'hf, $urandom_range(0, 2), $urandom_range(0, 2));
      end
      for (int i = 0; i < 7; i++) begin
        expect_read(addresses[i] | 12'($urandom_range(0, 3)), values[i], "shadow readback");
      end
    end

    // byte strobes
    for (int i = 0; i < 7; i++) begin
      write_word(addresses[i], 32'hffff_ffff);
      for (int lane = 0; lane < 4; lane++) begin
        write_word(addresses[i], 32'h0, 4'(1 << lane));
        values[i] = 32'hffff_ffff & masks[i];
        for (int cleared = 0; cleared <= lane; cleared++) begin
          values[i][8*cleared +: 8] = 8'h00;
        end
        expect_read(addresses[i], values[i], "byte strobe");
      end
    end

    // read-only and undefined addresses
    write_word(12'h030, 32'h0012_0034);
    write_word(12'h000, 32'h0);
    write_word(12'h010, 32'hffff_ffff);
    write_word(12'h014, 32'hffff_ffff);
    write_word(12'h03c, 32'hffff_ffff);
    write_word(12'h130, 32'hffff_ffff);
    write_word(12'hff0, 32'hffff_ffff);
    expect_read(12'h000, 32'h5444_0001, "ID after a write");
    expect_read(12'h010, 32'h0, "FRAME_COUNT after a write");
    expect_read(12'h014, 32'h0, "undefined 0x014");
    expect_read(12'h01c, 32'h0, "undefined 0x01c");
    expect_read(12'h03c, 32'h0, "undefined 0x03c");
    expect_read(12'h130, 32'h0, "undefined 0x130");
    expect_read(12'hff0, 32'h0, "undefined 0xff0");
    expect_read(12'h030, 32'h0012_0034, "SIZE after undefined writes");

    // control and interrupt enables
    write_word(12'h004, 32'hffff_fffd);
    expect_read(12'h004, 32'h1, "CTRL ENABLE");
    write_word(12'h004, 32'h0, 4'he);
    expect_read(12'h004, 32'h1, "CTRL without its byte");
    write_word(12'h004, 32'h0);
    expect_read(12'h004, 32'h0, "CTRL cleared");
    write_word(12'h00c, 32'hffff_ffff);
    expect_read(12'h00c, 32'h0000_0700, "IRQ_ENABLE");
    write_word(12'h00c, 32'h0, 4'h1);
    expect_read(12'h00c, 32'h0000_0700, "IRQ_ENABLE low byte only");
    write_word(12'h00c, 32'h0);
    expect_read(12'h00c, 32'h0, "IRQ_ENABLE cleared");
  endtask

  task automatic test_commit();
    shadow_t first;
    shadow_t second;
    logic answered;
    logic [31:0] data;

    // no answer without ENABLE, nor without a set
    request_config(40, answered);
    if (answered) begin
      $error("answered with no set and ENABLE clear");
      errors++;
    end
    write_word(12'h004, 32'h1);
    step(20);
    if (cfg_ack) begin
      $error("answered with no set");
      errors++;
    end
    write_word(12'h004, 32'h0);
    finish_request();

    // a set written without UPDATE stays in the shadow
    first = random_set();
    write_set(first);
    expect_read(12'h008, 32'h0, "STATUS before UPDATE");
    write_word(12'h004, 32'h2);
    expect_read(12'h008, 32'h1, "STATUS after UPDATE");
    expect_read(12'h004, 32'h0, "UPDATE reads 0");
    request_config(40, answered);
    if (answered) begin
      $error("answered with ENABLE clear");
      errors++;
    end
    write_word(12'h004, 32'h1);
    step(4);
    if (!cfg_ack) begin
      $error("no answer once ENABLE set");
      errors++;
    end
    expect_active(first, "first commit");
    finish_request();
    expect_read(12'h008, 32'h0000_0402, "STATUS after the first commit");
    expect_read(12'h010, 32'h1, "FRAME_COUNT after the first commit");
    if (commit_count !== 2'd1) begin
      $error("commit_count %0d after one commit", commit_count);
      errors++;
    end

    // shadow writes do not reach the active set, and it is used again
    second = random_set();
    write_set(second);
    commit_once("reuse");
    expect_active(first, "reused set");
    expect_read(12'h010, 32'h2, "FRAME_COUNT after reuse");

    // the last UPDATE wins
    write_word(12'h004, 32'h3);
    write_set(first);
    write_word(12'h004, 32'h3);
    commit_once("second set");
    expect_active(first, "last UPDATE wins");
    expect_read(12'h008, 32'h0000_0402, "STATUS after the second set");

    // normalization of pages and outstanding bursts
    for (int i = 0; i < 8; i++) begin
      second = random_set();
      case (i)
        0: second.size = 32'h0;
        1: second.size = 32'h00ff_0000;
        2: second.fetch[5:0] = 6'd0;
        3: second.fetch[5:0] = 6'd48;
        4: second.fetch[5:0] = 6'd49;
        5: second.fetch[5:0] = 6'd63;
        6: second.fetch[5:0] = 6'd1;
        default: second.size = 32'h0000_00ff;
      endcase
      write_set(second);
      write_word(12'h004, 32'h3);
      commit_once("normalize");
      expect_active(second, "normalized set");
      expect_read(12'h030, second.size, "SIZE reads as written");
      expect_read(12'h038, second.fetch, "FETCH reads as written");
    end
    if (commit_count !== 2'(11)) begin
      $error("commit_count %0d after 11 commits", commit_count);
      errors++;
    end
    expect_read(12'h010, 32'd11, "FRAME_COUNT after 11 commits");

    // ENABLE clear holds a pending set back
    write_word(12'h004, 32'h2);
    request_config(40, answered);
    if (answered) begin
      $error("answered with ENABLE clear and a set pending");
      errors++;
    end
    write_word(12'h004, 32'h1);
    step(4);
    finish_request();
    expect_read(12'h008, 32'h0000_0402, "STATUS after the held commit");
  endtask

  task automatic test_events();
    logic [31:0] data;
    write_word(12'h008, 32'h0000_0700);
    expect_read(12'h008, 32'h0000_0002, "STATUS events cleared");

    // toggles in both directions set their bits
    write_word(12'h00c, 32'h0000_0100);
    underflow_events();
    step(10);
    expect_read(12'h008, 32'h0000_0102, "UNDERFLOW");
    if (!irq) begin
      $error("irq low with UNDERFLOW enabled");
      errors++;
    end
    read_error_events();
    step(10);
    expect_read(12'h008, 32'h0000_0302, "READ_ERROR");

    // W1C needs the one and its byte
    write_word(12'h008, 32'h0000_0000);
    expect_read(12'h008, 32'h0000_0302, "W1C of zeros");
    write_word(12'h008, 32'h0000_0100, 4'hd);
    expect_read(12'h008, 32'h0000_0302, "W1C without its byte");
    write_word(12'h008, 32'h0000_0100, 4'h2);
    expect_read(12'h008, 32'h0000_0202, "W1C of UNDERFLOW");
    if (irq) begin
      $error("irq high with only READ_ERROR set and not enabled");
      errors++;
    end
    write_word(12'h00c, 32'h0000_0200);
    if (!irq) begin
      $error("irq low with READ_ERROR enabled");
      errors++;
    end
    write_word(12'h008, 32'h0000_0200);
    if (irq) begin
      $error("irq high after W1C");
      errors++;
    end
    fork
      underflow_events();
      read_error_events();
    join
    step(10);
    expect_read(12'h008, 32'h0000_0302, "both toggles back");
    write_word(12'h008, 32'h0000_0300);

    // COMMIT and its interrupt
    write_word(12'h00c, 32'h0000_0400);
    commit_once("event commit");
    if (!irq) begin
      $error("irq low with COMMIT enabled");
      errors++;
    end
    expect_read(12'h008, 32'h0000_0402, "COMMIT");
    write_word(12'h008, 32'h0000_0400);
    expect_read(12'h008, 32'h0000_0002, "COMMIT cleared");

    // toggles during a flush are dropped
    flushing = 1'b1;
    step(2);
    expect_read(12'h008, 32'h0000_0006, "FLUSHING");
    fork
      underflow_events();
      read_error_events();
    join
    step(10);
    flushing = 1'b0;
    step(2);
    expect_read(12'h008, 32'h0000_0002, "no events from a flush");
    write_word(12'h00c, 32'h0);
  endtask

  // each event pair must leave its bit set, with irq enabled
  task automatic expect_events(input logic [1:0] bits, input string label);
    logic [31:0] data;
    step();
    read_word(12'h008, data);
    if (data[9:8] !== bits) begin
      $error("%s: STATUS 0x%08x, UNDERFLOW %b READ_ERROR %b, expected %b %b", label, data, data[8], data[9],
             bits[0], bits[1]);
      errors++;
    end
    if (irq !== 1'b1) begin
      $error("%s: irq low", label);
      errors++;
    end
    write_word(12'h008, {22'd0, bits, 8'd0});
    if (irq !== 1'b0) begin
      $error("%s: irq high after W1C", label);
      errors++;
    end
  endtask

  task automatic test_event_pairs();
    int gap;
    int pairs_inside = 0;
    int edges_before;
    write_word(12'h008, 32'h0000_0700);
    write_word(12'h00c, 32'h0000_0300);

    // LOW, cfg_clk at 281 MHz: read errors 1 or 2 fab_clk cycles apart
    cfg_half = 1.7778;
    step(4);
    for (int trial = 0; trial < 8; trial++) begin
      gap = 1 + trial % 2;
      read_error_edges.delete();
      @(posedge clk);
      #($urandom_range(0, 1000) * 0.001);
      read_error_events(gap);
      if (read_error_edges.size() == 2 && read_error_edges[0] == read_error_edges[1]) begin
        pairs_inside++;
      end
      #300;
      expect_events(2'b10, $sformatf("LOW, two READ_ERROR events %0d ns apart", gap));
    end

    // underflows 2 or 3 cycles apart on a 0.6 ns pix_clk
    pix_half = 0.3;
    #10;
    for (int trial = 0; trial < 8; trial++) begin
      gap = 2 + trial % 2;
      underflow_edges.delete();
      @(posedge clk);
      #($urandom_range(0, 1000) * 0.001);
      underflow_events(gap);
      if (underflow_edges.size() == 2 && underflow_edges[0] == underflow_edges[1]) begin
        pairs_inside++;
      end
      #300;
      expect_events(2'b01, $sformatf("LOW, two UNDERFLOW events %0.1f ns apart", gap * 2 * pix_half));
    end
    pix_half = 1.3889;
    #10;
    $display("event pairs inside one cfg_clk period: %0d of 16", pairs_inside);
    if (pairs_inside < 8) begin
      $error("only %0d of 16 event pairs fell inside one cfg_clk period", pairs_inside);
      errors++;
    end

    // two of each while the core clock, and so cfg_clk, is held off
    for (int trial = 0; trial < 4; trial++) begin
      cfg_half = trial % 2 ? 1.7778 : 0.8889;
      step(4);
      cfg_stopped = 1'b1;
      #($urandom_range(4, 12));
      edges_before = cfg_edges;
      fork
        begin
          read_error_events();
          #($urandom_range(10, 30));
          read_error_events();
        end
        begin
          #($urandom_range(0, 10));
          underflow_events();
          #($urandom_range(5, 20));
          underflow_events();
        end
      join
      #($urandom_range(5, 40));
      if (cfg_edges != edges_before) begin
        $error("cfg_clk ran while held off");
        errors++;
      end
      cfg_stopped = 1'b0;
      #500;
      expect_events(2'b11, $sformatf("%s, two READ_ERROR and two UNDERFLOW events with cfg_clk stopped",
                                     trial % 2 ? "LOW" : "PERF"));
    end

    cfg_half = 0.8889;
    step(4);
    write_word(12'h00c, 32'h0);
  endtask

  // the write lands on the read's edge
  task automatic test_same_cycle_read(input logic [11:0] address, input logic [31:0] old_value,
                                      input logic [31:0] new_value, input logic [31:0] new_read);
    int write_edge;
    int read_edge;
    logic [31:0] data;
    write_edges.delete();
    read_edges.delete();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = new_value;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    step();
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b1;
    step();
    s_axil_bready  = 1'b0;
    data = s_axil_rdata;
    s_axil_rready  = 1'b1;
    step();
    s_axil_rready  = 1'b0;
    if (write_edges.size() != 1 || read_edges.size() != 1 || write_edges[0] != read_edges[0]) begin
      $error("same-cycle read: write and read not on one edge");
      errors++;
    end else if (data !== old_value) begin
      $error("same-cycle read of 0x%03x returned 0x%08x, expected the old 0x%08x", address, data, old_value);
      errors++;
    end
    expect_read(address, new_read, "after the same-cycle read");
  endtask

  task automatic test_same_cycle();
    write_word(12'h034, 32'h11);
    test_same_cycle_read(12'h034, 32'h11, 32'h2, 32'h2);
    write_word(12'h020, 32'h1234_5800);
    test_same_cycle_read(12'h020, 32'h1234_5800, 32'hfedc_b800, 32'hfedc_b800);
    write_word(12'h004, 32'h1);
    test_same_cycle_read(12'h004, 32'h1, 32'h0, 32'h0);
  endtask

  // UPDATE written at every offset around a commit
  task automatic test_update_race();
    shadow_t first;
    shadow_t second;
    int write_edge;
    int commit_edge;
    int same_edge_seen = 0;
    int before_seen = 0;
    int after_seen = 0;
    logic [31:0] status;
    write_word(12'h004, 32'h1);
    for (int offset = -6; offset <= 6; offset++) begin
      first = random_set();
      second = random_set();
      write_set(first);
      write_word(12'h004, 32'h3);
      write_set(second);
      write_edges.delete();
      commit_edges.delete();
      fork
        begin
          step(8);
          s_axil_awaddr  = 12'h004;
          s_axil_awvalid = 1'b1;
          s_axil_wdata   = 32'h3;
          s_axil_wstrb   = 4'hf;
          s_axil_wvalid  = 1'b1;
          step();
          s_axil_awvalid = 1'b0;
          s_axil_wvalid  = 1'b0;
          step(2);
          s_axil_bready  = 1'b1;
          step();
          s_axil_bready  = 1'b0;
        end
        begin
          step(8 + offset);
          cfg_req = 1'b1;
          while (!cfg_ack) step();
        end
      join
      step(2);
      write_edge = write_edges[0];
      commit_edge = commit_edges[0];
      if (commit_edge <= write_edge) begin
        expect_active(first, "commit before or with UPDATE");
        finish_request();
        expect_read(12'h008, 32'h0000_0403, "new set pending after the race");
        if (commit_edge == write_edge) same_edge_seen++;
        else before_seen++;
        commit_once("taking the new set");
        expect_active(second, "new set on the next frame");
      end else begin
        expect_active(second, "commit after UPDATE");
        finish_request();
        expect_read(12'h008, 32'h0000_0402, "nothing pending after the race");
        after_seen++;
      end
      write_word(12'h008, 32'h0000_0400);
    end
    if (same_edge_seen == 0 || before_seen == 0 || after_seen == 0) begin
      $error("race sweep missed a case: before %0d same %0d after %0d", before_seen, same_edge_seen, after_seen);
      errors++;
    end
  endtask

  // reset in the middle of a write and of a read
  task automatic test_reset_mid_access();
    s_axil_awaddr  = 12'h034;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = 32'h3;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    s_axil_araddr  = 12'h000;
    s_axil_arvalid = 1'b1;
    step();
    s_axil_awvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    rst = 1'b1;
    step(6);
    if (s_axil_bvalid || s_axil_rvalid) begin
      $error("responses left after reset");
      errors++;
    end

    // The ready flops rise at the first edge out of reset, so transfers
    // offered through reset are taken in the second cycle.
    s_axil_awaddr  = 12'h034;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = 32'h12;
    s_axil_araddr  = 12'h030;
    s_axil_arvalid = 1'b1;
    rst = 1'b0;
    #0.01;
    if (s_axil_awready || s_axil_wready || s_axil_arready) begin
      $error("ready high in the first cycle after reset");
      errors++;
    end
    step();
    if (!s_axil_awready || !s_axil_wready || !s_axil_arready || s_axil_rvalid) begin
      $error("second cycle after reset: ready %b%b%b rvalid %b",
             s_axil_awready, s_axil_wready, s_axil_arready, s_axil_rvalid);
      errors++;
    end
    step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid || s_axil_rdata !== 32'h0001_0001) begin
      $error("first read after reset: rvalid %b rdata 0x%08x", s_axil_rvalid, s_axil_rdata);
      errors++;
    end
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    step(3);
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    expect_read(12'h034, 32'h12, "first write after reset");
    expect_read(12'h008, 32'h0, "STATUS after a reset");
    expect_read(12'h010, 32'h0, "FRAME_COUNT after a reset");
  endtask

  // a held response holds the next write
  task automatic test_back_pressure();
    write_word(12'h034, 32'h1);
    s_axil_awaddr  = 12'h034;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = 32'h2;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    step(3);
    s_axil_awaddr  = 12'h034;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = 32'h3;
    s_axil_wvalid  = 1'b1;
    step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    step(5);
    if (!s_axil_bvalid) begin
      $error("BVALID dropped without BREADY");
      errors++;
    end
    expect_read(12'h034, 32'h2, "second write waits for the first response");
    s_axil_bready = 1'b1;
    step(4);
    s_axil_bready = 1'b0;
    expect_read(12'h034, 32'h3, "second write after the response");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    step(5);
    rst = 1'b0;
    step();

    test_reset_values();
    test_read_write();
    test_commit();
    test_events();
    test_event_pairs();
    test_same_cycle();
    test_update_race();
    test_back_pressure();
    test_reset_mid_access();

    if (errors == 0) begin
      $display("PASS tb_regs seed %0d", seed);
    end else begin
      $display("FAIL tb_regs seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $fatal(1);
  end

endmodule
