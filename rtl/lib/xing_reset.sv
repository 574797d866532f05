module xing_reset #(
  parameter int HOLD = 16
) (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic a_side_rst_n,
  output logic b_side_rst_n,
  output logic a_open,
  output logic b_open
);

  // either domain's reset clears both sides. each side takes it at an edge of its own clock and
  // uses it as a synchronous reset, so a domain that keeps running sees the crossing close between
  // two of its edges, never inside a cycle
  logic both_rst_n;
  assign both_rst_n = a_rst_n & b_rst_n;

  logic a_request_n, b_request_n;

  reset_sync #(.SYNC_ASSERT(1'b1)) u_a_reset (.clk(a_clk), .rst_n_in(both_rst_n), .rst_n_out(a_request_n));
  reset_sync #(.SYNC_ASSERT(1'b1)) u_b_reset (.clk(b_clk), .rst_n_in(both_rst_n), .rst_n_out(b_request_n));

  // the sides clear at different times, so neither may leave reset on what the other showed before
  // it cleared. a side leaves only after HOLD cycles, which outlast the other side's entry into
  // reset while both clocks run, and once it has seen the other side down, which waits for a
  // stopped clock to return. each side's alive is synchronized free of reset for this watch
  logic a_alive, b_alive, b_alive_at_a, a_alive_at_b;

  sync_bits #(.SYNC_RESET(1'b1)) u_b_alive (.clk(a_clk), .rst_n(1'b1), .d(b_alive), .q(b_alive_at_a));
  sync_bits #(.SYNC_RESET(1'b1)) u_a_alive (.clk(b_clk), .rst_n(1'b1), .d(a_alive), .q(a_alive_at_b));

  xing_reset_side #(.HOLD(HOLD)) u_a_side (
    .clk(a_clk), .request_n(a_request_n), .other_alive(b_alive_at_a), .side_rst_n(a_side_rst_n), .alive(a_alive));
  xing_reset_side #(.HOLD(HOLD)) u_b_side (
    .clk(b_clk), .request_n(b_request_n), .other_alive(a_alive_at_b), .side_rst_n(b_side_rst_n), .alive(b_alive));

  assign a_open = a_alive & b_alive_at_a;
  assign b_open = b_alive & a_alive_at_b;

endmodule

/* verilator lint_off DECLFILENAME */
module xing_reset_side #(
  parameter int HOLD = 16
) (
  input  logic clk,
  input  logic request_n,
  input  logic other_alive,
  output logic side_rst_n,
  output logic alive
);

  /* verilator lint_off PROCASSINIT */
  logic                     request_seen = 1'b0;
  logic                     other_down   = 1'b0;
  logic [$clog2(HOLD+1)-1:0] hold        = '0;
  logic                     released     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    request_seen <= request_n;

    if (request_seen && !request_n) other_down <= 1'b0;
    else if (!other_alive)          other_down <= 1'b1;

    if (!request_n)                      hold <= '0;
    else if (hold != ($clog2(HOLD+1))'(HOLD)) hold <= hold + 1'b1;

    released <= request_n && other_down && hold == ($clog2(HOLD+1))'(HOLD);
  end

  assign side_rst_n = released;

  always_ff @(posedge clk) begin
    if (!side_rst_n) alive <= 1'b0;
    else             alive <= 1'b1;
  end

endmodule
/* verilator lint_on DECLFILENAME */
