`timescale 1ns / 1ps

// the pad cell that synthesis makes of BB, bound to the stand-in of the rtl testbench
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "BIDIR") begin : bidirectional
    BB pad (.I(I), .T(T), .O(O), .B(B));
  end else begin : other
    initial $fatal(1, "%m: TRELLIS_IO %s not modelled", DIR);
  end

endmodule
