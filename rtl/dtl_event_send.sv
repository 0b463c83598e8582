module dtl_event_send (
  input  logic clk,
  input  logic rst,
  input  logic event_in,
  input  logic ack,
  output logic toggle
);

  logic ack_seen;
  logic pending;
  logic idle;
  logic send;

  dtl_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // The toggle moves again only once the receiver has taken its last move,
  // so two events never cancel. Events in between are sent as one.
  assign idle = (toggle == ack_seen);
  assign send = (pending || event_in) && idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle  <= 1'b0;
      pending <= 1'b0;
    end else begin
      toggle  <= toggle ^ send;
      pending <= (pending || event_in) && !send;
    end
  end

endmodule
