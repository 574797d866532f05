module snapshot_xing #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  output logic             src_open,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value,
  output logic             dst_valid
);

  logic             arrive, dst_open;

  // the source offers a new value whenever the previous one has been taken
  /* verilator lint_off UNUSEDSIGNAL */
  logic             src_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] arrive_data;

  handshake_xing #(.WIDTH(WIDTH)) u_xing (
    .src_clk(src_clk), .src_rst_n(src_rst_n),
    .src_valid(1'b1), .src_ready(src_ready), .src_data(src_value), .src_open(src_open),
    .dst_clk(dst_clk), .dst_rst_n(dst_rst_n),
    .dst_valid(arrive), .dst_ready(1'b1), .dst_data(arrive_data), .dst_open(dst_open));

  // a copy from before a reset of either side is never shown
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_value <= '0;
      dst_valid <= 1'b0;
    end else if (!dst_open) begin
      dst_value <= '0;
      dst_valid <= 1'b0;
    end else if (arrive) begin
      dst_value <= arrive_data;
      dst_valid <= 1'b1;
    end
  end

endmodule
