module xing_reset (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic a_side_rst_n,
  output logic b_side_rst_n,
  output logic a_open,
  output logic b_open
);

  // either domain's reset clears both sides
  logic both_rst_n;
  assign both_rst_n = a_rst_n & b_rst_n;

  reset_sync u_a_reset (.clk(a_clk), .rst_n_in(both_rst_n), .rst_n_out(a_side_rst_n));
  reset_sync u_b_reset (.clk(b_clk), .rst_n_in(both_rst_n), .rst_n_out(b_side_rst_n));

  // out-of-reset report to the other side
  logic a_alive, b_alive, b_alive_at_a, a_alive_at_b;

  always_ff @(posedge a_clk or negedge a_side_rst_n) begin
    if (!a_side_rst_n) a_alive <= 1'b0;
    else               a_alive <= 1'b1;
  end

  always_ff @(posedge b_clk or negedge b_side_rst_n) begin
    if (!b_side_rst_n) b_alive <= 1'b0;
    else               b_alive <= 1'b1;
  end

  sync_bits u_b_alive (.clk(a_clk), .rst_n(a_side_rst_n), .d(b_alive), .q(b_alive_at_a));
  sync_bits u_a_alive (.clk(b_clk), .rst_n(b_side_rst_n), .d(a_alive), .q(a_alive_at_b));

  assign a_open = a_alive & b_alive_at_a;
  assign b_open = b_alive & a_alive_at_b;

endmodule
