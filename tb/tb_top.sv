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

  // the bridge clock reaches the card's registers through the global network, the chip keeps its own
  wire card_bd_clk;
  board_delay #(.WIDTH(1), .LATE(4.0)) clock_network (.d(bd_clk), .q(card_bd_clk));

  // the netlist has no parameters, and its BUILD_ID is the commit it was synthesized from
`ifdef CARD_PROBES
  oropendola_top #(.BUILD_ID(TB_BUILD_ID)) dut (
`else
  oropendola_top dut (
`endif
    .clk25(clk25), .board_rst_n(board_rst_n), .led(led), .test_point(test_point),
    .bd_clk(card_bd_clk), .bd_data(bd_data), .bd_be(bd_be), .bd_rxf_n(bd_rxf_n), .bd_txe_n(bd_txe_n),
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

  // board model, set again whenever a test changes it
  function automatic void apply_board();
    clock_network.late = board.bridge_clock;
    sdram_low.set_delays(board.sdram_clock, board.sdram_command, board.sdram_data);
    sdram_high.set_delays(board.sdram_clock, board.sdram_command, board.sdram_data);
    sdram_low.margin = board.sdram_margin;
    sdram_high.margin = board.sdram_margin;
    sdram_low.stuck_line = board.sdram_stuck_line >= 0 && board.sdram_stuck_line < 16 ? board.sdram_stuck_line : -1;
    sdram_high.stuck_line = board.sdram_stuck_line >= 16 ? board.sdram_stuck_line - 16 : -1;
    sdram_low.stuck_level = board.sdram_stuck_level;
    sdram_high.stuck_level = board.sdram_stuck_level;
    sdram_low.open_address_line = board.sdram_open_line;
    sdram_high.open_address_line = board.sdram_open_line;
    bridge.set_output_timing(board.bridge_early, board.bridge_late);
  endfunction

  initial apply_board();
  always @(board_changed) begin
    apply_board();
    tb_note($sformatf("board %s: sdram clock %.2f command %.2f data %.2f ns%s, bridge clock %.2f, outputs %.2f to %.2f ns",
                      board.name, board.sdram_clock, board.sdram_command, board.sdram_data,
                      board.sdram_margin ? string'(", margin sweep") : string'(""), board.bridge_clock, board.bridge_early,
                      board.bridge_late));
  end

  Bench bench;
  always #10 if (bench != null) board_rst_n = bench.board_reset_n;

  // window miss injection: the bound of every window of one tile is moved one row down at the
  // fetch engine's input, so the fetch and the lanes agree on the moved origin and the taps in
  // the top row of the true window fall outside it
  logic signed [23:0] moved_v_org;

  always @(posedge dut.clk_core) begin
    #1;
    if (bench != null && bench.miss_inject && dut.card.engine.u_fetch.bound_valid &&
        dut.card.engine.u_fetch.bound_view_valid &&
        int'(dut.card.engine.u_fetch.x2_base) == bench.miss_x2 &&
        int'(dut.card.engine.u_fetch.y2_base) == bench.miss_y2 &&
        int'(dut.card.engine.u_fetch.z2_base) == bench.miss_z2) begin
      moved_v_org = dut.card.engine.u_fetch.bound_v_org + 24'sd1;
      force dut.card.engine.u_fetch.bound_v_org = moved_v_org;
      bench.miss_windows++;
      @(posedge dut.clk_core);
      #1;
      release dut.card.engine.u_fetch.bound_v_org;
    end
  end

  // independent count of the voxels with an on-detector tap outside the lane's window, and of the
  // voxel updates with a tap off the detector
  for (genvar lane = 0; lane < 8; lane++) begin : g_miss
    int column;
    longint u_q, v23_first, v23_step, tap_u, tap_v;
    int u_origin, v_origin, nu, nv, i, j, k0;
    bit miss, off;

    always @(posedge dut.clk_core) begin
      #1;
      if (bench != null && (bench.miss_watch || bench.off_watch)) begin
        if (dut.card.engine.g_lane[lane].u_lane.gather.step_start) column = 0;
        if (dut.card.engine.g_lane[lane].u_lane.gather.column_valid &&
            dut.card.engine.g_lane[lane].u_lane.gather.view_valid) begin
          u_q = longint'(dut.card.engine.g_lane[lane].u_lane.gather.u_q);
          v23_first = longint'(dut.card.engine.g_lane[lane].u_lane.gather.v23_first);
          v23_step = longint'({1'b0, dut.card.engine.g_lane[lane].u_lane.gather.v23_step});
          u_origin = int'(dut.card.engine.g_lane[lane].u_lane.gather.u_origin);
          v_origin = int'(dut.card.engine.g_lane[lane].u_lane.gather.v_origin);
          nu = int'(dut.card.engine.g_lane[lane].u_lane.gather.nu);
          nv = int'(dut.card.engine.g_lane[lane].u_lane.gather.nv);
          i = (int'(dut.card.engine.g_lane[lane].u_lane.coordinates.x2_step) + bench.miss_nx - 1) / 2 + column % 32;
          j = (int'(dut.card.engine.g_lane[lane].u_lane.coordinates.y2_step) + bench.miss_ny - 1) / 2 + column / 32;
          k0 = (int'(dut.card.engine.g_lane[lane].u_lane.coordinates.z2_step) + bench.miss_nz - 1) / 2;
          for (int kz = 0; kz < 16; kz++) begin
            miss = 0;
            off = 0;
            for (int a = 0; a < 2; a++)
              for (int b = 0; b < 2; b++) begin
                tap_u = (u_q >>> 12) + a;
                tap_v = ((v23_first + longint'(kz) * v23_step) >>> 23) + b;
                if (tap_u < 0 || tap_u >= nu || tap_v < 0 || tap_v >= nv)
                  off = 1;
                else if (tap_u - u_origin < 0 || tap_u - u_origin > 63 || tap_v - v_origin < 0 || tap_v - v_origin > 31)
                  miss = 1;
              end
            if (miss && bench.miss_watch) begin
              bench.miss_expected++;
              bench.missed_voxels[((k0 + kz) * bench.miss_ny + j) * bench.miss_nx + i] = 1;
            end
            if (off && bench.off_watch) bench.off_detector_updates++;
          end
          column++;
        end
      end
    end
  end

  // sdram reset request for one ctrl cycle, as the SDRAM_RESET register gives it
  always @(posedge dut.card.clk_ctrl) begin
    #1;
    if (bench != null && bench.sdram_reset_request) begin
      force dut.card.link.u_reset_ctrl.sdram_reset = 1'b1;
      @(posedge dut.card.clk_ctrl);
      #1;
      release dut.card.link.u_reset_ctrl.sdram_reset;
      bench.sdram_reset_request = 0;
    end
  end

  // no room in the read crossing, so the dma read channel sends it no word
  bit read_held = 0;

  always @(posedge dut.card.clk_sdram) begin
    if (bench != null && bench.dma_read_hold != read_held) begin
      read_held = bench.dma_read_hold;
      if (read_held) force dut.card.crossings.mem_rdata_space = 1'b0;
      else release dut.card.crossings.mem_rdata_space;
    end
  end

  // write-back burst held part way at the sdram side. The port's valid input is forced low as
  // soon as it holds 1 to 6 data words, and released only once the core reset has closed the
  // crossing, so the port still holds the partial burst when the crossing closes. The words the
  // crossing hands out meanwhile belong to the abandoned run.
  always @(posedge dut.card.clk_sdram) begin
    #1;
    if (bench != null && bench.writeback_hold && dut.card.memory.writeback_port.fill_count inside {[2:7]}) begin
      bench.writeback_hold = 0;
      bench.writeback_fill_held = int'(dut.card.memory.writeback_port.fill_count);
      force dut.card.memory.writeback_port.wb_valid = 1'b0;
      bench.writeback_held = 1;
      wait (!dut.card.crossings.writeback_fifo.rd_open);
      bench.writeback_fill_at_close = int'(dut.card.memory.writeback_port.fill_count);
      @(posedge dut.card.clk_sdram);
      #1;
      release dut.card.memory.writeback_port.wb_valid;
      bench.writeback_held = 0;
    end
  end

  // window bursts at the sdram side of the crossing. a reset of the sdram domain fails those in
  // flight, and they count as returned only with the notice that follows the reset
  int bursts_out = 0;
  int burst_words = 0;
  int bursts_failed = 0;
  bit notice_pending = 0;
  real last_grant = 0.0;

  // the handshakes are sampled at the edge, before the flops update. an engine reset clears the
  // request crossing's read side at once, so a request still valid 1 ns after an edge can be
  // withdrawn before the next one and never be taken
  always @(posedge dut.card.clk_sdram) begin
    if (bench != null && bench.return_watch) begin
      if (!dut.card.rst_sdram_n) begin
        bursts_failed += bursts_out;
        notice_pending = 1;
        bench.old_bursts_failed += bench.old_bursts;
        if (bench.old_bursts > 0 || bench.old_run_open) bench.old_notice_due = 1;
        bench.old_bursts = 0;
        bursts_out = 0;
        burst_words = 0;
      end else begin
        if (dut.card.mem_wreq_valid && dut.card.mem_wreq_ready) begin
          bursts_out++;
          if ($realtime - last_grant > 2000.0) bench.fetch_phase_start = $realtime;
          last_grant = $realtime;
        end
        if (dut.card.mem_wrsp_valid && dut.card.mem_wrsp_err) begin
          if (bench.old_notice_due) begin
            bench.old_notice_due = 0;
            bench.old_last_return = $realtime;
          end
          bursts_failed = 0;
          notice_pending = 0;
        end else if (dut.card.mem_wrsp_valid) begin
          burst_words++;
        end
        if (burst_words == 8) begin
          burst_words = 0;
          bursts_out--;
          if (bench.old_bursts > 0) begin
            bench.old_bursts--;
            bench.old_last_return = $realtime;
            if (bench.core_release_time >= 0.0) bench.old_returns_after_release++;
          end
        end
      end
    end
  end

  // the engine reset and its release, with what the abandoned run still has in flight
  always @(negedge dut.card.rst_core_n) begin
    if (bench != null && bench.return_watch) begin
      bench.engine_reset_time = $realtime;
      bench.core_release_time = -1.0;
      bench.old_run_open = 1;
      bench.old_bursts = bursts_out;
      bench.old_bursts_at_reset = bursts_out;
      bench.old_bursts_failed = bursts_failed;
      bench.old_notice_due = notice_pending;
      bench.old_last_return = $realtime;
      bench.old_returns_after_release = 0;
    end
  end

  always @(posedge dut.card.rst_core_n) begin
    if (bench != null && bench.return_watch && bench.engine_reset_time >= 0.0 && bench.core_release_time < 0.0)
      bench.core_release_time = $realtime;
  end

  // bring-up probes: the taps of every DELAYF, the PLL's dynamic phase, and no SDRAM command while
  // a phase step settles
  int delay_taps [34];
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_taps
    always @(dut.bridge_data[bit_index].input_delay.value) delay_taps[bit_index] = dut.bridge_data[bit_index].input_delay.value;
  end
  always @(dut.rxf_delay.value) delay_taps[32] = dut.rxf_delay.value;
  always @(dut.txe_delay.value) delay_taps[33] = dut.txe_delay.value;

  int delay_moves;
  always @(dut.rxf_delay.moves) delay_moves = dut.rxf_delay.moves;

  int phase_steps [4];
  int phase_steps_taken;
  always @(dut.pll.steps_taken) begin
    phase_steps_taken = dut.pll.steps_taken;
    for (int index = 0; index < 4; index++) phase_steps[index] = dut.pll.phase_steps[index];
  end

  always @(posedge sdram_low.clk) begin
    if (sdram_low.cke && !sdram_low.cs_n && {sdram_low.ras_n, sdram_low.cas_n, sdram_low.we_n} != 3'b111 &&
        $realtime < dut.pll.unsettled_until)
      tb_error($sformatf("sdram command %.1f ns before the last phase step of the PLL has settled",
                         dut.pll.unsettled_until - $realtime));
  end

  int seed = 1;

  initial begin
    bit known, own_power_up;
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
    bench.bringup_board(test_name, own_power_up);
    apply_board();
    if (!own_power_up) bench.power_up();
    bench.run_test(test_name, known);
    if (!known) bench.run_full_test(test_name, known);
    if (!known) bench.run_bringup_test(test_name, known);
    if (!known) bench.run_link_test(test_name, known);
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
