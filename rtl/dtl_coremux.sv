module dtl_coremux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic sel_b,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_out
);

  // One token decides which source may run. A source enables its gate only
  // while it holds the token, and hands it over one cycle after its enable
  // fell, so the gate has closed before the other side can see the token.
  // This holds for any timing of sel_b and rst_n and from any start state.
  logic [1:0] request_a;
  logic       token_b_seen;
  logic       token_a;
  logic       enable_a;
  logic       own_a;
  logic       want_a;

  logic [1:0] request_b;
  logic       token_a_seen;
  logic       token_b;
  logic       enable_b;
  logic       own_b;
  logic       want_b;

  logic       gclk_a;
  logic       gclk_b;
  logic       gclk_scan;

  // core_a side
  dtl_sync #(
    .WIDTH (2)
  ) u_request_a (
    .clk (clk_a),
    .d   ({sel_b, rst_n}),
    .q   (request_a)
  );

  dtl_sync u_token_b_to_a (
    .clk (clk_a),
    .d   (token_b),
    .q   (token_b_seen)
  );

  assign want_a = ~(request_a[1] & request_a[0]);
  assign own_a  = token_a == token_b_seen;

  always_ff @(posedge clk_a) begin
    enable_a <= own_a & want_a;
    if (own_a && !want_a && !enable_a) begin
      token_a <= ~token_a;
    end
  end

  // core_b side
  dtl_sync #(
    .WIDTH (2)
  ) u_request_b (
    .clk (clk_b),
    .d   ({sel_b, rst_n}),
    .q   (request_b)
  );

  dtl_sync u_token_a_to_b (
    .clk (clk_b),
    .d   (token_a),
    .q   (token_a_seen)
  );

  assign want_b = request_b[1] & request_b[0];
  assign own_b  = token_b != token_a_seen;

  always_ff @(posedge clk_b) begin
    enable_b <= own_b & want_b;
    if (own_b && !want_b && !enable_b) begin
      token_b <= ~token_b;
    end
  end

  // gates and output
  dtl_icg u_gate_a (
    .clk     (clk_a),
    .en      (enable_a & ~scan_mode),
    .test_en (1'b0),
    .gclk    (gclk_a)
  );

  dtl_icg u_gate_b (
    .clk     (clk_b),
    .en      (enable_b & ~scan_mode),
    .test_en (1'b0),
    .gclk    (gclk_b)
  );

  dtl_icg u_gate_scan (
    .clk     (clk_scan),
    .en      (scan_mode),
    .test_en (1'b0),
    .gclk    (gclk_scan)
  );

  // one kit cell with a fixed name, so that the constraints can find the root
  OR3x1_ASAP7_75t_R u_clk_or (
    .A (gclk_a),
    .B (gclk_b),
    .C (gclk_scan),
    .Y (clk_out)
  );

endmodule
