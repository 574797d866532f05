module memory_crossings (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_ctrl,
  input  logic        clk_bridge,
  input  logic        rst_core_n,
  input  logic        rst_sdram_n,
  input  logic        rst_ctrl_n,
  input  logic        rst_bridge_n,

  // engine side, core domain
  input  logic        core_wreq_valid,
  output logic        core_wreq_ready,
  input  logic [24:0] core_wreq_addr,
  input  logic [15:0] core_wreq_tag,
  output logic        core_wrsp_valid,
  output logic [31:0] core_wrsp_data,
  output logic [15:0] core_wrsp_tag,
  output logic        core_wrsp_err,
  input  logic        core_wb_valid,
  output logic        core_wb_ready,
  input  logic [32:0] core_wb_word,
  output logic        core_wb_ack_valid,
  output logic        core_wb_ack_err,
  input  logic        core_run_start = 1'b0,

  // link side, bridge and ctrl domains
  input  logic        link_cmd_valid,
  output logic        link_cmd_ready,
  input  logic        link_cmd_write,
  input  logic [24:0] link_cmd_addr,
  input  logic [16:0] link_cmd_len,
  input  logic [3:0]  link_cmd_number = 4'd0,
  input  logic        link_wdata_valid,
  output logic        link_wdata_ready,
  input  logic [31:0] link_wdata,
  output logic        link_rdata_valid,
  input  logic        link_rdata_ready,
  output logic [31:0] link_rdata,
  output logic        link_done_valid,
  input  logic        link_done_ready,
  output logic [1:0]  link_done_status,
  output logic [16:0] link_done_count,
  output logic [3:0]  link_done_number,
  output logic        link_dma_open,
  input  logic        link_abort = 1'b0,
  input  logic        link_flush = 1'b0,
  input  logic        link_lost,

  // memory side, sdram domain
  output logic        mem_wreq_valid,
  input  logic        mem_wreq_ready,
  output logic [24:0] mem_wreq_addr,
  output logic [15:0] mem_wreq_tag,
  input  logic        mem_wrsp_valid,
  input  logic [31:0] mem_wrsp_data,
  input  logic [15:0] mem_wrsp_tag,
  input  logic        mem_wrsp_err,
  output logic [8:0]  mem_wrsp_free,
  output logic        mem_wb_open,
  output logic        mem_wb_valid,
  input  logic        mem_wb_ready,
  output logic [32:0] mem_wb_word,
  input  logic        mem_wb_ack_valid,
  input  logic        mem_wb_ack_err,
  output logic        mem_run_start,
  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [24:0] mem_cmd_addr,
  output logic [16:0] mem_cmd_len,
  output logic [3:0]  mem_cmd_number,
  output logic        mem_abort,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [31:0] mem_wdata,
  input  logic        mem_rdata_valid,
  output logic        mem_rdata_space,
  input  logic [31:0] mem_rdata,
  input  logic        mem_done_valid,
  input  logic [1:0]  mem_done_status,
  input  logic [16:0] mem_done_count,
  input  logic [3:0]  mem_done_number = 4'd0,
  output logic        mem_link_lost,
  output logic        mem_power_rst_n,
  output logic        mem_window_idle
);

  // fill counts and open flags that nothing here needs stay unconnected
  /* verilator lint_off PINCONNECTEMPTY */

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

  // window words owed by the sdram side, eight for each request taken and one off for each word
  // answered. an sdram reset fails every request in flight, so it clears the count too
  logic [6:0] window_words_owed, window_words_next;

  assign window_words_next = window_words_owed + (mem_wreq_valid && mem_wreq_ready ? 7'd8 : 7'd0)
                             - 7'(mem_wrsp_valid && !mem_wrsp_err);

  // the window port sends its error notice after every sdram reset. idle stays low until it has
  // gone, so an engine held in reset meets it at the closed crossing and a new run never sees it
  logic window_notice_due;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      window_words_owed <= '0;
      window_notice_due <= 1'b1;
      mem_window_idle   <= 1'b0;
    end else begin
      window_words_owed <= window_words_next;
      if (mem_wrsp_valid && mem_wrsp_err) window_notice_due <= 1'b0;
      mem_window_idle   <= window_words_next == '0 && !window_notice_due;
    end
  end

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
    .rd_count(), .rd_open(mem_wb_open));

  // sdram to core: write-back acks
  async_fifo #(.WIDTH(1), .DEPTH_LOG2(5)) writeback_ack_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_wb_ack_valid), .wr_ready(), .wr_data(mem_wb_ack_err),
    .wr_free(), .wr_open(),
    .rd_clk(clk_core), .rd_rst_n(rst_core_n),
    .rd_valid(core_wb_ack_valid), .rd_ready(1'b1), .rd_data(core_wb_ack_err),
    .rd_count(), .rd_open());

  // run start into the sdram domain, as a toggle. a reset of either side can show one extra start,
  // which is harmless because the write-back crossing is reset with it and holds no word
  logic run_toggle, run_toggle_sdram, run_toggle_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)         run_toggle <= 1'b0;
    else if (core_run_start) run_toggle <= !run_toggle;
  end

  sync_bits #(.WIDTH(1)) run_sync (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .d(run_toggle), .q(run_toggle_sdram));

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      run_toggle_seen <= 1'b0;
      mem_run_start   <= 1'b0;
    end else begin
      run_toggle_seen <= run_toggle_sdram;
      mem_run_start   <= run_toggle_sdram != run_toggle_seen;
    end
  end

  // link flush. the four dma crossings are reset from their bridge side, which resets both sides
  // of each, and reopen on their own. the reset is a flop, so it never glitches, and is held for
  // four bridge cycles
  logic [1:0] flush_count;
  logic       dma_bridge_rst_n;

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      flush_count      <= '0;
      dma_bridge_rst_n <= 1'b0;
    end else begin
      if (link_flush)               flush_count <= 2'd3;
      else if (flush_count != '0)   flush_count <= flush_count - 2'd1;
      dma_bridge_rst_n <= !link_flush && flush_count == '0;
    end
  end

  // bridge to sdram: dma commands and write data
  logic dma_command_open, dma_write_open, dma_read_open, dma_done_open;

  async_fifo #(.WIDTH(47), .DEPTH_LOG2(2)) dma_command_fifo (
    .wr_clk(clk_bridge), .wr_rst_n(dma_bridge_rst_n),
    .wr_valid(link_cmd_valid), .wr_ready(link_cmd_ready),
    .wr_data({link_cmd_number, link_cmd_write, link_cmd_len, link_cmd_addr}), .wr_free(),
    .wr_open(dma_command_open),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_cmd_valid), .rd_ready(mem_cmd_ready),
    .rd_data({mem_cmd_number, mem_cmd_write, mem_cmd_len, mem_cmd_addr}), .rd_count(), .rd_open());

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) dma_write_fifo (
    .wr_clk(clk_bridge), .wr_rst_n(dma_bridge_rst_n),
    .wr_valid(link_wdata_valid), .wr_ready(link_wdata_ready), .wr_data(link_wdata),
    .wr_free(), .wr_open(dma_write_open),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n),
    .rd_valid(mem_wdata_valid), .rd_ready(mem_wdata_ready), .rd_data(mem_wdata),
    .rd_count(), .rd_open());

  // sdram to bridge: dma read data and completions
  logic [9:0] mem_rdata_free;

  // the block ram output is registered before the long route to the bridge's transmit store
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .OUTPUT_QUEUE(1'b1)) dma_read_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_rdata_valid), .wr_ready(), .wr_data(mem_rdata),
    .wr_free(mem_rdata_free), .wr_open(),
    .rd_clk(clk_bridge), .rd_rst_n(dma_bridge_rst_n),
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

  async_fifo #(.WIDTH(23), .DEPTH_LOG2(2)) dma_done_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n),
    .wr_valid(mem_done_valid && !dma_notice_due), .wr_ready(),
    .wr_data({mem_done_number, mem_done_status, mem_done_count}), .wr_free(), .wr_open(),
    .rd_clk(clk_bridge), .rd_rst_n(dma_bridge_rst_n),
    .rd_valid(link_done_valid), .rd_ready(link_done_ready),
    .rd_data({link_done_number, link_done_status, link_done_count}), .rd_count(), .rd_open(dma_done_open));

  // the open level reaches the link from one flop. the crossings' open logic sits beside their
  // sdram sides and the parser beside the bridge pins, and the level only gates handshakes that
  // the closed crossings refuse by themselves, so a cycle of delay is harmless
  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) link_dma_open <= 1'b0;
    else               link_dma_open <= dma_command_open && dma_write_open && dma_read_open && dma_done_open;
  end

  // link abort into the sdram domain, as a level. the flush resets the synchronizer, and the link
  // drops the level before it flushes, so no abort outlives the flush and meets the next command
  logic abort_bridge, abort_sdram, abort_rst_n;

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) abort_bridge <= 1'b0;
    else               abort_bridge <= link_abort;
  end

  reset_sync #(.SYNC_ASSERT(1'b1)) abort_reset (
    .clk(clk_sdram), .rst_n_in(rst_sdram_n & dma_bridge_rst_n), .rst_n_out(abort_rst_n));

  sync_bits #(.WIDTH(1), .SYNC_RESET(1'b1)) abort_sync (
    .clk(clk_sdram), .rst_n(abort_rst_n), .d(abort_bridge), .q(abort_sdram));

  always_ff @(posedge clk_sdram) begin
    if (!abort_rst_n) mem_abort <= 1'b0;
    else              mem_abort <= abort_sdram;
  end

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

  // the power-up reset on the sdram clock, which a reset of the sdram domain alone leaves
  // released. rst_ctrl_n follows only the pll lock and the board reset
  reset_sync #(.STAGES(3)) power_reset (.clk(clk_sdram), .rst_n_in(rst_ctrl_n), .rst_n_out(mem_power_rst_n));

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
