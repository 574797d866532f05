module reset_ctrl #(
  parameter int CORE_DELAY  = 64,
  // least hold, longer than a window grant takes to show through the idle synchronizer
  parameter int ENGINE_HOLD = 16,
  parameter int SDRAM_HOLD  = 64,
  parameter int ENGINE_BOUND = 2048
) (
  input  logic clk_core,
  input  logic clk_sdram,
  input  logic clk_ctrl,
  input  logic clk_bridge,
  input  logic pll_lock,
  input  logic board_rst_n,
  input  logic engine_reset,
  input  logic sdram_reset,
  input  logic link_sdram_reset,
  input  logic run_ended,
  input  logic bridge_recover,
  input  logic window_idle,
  output logic rst_core_n,
  output logic rst_sdram_n,
  output logic rst_ctrl_n,
  output logic rst_bridge_n,
  output logic core_ready,
  output logic sdram_ready,
  output logic start_allowed,
  output logic engine_timeout
);

  logic system_rst_n;

  assign system_rst_n = pll_lock & board_rst_n;

  reset_sync #(.STAGES(3)) u_ctrl (.clk(clk_ctrl), .rst_n_in(system_rst_n), .rst_n_out(rst_ctrl_n));

  // no window request in flight and the sdram side open, from the sdram domain
  logic window_idle_ctrl;

  sync_bits u_window_idle (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(window_idle), .q(window_idle_ctrl));

  // release order and the single-domain resets, timed in the ctrl domain
  localparam int BOUND_BITS = $clog2(ENGINE_BOUND + 1);

  logic        sdram_run, core_run, sdram_settled, bound_fire;
  logic [10:0] sdram_timer, core_timer, start_timer;
  logic [BOUND_BITS-1:0] bound_count;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      sdram_run     <= 1'b0;
      core_run      <= 1'b0;
      start_allowed <= 1'b1;
      sdram_timer   <= '0;
      core_timer    <= 11'(CORE_DELAY);
      start_timer   <= '0;
    end else begin
      if (sdram_reset || link_sdram_reset || bound_fire) begin
        sdram_run   <= 1'b0;
        sdram_timer <= 11'(SDRAM_HOLD);
      end else if (sdram_timer != '0) begin
        sdram_timer <= sdram_timer - 1'b1;
      end else begin
        sdram_run <= 1'b1;
      end

      // the hold is restarted at the bound, because window_idle_ctrl still shows the sdram
      // domain from before its reset for a few cycles
      if (engine_reset || (bound_fire && !core_run)) begin
        core_run   <= 1'b0;
        core_timer <= 11'(ENGINE_HOLD);
      end else if (core_timer != '0) begin
        core_timer <= core_timer - 1'b1;
      end else if (window_idle_ctrl) begin
        core_run <= 1'b1;
      end

      // a request still in the request crossing at the run end is not yet counted in window_idle,
      // so the start is held for ENGINE_HOLD before idle is believed
      if (run_ended || (bound_fire && !start_allowed)) begin
        start_allowed <= 1'b0;
        start_timer   <= 11'(ENGINE_HOLD);
      end else if (start_timer != '0) begin
        start_timer <= start_timer - 1'b1;
      end else if (window_idle_ctrl) begin
        start_allowed <= 1'b1;
      end
    end
  end

  // engine bound over the waits for window reads in flight. window_idle rises after an sdram
  // reset only once the init has finished and the window notice has gone, so the count is held
  // at zero from the reset until idle is first seen and no init time is ever counted
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      sdram_settled  <= 1'b0;
      bound_count    <= '0;
      bound_fire     <= 1'b0;
      engine_timeout <= 1'b0;
    end else begin
      if (!sdram_ready)          sdram_settled <= 1'b0;
      else if (window_idle_ctrl) sdram_settled <= 1'b1;

      bound_fire     <= 1'b0;
      engine_timeout <= 1'b0;
      if (!sdram_settled || window_idle_ctrl || (core_run && start_allowed) || bound_fire) begin
        bound_count <= '0;
      end else if (bound_count == BOUND_BITS'(ENGINE_BOUND - 1)) begin
        bound_count    <= '0;
        bound_fire     <= 1'b1;
        engine_timeout <= 1'b1;
      end else begin
        bound_count <= bound_count + 1'b1;
      end
    end
  end

  reset_sync #(.STAGES(3)) u_sdram (.clk(clk_sdram), .rst_n_in(system_rst_n & sdram_run), .rst_n_out(rst_sdram_n));
  reset_sync #(.STAGES(3)) u_core  (.clk(clk_core),  .rst_n_in(system_rst_n & core_run),  .rst_n_out(rst_core_n));

  // the bridge pin is handled as a clock loss, so only power-up, the board reset and recovery reset the bridge domain
  reset_sync #(.STAGES(3)) u_bridge (.clk(clk_bridge), .rst_n_in(system_rst_n & !bridge_recover), .rst_n_out(rst_bridge_n));

  // a domain counts as ready only once its released reset is seen back in the ctrl domain
  logic core_released, sdram_released;

  sync_bits u_core_released  (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(rst_core_n),  .q(core_released));
  sync_bits u_sdram_released (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(rst_sdram_n), .q(sdram_released));

  assign core_ready  = core_run && core_released;
  assign sdram_ready = sdram_run && sdram_released;

endmodule
