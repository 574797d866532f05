module handshake_xing #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_open,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_open
);

  logic src_side_rst_n, dst_side_rst_n;

  xing_reset u_reset (
    .a_clk(src_clk), .a_rst_n(src_rst_n), .b_clk(dst_clk), .b_rst_n(dst_rst_n),
    .a_side_rst_n(src_side_rst_n), .b_side_rst_n(dst_side_rst_n),
    .a_open(src_open), .b_open(dst_open));

  logic ack;

  // source side
  logic             request, ack_at_src;
  logic [WIDTH-1:0] hold;

  assign src_ready = src_open && !request && !ack_at_src;

  // hold keeps its word through a reset, because the destination can still take it in the cycles
  // before its own side's reset acts
  always_ff @(posedge src_clk) begin
    if (!src_side_rst_n)             request <= 1'b0;
    else if (src_valid && src_ready) request <= 1'b1;
    else if (ack_at_src)             request <= 1'b0;
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) hold <= src_data;
  end

  sync_bits #(.SYNC_RESET(1'b1)) u_ack (.clk(src_clk), .rst_n(src_side_rst_n), .d(ack), .q(ack_at_src));

  // destination side
  logic request_at_dst;

  sync_bits #(.SYNC_RESET(1'b1)) u_request (.clk(dst_clk), .rst_n(dst_side_rst_n), .d(request), .q(request_at_dst));

  assign dst_valid = dst_open && request_at_dst && !ack;

  // hold is stable from before the request rises until the acknowledge falls
  assign dst_data = hold;

  always_ff @(posedge dst_clk) begin
    if (!dst_side_rst_n)            ack <= 1'b0;
    else if (dst_valid && dst_ready) ack <= 1'b1;
    else if (!request_at_dst)        ack <= 1'b0;
  end

endmodule
