module link_subsystem
  import link_pkg::*;
#(
  // the link bound, shortened only by unit benches
  parameter int LINK_BOUND_LOG2 = 17,
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_ctrl,
  input  logic        clk_bridge,
  input  logic        pll_lock,
  input  logic        board_rst_n,
  input  logic        bridge_rst_n,
  // benches of the link alone have no window requests
  input  logic        window_idle = 1'b1,
  // reset_ctrl also samples these as data to tell when each domain has left reset
  /* verilator lint_off SYNCASYNCNET */
  output logic        rst_core_n,
  output logic        rst_sdram_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        rst_ctrl_n,
  output logic        rst_bridge_n,

  // bridge pins (bridge)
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
  output logic        delay_move,
  output logic        delay_direction,

  // dma streams (bridge)
  output logic        dma_cmd_valid,
  input  logic        dma_cmd_ready,
  output logic        dma_cmd_write,
  output logic [24:0] dma_cmd_addr,
  output logic [16:0] dma_cmd_len,
  output logic [3:0]  dma_cmd_number,
  output logic        dma_wdata_valid,
  input  logic        dma_wdata_ready,
  output logic [31:0] dma_wdata,
  input  logic        dma_rdata_valid,
  output logic        dma_rdata_ready,
  input  logic [31:0] dma_rdata,
  input  logic        dma_done_valid,
  output logic        dma_done_ready,
  input  logic [1:0]  dma_done_status,
  input  logic [16:0] dma_done_count,
  input  logic [3:0]  dma_done_number,
  input  logic        dma_open,
  output logic        dma_abort,
  output logic        dma_flush,

  // engine (core)
  output logic        cmd_start,
  output logic [24:0] cmd_base,
  output logic [1:0]  cmd_run,
  input  logic        engine_busy,
  input  logic        engine_done_pulse,
  input  logic [1:0]  engine_done_error,
  input  logic [31:0] engine_done_crc,
  input  logic [31:0] engine_done_words,
  input  logic [31:0] cnt_window_miss,
  input  logic [31:0] cnt_steps,
  input  logic [31:0] cnt_run_cycles,
  input  logic [31:0] cnt_stall_cycles,

  // sdram status (sdram)
  input  logic        sdram_init_done,
  input  logic        sdram_error_sticky,
  input  logic [31:0] cnt_busy_cycles,
  input  logic [31:0] cnt_total_cycles,

  // memory test (sdram)
  output logic        memtest_start,
  output logic        memtest_lines,
  output logic [24:0] memtest_base,
  output logic [25:0] memtest_words,
  output logic [31:0] memtest_seed,
  input  logic        memtest_done = 1'b0,
  input  logic [2:0]  memtest_result = '0,
  input  logic [31:0] memtest_errors = '0,
  input  logic [24:0] memtest_fail_address = '0,
  input  logic [31:0] memtest_fail_data = '0,
  input  logic [31:0] memtest_fail_lines = '0,

  // ctrl
  output logic        link_lost,
  output logic [1:0]  pll_phase_sel,
  output logic        pll_phase_dir,
  output logic        pll_phase_step,

  // board
  output logic [3:0]  led,
  output logic [3:0]  test_point
);

  // resets. the phase hold keeps the sdram domain in reset as SDRAM_RESET does, for as long as
  // it is high and also across a board reset
  logic engine_reset, sdram_reset, bridge_recover, core_ready, sdram_ready;
  logic link_sdram_reset, run_ended, start_allowed, engine_timeout;
  logic phase_hold, sdram_hold;

  assign sdram_hold = sdram_reset || phase_hold;

  reset_ctrl u_reset_ctrl (
    .clk_core, .clk_sdram, .clk_ctrl, .clk_bridge, .pll_lock, .board_rst_n,
    .engine_reset, .sdram_reset(sdram_hold), .link_sdram_reset, .bridge_recover, .window_idle, .run_ended,
    .rst_core_n, .rst_sdram_n, .rst_ctrl_n, .rst_bridge_n, .core_ready, .sdram_ready,
    .start_allowed, .engine_timeout);

  // bridge clock monitor
  logic monitor_toggle, clock_present, clock_lost;

  clock_monitor u_clock_monitor (
    .clk_bridge, .toggle(monitor_toggle),
    .clk_ctrl, .rst_ctrl_n, .present(clock_present), .lost_pulse(clock_lost));

  // loss hold into the bridge domain
  logic bridge_hold, bridge_freeze, hold_bridge, hold_echo, frozen, lost;

  sync_bits u_hold_sync (.clk(clk_bridge), .rst_n(rst_bridge_n), .d(bridge_hold), .q(hold_bridge));
  sync_bits u_hold_echo (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(hold_bridge), .q(hold_echo));

  // the ctrl side raises bridge_freeze only when the synchronized hold has not come back, so the
  // preset meets a stopped clock and the logic sees the loss on the first edge after its return.
  // the freeze falls only once the hold is echoed, with d already high, so the release cannot
  // change the flop
  always_ff @(posedge clk_bridge or posedge bridge_freeze) begin
    if (bridge_freeze) frozen <= 1'b1;
    else               frozen <= hold_bridge;
  end

  // the bridge reset pin starts the same hold, drain and recovery as a clock loss. a low pulse of
  // any width sets pin_seen, with the bridge clock running or stopped, and pin_seen is then
  // synchronized and cleared once the bridge domain has seen it. it is dropped only until the
  // parser has sent the first sync frame after its reset, which restarts the link already
  logic pin_seen, pin_reset, pin_hold, parser_started, delay_loss;

  always_ff @(posedge clk_bridge or negedge bridge_rst_n) begin
    if (!bridge_rst_n) pin_seen <= 1'b1;
    else               pin_seen <= pin_seen && !pin_reset;
  end

  sync_bits #(.RESET_VALUE(1'b0)) u_pin_reset (
    .clk(clk_bridge), .rst_n(rst_bridge_n), .d(pin_seen), .q(pin_reset));

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n)                                    pin_hold <= 1'b0;
    else if ((pin_reset || delay_loss) && parser_started) pin_hold <= 1'b1;
  end

  assign lost = hold_bridge | frozen | pin_hold;

  // open flags that nothing here waits on, because the engine and counter crossings are gated
  // by the domain ready levels from reset_ctrl instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] spare_open;
  logic       rsp_open_c, req_open_c, rsp_open_b, startup_open_b, reported_b, order_open_b, order_open_c;
  logic       spare_order_data, revert_open_b, revert_open_c, spare_revert_data;
  logic [3:0] memtest_open;
  /* verilator lint_on UNUSEDSIGNAL */

  // pin layer and parser (bridge)
  logic        rx_grant_valid, rx_valid, rx_ready, rx_final;
  logic [16:0] rx_grant_words;
  logic [31:0] rx_data;
  logic [4:0]  rx_count;
  logic        tx_valid, tx_ready, tx_empty, tx_dropped, tx_order_error, tx_order_event, tx_stream;
  logic [31:0] tx_data;
  logic        rx_pause, rx_idle;

  bridge_if #(.RX_DEPTH_LOG2(4), .TX_DEPTH_LOG2(4)) u_bridge_if (
    .clk(clk_bridge), .rst_n(rst_bridge_n), .lost, .rx_pause, .rx_idle,
    .bd_data_i, .bd_rxf_n_i, .bd_txe_n_i, .bd_data_o, .bd_be_o, .bd_data_oe,
    .bd_rd_n_o, .bd_wr_n_o, .bd_oe_n_o, .bd_siwu_n_o,
    .rx_grant_valid, .rx_grant_words, .rx_valid, .rx_ready, .rx_data, .rx_count, .rx_final,
    .tx_valid, .tx_ready, .tx_data, .tx_empty, .tx_dropped, .tx_order_error, .tx_order_event, .tx_stream);

  // transmit mode from CONTROL, a level that the parser applies between responses
  logic stream_c, stream_b;

  sync_bits u_stream (.clk(clk_bridge), .rst_n(rst_bridge_n), .d(stream_c), .q(stream_b));

  logic           req_valid_b, req_ready_b, req_open_b, rsp_valid_b, rsp_ready_b;
  logic           startup_valid_b, startup_ready_b;
  link_request_t  req_data_b;
  link_response_t rsp_data_b;
  link_startup_t  startup_data_b;
  logic           write_cut_b, hunting_b;

  // bring-up busy level from ctrl, so the parser refuses memory transfers while the sdram
  // crossing may close under a phase change
  logic bringup_busy_c, bringup_busy_b, delay_revert_b;

  sync_bits u_bringup_busy (.clk(clk_bridge), .rst_n(rst_bridge_n), .d(bringup_busy_c), .q(bringup_busy_b));

  link_parser #(.RX_DEPTH_LOG2(4), .LINK_BOUND_LOG2(LINK_BOUND_LOG2)) u_parser (
    .clk(clk_bridge), .rst_n(rst_bridge_n), .lost,
    .rx_grant_valid, .rx_grant_words, .rx_valid, .rx_ready, .rx_data, .rx_count, .rx_final,
    .tx_valid, .tx_ready, .tx_data, .tx_empty, .tx_dropped, .tx_order_event, .tx_stream,
    .stream_request(stream_b),
    .req_valid(req_valid_b), .req_ready(req_ready_b), .req_data(req_data_b), .req_open(req_open_b),
    .rsp_valid(rsp_valid_b), .rsp_ready(rsp_ready_b), .rsp_data(rsp_data_b),
    .startup_valid(startup_valid_b), .startup_ready(startup_ready_b), .startup_data(startup_data_b),
    .dma_cmd_valid, .dma_cmd_ready, .dma_cmd_write, .dma_cmd_addr, .dma_cmd_len, .dma_cmd_number,
    .dma_wdata_valid, .dma_wdata_ready, .dma_wdata,
    .dma_rdata_valid, .dma_rdata_ready, .dma_rdata,
    .dma_done_valid, .dma_done_ready, .dma_done_status, .dma_done_count, .dma_done_number, .dma_open,
    .dma_abort, .dma_flush,
    .report_hold(pin_reset), .started(parser_started),
    .write_cut(write_cut_b), .hunting(hunting_b), .reported(reported_b),
    .bringup_busy(bringup_busy_b), .rx_pause, .rx_idle, .delay_move, .delay_direction, .delay_loss,
    .delay_revert_event(delay_revert_b));

  // bridge and ctrl crossings
  logic           req_valid_c, req_ready_c, rsp_valid_c, rsp_ready_c;
  logic           startup_valid_c, startup_ready_c, startup_open_c;
  link_request_t  req_data_c;
  link_response_t rsp_data_c;
  link_startup_t  startup_data_c;

  // a register slice keeps the parser's next-state logic off the crossing's capture enable
  logic          req_slice_valid, req_slice_ready;
  link_request_t req_slice_data;

  assign req_ready_b = !req_slice_valid;

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      req_slice_valid <= 1'b0;
      req_slice_data  <= '0;
    end else if (!req_slice_valid) begin
      req_slice_valid <= req_valid_b;
      req_slice_data  <= req_data_b;
    end else if (req_slice_ready || !req_open_b) begin
      req_slice_valid <= 1'b0;
    end
  end

  handshake_xing #(.WIDTH($bits(link_request_t))) u_request_xing (
    .src_clk(clk_bridge), .src_rst_n(rst_bridge_n),
    .src_valid(req_slice_valid), .src_ready(req_slice_ready), .src_data(req_slice_data), .src_open(req_open_b),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n),
    .dst_valid(req_valid_c), .dst_ready(req_ready_c), .dst_data(req_data_c), .dst_open(req_open_c));

  handshake_xing #(.WIDTH($bits(link_response_t))) u_response_xing (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n),
    .src_valid(rsp_valid_c), .src_ready(rsp_ready_c), .src_data(rsp_data_c), .src_open(rsp_open_c),
    .dst_clk(clk_bridge), .dst_rst_n(rst_bridge_n),
    .dst_valid(rsp_valid_b), .dst_ready(rsp_ready_b), .dst_data(rsp_data_b), .dst_open(rsp_open_b));

  handshake_xing #(.WIDTH($bits(link_startup_t))) u_startup_xing (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n),
    .src_valid(startup_valid_c), .src_ready(startup_ready_c), .src_data(startup_data_c), .src_open(startup_open_c),
    .dst_clk(clk_bridge), .dst_rst_n(rst_bridge_n),
    .dst_valid(startup_valid_b), .dst_ready(startup_ready_b), .dst_data(startup_data_b), .dst_open(startup_open_b));

  logic write_cut_c;

  sync_bits u_write_cut (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(write_cut_b), .q(write_cut_c));

  // transmit order errors, each one reported once to the sticky bit
  logic order_pending, order_ready_b, order_error_c;

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n)                       order_pending <= 1'b0;
    else if (tx_order_event)                 order_pending <= 1'b1;
    else if (order_pending && order_ready_b) order_pending <= 1'b0;
  end

  handshake_xing #(.WIDTH(1)) u_order_xing (
    .src_clk(clk_bridge), .src_rst_n(rst_bridge_n),
    .src_valid(order_pending), .src_ready(order_ready_b), .src_data(1'b1), .src_open(order_open_b),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n),
    .dst_valid(order_error_c), .dst_ready(1'b1), .dst_data(spare_order_data), .dst_open(order_open_c));

  // delay reverts, each one reported once to the sticky bit
  logic revert_pending, revert_ready_b, delay_revert_c;

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n)                         revert_pending <= 1'b0;
    else if (delay_revert_b)                   revert_pending <= 1'b1;
    else if (revert_pending && revert_ready_b) revert_pending <= 1'b0;
  end

  handshake_xing #(.WIDTH(1)) u_revert_xing (
    .src_clk(clk_bridge), .src_rst_n(rst_bridge_n),
    .src_valid(revert_pending), .src_ready(revert_ready_b), .src_data(1'b1), .src_open(revert_open_b),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n),
    .dst_valid(delay_revert_c), .dst_ready(1'b1), .dst_data(spare_revert_data), .dst_open(revert_open_c));

  // engine crossings
  logic        cmd_valid_c, cmd_ready_c, cmd_valid_k;
  logic [26:0] cmd_data_k;
  logic [24:0] cmd_base_c;
  logic [1:0]  cmd_run_c;

  handshake_xing #(.WIDTH(27)) u_command_xing (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n),
    .src_valid(cmd_valid_c), .src_ready(cmd_ready_c), .src_data({cmd_base_c, cmd_run_c}), .src_open(spare_open[0]),
    .dst_clk(clk_core), .dst_rst_n(rst_core_n),
    .dst_valid(cmd_valid_k), .dst_ready(1'b1), .dst_data(cmd_data_k), .dst_open(spare_open[8]));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_start <= 1'b0;
      cmd_base  <= '0;
      cmd_run   <= '0;
    end else begin
      cmd_start <= cmd_valid_k;
      if (cmd_valid_k) {cmd_base, cmd_run} <= cmd_data_k;
    end
  end

  // a completion waits here until the crossing takes it, with the run's volume checksum
  logic        done_pending, done_ready_k, done_valid_c;
  logic [65:0] done_k, done_c;
  logic [1:0]  done_error_c;
  logic [31:0] done_crc_c, done_words_c;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done_pending <= 1'b0;
      done_k       <= '0;
    end else if (engine_done_pulse) begin
      done_pending <= 1'b1;
      done_k       <= {engine_done_error, engine_done_crc, engine_done_words};
    end else if (done_ready_k) begin
      done_pending <= 1'b0;
    end
  end

  handshake_xing #(.WIDTH(66)) u_done_xing (
    .src_clk(clk_core), .src_rst_n(rst_core_n),
    .src_valid(done_pending), .src_ready(done_ready_k), .src_data(done_k), .src_open(spare_open[1]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n),
    .dst_valid(done_valid_c), .dst_ready(1'b1), .dst_data(done_c), .dst_open(spare_open[9]));

  assign {done_error_c, done_crc_c, done_words_c} = done_c;

  logic engine_busy_c;

  sync_bits u_engine_busy (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(engine_busy), .q(engine_busy_c));

  // counter snapshots
  logic [31:0] window_miss_c, steps_c, run_cycles_c, stall_cycles_c, busy_cycles_c, total_cycles_c;
  logic [3:0]  core_snapshot_valid;
  logic [1:0]  sdram_snapshot_valid;

  snapshot_xing u_window_miss_snapshot (
    .src_clk(clk_core), .src_rst_n(rst_core_n), .src_value(cnt_window_miss), .src_open(spare_open[2]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_value(window_miss_c), .dst_valid(core_snapshot_valid[0]));
  snapshot_xing u_steps_snapshot (
    .src_clk(clk_core), .src_rst_n(rst_core_n), .src_value(cnt_steps), .src_open(spare_open[3]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_value(steps_c), .dst_valid(core_snapshot_valid[1]));
  snapshot_xing u_run_cycles_snapshot (
    .src_clk(clk_core), .src_rst_n(rst_core_n), .src_value(cnt_run_cycles), .src_open(spare_open[4]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_value(run_cycles_c), .dst_valid(core_snapshot_valid[2]));
  snapshot_xing u_stall_cycles_snapshot (
    .src_clk(clk_core), .src_rst_n(rst_core_n), .src_value(cnt_stall_cycles), .src_open(spare_open[5]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_value(stall_cycles_c), .dst_valid(core_snapshot_valid[3]));
  snapshot_xing u_busy_cycles_snapshot (
    .src_clk(clk_sdram), .src_rst_n(rst_sdram_n), .src_value(cnt_busy_cycles), .src_open(spare_open[6]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_value(busy_cycles_c), .dst_valid(sdram_snapshot_valid[0]));
  snapshot_xing u_total_cycles_snapshot (
    .src_clk(clk_sdram), .src_rst_n(rst_sdram_n), .src_value(cnt_total_cycles), .src_open(spare_open[7]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n), .dst_value(total_cycles_c), .dst_valid(sdram_snapshot_valid[1]));

  logic init_done_c, sdram_error_c;

  sync_bits u_init_done   (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(sdram_init_done),    .q(init_done_c));
  sync_bits u_sdram_error (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(sdram_error_sticky), .q(sdram_error_c));

  // memory test start into the sdram domain
  logic        memtest_valid_c, memtest_ready_c, memtest_lines_c, memtest_take_s;
  logic [24:0] memtest_base_c;
  logic [25:0] memtest_words_c;
  logic [31:0] memtest_seed_c;
  logic [83:0] memtest_request_s;

  handshake_xing #(.WIDTH(84)) u_memtest_start_xing (
    .src_clk(clk_ctrl), .src_rst_n(rst_ctrl_n),
    .src_valid(memtest_valid_c), .src_ready(memtest_ready_c),
    .src_data({memtest_lines_c, memtest_base_c, memtest_words_c, memtest_seed_c}), .src_open(memtest_open[0]),
    .dst_clk(clk_sdram), .dst_rst_n(rst_sdram_n),
    .dst_valid(memtest_take_s), .dst_ready(1'b1), .dst_data(memtest_request_s), .dst_open(memtest_open[1]));

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      memtest_start <= 1'b0;
      {memtest_lines, memtest_base, memtest_words, memtest_seed} <= '0;
    end else begin
      memtest_start <= memtest_take_s;
      if (memtest_take_s) {memtest_lines, memtest_base, memtest_words, memtest_seed} <= memtest_request_s;
    end
  end

  // memory test result back to ctrl, held until the crossing takes it
  logic         memtest_pending, memtest_ready_s, memtest_done_c;
  logic [123:0] memtest_report_s, memtest_report_c;
  logic [2:0]   memtest_result_c;
  logic [31:0]  memtest_errors_c, memtest_fail_data_c, memtest_fail_lines_c;
  logic [24:0]  memtest_fail_address_c;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      memtest_pending  <= 1'b0;
      memtest_report_s <= '0;
    end else if (memtest_done) begin
      memtest_pending  <= 1'b1;
      memtest_report_s <= {memtest_result, memtest_errors, memtest_fail_address, memtest_fail_data, memtest_fail_lines};
    end else if (memtest_ready_s) begin
      memtest_pending <= 1'b0;
    end
  end

  handshake_xing #(.WIDTH(124)) u_memtest_result_xing (
    .src_clk(clk_sdram), .src_rst_n(rst_sdram_n),
    .src_valid(memtest_pending), .src_ready(memtest_ready_s), .src_data(memtest_report_s), .src_open(memtest_open[2]),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n),
    .dst_valid(memtest_done_c), .dst_ready(1'b1), .dst_data(memtest_report_c), .dst_open(memtest_open[3]));

  assign {memtest_result_c, memtest_errors_c, memtest_fail_address_c, memtest_fail_data_c, memtest_fail_lines_c}
         = memtest_report_c;

  // sdram clock phase
  logic       phase_start_c, phase_busy_c;
  logic [4:0] phase_target_c, phase_c;

  phase_ctrl u_phase_ctrl (
    .clk(clk_ctrl), .start(phase_start_c), .target(phase_target_c), .sdram_ready(sdram_ready && init_done_c),
    .phase(phase_c), .busy(phase_busy_c), .hold(phase_hold),
    .pll_phase_sel, .pll_phase_dir, .pll_phase_step);

  // registers, ownership and sequencing (ctrl)
  logic [31:0] status_word;

  ctrl_regs #(.BUILD_ID(BUILD_ID)) u_ctrl_regs (
    .clk(clk_ctrl), .rst_n(rst_ctrl_n),
    .req_valid(req_valid_c), .req_ready(req_ready_c), .req_data(req_data_c),
    .rsp_valid(rsp_valid_c), .rsp_ready(rsp_ready_c), .rsp_data(rsp_data_c),
    .startup_valid(startup_valid_c), .startup_ready(startup_ready_c), .startup_data(startup_data_c),
    .startup_open(startup_open_c),
    .clock_present, .clock_lost, .write_cut(write_cut_c),
    .bridge_hold, .bridge_freeze, .hold_echo, .bridge_recover, .link_lost,
    .engine_reset, .sdram_reset, .link_sdram_reset, .run_ended, .start_allowed, .engine_timeout,
    .core_ready, .sdram_ready,
    .sdram_init_done(init_done_c), .sdram_error(sdram_error_c),
    .cmd_valid(cmd_valid_c), .cmd_ready(cmd_ready_c), .cmd_base(cmd_base_c), .cmd_run(cmd_run_c),
    .done_valid(done_valid_c), .done_error(done_error_c), .done_crc(done_crc_c), .done_words(done_words_c),
    .engine_busy(engine_busy_c), .stream(stream_c), .order_error(order_error_c),
    .window_miss_count(window_miss_c), .step_count(steps_c), .run_cycles(run_cycles_c),
    .stall_cycles(stall_cycles_c), .core_counters_valid(&core_snapshot_valid),
    .sdram_busy_cycles(busy_cycles_c), .sdram_total_cycles(total_cycles_c),
    .sdram_counters_valid(&sdram_snapshot_valid),
    .bringup_busy(bringup_busy_c), .delay_revert(delay_revert_c),
    .phase_start(phase_start_c), .phase_target(phase_target_c), .phase(phase_c), .phase_busy(phase_busy_c),
    .memtest_valid(memtest_valid_c), .memtest_ready(memtest_ready_c), .memtest_lines(memtest_lines_c),
    .memtest_base(memtest_base_c), .memtest_words(memtest_words_c), .memtest_seed(memtest_seed_c),
    .memtest_done(memtest_done_c), .memtest_result(memtest_result_c), .memtest_errors(memtest_errors_c),
    .memtest_fail_address(memtest_fail_address_c), .memtest_fail_data(memtest_fail_data_c),
    .memtest_fail_lines(memtest_fail_lines_c),
    .status_word);

  // board indicators
  assign led[0] = clock_present;
  assign led[1] = status_word[BIT_ENGINE_BUSY];
  assign led[2] = |(status_word & STICKY_MASK);
  assign led[3] = bridge_hold;

  assign test_point[0] = monitor_toggle;
  assign test_point[1] = lost;
  assign test_point[2] = hunting_b;
  assign test_point[3] = tx_order_error;

endmodule
