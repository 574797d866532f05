`timescale 1ns/1ps

module link_xcheck_tb;

  logic clk_core = 0, clk_sdram = 0, clk_ctrl = 0, clk_bridge = 0;
  logic pll_lock = 0, board_rst_n = 0, bridge_rst_n = 0;

  always #5.0 clk_core = ~clk_core;
  always #4.0 clk_sdram = ~clk_sdram;
  always #10.0 clk_ctrl = ~clk_ctrl;
  always #5.1 clk_bridge = ~clk_bridge;

  logic        rst_core_n, rst_sdram_n, rst_ctrl_n, rst_bridge_n;
  logic [31:0] bd_data_o, dma_wdata;
  logic [3:0]  bd_be_o, led, test_point;
  logic        bd_data_oe, bd_rd_n_o, bd_wr_n_o, bd_oe_n_o, bd_siwu_n_o;
  logic        dma_cmd_valid, dma_cmd_write, dma_wdata_valid, dma_rdata_ready, dma_done_ready;
  logic        dma_abort, dma_flush;
  logic [3:0]  dma_cmd_number;
  logic [24:0] dma_cmd_addr, cmd_base;
  logic [16:0] dma_cmd_len;
  logic        cmd_start, link_lost;
  logic [1:0]  cmd_run;
  logic        delay_move, delay_direction, pll_phase_dir, pll_phase_step;
  logic [1:0]  pll_phase_sel;

  link_subsystem dut (
    .clk_core, .clk_sdram, .clk_ctrl, .clk_bridge, .pll_lock, .board_rst_n, .bridge_rst_n,
    .rst_core_n, .rst_sdram_n, .rst_ctrl_n, .rst_bridge_n,
    .bd_data_i(32'd0), .bd_rxf_n_i(1'b1), .bd_txe_n_i(1'b1), .bd_data_o, .bd_be_o, .bd_data_oe,
    .bd_rd_n_o, .bd_wr_n_o, .bd_oe_n_o, .bd_siwu_n_o, .delay_move, .delay_direction,
    .dma_cmd_valid, .dma_cmd_ready(1'b1), .dma_cmd_write, .dma_cmd_addr, .dma_cmd_len, .dma_cmd_number,
    .dma_wdata_valid, .dma_wdata_ready(1'b1), .dma_wdata,
    .dma_rdata_valid(1'b0), .dma_rdata_ready, .dma_rdata(32'd0),
    .dma_done_valid(1'b0), .dma_done_ready, .dma_done_status(2'd0), .dma_done_count(17'd0),
    .dma_done_number(4'd0), .dma_open(1'b1), .dma_abort, .dma_flush,
    .cmd_start, .cmd_base, .cmd_run, .engine_busy(1'b0), .engine_done_pulse(1'b0), .engine_done_error(2'd0),
    .engine_done_crc(32'd0), .engine_done_words(32'd0),
    .cnt_window_miss(32'd0), .cnt_steps(32'd0), .cnt_run_cycles(32'd0), .cnt_stall_cycles(32'd0),
    .sdram_init_done(1'b1), .sdram_error_sticky(1'b0), .cnt_busy_cycles(32'd0), .cnt_total_cycles(32'd0),
    .link_lost, .pll_phase_sel, .pll_phase_dir, .pll_phase_step, .led, .test_point);

  // control outputs only; data buses may hold unknown values while their valid is low
  wire [34:0] control = {rst_core_n, rst_sdram_n, rst_ctrl_n, rst_bridge_n, bd_data_oe, bd_rd_n_o,
                         bd_wr_n_o, bd_oe_n_o, bd_siwu_n_o, bd_be_o, delay_move, delay_direction,
                         dma_cmd_valid, dma_wdata_valid, dma_rdata_ready, dma_done_ready, dma_abort, dma_flush,
                         cmd_start, link_lost, pll_phase_sel, pll_phase_dir, pll_phase_step, led, test_point};

  int passed = 0, failed = 0;

  initial begin
    #100 pll_lock = 1;
    #50  board_rst_n = 1;
    #30  bridge_rst_n = 1;
    #3000;
    if (^control === 1'bx) begin
      failed++;
      $display("FAIL unknown control output after reset: %b", control);
    end else begin
      passed++;
      $display("PASS control outputs known after reset");
    end
    #20000;
    if (^control === 1'bx) begin
      failed++;
      $display("FAIL unknown control output 20 us after reset: %b", control);
    end else begin
      passed++;
      $display("PASS control outputs known 20 us after reset");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
