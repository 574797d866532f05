`timescale 1ns / 1ps

// the tap delay is not modelled, the testbench clocks reach the registers without insertion delay
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule
