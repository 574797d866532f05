`timescale 1ns / 1ps

module tb_top;
  import tb_pkg::*;

  // board oscillator and reset
  logic clk25 = 0;
  logic board_rst_n = 0;
  always #20 clk25 = ~clk25;

  wire [3:0] led;
  wire [3:0] test_point;

  wire bd_clk;
  wire [31:0] bd_data;
  wire [3:0] bd_be;
  wire bd_rxf_n, bd_txe_n, bd_rd_n, bd_wr_n, bd_oe_n, bd_siwu_n, bd_rst_n;

  wire [1:0] sd_clk;
  wire sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0] sd_ba;
  wire [12:0] sd_addr;
  wire [3:0] sd_dqm;
  wire [31:0] sd_dq;

  oropendola_top dut (
    .clk25(clk25), .board_rst_n(board_rst_n), .led(led), .test_point(test_point),
    .bd_clk(bd_clk), .bd_data(bd_data), .bd_be(bd_be), .bd_rxf_n(bd_rxf_n), .bd_txe_n(bd_txe_n),
    .bd_rd_n(bd_rd_n), .bd_wr_n(bd_wr_n), .bd_oe_n(bd_oe_n), .bd_siwu_n(bd_siwu_n), .bd_rst_n(bd_rst_n),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_addr(sd_addr), .sd_dqm(sd_dqm), .sd_dq(sd_dq));

  bridge_host bridge (
    .bd_clk(bd_clk), .bd_data(bd_data), .bd_be(bd_be), .bd_rxf_n(bd_rxf_n), .bd_txe_n(bd_txe_n),
    .bd_rd_n(bd_rd_n), .bd_wr_n(bd_wr_n), .bd_oe_n(bd_oe_n), .bd_siwu_n(bd_siwu_n), .bd_rst_n(bd_rst_n));

  // two x16 parts on one command bus, board delays assumed
  localparam real SDRAM_BOARD_IN = 3.0;
  localparam real SDRAM_BOARD_OUT = 1.0;

  sdram_model #(.NAME("sdram low"), .T_BOARD_IN(SDRAM_BOARD_IN), .T_BOARD_OUT(SDRAM_BOARD_OUT)) sdram_low (
    .clk_pin(sd_clk[0]), .cke_pin(sd_cke), .cs_n_pin(sd_cs_n), .ras_n_pin(sd_ras_n), .cas_n_pin(sd_cas_n),
    .we_n_pin(sd_we_n), .ba_pin(sd_ba), .addr_pin(sd_addr), .dqm_pin(sd_dqm[1:0]), .dq(sd_dq[15:0]));

  sdram_model #(.NAME("sdram high"), .T_BOARD_IN(SDRAM_BOARD_IN), .T_BOARD_OUT(SDRAM_BOARD_OUT)) sdram_high (
    .clk_pin(sd_clk[1]), .cke_pin(sd_cke), .cs_n_pin(sd_cs_n), .ras_n_pin(sd_ras_n), .cas_n_pin(sd_cas_n),
    .we_n_pin(sd_we_n), .ba_pin(sd_ba), .addr_pin(sd_addr), .dqm_pin(sd_dqm[3:2]), .dq(sd_dq[31:16]));

  Bench bench;
  always #10 if (bench != null) board_rst_n = bench.board_reset_n;

  int seed = 1;

  initial begin
    bit known;
    #0;
    bench = new(bridge.host);
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke_pacing_a";
    void'($value$plusargs("cases=%s", bench.case_root));
    void'($value$plusargs("seed=%d", seed));
    // pacing overrides, for diagnosis
    void'($value$plusargs("tx_min=%d", bench.pacing_b.tx_min));
    void'($value$plusargs("rx_min=%d", bench.pacing_b.rx_min));
    void'($value$plusargs("read_chunk=%d", bench.read_chunk));
    void'($urandom(seed));
    tb_note($sformatf("test %s, seed %0d", test_name, seed));
    bench.power_up();
    bench.run_test(test_name, known);
    if (!known) tb_error($sformatf("unknown test %s", test_name));
    #2000;
    sdram_low.report();
    sdram_high.report();
    if (error_count == 0) $display("PASS %s", test_name);
    else $display("FAIL %s: %s", test_name, first_error);
    $finish;
  end

  // whole-test watchdog
  initial begin
    real limit_us = 200000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    tb_error($sformatf("test did not finish within %.0f us of simulated time", limit_us));
    $display("FAIL %s: %s", test_name, first_error);
    $finish;
  end

endmodule
