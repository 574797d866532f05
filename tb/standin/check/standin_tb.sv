`timescale 1ns / 1ps

module standin_tb;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("[%0.3f ns] FAIL %s", $realtime, what);
    end
  endtask

  // pll with the settings of the top level
  reg clk25 = 1'b0;
  reg pll_reset = 1'b0;
  wire clk_core, clk_sdram, clk_sdram_shift, clk_ctrl, pll_lock;

  always #20 clk25 = !clk25;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(10), .CLKOS3_CPHASE(9), .CLKOS3_FPHASE(0)
  ) pll (
    .CLKI(clk25), .CLKFB(clk_core), .RST(pll_reset), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_shift), .CLKOS3(clk_ctrl), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  realtime core_edge, sdram_edge, shift_edge, ctrl_edge, clk25_edge;
  realtime core_period, sdram_period, shift_period, ctrl_period;

  always @(posedge clk25) clk25_edge = $realtime;
  always @(posedge clk_core) begin core_period = $realtime - core_edge; core_edge = $realtime; end
  always @(posedge clk_sdram) begin sdram_period = $realtime - sdram_edge; sdram_edge = $realtime; end
  always @(posedge clk_sdram_shift) begin shift_period = $realtime - shift_edge; shift_edge = $realtime; end
  always @(posedge clk_ctrl) begin ctrl_period = $realtime - ctrl_edge; ctrl_edge = $realtime; end

  function automatic bit near(input realtime value, input realtime expected);
    return value > expected - 0.002 && value < expected + 0.002;
  endfunction

  // i/o registers, pad, delay and output ddr
  reg sclk = 1'b0;
  reg d = 1'b0;
  reg sp = 1'b1;
  reg clear = 1'b0;
  wire q_reset_type, q_set_type, q_out_reset, q_out_set;

  IFS1P3DX input_reset (.SCLK(sclk), .SP(sp), .CD(clear), .D(d), .Q(q_reset_type));
  IFS1P3BX input_set (.SCLK(sclk), .SP(sp), .PD(clear), .D(d), .Q(q_set_type));
  OFS1P3DX output_reset (.SCLK(sclk), .SP(sp), .CD(clear), .D(d), .Q(q_out_reset));
  OFS1P3BX output_set (.SCLK(sclk), .SP(sp), .PD(clear), .D(d), .Q(q_out_set));

  reg pad_drive = 1'b0;
  reg pad_tristate = 1'b1;
  reg far_enable = 1'b0;
  reg far_value = 1'b0;
  wire pad;
  wire pad_in;
  wire delayed;

  assign pad = far_enable ? far_value : 1'bz;
  BB bidirectional (.I(pad_drive), .T(pad_tristate), .O(pad_in), .B(pad));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(108)) delay (.A(pad_in), .Z(delayed));

  wire ddr_out;
  ODDRX1F clock_out (.SCLK(clk_sdram_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(ddr_out));

  // input registers against D moving inside and outside their setup and hold times
  reg tight_clock = 1'b0;
  reg tight_d = 1'b0;
  wire tight_q;
  IFS1P3DX tight (.SCLK(tight_clock), .SP(1'b1), .CD(1'b0), .D(tight_d), .Q(tight_q));

  // count of captures that differ from D as it stood at the edge, and from D after the edge
  task automatic tight_captures(input real ahead, input real behind, output integer off_new, output integer off_old);
    reg old_value;
    off_new = 0;
    off_old = 0;
    for (integer edge_index = 0; edge_index < 64; edge_index = edge_index + 1) begin
      old_value = tight_d;
      #(5.0 - ahead) tight_d = !tight_d;
      #(ahead) tight_clock = 1'b1;
      #(behind) tight_d = old_value;
      #1;
      if (tight_q !== !old_value) off_new = off_new + 1;
      if (tight_q !== old_value) off_old = off_old + 1;
      #(4.0 - behind) tight_clock = 1'b0;
      tight_d = !old_value;
    end
  endtask

  // dynamic delay
  reg delay_in = 1'b0;
  reg delay_load_n = 1'b1;
  reg delay_move = 1'b0;
  reg delay_direction = 1'b0;
  wire delay_out;
  wire delay_flag;
  realtime delay_arrived;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(108)) moved_delay (
    .A(delay_in), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction), .Z(delay_out),
    .CFLAG(delay_flag));

  always @(posedge delay_out or negedge delay_out) delay_arrived = $realtime;

  task automatic delay_measure(output real delay);
    realtime changed;
    delay_in = !delay_in;
    changed = $realtime;
    #20;
    delay = delay_arrived - changed;
  endtask

  task automatic delay_step(input bit direction);
    delay_direction = direction;
    #10 delay_move = 1'b1;
    #10 delay_move = 1'b0;
    #10;
  endtask

  // a second pll with the dynamic phase enabled
  reg [1:0] phase_select = 2'b01;
  reg phase_direction = 1'b0;
  reg phase_step = 1'b0;
  wire moving_sdram, moving_shift, moving_core, moving_ctrl, moving_lock;
  realtime moving_sdram_edge;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(10), .CLKOS3_CPHASE(9), .CLKOS3_FPHASE(0),
    .DPHASE_SOURCE("ENABLED")
  ) moving_pll (
    .CLKI(clk25), .CLKFB(moving_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(phase_select[0]), .PHASESEL1(phase_select[1]), .PHASEDIR(phase_direction),
    .PHASESTEP(phase_step), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(moving_core), .CLKOS(moving_sdram), .CLKOS2(moving_shift), .CLKOS3(moving_ctrl), .LOCK(moving_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  always @(posedge moving_sdram) moving_sdram_edge = $realtime;

  // one step as the ecppll template asks, then the settle time
  task automatic phase_one_step(input [1:0] select, input bit direction);
    phase_select = select;
    phase_direction = direction;
    #20 phase_step = 1'b1;
    #20 phase_step = 1'b0;
    #1100;
  endtask

  task automatic shift_after_sdram(output real lag);
    @(posedge moving_shift);
    lag = $realtime - moving_sdram_edge;
  endtask

  initial begin
    // configuration values
    #1;
    check(q_reset_type === 1'b0 && q_out_reset === 1'b0, "reset-type registers start at 0");
    check(q_set_type === 1'b1 && q_out_set === 1'b1, "set-type registers start at 1");
    check(pll_lock === 1'b0, "pll not locked at start");

    // registers follow D with SP, hold without it, and clear or preset asynchronously
    d = 1'b1; #2 sclk = 1'b1; #2 sclk = 1'b0;
    check(q_reset_type === 1'b1 && q_out_reset === 1'b1, "reset-type registers take D");
    d = 1'b0; sp = 1'b0; #2 sclk = 1'b1; #2 sclk = 1'b0;
    check(q_reset_type === 1'b1 && q_set_type === 1'b1, "registers hold without SP");
    sp = 1'b1; d = 1'b0; #2 sclk = 1'b1; #2 sclk = 1'b0;
    check(q_set_type === 1'b0 && q_out_set === 1'b0, "set-type registers take D");
    d = 1'b1; #2 sclk = 1'b1; #2 sclk = 1'b0;
    #1 clear = 1'b1; #1;
    check(q_reset_type === 1'b0 && q_out_reset === 1'b0, "CD clears at once");
    check(q_set_type === 1'b1 && q_out_set === 1'b1, "PD presets at once");
    #2 sclk = 1'b1; #2 sclk = 1'b0;
    check(q_reset_type === 1'b0, "CD holds against the clock");
    clear = 1'b0;

    // pad floats with T high and drives with T low
    #1;
    check(pad === 1'bz, "pad floats with T high and nothing driving");
    far_enable = 1'b1; far_value = 1'b1; #1;
    check(pad_in === 1'b1 && delayed === 1'b1, "pad input follows the far end");
    far_enable = 1'b0; pad_tristate = 1'b0; pad_drive = 1'b0; #1;
    check(pad === 1'b0 && pad_in === 1'b0, "pad drives with T low");
    pad_drive = 1'b1; #1;
    check(pad === 1'b1, "pad follows I");
    pad_tristate = 1'b1; #1;

    // pll lock and clocks
    wait (pll_lock);
    check($realtime > 31 * 40.0 && $realtime < 32 * 40.0, "lock on the 32nd reference edge");
    repeat (50) @(posedge clk_ctrl);
    check(near(core_period, 10.0), $sformatf("clk_core period %0.3f ns", core_period));
    check(near(sdram_period, 8.0), $sformatf("clk_sdram period %0.3f ns", sdram_period));
    check(near(shift_period, 8.0), $sformatf("clk_sdram_shift period %0.3f ns", shift_period));
    check(near(ctrl_period, 20.0), $sformatf("clk_ctrl period %0.3f ns", ctrl_period));
    @(posedge clk_sdram_shift);
    check(near($realtime - sdram_edge, 4.0),
          $sformatf("clk_sdram_shift %0.3f ns after clk_sdram", $realtime - sdram_edge));
    @(posedge clk25);
    #0.001;
    check(near(core_edge, clk25_edge) && near(sdram_edge, clk25_edge) && near(ctrl_edge, clk25_edge),
          "clk_core, clk_sdram and clk_ctrl rise with the reference");

    // output ddr with D0 = 1 and D1 = 0 repeats its clock
    @(posedge clk_sdram_shift); #1;
    check(ddr_out === 1'b1, "ddr output high in the high half");
    @(negedge clk_sdram_shift); #1;
    check(ddr_out === 1'b0, "ddr output low in the low half");

    // dynamic phase: PHASESEL 01 moves CLKOS2, PHASEDIR 0 delays it, an eighth of the vco a step
    wait (moving_lock);
    begin : dynamic_phase
      real lag;
      repeat (4) @(posedge moving_sdram);
      shift_after_sdram(lag);
      check(near(lag, 4.0), $sformatf("CLKOS2 %0.3f ns after CLKOS before any step", lag));
      phase_one_step(2'b01, 1'b0);
      shift_after_sdram(lag);
      check(near(lag, 4.25) && moving_pll.phase_steps[2] == 1,
            $sformatf("one step with PHASEDIR 0 gives %0.3f ns", lag));
      phase_one_step(2'b01, 1'b1);
      phase_one_step(2'b01, 1'b1);
      shift_after_sdram(lag);
      check(near(lag, 3.75) && moving_pll.phase_steps[2] == -1,
            $sformatf("two steps with PHASEDIR 1 give %0.3f ns", lag));
      phase_one_step(2'b00, 1'b0);
      shift_after_sdram(lag);
      check(near(lag, 3.5) && moving_pll.phase_steps[1] == 1 && moving_pll.phase_steps[2] == -1,
            $sformatf("PHASESEL 00 moves CLKOS, CLKOS2 then %0.3f ns after it", lag));
    end

    // reset drops lock and stops the outputs, release locks again
    pll_reset = 1'b1;
    #100;
    check(pll_lock === 1'b0 && clk_core === 1'b0 && clk_sdram === 1'b0, "reset stops the pll");
    pll_reset = 1'b0;
    wait (pll_lock);
    repeat (10) @(posedge clk_ctrl);
    check(near(sdram_period, 8.0) && near(ctrl_period, 20.0), "clocks run again after relock");

    // a D that moves inside the window is taken as noise, neither always new nor always old
    begin : window
      integer off_new, off_old;
      tight_captures(0.4, 0.3, off_new, off_old);
      check(off_new == 0, $sformatf("D set up 0.4 ns and held 0.3 ns is taken (%0d of 64 wrong)", off_new));
      tight_captures(0.1, 0.3, off_new, off_old);
      check(off_new > 8 && off_old > 8,
            $sformatf("D 0.1 ns before the edge gives noise (%0d of 64 not new, %0d not old)", off_new, off_old));
      tight_captures(0.4, 0.1, off_new, off_old);
      check(off_new > 8 && off_old > 8,
            $sformatf("D 0.1 ns after the edge gives noise (%0d of 64 not new, %0d not old)", off_new, off_old));
    end

    // dynamic delay: DEL_VALUE at configuration, 25 ps a step, DIRECTION 0 adds
    begin : dynamic_delay
      real delay;
      delay_measure(delay);
      check(near(delay, 2.7), $sformatf("DELAYF at 108 delays %0.3f ns", delay));
      delay_step(1'b0);
      delay_measure(delay);
      check(near(delay, 2.725), $sformatf("one step with DIRECTION 0 gives %0.3f ns", delay));
      delay_step(1'b1);
      delay_step(1'b1);
      delay_measure(delay);
      check(near(delay, 2.675) && moved_delay.value == 107,
            $sformatf("two steps with DIRECTION 1 give %0.3f ns", delay));
      delay_load_n = 1'b0;
      #10 delay_load_n = 1'b1;
      delay_measure(delay);
      check(near(delay, 2.7), $sformatf("LOADN low loads DEL_VALUE, %0.3f ns", delay));
      // a pulse shorter than the delay passes whole
      begin : short_pulse
        realtime rose, fell;
        delay_in = 1'b0;
        #20;
        delay_in = 1'b1;
        #1 delay_in = 1'b0;
        @(posedge delay_out) rose = $realtime;
        @(negedge delay_out) fell = $realtime;
        check(near(fell - rose, 1.0), $sformatf("a 1 ns pulse leaves the delay %0.3f ns wide", fell - rose));
        #20;
      end
      repeat (21) delay_step(1'b0);
      delay_measure(delay);
      check(near(delay, 3.175) && delay_flag === 1'b1,
            $sformatf("the delay stops at 127 with CFLAG, %0.3f ns and CFLAG %b", delay, delay_flag));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
