`timescale 1ns / 1ps

// D0 leaves on the high half and D1 on the low half of the cycle after they were sampled
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      RST,
  input      D0,
  input      D1,
  output reg Q
);

  reg first;
  reg second;

  initial begin
    first = 1'b0;
    second = 1'b0;
    Q = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end
  end

  always @(SCLK or RST) begin
    if (RST) Q = 1'b0;
    else Q = SCLK ? first : second;
  end

endmodule
