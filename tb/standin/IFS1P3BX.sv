`timescale 1ns / 1ps

// same as IFS1P3DX, with an asynchronous preset
module IFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input      PD,
  input      D,
  input      SP,
  input      SCLK,
  output reg Q
);

  localparam real SETUP = 0.317;
  localparam real HOLD = 0.258;

  realtime changed;
  realtime sampled;
  reg [31:0] noise;
  reg clock_before;
  reg d_before;

  initial begin : seed
    string name;
    name = $sformatf("%m");
    noise = 32'h811C9DC5;
    for (integer index = 0; index < name.len(); index = index + 1) noise = (noise ^ name[index]) * 32'h01000193;
    changed = -1.0e9;
    sampled = -1.0e9;
    clock_before = 1'b0;
    d_before = 1'b0;
    Q = 1'b1;
  end

  function automatic reg draw();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise[16];
  endfunction

  // one process drives Q, so the edge and the changes of D are told apart by their last values
  always @(SCLK or posedge PD or D) begin
    if (PD) Q <= 1'b1;
    else begin
      if (D !== d_before) begin
        if ($realtime - sampled < HOLD) Q <= draw();
        changed = $realtime;
      end
      if (SCLK && !clock_before && SP) begin
        sampled = $realtime;
        Q <= $realtime - changed < SETUP ? draw() : D;
      end
    end
    d_before = D;
    clock_before = SCLK;
  end

endmodule
