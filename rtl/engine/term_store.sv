module term_store (
  input  logic clk,
  input  logic write_enable,
  input  logic [8:0] write_view,
  input  logic signed [22:0] write_cos,
  input  logic signed [22:0] write_sin,
  input  logic [19:0] write_u_origin,
  input  logic [19:0] write_v_origin,
  input  logic read_enable,
  input  logic [8:0] read_view,
  output logic signed [22:0] read_cos,
  output logic signed [22:0] read_sin,
  output logic [19:0] read_u_origin,
  output logic [19:0] read_v_origin
);

  (* ram_style = "block" *) logic [85:0] terms [512];

  always_ff @(posedge clk) begin
    if (write_enable) terms[write_view] <= {write_cos, write_sin, write_u_origin, write_v_origin};
    if (read_enable) {read_cos, read_sin, read_u_origin, read_v_origin} <= terms[read_view];
  end

endmodule
