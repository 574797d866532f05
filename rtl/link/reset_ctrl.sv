module reset_ctrl #(
  parameter int CORE_DELAY  = 64,
  // least hold, longer than a window grant takes to show through the idle synchronizer
  parameter int ENGINE_HOLD = 16,
  parameter int SDRAM_HOLD  = 64
) (
  input  logic clk_core,
  input  logic clk_sdram,
  input  logic clk_ctrl,
  input  logic clk_bridge,
  input  logic pll_lock,
  input  logic board_rst_n,
  input  logic engine_reset,
  input  logic sdram_reset,
  input  logic bridge_recover,
  input  logic window_idle,
  output logic rst_core_n,
  output logic rst_sdram_n,
  output logic rst_ctrl_n,
  output logic rst_bridge_n,
  output logic core_ready,
  output logic sdram_ready
);

  logic system_rst_n;

  assign system_rst_n = pll_lock & board_rst_n;

  reset_sync #(.STAGES(3)) u_ctrl (.clk(clk_ctrl), .rst_n_in(system_rst_n), .rst_n_out(rst_ctrl_n));

  // no window request in flight and the sdram side open, from the sdram domain
  logic window_idle_ctrl;

  sync_bits u_window_idle (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(window_idle), .q(window_idle_ctrl));

  // release order and the single-domain resets, timed in the ctrl domain
  logic       sdram_run, core_run;
  logic [10:0] sdram_timer, core_timer;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) begin
      sdram_run   <= 1'b0;
      core_run    <= 1'b0;
      sdram_timer <= '0;
      core_timer  <= 11'(CORE_DELAY);
    end else begin
      if (sdram_reset) begin
        sdram_run   <= 1'b0;
        sdram_timer <= 11'(SDRAM_HOLD);
      end else if (sdram_timer != '0) begin
        sdram_timer <= sdram_timer - 1'b1;
      end else begin
        sdram_run <= 1'b1;
      end

      if (engine_reset) begin
        core_run   <= 1'b0;
        core_timer <= 11'(ENGINE_HOLD);
      end else if (core_timer != '0) begin
        core_timer <= core_timer - 1'b1;
      end else if (window_idle_ctrl) begin
        core_run <= 1'b1;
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
