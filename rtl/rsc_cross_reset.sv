// Crossing reset exchange, one side

module rsc_cross_reset (
  input  logic clk,
  input  logic rst,
  input  logic peer_hold,
  input  logic peer_cross_reset,
  input  logic pointers_zero,
  output logic hold,
  output logic cross_reset,
  output logic cross_reset_next,
  output logic pointer_clear
);

  logic       peer_hold_seen;
  logic       peer_reset_seen;
  logic [1:0] settle;
  logic       settled;
  logic       hold_next;

  rsc_sync u_hold_sync (
    .clk (clk),
    .d   (peer_hold),
    .q   (peer_hold_seen)
  );

  rsc_sync u_reset_sync (
    .clk (clk),
    .d   (peer_cross_reset),
    .q   (peer_reset_seen)
  );

  // clear pointers only while both sides are in crossing reset
  assign pointer_clear = cross_reset && peer_reset_seen;

  // Count two edges of zero pointers before the hold is released, so that
  // the zeros have passed the peer's synchronizers before it can leave.
  assign settled = settle[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 2'd0;
    end else if (pointer_clear && pointers_zero) begin
      if (!settled) begin
        settle <= settle + 2'd1;
      end
    end else begin
      settle <= 2'd0;
    end
  end

  // hold flag and crossing reset
  assign hold_next        = rst || (hold && !settled);
  assign cross_reset_next = hold_next || peer_hold_seen;

  always_ff @(posedge clk) begin
    hold        <= hold_next;
    cross_reset <= cross_reset_next;
  end

endmodule
