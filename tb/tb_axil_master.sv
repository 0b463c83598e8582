module tb_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 4000;

  int errors = 0;
  int print_limit = 10;
  longint cycle = 0;
  int reset_cycles = 0;

  // handshake cycles of the last accesses
  longint aw_cycle;
  longint w_cycle;
  longint ar_cycle;
  real    ar_time;
  real    w_time;

  // outstanding handshakes seen by the monitor
  int writes_addressed = 0;
  int writes_with_data = 0;
  int writes_answered = 0;
  int reads_addressed = 0;
  int reads_answered = 0;
  bit b_hold = 0;
  bit r_hold = 0;
  logic [1:0] b_held;
  logic [31:0] r_held;
  logic [1:0] r_resp_held;
  bit ar_last = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= print_limit) $display("BENCH FAIL %0.3f ns register port: %s", $realtime, message);
  endfunction

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  // write with the address and data channels offset by a number of cycles
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe = 4'hf, input int aw_delay = 0,
                       input int w_delay = 0, input int b_delay = 0);
    bit aw_done;
    bit w_done;
    int count;
    aw_done = 0;
    w_done = 0;
    count = 0;
    @(negedge clk);
    while (!(aw_done && w_done)) begin
      if (!aw_done && count >= aw_delay) begin
        awaddr = address;
        awvalid = 1;
      end
      if (!w_done && count >= w_delay) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1;
      end
      @(posedge clk);
      if (awvalid && awready) begin
        aw_done = 1;
      end
      if (wvalid && wready) begin
        w_done = 1;
      end
      @(negedge clk);
      // a taken address or word is replaced at once, so that the slave must
      // have stored it at the handshake
      if (aw_done) begin
        awvalid = 0;
        awaddr = ~address;
      end
      if (w_done) begin
        wvalid = 0;
        wdata = ~data;
      end
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        awvalid = 0;
        wvalid = 0;
        return;
      end
    end
    repeat (b_delay) @(negedge clk);
    bready = 1;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        break;
      end
    end while (!bvalid);
    @(negedge clk);
    bready = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input int r_delay = 0);
    int count;
    count = 0;
    @(negedge clk);
    araddr = address;
    arvalid = 1;
    do begin
      @(posedge clk);
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        break;
      end
    end while (!arready);
    @(negedge clk);
    arvalid = 0;
    araddr = ~address;
    repeat (r_delay) @(negedge clk);
    rready = 1;
    count = 0;
    do begin
      @(posedge clk);
      count++;
      if (count > TIMEOUT) begin
        fail($sformatf("no read data for %h", address));
        break;
      end
    end while (!rvalid);
    data = rdata;
    @(negedge clk);
    rready = 0;
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected,
                       input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  // protocol monitor
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      writes_addressed = 0;
      writes_with_data = 0;
      writes_answered = 0;
      reads_addressed = 0;
      reads_answered = 0;
      b_hold = 0;
      r_hold = 0;
      ar_last = 0;
      if (reset_cycles > 4 && (awready || wready || arready || bvalid || rvalid)) begin
        fail($sformatf("ready or valid during core reset: aw %b w %b ar %b b %b r %b",
                       awready, wready, arready, bvalid, rvalid));
      end
    end else begin
      reset_cycles = 0;

      // responses held until taken
      if (b_hold && (!bvalid || bresp !== b_held)) fail("write response changed before bready");
      if (r_hold && (!rvalid || rdata !== r_held || rresp !== r_resp_held)) begin
        fail("read data changed before rready");
      end
      b_hold = bvalid && !bready;
      b_held = bresp;
      r_hold = rvalid && !rready;
      r_held = rdata;
      r_resp_held = rresp;

      if (bvalid && bresp != 2'b00) fail($sformatf("bresp %b", bresp));
      if (rvalid && rresp != 2'b00) fail($sformatf("rresp %b", rresp));

      // a response only for a request taken
      if (bvalid && (writes_answered >= writes_addressed || writes_answered >= writes_with_data)) begin
        fail("write response with no write outstanding");
      end
      if (rvalid && reads_answered >= reads_addressed) fail("read data with no read outstanding");
      if (ar_last && !rvalid) fail("rvalid not in the cycle after the read address");
      ar_last = arvalid && arready;
      if (awvalid && awready) begin
        writes_addressed++;
        aw_cycle = cycle;
      end
      if (wvalid && wready) begin
        writes_with_data++;
        w_cycle = cycle;
        w_time = $realtime;
      end
      if (bvalid && bready) begin
        writes_answered++;
      end
      if (arvalid && arready) begin
        reads_addressed++;
        ar_cycle = cycle;
        ar_time = $realtime;
      end
      if (rvalid && rready) begin
        reads_answered++;
      end
    end
  end

endmodule
