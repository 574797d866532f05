module card_core #(
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_ctrl,
  input  logic        clk_bridge,
  input  logic        pll_lock,
  input  logic        board_rst_n,
  input  logic        bridge_rst_n,

  input  logic [31:0] bd_data_i,
  input  logic        bd_rxf_n_i,
  input  logic        bd_txe_n_i,
  output logic [31:0] bd_data_o,
  output logic [3:0]  bd_be_o,
  output logic        bd_data_oe,
  output logic        bd_rd_n_o,
  output logic        bd_wr_n_o,
  output logic        bd_oe_n_o,
  output logic        bd_siwu_n_o,
  output logic        bd_delay_move,
  output logic        bd_delay_direction,

  output logic [1:0]  pll_phase_sel,
  output logic        pll_phase_dir,
  output logic        pll_phase_step,

  output logic [12:0] sd_addr,
  output logic [1:0]  sd_ba,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_o,
  output logic        sd_dq_oe,
  input  logic [31:0] sd_dq_i,

  output logic [3:0]  led,
  output logic [3:0]  test_point
);

  logic rst_core_n, rst_sdram_n, rst_ctrl_n, rst_bridge_n;

  // fill counts and open flags that nothing here needs stay unconnected
  /* verilator lint_off PINCONNECTEMPTY */

  // link side, bridge domain
  logic        link_cmd_valid, link_cmd_ready, link_cmd_write;
  logic [24:0] link_cmd_addr;
  logic [16:0] link_cmd_len;
  logic        link_wdata_valid, link_wdata_ready;
  logic [31:0] link_wdata;
  logic        link_rdata_valid, link_rdata_ready;
  logic [31:0] link_rdata;
  logic        link_done_valid, link_done_ready;
  logic [1:0]  link_done_status;
  logic [16:0] link_done_count;
  logic [3:0]  link_cmd_number, link_done_number;
  logic        link_dma_open, link_lost, link_abort, link_flush;

  // engine, core domain
  logic        core_start;
  logic [24:0] core_start_base;
  logic [1:0]  core_start_run;
  logic        core_busy, core_done;
  logic [1:0]  core_done_error;
  logic [31:0] core_window_miss, core_steps, core_run_cycles, core_stall_cycles;
  logic [31:0] core_volume_crc, core_volume_words;
  logic        core_run_start;

  logic        core_wreq_valid, core_wreq_ready;
  logic [24:0] core_wreq_addr;
  logic [15:0] core_wreq_tag;
  logic        core_wrsp_valid;
  logic [31:0] core_wrsp_data;
  logic [15:0] core_wrsp_tag;
  logic        core_wrsp_err;
  logic        core_wb_valid, core_wb_ready;
  logic [32:0] core_wb_word;
  logic        core_wb_ack_valid, core_wb_ack_err;

  engine_core engine (
    .clk(clk_core), .rst_n(rst_core_n),
    .cmd_start(core_start), .cmd_base(core_start_base), .cmd_run(core_start_run),
    .busy(core_busy), .done_pulse(core_done), .done_error(core_done_error),
    .cnt_window_miss(core_window_miss), .cnt_steps(core_steps),
    .cnt_run_cycles(core_run_cycles), .cnt_stall_cycles(core_stall_cycles),
    .volume_crc(core_volume_crc), .volume_words(core_volume_words),
    .wreq_valid(core_wreq_valid), .wreq_ready(core_wreq_ready),
    .wreq_addr(core_wreq_addr), .wreq_tag(core_wreq_tag),
    .wrsp_valid(core_wrsp_valid), .wrsp_data(core_wrsp_data),
    .wrsp_tag(core_wrsp_tag), .wrsp_err(core_wrsp_err),
    .wb_valid(core_wb_valid), .wb_ready(core_wb_ready), .wb_word(core_wb_word),
    .wb_ack_valid(core_wb_ack_valid), .wb_ack_err(core_wb_ack_err));

  // the engine takes a start only when idle, so this is exactly its run start
  assign core_run_start = core_start && !core_busy;

  // memory, sdram domain
  logic        mem_wreq_valid, mem_wreq_ready;
  logic [24:0] mem_wreq_addr;
  logic [15:0] mem_wreq_tag;
  logic        mem_wrsp_valid;
  logic [31:0] mem_wrsp_data;
  logic [15:0] mem_wrsp_tag;
  logic        mem_wrsp_err;
  logic [8:0]  mem_wrsp_free;
  logic        mem_wb_open, mem_wb_valid, mem_wb_ready;
  logic [32:0] mem_wb_word;
  logic        mem_wb_ack_valid, mem_wb_ack_err;
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [16:0] mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [31:0] mem_wdata;
  logic        mem_rdata_valid, mem_rdata_space;
  logic [31:0] mem_rdata;
  logic        mem_done_valid;
  logic [1:0]  mem_done_status;
  logic [16:0] mem_done_count;
  logic [3:0]  mem_cmd_number, mem_done_number;
  logic        mem_abort, mem_run_start;
  logic        mem_link_lost, mem_init_done, mem_error, mem_power_rst_n, mem_window_idle;
  logic [31:0] mem_busy_cycles, mem_total_cycles;
  logic        mem_test_start, mem_test_lines, mem_test_done;
  logic [24:0] mem_test_base, mem_test_fail_address;
  logic [25:0] mem_test_words;
  logic [31:0] mem_test_seed, mem_test_errors, mem_test_fail_data, mem_test_fail_lines;
  logic [2:0]  mem_test_result;

  link_subsystem #(.BUILD_ID(BUILD_ID)) link (
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_ctrl(clk_ctrl), .clk_bridge(clk_bridge),
    .pll_lock(pll_lock), .board_rst_n(board_rst_n), .bridge_rst_n(bridge_rst_n),
    .window_idle(mem_window_idle),
    .rst_core_n(rst_core_n), .rst_sdram_n(rst_sdram_n), .rst_ctrl_n(rst_ctrl_n),
    .rst_bridge_n(rst_bridge_n),
    .bd_data_i(bd_data_i), .bd_rxf_n_i(bd_rxf_n_i), .bd_txe_n_i(bd_txe_n_i),
    .bd_data_o(bd_data_o), .bd_be_o(bd_be_o), .bd_data_oe(bd_data_oe),
    .bd_rd_n_o(bd_rd_n_o), .bd_wr_n_o(bd_wr_n_o), .bd_oe_n_o(bd_oe_n_o),
    .bd_siwu_n_o(bd_siwu_n_o),
    .delay_move(bd_delay_move), .delay_direction(bd_delay_direction),
    .dma_cmd_valid(link_cmd_valid), .dma_cmd_ready(link_cmd_ready),
    .dma_cmd_write(link_cmd_write), .dma_cmd_addr(link_cmd_addr), .dma_cmd_len(link_cmd_len),
    .dma_cmd_number(link_cmd_number),
    .dma_wdata_valid(link_wdata_valid), .dma_wdata_ready(link_wdata_ready),
    .dma_wdata(link_wdata),
    .dma_rdata_valid(link_rdata_valid), .dma_rdata_ready(link_rdata_ready),
    .dma_rdata(link_rdata),
    .dma_done_valid(link_done_valid), .dma_done_ready(link_done_ready),
    .dma_done_status(link_done_status), .dma_done_count(link_done_count),
    .dma_done_number(link_done_number),
    .dma_open(link_dma_open), .dma_abort(link_abort), .dma_flush(link_flush),
    .cmd_start(core_start), .cmd_base(core_start_base), .cmd_run(core_start_run),
    .engine_busy(core_busy), .engine_done_pulse(core_done), .engine_done_error(core_done_error),
    .engine_done_crc(core_volume_crc), .engine_done_words(core_volume_words),
    .cnt_window_miss(core_window_miss), .cnt_steps(core_steps),
    .cnt_run_cycles(core_run_cycles), .cnt_stall_cycles(core_stall_cycles),
    .sdram_init_done(mem_init_done), .sdram_error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles),
    .memtest_start(mem_test_start), .memtest_lines(mem_test_lines), .memtest_base(mem_test_base),
    .memtest_words(mem_test_words), .memtest_seed(mem_test_seed),
    .memtest_done(mem_test_done), .memtest_result(mem_test_result), .memtest_errors(mem_test_errors),
    .memtest_fail_address(mem_test_fail_address), .memtest_fail_data(mem_test_fail_data),
    .memtest_fail_lines(mem_test_fail_lines),
    .link_lost(link_lost),
    .pll_phase_sel(pll_phase_sel), .pll_phase_dir(pll_phase_dir), .pll_phase_step(pll_phase_step),
    .led(led), .test_point(test_point));

  sdram_subsystem memory (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .power_rst_n(mem_power_rst_n),
    .sd_addr(sd_addr), .sd_ba(sd_ba), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n),
    .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_dqm(sd_dqm),
    .sd_dq_o(sd_dq_o), .sd_dq_oe(sd_dq_oe), .sd_dq_i(sd_dq_i),
    .wreq_valid(mem_wreq_valid), .wreq_ready(mem_wreq_ready),
    .wreq_addr(mem_wreq_addr), .wreq_tag(mem_wreq_tag),
    .wrsp_valid(mem_wrsp_valid), .wrsp_data(mem_wrsp_data),
    .wrsp_tag(mem_wrsp_tag), .wrsp_err(mem_wrsp_err), .wrsp_free(mem_wrsp_free),
    .wb_open(mem_wb_open), .run_start(mem_run_start),
    .wb_valid(mem_wb_valid), .wb_ready(mem_wb_ready), .wb_word(mem_wb_word),
    .wb_ack_valid(mem_wb_ack_valid), .wb_ack_err(mem_wb_ack_err),
    .dma_cmd_valid(mem_cmd_valid), .dma_cmd_ready(mem_cmd_ready),
    .dma_cmd_write(mem_cmd_write), .dma_cmd_addr(mem_cmd_addr), .dma_cmd_len(mem_cmd_len),
    .dma_cmd_number(mem_cmd_number), .dma_abort(mem_abort),
    .dma_wdata_valid(mem_wdata_valid), .dma_wdata_ready(mem_wdata_ready),
    .dma_wdata(mem_wdata),
    .dma_rdata_valid(mem_rdata_valid), .dma_rdata_ready_space(mem_rdata_space),
    .dma_rdata(mem_rdata),
    .dma_done_valid(mem_done_valid), .dma_done_status(mem_done_status),
    .dma_done_count(mem_done_count), .dma_done_number(mem_done_number),
    .link_lost(mem_link_lost),
    .init_done(mem_init_done), .error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles),
    .memtest_start(mem_test_start), .memtest_lines(mem_test_lines), .memtest_base(mem_test_base),
    .memtest_words(mem_test_words), .memtest_seed(mem_test_seed),
    .memtest_busy(), .memtest_done(mem_test_done), .memtest_result(mem_test_result),
    .memtest_errors(mem_test_errors), .memtest_fail_address(mem_test_fail_address),
    .memtest_fail_data(mem_test_fail_data), .memtest_fail_lines(mem_test_fail_lines));

  memory_crossings crossings (
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_ctrl(clk_ctrl), .clk_bridge(clk_bridge),
    .rst_core_n(rst_core_n), .rst_sdram_n(rst_sdram_n), .rst_ctrl_n(rst_ctrl_n),
    .rst_bridge_n(rst_bridge_n),
    .core_wreq_valid(core_wreq_valid), .core_wreq_ready(core_wreq_ready),
    .core_wreq_addr(core_wreq_addr), .core_wreq_tag(core_wreq_tag),
    .core_wrsp_valid(core_wrsp_valid), .core_wrsp_data(core_wrsp_data),
    .core_wrsp_tag(core_wrsp_tag), .core_wrsp_err(core_wrsp_err),
    .core_wb_valid(core_wb_valid), .core_wb_ready(core_wb_ready), .core_wb_word(core_wb_word),
    .core_wb_ack_valid(core_wb_ack_valid), .core_wb_ack_err(core_wb_ack_err),
    .core_run_start(core_run_start),
    .link_cmd_valid(link_cmd_valid), .link_cmd_ready(link_cmd_ready),
    .link_cmd_write(link_cmd_write), .link_cmd_addr(link_cmd_addr), .link_cmd_len(link_cmd_len),
    .link_cmd_number(link_cmd_number),
    .link_wdata_valid(link_wdata_valid), .link_wdata_ready(link_wdata_ready),
    .link_wdata(link_wdata),
    .link_rdata_valid(link_rdata_valid), .link_rdata_ready(link_rdata_ready),
    .link_rdata(link_rdata),
    .link_done_valid(link_done_valid), .link_done_ready(link_done_ready),
    .link_done_status(link_done_status), .link_done_count(link_done_count),
    .link_done_number(link_done_number),
    .link_dma_open(link_dma_open), .link_abort(link_abort), .link_flush(link_flush),
    .link_lost(link_lost),
    .mem_wreq_valid(mem_wreq_valid), .mem_wreq_ready(mem_wreq_ready),
    .mem_wreq_addr(mem_wreq_addr), .mem_wreq_tag(mem_wreq_tag),
    .mem_wrsp_valid(mem_wrsp_valid), .mem_wrsp_data(mem_wrsp_data),
    .mem_wrsp_tag(mem_wrsp_tag), .mem_wrsp_err(mem_wrsp_err), .mem_wrsp_free(mem_wrsp_free),
    .mem_wb_open(mem_wb_open), .mem_wb_valid(mem_wb_valid), .mem_wb_ready(mem_wb_ready), .mem_wb_word(mem_wb_word),
    .mem_wb_ack_valid(mem_wb_ack_valid), .mem_wb_ack_err(mem_wb_ack_err),
    .mem_run_start(mem_run_start),
    .mem_cmd_valid(mem_cmd_valid), .mem_cmd_ready(mem_cmd_ready),
    .mem_cmd_write(mem_cmd_write), .mem_cmd_addr(mem_cmd_addr), .mem_cmd_len(mem_cmd_len),
    .mem_cmd_number(mem_cmd_number), .mem_abort(mem_abort),
    .mem_wdata_valid(mem_wdata_valid), .mem_wdata_ready(mem_wdata_ready),
    .mem_wdata(mem_wdata),
    .mem_rdata_valid(mem_rdata_valid), .mem_rdata_space(mem_rdata_space),
    .mem_rdata(mem_rdata),
    .mem_done_valid(mem_done_valid), .mem_done_status(mem_done_status),
    .mem_done_count(mem_done_count), .mem_done_number(mem_done_number),
    .mem_link_lost(mem_link_lost), .mem_power_rst_n(mem_power_rst_n),
    .mem_window_idle(mem_window_idle));

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
