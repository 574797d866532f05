`timescale 1ns / 1ps

// 128 taps of 25 ps, an assumed figure. A transport delay, so that a short pulse on A is kept; a
// delayed nonblocking assignment will not do, because Verilator drops one still pending when the
// next is made.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam real STEP = 0.025;
  localparam integer LAST = 127;

  // the new delay holds within 10 ns of MOVE
  localparam real MOVE_SETTLE = 10.0;

  // DIRECTION and both phases of MOVE last one bridge cycle, judged with room for clock drift
  localparam real CONTROL_CYCLE = 9.0;

  integer value;
  real delay;
  reg delayed;
  realtime due [$];
  reg values [$];
  event queued;
  realtime direction_changed;
  realtime move_rose;
  realtime move_fell;
  integer moves;

  initial begin
    value = DEL_VALUE;
    delay = DEL_VALUE * STEP;
    delayed = A;
    direction_changed = -1.0e9;
    move_rose = -1.0e9;
    move_fell = -1.0e9;
    moves = 0;
  end

  // a change never overtakes an earlier one, when a step has just shortened the delay
  always @(A) begin
    realtime at;
    at = $realtime + delay;
    if (due.size() > 0 && due[due.size() - 1] > at) at = due[due.size() - 1];
    due.push_back(at);
    values.push_back(A);
    ->queued;
  end

  initial begin
    #0;
    forever begin
      while (due.size() == 0) @(queued);
      if (due[0] > $realtime) #(due[0] - $realtime);
      delayed = values.pop_front();
      void'(due.pop_front());
    end
  end

  assign Z = delayed;
  assign CFLAG = DIRECTION ? value == 0 : value == LAST;

  // the values at time 0 are those of configuration, not a change
  always @(DIRECTION) begin
    if (MOVE && $realtime > 0) $fatal(1, "%m: DIRECTION changed while MOVE is high");
    direction_changed = $realtime;
  end

  // one step for each rising edge of MOVE, DIRECTION 0 adds delay
  always @(posedge MOVE) if ($realtime > 0) begin
    if ($realtime - direction_changed < CONTROL_CYCLE)
      $fatal(1, "%m: MOVE rose %.3f ns after DIRECTION changed", $realtime - direction_changed);
    if ($realtime - move_fell < CONTROL_CYCLE)
      $fatal(1, "%m: MOVE low for %.3f ns between two steps", $realtime - move_fell);
    move_rose = $realtime;
    if (LOADN) begin
      moves = moves + 1;
      if (!DIRECTION && value < LAST) value = value + 1;
      if (DIRECTION && value > 0) value = value - 1;
      #(MOVE_SETTLE);
      delay = value * STEP;
    end
  end

  always @(negedge MOVE) begin
    if ($realtime - move_rose < CONTROL_CYCLE)
      $fatal(1, "%m: MOVE high for %.3f ns", $realtime - move_rose);
    move_fell = $realtime;
  end

  always @(negedge LOADN) begin
    value = DEL_VALUE;
    delay = DEL_VALUE * STEP;
  end

endmodule
