module card_core (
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
  logic        link_dma_open, link_lost;
  logic        dma_command_open, dma_write_open, dma_read_open, dma_done_open;

  // engine, core domain
  logic        core_start;
  logic [24:0] core_start_base;
  logic [1:0]  core_start_run;
  logic        core_busy, core_done;
  logic [1:0]  core_done_error;
  logic [31:0] core_window_miss, core_steps, core_run_cycles, core_stall_cycles;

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
    .wreq_valid(core_wreq_valid), .wreq_ready(core_wreq_ready),
    .wreq_addr(core_wreq_addr), .wreq_tag(core_wreq_tag),
    .wrsp_valid(core_wrsp_valid), .wrsp_data(core_wrsp_data),
    .wrsp_tag(core_wrsp_tag), .wrsp_err(core_wrsp_err),
    .wb_valid(core_wb_valid), .wb_ready(core_wb_ready), .wb_word(core_wb_word),
    .wb_ack_valid(core_wb_ack_valid), .wb_ack_err(core_wb_ack_err));

  // memory, sdram domain
  logic        mem_wreq_valid, mem_wreq_ready;
  logic [24:0] mem_wreq_addr;
  logic [15:0] mem_wreq_tag;
  logic        mem_wrsp_valid;
  logic [31:0] mem_wrsp_data;
  logic [15:0] mem_wrsp_tag;
  logic        mem_wrsp_err;
  logic [8:0]  mem_wrsp_free;
  logic        mem_wb_valid, mem_wb_ready;
  logic [32:0] mem_wb_word;
  logic        mem_wb_ack_valid, mem_wb_ack_err;
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [16:0] mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [31:0] mem_wdata;
  logic        mem_rdata_valid, mem_rdata_space;
  logic [31:0] mem_rdata;
  logic [9:0]  mem_rdata_free;
  logic        mem_done_valid;
  logic [1:0]  mem_done_status;
  logic [16:0] mem_done_count;
  logic        mem_link_lost, mem_init_done, mem_error;
  logic [31:0] mem_busy_cycles, mem_total_cycles;

  link_subsystem link (
    .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_ctrl(clk_ctrl), .clk_bridge(clk_bridge),
    .pll_lock(pll_lock), .board_rst_n(board_rst_n), .bridge_rst_n(bridge_rst_n),
    .rst_core_n(rst_core_n), .rst_sdram_n(rst_sdram_n), .rst_ctrl_n(rst_ctrl_n),
    .rst_bridge_n(rst_bridge_n),
    .bd_data_i(bd_data_i), .bd_rxf_n_i(bd_rxf_n_i), .bd_txe_n_i(bd_txe_n_i),
    .bd_data_o(bd_data_o), .bd_be_o(bd_be_o), .bd_data_oe(bd_data_oe),
    .bd_rd_n_o(bd_rd_n_o), .bd_wr_n_o(bd_wr_n_o), .bd_oe_n_o(bd_oe_n_o),
    .bd_siwu_n_o(bd_siwu_n_o),
    .dma_cmd_valid(link_cmd_valid), .dma_cmd_ready(link_cmd_ready),
    .dma_cmd_write(link_cmd_write), .dma_cmd_addr(link_cmd_addr), .dma_cmd_len(link_cmd_len),
    .dma_wdata_valid(link_wdata_valid), .dma_wdata_ready(link_wdata_ready),
    .dma_wdata(link_wdata),
    .dma_rdata_valid(link_rdata_valid), .dma_rdata_ready(link_rdata_ready),
    .dma_rdata(link_rdata),
    .dma_done_valid(link_done_valid), .dma_done_ready(link_done_ready),
    .dma_done_status(link_done_status), .dma_done_count(link_done_count),
    .dma_open(link_dma_open),
    .cmd_start(core_start), .cmd_base(core_start_base), .cmd_run(core_start_run),
    .engine_busy(core_busy), .engine_done_pulse(core_done), .engine_done_error(core_done_error),
    .cnt_window_miss(core_window_miss), .cnt_steps(core_steps),
    .cnt_run_cycles(core_run_cycles), .cnt_stall_cycles(core_stall_cycles),
    .sdram_init_done(mem_init_done), .sdram_error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles),
    .link_lost(link_lost),
    .led(led), .test_point(test_point));

  sdram_subsystem memory (
    .clk(clk_sdram), .rst_n(rst_sdram_n),
    .sd_addr(sd_addr), .sd_ba(sd_ba), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n),
    .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_dqm(sd_dqm),
    .sd_dq_o(sd_dq_o), .sd_dq_oe(sd_dq_oe), .sd_dq_i(sd_dq_i),
    .wreq_valid(mem_wreq_valid), .wreq_ready(mem_wreq_ready),
    .wreq_addr(mem_wreq_addr), .wreq_tag(mem_wreq_tag),
    .wrsp_valid(mem_wrsp_valid), .wrsp_data(mem_wrsp_data),
    .wrsp_tag(mem_wrsp_tag), .wrsp_err(mem_wrsp_err), .wrsp_free(mem_wrsp_free),
    .wb_valid(mem_wb_valid), .wb_ready(mem_wb_ready), .wb_word(mem_wb_word),
    .wb_ack_valid(mem_wb_ack_valid), .wb_ack_err(mem_wb_ack_err),
    .dma_cmd_valid(mem_cmd_valid), .dma_cmd_ready(mem_cmd_ready),
    .dma_cmd_write(mem_cmd_write), .dma_cmd_addr(mem_cmd_addr), .dma_cmd_len(mem_cmd_len),
    .dma_wdata_valid(mem_wdata_valid), .dma_wdata_ready(mem_wdata_ready),
    .dma_wdata(mem_wdata),
    .dma_rdata_valid(mem_rdata_valid), .dma_rdata_ready_space(mem_rdata_space),
    .dma_rdata(mem_rdata),
    .dma_done_valid(mem_done_valid), .dma_done_status(mem_done_status),
    .dma_done_count(mem_done_count),
    .link_lost(mem_link_lost),
    .init_done(mem_init_done), .error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles));

  // core to sdram: window requests
  async_fifo #(.WIDTH(41), .DEPTH_LOG2(4)) window_request_fifo (
    .wr_clk(clk_core), .wr_rst_n(rst_core_n),
    .wr_valid(core_wreq_valid), .wr_ready(core_wreq_ready),
    .wr_data({core_wreq_tag, core_wreq_addr}), .wr_free(), .wr_open(),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_wreq_valid), .rd_ready(mem_wreq_ready),
    .rd_data({mem_wreq_tag, mem_wreq_addr}), .rd_count(), .rd_open());

  // sdram to core: window data, popped every cycle because the engine never stalls it
  logic        fifo_wrsp_valid;
  logic [48:0] fifo_wrsp_word;

  async_fifo #(.WIDTH(49), .DEPTH_LOG2(8)) window_response_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_wrsp_valid), .wr_ready(),
    .wr_data({mem_wrsp_err, mem_wrsp_tag, mem_wrsp_data}), .wr_free(mem_wrsp_free),
    .wr_open(),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n),
    .rd_valid(fifo_wrsp_valid), .rd_ready(1'b1),
    .rd_data(fifo_wrsp_word), .rd_count(), .rd_open());

  // one register after the block RAM, whose clock to output leaves no room for the tag decode
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_wrsp_valid <= 1'b0;
    else             core_wrsp_valid <= fifo_wrsp_valid;
  end

  always_ff @(posedge clk_core) begin
    {core_wrsp_err, core_wrsp_tag, core_wrsp_data} <= fifo_wrsp_word;
  end

  // core to sdram: write-back words
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(5)) writeback_fifo (
    .wr_clk(clk_core), .wr_rst_n(rst_core_n),
    .wr_valid(core_wb_valid), .wr_ready(core_wb_ready), .wr_data(core_wb_word),
    .wr_free(), .wr_open(),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_wb_valid), .rd_ready(mem_wb_ready), .rd_data(mem_wb_word),
    .rd_count(), .rd_open());

  // sdram to core: write-back acks
  async_fifo #(.WIDTH(1), .DEPTH_LOG2(5)) writeback_ack_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_wb_ack_valid), .wr_ready(), .wr_data(mem_wb_ack_err),
    .wr_free(), .wr_open(),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n),
    .rd_valid(core_wb_ack_valid), .rd_ready(1'b1), .rd_data(core_wb_ack_err),
    .rd_count(), .rd_open());

  // bridge to sdram: dma commands and write data
  async_fifo #(.WIDTH(43), .DEPTH_LOG2(2)) dma_command_fifo (
    .wr_clk(clk_bridge), .wr_rst_n(rst_bridge_n),
    .wr_valid(link_cmd_valid), .wr_ready(link_cmd_ready),
    .wr_data({link_cmd_write, link_cmd_len, link_cmd_addr}), .wr_free(),
    .wr_open(dma_command_open),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_cmd_valid), .rd_ready(mem_cmd_ready),
    .rd_data({mem_cmd_write, mem_cmd_len, mem_cmd_addr}), .rd_count(), .rd_open());

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) dma_write_fifo (
    .wr_clk(clk_bridge), .wr_rst_n(rst_bridge_n),
    .wr_valid(link_wdata_valid), .wr_ready(link_wdata_ready), .wr_data(link_wdata),
    .wr_free(), .wr_open(dma_write_open),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_wdata_valid), .rd_ready(mem_wdata_ready), .rd_data(mem_wdata),
    .rd_count(), .rd_open());

  // sdram to bridge: dma read data and completions
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) dma_read_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_rdata_valid), .wr_ready(), .wr_data(mem_rdata),
    .wr_free(mem_rdata_free), .wr_open(),
    .rd_clk(clk_bridge), .rd_rst_n(rst_bridge_n),
    .rd_valid(link_rdata_valid), .rd_ready(link_rdata_ready), .rd_data(link_rdata),
    .rd_count(), .rd_open(dma_read_open));

  // a read burst is issued only with room for all of it
  assign mem_rdata_space = mem_rdata_free >= 10'd16;

  // the first completion after an sdram reset is the init notice, sent before any command is
  // taken. it is dropped here, because a transfer admitted as init ends would take it for its own
  // completion, and the link already fails a transfer cut by the reset when the crossing closes
  logic dma_notice_due;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n)        dma_notice_due <= 1'b1;
    else if (mem_done_valid) dma_notice_due <= 1'b0;
  end

  async_fifo #(.WIDTH(19), .DEPTH_LOG2(2)) dma_done_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_done_valid && !dma_notice_due), .wr_ready(),
    .wr_data({mem_done_status, mem_done_count}), .wr_free(), .wr_open(),
    .rd_clk(clk_bridge), .rd_rst_n(rst_bridge_n),
    .rd_valid(link_done_valid), .rd_ready(link_done_ready),
    .rd_data({link_done_status, link_done_count}), .rd_count(), .rd_open(dma_done_open));

  assign link_dma_open = dma_command_open && dma_write_open && dma_read_open && dma_done_open;

  // link loss into the sdram domain for the dma write abort
  logic link_lost_ctrl, link_lost_sdram;

  // the level leaves the ctrl domain from one flop, because it is an or of several there
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n) begin
    if (!rst_ctrl_n) link_lost_ctrl <= 1'b0;
    else             link_lost_ctrl <= link_lost;
  end

  sync_bits #(.WIDTH(1)) lost_sync (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .d(link_lost_ctrl), .q(link_lost_sdram));

  // a free register after the synchronizer, so the placer can put it beside the dma channels
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) mem_link_lost <= 1'b0;
    else              mem_link_lost <= link_lost_sdram;
  end

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
