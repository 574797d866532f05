`timescale 1ns / 1ps

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // outputs start after START_CYCLES reference cycles, lock follows at LOCK_CYCLES
  localparam integer START_CYCLES = 4;
  localparam integer LOCK_CYCLES = 32;

  // the feedback divider counts the output that closes the loop
  localparam integer FEEDBACK_DIV =
      FEEDBK_PATH == "CLKOS" ? CLKOS_DIV :
      FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
      FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

  // dynamic phase: each step moves the selected output by an eighth of a vco cycle. The step
  // lands somewhere inside the settle time, an assumed figure, and the select and direction
  // figures are those of the template that ecppll writes.
  localparam real STEP_SETTLE = 1000.0;
  localparam real CONTROL_SETUP = 5.0;
  localparam real STEP_HIGH = 5.0;

  // outputs by index: CLKOP, CLKOS, CLKOS2, CLKOS3; PHASESEL 00 selects CLKOS
  integer phase_steps [0:3];
  integer steps_taken;
  realtime step_shift [0:3];
  realtime step_lands [0:3];
  realtime unsettled_until;
  realtime select_changed;
  realtime step_rose;
  reg [31:0] settle_noise;

  realtime input_period;
  realtime last_input_edge;
  realtime vco_period;
  realtime start_time;
  integer input_cycles;
  reg running;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    running = 1'b0;
    input_cycles = 0;
    input_period = 0.0;
    last_input_edge = 0.0;
    vco_period = 1.0;
    start_time = 0.0;
    for (integer index = 0; index < 4; index = index + 1) begin
      phase_steps[index] = 0;
      step_shift[index] = 0.0;
      step_lands[index] = 0.0;
    end
    steps_taken = 0;
    unsettled_until = -1.0;
    select_changed = -1.0e9;
    step_rose = -1.0e9;
    settle_noise = 32'h2545F491;
  end

  always @(PHASESEL1 or PHASESEL0 or PHASEDIR) select_changed = $realtime;

  always @(posedge PHASESTEP) if ($realtime > 0) begin
    if (DPHASE_SOURCE == "ENABLED" && $realtime < unsettled_until)
      $fatal(1, "%m: phase step %.1f ns after the previous one, which settles in %.0f ns",
             $realtime - (unsettled_until - STEP_SETTLE), STEP_SETTLE);
    step_rose = $realtime;
  end

  always @(negedge PHASESTEP) if ($realtime > 0 && DPHASE_SOURCE == "ENABLED") begin : phase_step
    integer index;
    if ($realtime - step_rose < STEP_HIGH) $fatal(1, "%m: PHASESTEP high for %.3f ns", $realtime - step_rose);
    if ($realtime - select_changed < CONTROL_SETUP)
      $fatal(1, "%m: PHASESEL or PHASEDIR changed %.3f ns before the step", $realtime - select_changed);
    index = ({PHASESEL1, PHASESEL0} + 1) % 4;
    phase_steps[index] = phase_steps[index] + (PHASEDIR ? -1 : 1);
    steps_taken = steps_taken + 1;
    settle_noise = settle_noise ^ (settle_noise << 13);
    settle_noise = settle_noise ^ (settle_noise >> 17);
    settle_noise = settle_noise ^ (settle_noise << 5);
    step_shift[index] = step_shift[index] + (PHASEDIR ? -vco_period / 8.0 : vco_period / 8.0);
    step_lands[index] = $realtime + STEP_SETTLE * (settle_noise % 1000) / 1000.0;
    unsettled_until = $realtime + STEP_SETTLE;
  end

  // the phase register goes back to the static phase
  always @(negedge PHASELOADREG) if ($realtime > 0 && DPHASE_SOURCE == "ENABLED") begin : phase_load
    integer index;
    index = ({PHASESEL1, PHASESEL0} + 1) % 4;
    step_shift[index] = step_shift[index] - phase_steps[index] * vco_period / 8.0;
    step_lands[index] = $realtime + STEP_SETTLE;
    phase_steps[index] = 0;
    unsettled_until = $realtime + STEP_SETTLE;
  end

  // a step that has landed, taken once into the next edge of its output
  function automatic real landed_shift(input integer index);
    real shift;
    shift = 0.0;
    if (step_shift[index] != 0.0 && $realtime >= step_lands[index]) begin
      shift = step_shift[index];
      step_shift[index] = 0.0;
    end
    return shift;
  endfunction

  // reference measurement and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_cycles = 0;
      running = 1'b0;
      LOCK = 1'b0;
    end else begin
      if (input_cycles > 0) begin
        input_period = $realtime - last_input_edge;
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      end
      last_input_edge = $realtime;
      if (input_cycles < LOCK_CYCLES) input_cycles = input_cycles + 1;
      if (input_cycles == START_CYCLES && !running) begin
        start_time = $realtime;
        running = 1'b1;
      end
      if (input_cycles == LOCK_CYCLES) LOCK = 1'b1;
    end
  end

  // zero phase is CPHASE = DIV - 1, each further step one vco cycle, FPHASE in eighths
  function automatic realtime phase_offset(input integer div, input integer cphase, input integer fphase);
    realtime offset;
    offset = vco_period * ((cphase - (div - 1)) + fphase / 8.0);
    while (offset < 0.0) offset = offset + vco_period * div;
    return offset;
  endfunction

  // output generators, started together so the phase relations hold
  initial begin : clkop_generator
    realtime next_edge;
    forever begin
      wait (running);
      next_edge = start_time + phase_offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
      while (running) begin
        if (next_edge > $realtime) #(next_edge - $realtime);
        if (running) CLKOP = !CLKOP && CLKOP_ENABLE == "ENABLED";
        next_edge = next_edge + vco_period * CLKOP_DIV / 2.0 + landed_shift(0);
      end
      CLKOP = 1'b0;
    end
  end

  initial begin : clkos_generator
    realtime next_edge;
    forever begin
      wait (running);
      next_edge = start_time + phase_offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      while (running) begin
        if (next_edge > $realtime) #(next_edge - $realtime);
        if (running) CLKOS = !CLKOS && CLKOS_ENABLE == "ENABLED";
        next_edge = next_edge + vco_period * CLKOS_DIV / 2.0 + landed_shift(1);
      end
      CLKOS = 1'b0;
    end
  end

  initial begin : clkos2_generator
    realtime next_edge;
    forever begin
      wait (running);
      next_edge = start_time + phase_offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      while (running) begin
        if (next_edge > $realtime) #(next_edge - $realtime);
        if (running) CLKOS2 = !CLKOS2 && CLKOS2_ENABLE == "ENABLED";
        next_edge = next_edge + vco_period * CLKOS2_DIV / 2.0 + landed_shift(2);
      end
      CLKOS2 = 1'b0;
    end
  end

  initial begin : clkos3_generator
    realtime next_edge;
    forever begin
      wait (running);
      next_edge = start_time + phase_offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
      while (running) begin
        if (next_edge > $realtime) #(next_edge - $realtime);
        if (running) CLKOS3 = !CLKOS3 && CLKOS3_ENABLE == "ENABLED";
        next_edge = next_edge + vco_period * CLKOS3_DIV / 2.0 + landed_shift(3);
      end
      CLKOS3 = 1'b0;
    end
  end

endmodule
