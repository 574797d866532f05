module term_store (
  input  logic clk,
  input  logic write_enable,
  input  logic [8:0] write_view,
  input  logic signed [22:0] write_cos,
  input  logic signed [22:0] write_sin,
  input  logic read_enable,
  input  logic [8:0] read_view,
  output logic signed [22:0] read_cos,
  output logic signed [22:0] read_sin
);

  (* ram_style = "block" *) logic [45:0] terms [512];

  always_ff @(posedge clk) begin
    if (write_enable) terms[write_view] <= {write_cos, write_sin};
    if (read_enable) {read_cos, read_sin} <= terms[read_view];
  end

endmodule
