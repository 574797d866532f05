module ctrl_regs
  import link_pkg::*;
#(
  parameter int RECOVER_HOLD = 16,
  parameter int FREEZE_DELAY = 6,
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           req_valid,
  output logic           req_ready,
  input  link_request_t  req_data,
  output logic           rsp_valid,
  input  logic           rsp_ready,
  output link_response_t rsp_data,
  output logic           startup_valid,
  input  logic           startup_ready,
  output link_startup_t  startup_data,
  input  logic           startup_open,

  input  logic           clock_present,
  input  logic           clock_lost,
  input  logic           write_cut,
  output logic           bridge_hold,
  output logic           bridge_freeze,
  input  logic           hold_echo,
  output logic           bridge_recover,
  output logic           link_lost,

  output logic           engine_reset,
  output logic           sdram_reset,
  output logic           link_sdram_reset,
  output logic           run_ended,
  input  logic           start_allowed,
  input  logic           engine_timeout,
  input  logic           core_ready,
  input  logic           sdram_ready,
  input  logic           sdram_init_done,
  input  logic           sdram_error,

  output logic           cmd_valid,
  input  logic           cmd_ready,
  output logic [24:0]    cmd_base,
  output logic [1:0]     cmd_run,
  input  logic           done_valid,
  input  logic [1:0]     done_error,
  input  logic [31:0]    done_crc,
  input  logic [31:0]    done_words,
  input  logic           engine_busy,

  output logic           stream,
  input  logic           order_error,

  input  logic [31:0]    window_miss_count,
  input  logic [31:0]    step_count,
  input  logic [31:0]    run_cycles,
  input  logic [31:0]    stall_cycles,
  input  logic           core_counters_valid,
  input  logic [31:0]    sdram_busy_cycles,
  input  logic [31:0]    sdram_total_cycles,
  input  logic           sdram_counters_valid,

  // bring-up
  output logic           bringup_busy,
  input  logic           delay_revert,
  output logic           phase_start,
  output logic [4:0]     phase_target,
  input  logic [4:0]     phase,
  input  logic           phase_busy,
  output logic           memtest_valid,
  input  logic           memtest_ready,
  output logic           memtest_lines,
  output logic [24:0]    memtest_base,
  output logic [25:0]    memtest_words,
  output logic [31:0]    memtest_seed,
  input  logic           memtest_done,
  input  logic [2:0]     memtest_result,
  input  logic [31:0]    memtest_errors,
  input  logic [24:0]    memtest_fail_address,
  input  logic [31:0]    memtest_fail_data,
  input  logic [31:0]    memtest_fail_lines,

  output logic [31:0]    status_word
);

  // ownership
  logic [1:0]  buffer_state [2];
  logic [1:0]  incomplete;
  logic [31:0] drop_lo [2];
  logic [31:0] drop_hi [2];

  // a mark grows to the smallest range covering the mark that was there and the new words: a
  // bound is replaced when no mark was held or when the new bound lies outside the held one
  function automatic logic widens(input logic held, input logic [32:0] bound, input logic [32:0] word,
                                  input logic upper);
    return !held || (upper ? word > bound : word < bound);
  endfunction

  logic [1:0]  volume_state;
  logic        start_pending, pending_buffer;
  logic        run_active, run_buffer;
  logic [1:0]  run_number, last_error;

  // counters and sticky bits
  logic [31:0] run_count, loss_count, window_miss_seen;
  logic [31:0] frame_error_count, link_timeout_count, engine_timeout_count;
  logic        sticky_run_error, sticky_link_loss, sticky_sdram_error, sticky_window_miss;
  logic        sticky_window_error, sticky_geometry_error;
  logic        sticky_link_timeout, sticky_engine_timeout, sticky_frame_error, sticky_order_error;
  logic        sticky_delay_revert;

  // memory test of the last start
  logic [2:0]  test_result;
  logic [31:0] test_errors, test_fail_address, test_fail_data, test_fail_lines;
  logic        test_running;

  assign test_running = test_result == MEMTEST_RUNNING;

  // checksum of the last run that the engine ended
  logic [31:0] volume_crc, volume_words, volume_run;

  // memory transfer admitted by the last check
  logic        check_active, check_write;
  logic [1:0]  check_region;
  logic [32:0] check_lo, check_hi;

  // loss recovery
  typedef enum logic [1:0] {LINK_UP, LINK_LOST, LINK_RESET, LINK_EVENT} link_state_e;
  link_state_e link_state;
  logic        report_seen, event_pending, startup_due, startup_open_seen;
  loss_info_t  event_info;
  logic [4:0]  recover_timer;
  logic [15:0] sync_sequence;
  logic [2:0]  freeze_timer;
  logic        frame_loss;

  logic sdram_usable;
  assign sdram_usable = sdram_ready && sdram_init_done;

  always_comb begin
    status_word = '0;
    status_word[BIT_BUF0_STATE +: 2]   = buffer_state[0];
    status_word[BIT_BUF0_INCOMPLETE]   = incomplete[0];
    status_word[BIT_BUF1_STATE +: 2]   = buffer_state[1];
    status_word[BIT_BUF1_INCOMPLETE]   = incomplete[1];
    status_word[BIT_VOLUME_STATE +: 2] = volume_state;
    status_word[BIT_START_PENDING]     = start_pending;
    status_word[BIT_PENDING_BUFFER]    = pending_buffer;
    status_word[BIT_RUN_ACTIVE]        = run_active;
    status_word[BIT_ENGINE_BUSY]       = engine_busy;
    status_word[BIT_CORE_READY]        = core_ready;
    status_word[BIT_SDRAM_READY]       = sdram_usable;
    status_word[BIT_CLOCK_PRESENT]     = clock_present;
    status_word[BIT_LAST_ERROR +: 2]   = last_error;
    status_word[BIT_RUN_ERROR]         = sticky_run_error;
    status_word[BIT_LINK_LOSS]         = sticky_link_loss;
    status_word[BIT_SDRAM_ERROR]       = sticky_sdram_error;
    status_word[BIT_WINDOW_MISS]       = sticky_window_miss;
    status_word[BIT_ACTIVE_BUFFER]     = run_buffer;
    status_word[BIT_WINDOW_ERROR]      = sticky_window_error;
    status_word[BIT_GEOMETRY_ERROR]    = sticky_geometry_error;
    status_word[BIT_LINK_TIMEOUT]      = sticky_link_timeout;
    status_word[BIT_ENGINE_TIMEOUT]    = sticky_engine_timeout;
    status_word[BIT_FRAME_ERROR]       = sticky_frame_error;
    status_word[BIT_ORDER_ERROR]       = sticky_order_error;
    status_word[BIT_DELAY_REVERT]      = sticky_delay_revert;
    status_word[BIT_BRINGUP_BUSY]      = bringup_busy;
    status_word[BIT_LAST_RUN +: 2]     = run_number;
  end

  // address range of a memory transfer: 0 and 1 scan buffers, 2 volume, 3 outside the map
  function automatic logic [1:0] region_of(input logic [32:0] word_address);
    if (word_address < {1'b0, BUFFER1_BASE})     return 2'd0;
    else if (word_address < {1'b0, VOLUME_BASE}) return 2'd1;
    else if (word_address < {1'b0, MEMORY_END})  return 2'd2;
    else                                         return 2'd3;
  endfunction

  logic [32:0] range_lo, range_hi;
  logic [1:0]  range_region;
  logic        range_bad;

  assign range_lo     = {1'b0, req_data.address};
  assign range_hi     = range_lo + {17'd0, req_data.data[15:0]};
  assign range_region = region_of(range_lo);
  assign range_bad    = (range_region == 2'd3) || (region_of(range_hi - 1'b1) != range_region);

  // engine start once the engine is idle, the volume free and no host transfer touches the volume
  logic start_now;

  assign start_now = start_pending && !run_active && volume_state == VOLUME_FREE
                     && !(check_active && check_region == 2'd2) && core_ready && sdram_usable && start_allowed;
  assign cmd_valid = start_now;
  assign cmd_base  = pending_buffer ? BUFFER1_BASE[24:0] : 25'd0;
  assign cmd_run   = run_number + 1'b1;

  // a bridge reset cuts off any memory write without a drain, so the dma side is told for a while
  // after the crossing reopens that no more data will come
  logic [6:0] reset_stretch;

  assign link_lost = write_cut || !startup_open || (reset_stretch != '0);

  // the dma aborts a write that runs dry while link_lost is high, so a write resent soon after a
  // recovery is checked only once link_lost has fallen
  assign req_ready = !rsp_valid && !(req_data.kind == MSG_CHECK_WRITE && link_lost);

  assign startup_valid = startup_due && startup_open && (link_state == LINK_UP || link_state == LINK_EVENT);
  assign startup_data  = {!frame_loss, event_pending, event_info, sync_sequence};

  logic [7:0] index;
  logic       index_valid;
  logic [31:0] write_data;

  assign index       = req_data.address[7:0];
  assign index_valid = req_data.address[31:8] == '0;
  assign write_data  = req_data.data;

  // a loss report raised by a request's crc word counts as a frame error, not as a loss
  /* verilator lint_off UNUSEDSIGNAL */
  loss_info_t reported;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       frame_report;

  assign reported     = req_data.data[$bits(loss_info_t)-1:0];
  assign frame_report = req_data.kind == MSG_LOSS_REPORT && reported.frame;

  logic [31:0] error_clear;
  assign error_clear = (req_valid && req_ready && req_data.kind == MSG_REG_WRITE && index_valid
                        && index == REG_ERROR_CLEAR) ? write_data : '0;

  // a phase change or a memory test is taken only with both scan buffers held by the host and no
  // start, memory transfer or other bring-up operation under way
  logic bringup_active, bringup_free;

  assign bringup_active = bringup_busy || phase_busy;
  assign bringup_free   = buffer_state[0] == BUFFER_HOST && buffer_state[1] == BUFFER_HOST
                          && !start_pending && !check_active && !bringup_active;

  logic phase_valid, phase_same;

  assign phase_valid = write_data[31:4] == '0 || write_data[31:4] == '1;
  assign phase_same  = write_data[4:0] == phase;

  logic [26:0] test_end;
  logic        test_range_valid;

  assign test_end = {2'd0, memtest_base} + {1'd0, memtest_words};
  assign test_range_valid = memtest_base[2:0] == '0 && memtest_words[2:0] == '0 && memtest_words >= 26'd8
                            && test_end <= 27'h2000000;

  // words overwritten by a bring-up operation. a phase change and the address-line test take
  // both scan buffers whole, and only the phase change and a range test can reach the volume
  logic        touch_whole, touch_volume;
  logic [26:0] touch_first, touch_last;
  logic [31:0] touch_lo [2];
  logic [31:0] touch_hi [2];
  logic [1:0]  touch;
  logic        bringup_accept;

  assign bringup_accept = req_valid && req_ready && req_data.kind == MSG_REG_WRITE && index_valid && bringup_free
                          && ((index == REG_SDRAM_PHASE && phase_valid && !phase_same)
                              || (index == REG_MEMTEST_START && sdram_usable
                                  && (write_data[BIT_ADDRESS_LINES] || test_range_valid)));

  always_comb begin
    touch_whole  = index == REG_SDRAM_PHASE || write_data[BIT_ADDRESS_LINES];
    touch_first  = touch_whole ? 27'd0 : {2'd0, memtest_base};
    touch_last   = touch_whole ? 27'(VOLUME_BASE) : test_end;
    touch_volume = index == REG_SDRAM_PHASE
                   || (!touch_whole && touch_last > 27'(VOLUME_BASE) && touch_first < 27'(MEMORY_END));
    for (int b = 0; b < 2; b++) begin
      touch_lo[b] = b == 0 ? 32'd0 : BUFFER1_BASE;
      touch_hi[b] = b == 0 ? BUFFER1_BASE : VOLUME_BASE;
      if (32'(touch_first) > touch_lo[b]) touch_lo[b] = 32'(touch_first);
      if (32'(touch_last) < touch_hi[b])  touch_hi[b] = 32'(touch_last);
      touch[b] = touch_lo[b] < touch_hi[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0]    <= BUFFER_HOST;
      buffer_state[1]    <= BUFFER_HOST;
      incomplete         <= '0;
      drop_lo[0]         <= '0;
      drop_lo[1]         <= '0;
      drop_hi[0]         <= '0;
      drop_hi[1]         <= '0;
      volume_state       <= VOLUME_FREE;
      start_pending      <= 1'b0;
      pending_buffer     <= 1'b0;
      run_active         <= 1'b0;
      run_buffer         <= 1'b0;
      run_number         <= '0;
      last_error         <= '0;
      run_count          <= '0;
      loss_count         <= '0;
      window_miss_seen   <= '0;
      sticky_run_error   <= 1'b0;
      sticky_link_loss   <= 1'b0;
      sticky_sdram_error <= 1'b0;
      sticky_window_miss <= 1'b0;
      sticky_window_error   <= 1'b0;
      sticky_geometry_error <= 1'b0;
      sticky_link_timeout   <= 1'b0;
      sticky_engine_timeout <= 1'b0;
      sticky_frame_error    <= 1'b0;
      sticky_order_error    <= 1'b0;
      sticky_delay_revert   <= 1'b0;
      frame_error_count     <= '0;
      link_timeout_count    <= '0;
      engine_timeout_count  <= '0;
      volume_crc         <= '0;
      volume_words       <= '0;
      volume_run         <= '0;
      stream             <= 1'b0;
      run_ended          <= 1'b0;
      link_sdram_reset   <= 1'b0;
      check_active       <= 1'b0;
      check_write        <= 1'b0;
      check_region       <= '0;
      check_lo           <= '0;
      check_hi           <= '0;
      rsp_valid          <= 1'b0;
      rsp_data           <= '0;
      engine_reset       <= 1'b0;
      sdram_reset        <= 1'b0;
      link_state         <= LINK_UP;
      bridge_hold        <= 1'b0;
      bridge_freeze      <= 1'b0;
      freeze_timer       <= '0;
      bridge_recover     <= 1'b0;
      report_seen        <= 1'b0;
      event_pending      <= 1'b0;
      event_info         <= '0;
      startup_due        <= 1'b0;
      startup_open_seen  <= 1'b0;
      recover_timer      <= '0;
      sync_sequence      <= '0;
      reset_stretch      <= '0;
      frame_loss         <= 1'b0;
      bringup_busy       <= 1'b0;
      phase_start        <= 1'b0;
      phase_target       <= '0;
      memtest_valid      <= 1'b0;
      memtest_lines      <= 1'b0;
      memtest_base       <= '0;
      memtest_words      <= '0;
      memtest_seed       <= '0;
      test_result        <= MEMTEST_NONE;
      test_errors        <= '0;
      test_fail_address  <= '0;
      test_fail_data     <= '0;
      test_fail_lines    <= '0;
    end else begin
      engine_reset     <= 1'b0;
      sdram_reset      <= 1'b0;
      link_sdram_reset <= 1'b0;
      run_ended        <= 1'b0;
      phase_start      <= 1'b0;
      bringup_busy     <= phase_start || phase_busy || test_running;

      if (rsp_valid && rsp_ready) rsp_valid <= 1'b0;

      // error clear ahead of the events below, so an event in the same cycle wins
      if (error_clear[BIT_RUN_ERROR])      sticky_run_error      <= 1'b0;
      if (error_clear[BIT_LINK_LOSS])      sticky_link_loss      <= 1'b0;
      if (error_clear[BIT_SDRAM_ERROR])    sticky_sdram_error    <= 1'b0;
      if (error_clear[BIT_WINDOW_MISS])    sticky_window_miss    <= 1'b0;
      if (error_clear[BIT_WINDOW_ERROR])   sticky_window_error   <= 1'b0;
      if (error_clear[BIT_GEOMETRY_ERROR]) sticky_geometry_error <= 1'b0;
      if (error_clear[BIT_LINK_TIMEOUT])   sticky_link_timeout   <= 1'b0;
      if (error_clear[BIT_ENGINE_TIMEOUT]) sticky_engine_timeout <= 1'b0;
      if (error_clear[BIT_FRAME_ERROR])    sticky_frame_error    <= 1'b0;
      if (error_clear[BIT_ORDER_ERROR])    sticky_order_error    <= 1'b0;
      if (error_clear[BIT_DELAY_REVERT])   sticky_delay_revert   <= 1'b0;

      // engine start and run end
      if (cmd_valid && cmd_ready) begin
        start_pending                <= 1'b0;
        run_active                   <= 1'b1;
        run_buffer                   <= pending_buffer;
        buffer_state[pending_buffer] <= BUFFER_ACTIVE;
        volume_state                 <= VOLUME_ENGINE;
        run_number                   <= run_number + 1'b1;
        run_count                    <= run_count + 1'b1;
      end

      if (done_valid && run_active) begin
        run_active               <= 1'b0;
        buffer_state[run_buffer] <= BUFFER_HOST;
        volume_state             <= VOLUME_HOST;
        last_error               <= done_error;
        if (done_error != 2'd0) sticky_run_error      <= 1'b1;
        if (done_error == 2'd1) sticky_window_error   <= 1'b1;
        if (done_error == 2'd2) sticky_geometry_error <= 1'b1;
        if (done_error == 2'd3) sticky_sdram_error    <= 1'b1;
        volume_crc   <= done_crc;
        volume_words <= done_words;
        volume_run   <= run_count;
        run_ended    <= 1'b1;
      end

      if (engine_timeout) begin
        sticky_engine_timeout <= 1'b1;
        engine_timeout_count  <= engine_timeout_count + 1'b1;
      end
      if (order_error) sticky_order_error <= 1'b1;

      if (core_counters_valid && window_miss_count != window_miss_seen) begin
        window_miss_seen <= window_miss_count;
        if (window_miss_count != '0) sticky_window_miss <= 1'b1;
      end
      if (sdram_error) sticky_sdram_error <= 1'b1;
      if (delay_revert) sticky_delay_revert <= 1'b1;

      // marks of a bring-up operation, set as it is taken, each the smallest range covering the
      // mark that was there and the words that the operation overwrites
      if (bringup_accept) begin
        for (int b = 0; b < 2; b++) begin
          if (touch[b]) begin
            incomplete[b] <= 1'b1;
            if (widens(incomplete[b], {1'b0, drop_lo[b]}, {1'b0, touch_lo[b]}, 1'b0)) drop_lo[b] <= touch_lo[b];
            if (widens(incomplete[b], {1'b0, drop_hi[b]}, {1'b0, touch_hi[b]}, 1'b1)) drop_hi[b] <= touch_hi[b];
          end
        end
        if (touch_volume && volume_state == VOLUME_HOST) volume_state <= VOLUME_FREE;
      end

      // memory test start and end. a test that sees the sdram domain leave SDRAM_READY was cut by
      // its reset, and the sdram side reports nothing for it
      if (memtest_valid && memtest_ready) memtest_valid <= 1'b0;

      if (test_running && memtest_done) begin
        test_result       <= memtest_result;
        test_errors       <= memtest_errors;
        test_fail_address <= {7'd0, memtest_fail_address};
        test_fail_data    <= memtest_fail_data;
        test_fail_lines   <= memtest_fail_lines;
      end else if (test_running && !sdram_usable) begin
        test_result   <= MEMTEST_RESET;
        memtest_valid <= 1'b0;
      end

      // requests from the bridge, one at a time
      if (req_valid && req_ready) begin
        rsp_valid <= 1'b1;
        rsp_data  <= {STATUS_OK, 32'd0};

        case (req_data.kind)
          MSG_REG_WRITE: begin
            if (!index_valid) begin
              rsp_data.status <= STATUS_BAD_ADDRESS;
            end else begin
              case (index)
                REG_ERROR_CLEAR: ;
                REG_COMMIT: begin
                  if (bringup_active)                                  rsp_data.status <= STATUS_REFUSED;
                  else if (buffer_state[write_data[0]] != BUFFER_HOST) rsp_data.status <= STATUS_REFUSED;
                  else if (incomplete[write_data[0]])                  rsp_data.status <= STATUS_INCOMPLETE;
                  else buffer_state[write_data[0]] <= BUFFER_COMMITTED;
                end
                REG_START: begin
                  if (bringup_active) begin
                    rsp_data.status <= STATUS_REFUSED;
                  end else if (!core_ready || !sdram_usable) begin
                    rsp_data.status <= STATUS_NOT_READY;
                  end else if (incomplete[write_data[0]]) begin
                    rsp_data.status <= STATUS_INCOMPLETE;
                  end else if (buffer_state[write_data[0]] != BUFFER_COMMITTED || start_pending) begin
                    rsp_data.status <= STATUS_REFUSED;
                  end else begin
                    start_pending  <= 1'b1;
                    pending_buffer <= write_data[0];
                  end
                end
                REG_RELEASE: begin
                  if (volume_state == VOLUME_HOST) volume_state <= VOLUME_FREE;
                end
                // the engine reset ends the run here at once, and any late completion is ignored
                REG_ENGINE_RESET: begin
                  engine_reset  <= 1'b1;
                  start_pending <= 1'b0;
                  if (run_active) begin
                    run_active               <= 1'b0;
                    buffer_state[run_buffer] <= BUFFER_HOST;
                    volume_state             <= VOLUME_HOST;
                  end
                end
                REG_SDRAM_RESET: sdram_reset <= 1'b1;
                REG_CONTROL:     stream <= write_data[BIT_STREAM];

                // a write of the position already held moves nothing, whatever else runs
                REG_SDRAM_PHASE: begin
                  if (!phase_valid) begin
                    rsp_data.status <= STATUS_BAD_ADDRESS;
                  end else if (bringup_accept) begin
                    phase_start  <= 1'b1;
                    phase_target <= write_data[4:0];
                    bringup_busy <= 1'b1;
                  end else if (!phase_same) begin
                    rsp_data.status <= STATUS_REFUSED;
                  end
                end

                REG_MEMTEST_BASE:  memtest_base  <= write_data[24:0];
                REG_MEMTEST_WORDS: memtest_words <= write_data[25:0];
                REG_MEMTEST_SEED:  memtest_seed  <= write_data;
                REG_MEMTEST_START: begin
                  if (!write_data[BIT_ADDRESS_LINES] && !test_range_valid) begin
                    rsp_data.status <= STATUS_BAD_ADDRESS;
                  end else if (!bringup_free) begin
                    rsp_data.status <= STATUS_REFUSED;
                  end else if (!bringup_accept) begin
                    rsp_data.status <= STATUS_NOT_READY;
                  end else begin
                    memtest_valid     <= 1'b1;
                    memtest_lines     <= write_data[BIT_ADDRESS_LINES];
                    test_result       <= MEMTEST_RUNNING;
                    test_errors       <= '0;
                    test_fail_address <= '0;
                    test_fail_data    <= '0;
                    test_fail_lines   <= '0;
                    bringup_busy      <= 1'b1;
                  end
                end

                default: rsp_data.status <= STATUS_BAD_ADDRESS;
              endcase
            end
          end

          MSG_REG_READ: begin
            if (!index_valid) begin
              rsp_data.status <= STATUS_BAD_ADDRESS;
            end else begin
              case (index)
                REG_ID:         rsp_data.data <= ID_VALUE;
                REG_VERSION:    rsp_data.data <= VERSION_VALUE;
                REG_STATUS:     rsp_data.data <= status_word;
                REG_LOSS_COUNT: rsp_data.data <= loss_count;
                REG_RUN_COUNT:  rsp_data.data <= run_count;
                REG_CONTROL:    rsp_data.data <= 32'(stream);
                REG_VOLUME_CRC:   rsp_data.data <= volume_crc;
                REG_VOLUME_WORDS: rsp_data.data <= volume_words;
                REG_VOLUME_RUN:   rsp_data.data <= volume_run;
                REG_FRAME_ERROR_COUNT:    rsp_data.data <= frame_error_count;
                REG_LINK_TIMEOUT_COUNT:   rsp_data.data <= link_timeout_count;
                REG_ENGINE_TIMEOUT_COUNT: rsp_data.data <= engine_timeout_count;
                REG_BUILD_ID:             rsp_data.data <= BUILD_ID;
                REG_SDRAM_PHASE:          rsp_data.data <= 32'(signed'(phase));
                REG_MEMTEST_BASE:         rsp_data.data <= 32'(memtest_base);
                REG_MEMTEST_WORDS:        rsp_data.data <= 32'(memtest_words);
                REG_MEMTEST_SEED:         rsp_data.data <= memtest_seed;
                REG_MEMTEST_STATUS:       rsp_data.data <= 32'(test_result) | (32'(memtest_lines) << BIT_MEMTEST_LINES);
                REG_MEMTEST_ERRORS:       rsp_data.data <= test_errors;
                REG_MEMTEST_FAIL_ADDRESS: rsp_data.data <= test_fail_address;
                REG_MEMTEST_FAIL_DATA:    rsp_data.data <= test_fail_data;
                REG_MEMTEST_FAIL_LINES:   rsp_data.data <= test_fail_lines;
                REG_WINDOW_MISS_COUNT, REG_STEP_COUNT, REG_RUN_CYCLES, REG_STALL_CYCLES: begin
                  if (!core_counters_valid || !core_ready) rsp_data.status <= STATUS_NOT_READY;
                  else case (index)
                    REG_WINDOW_MISS_COUNT: rsp_data.data <= window_miss_count;
                    REG_STEP_COUNT:        rsp_data.data <= step_count;
                    REG_RUN_CYCLES:        rsp_data.data <= run_cycles;
                    default:               rsp_data.data <= stall_cycles;
                  endcase
                end
                REG_SDRAM_BUSY_CYCLES, REG_SDRAM_TOTAL_CYCLES: begin
                  if (!sdram_counters_valid || !sdram_ready) rsp_data.status <= STATUS_NOT_READY;
                  else rsp_data.data <= (index == REG_SDRAM_BUSY_CYCLES) ? sdram_busy_cycles : sdram_total_cycles;
                end
                REG_BUF0_DROP_LO: rsp_data.data <= incomplete[0] ? drop_lo[0] : 32'd0;
                REG_BUF0_DROP_HI: rsp_data.data <= incomplete[0] ? drop_hi[0] : 32'd0;
                REG_BUF1_DROP_LO: rsp_data.data <= incomplete[1] ? drop_lo[1] : 32'd0;
                REG_BUF1_DROP_HI: rsp_data.data <= incomplete[1] ? drop_hi[1] : 32'd0;
                default: rsp_data.status <= STATUS_BAD_ADDRESS;
              endcase
            end
          end

          MSG_CHECK_WRITE, MSG_CHECK_READ: begin
            if (bringup_active) begin
              rsp_data.status <= STATUS_REFUSED;
            end else if (range_bad) begin
              rsp_data.status <= STATUS_BAD_ADDRESS;
            end else if (!sdram_usable) begin
              rsp_data.status <= STATUS_NOT_READY;
            end else if (range_region == 2'd2 ? volume_state == VOLUME_ENGINE
                         : (req_data.kind == MSG_CHECK_WRITE && buffer_state[range_region[0]] != BUFFER_HOST)) begin
              rsp_data.status <= STATUS_REFUSED;
            end else begin
              check_active <= 1'b1;
              check_write  <= req_data.kind == MSG_CHECK_WRITE;
              check_region <= range_region;
              check_lo     <= range_lo;
              check_hi     <= range_hi;
            end
          end

          MSG_MEM_DONE: begin
            check_active <= 1'b0;
            if (req_data.data[1:0] == RESULT_ERROR) sticky_sdram_error <= 1'b1;
            if (check_active && check_write && check_region != 2'd2) begin
              case (req_data.data[1:0])
                RESULT_OK: begin
`ifdef PLANT_MARK_RELEASED
                  if (check_lo <= {1'b0, drop_lo[check_region[0]]} && check_hi >= {1'b0, drop_hi[check_region[0]]})
                    incomplete[check_region[0]] <= 1'b0;
`else
                  // a write from at or below the low end into the mark moves the low end past its
                  // last word, so a sequential upload clears a mark of any size
                  if (check_lo <= {1'b0, drop_lo[check_region[0]]} && check_hi > {1'b0, drop_lo[check_region[0]]}) begin
                    drop_lo[check_region[0]] <= check_hi[31:0];
                    if (check_hi >= {1'b0, drop_hi[check_region[0]]}) incomplete[check_region[0]] <= 1'b0;
                  end
`endif
                end
                RESULT_DROPPED, RESULT_ERROR: begin
                  incomplete[check_region[0]] <= 1'b1;
                  if (widens(incomplete[check_region[0]], {1'b0, drop_lo[check_region[0]]}, check_lo, 1'b0))
                    drop_lo[check_region[0]] <= check_lo[31:0];
                  if (widens(incomplete[check_region[0]], {1'b0, drop_hi[check_region[0]]}, check_hi, 1'b1))
                    drop_hi[check_region[0]] <= check_hi[31:0];
                end
                default: ;
              endcase
            end
          end

          MSG_SYNCED: begin
            if (!req_data.data[SYNC_SENT]) event_pending <= 1'b0;
            sync_sequence <= req_data.data[15:0] + 1'b1;
          end

          // the second bound of a transfer resets the sdram, as SDRAM_RESET does, and sets
          // SDRAM_ERROR, because LINK_TIMEOUT alone does not tell the host that a reset was raised
          MSG_LINK_BOUND: begin
            if (req_data.data[BOUND_SDRAM_RESET]) begin
              link_sdram_reset   <= 1'b1;
              sticky_sdram_error <= 1'b1;
            end else begin
              sticky_link_timeout <= 1'b1;
              link_timeout_count  <= link_timeout_count + 1'b1;
            end
          end

          MSG_LOSS_REPORT: begin
            report_seen <= 1'b1;
            if (!event_pending) event_info <= req_data.data[$bits(loss_info_t)-1:0];
            event_pending <= 1'b1;
          end

          default: rsp_data.status <= STATUS_BAD_FRAME;
        endcase
      end

      // loss and recovery of the bridge link
      startup_open_seen <= startup_open;
      if (startup_open && !startup_open_seen) startup_due <= 1'b1;

      if (!startup_open)          reset_stretch <= '1;
      else if (reset_stretch != '0) reset_stretch <= reset_stretch - 1'b1;

      // a transfer cut off by a reset of the bridge side never reports, and its write is marked here
      if (!startup_open && startup_open_seen && check_active) begin
        check_active <= 1'b0;
        if (check_write && check_region != 2'd2) begin
          incomplete[check_region[0]] <= 1'b1;
          if (widens(incomplete[check_region[0]], {1'b0, drop_lo[check_region[0]]}, check_lo, 1'b0))
            drop_lo[check_region[0]] <= check_lo[31:0];
          if (widens(incomplete[check_region[0]], {1'b0, drop_hi[check_region[0]]}, check_hi, 1'b1))
            drop_hi[check_region[0]] <= check_hi[31:0];
        end
      end
      // an event stays pending, and is sent again after a later reset, until the host has synced
      if (startup_valid && startup_ready) begin
        startup_due   <= 1'b0;
        sync_sequence <= sync_sequence + 1'b1;
      end

      // a hold that the bridge side has not echoed after FREEZE_DELAY cycles has met a stopped
      // clock, and only then is it also applied through the asynchronous preset
      if (!bridge_hold || hold_echo) freeze_timer <= '0;
      else if (freeze_timer != '1)   freeze_timer <= freeze_timer + 1'b1;
      bridge_freeze <= bridge_hold && !hold_echo && freeze_timer >= 3'(FREEZE_DELAY - 1);

      // a frame report counts in any link state, because the bridge clock may stop while the
      // report is still in the request crossing
      if (req_valid && req_ready && frame_report) begin
        frame_error_count  <= frame_error_count + 1'b1;
        sticky_frame_error <= 1'b1;
      end

      // the delay search is armed after every loss but a failed request check, so an ordinary
      // frame error with a long payload behind it never starts it
      if (clock_lost || (req_valid && req_ready && req_data.kind == MSG_LOSS_REPORT && !frame_report))
        frame_loss <= 1'b0;
      else if (link_state == LINK_UP && req_valid && req_ready && frame_report)
        frame_loss <= 1'b1;

      case (link_state)
        LINK_UP: begin
          if (clock_lost || (req_valid && req_ready && req_data.kind == MSG_LOSS_REPORT)) begin
            link_state  <= LINK_LOST;
            bridge_hold <= 1'b1;
            if (clock_lost || !frame_report) begin
              loss_count       <= loss_count + 1'b1;
              sticky_link_loss <= 1'b1;
            end
          end
        end
        // the answer to the loss report may still wait for the response crossing, which the bridge
        // reset clears. it is dropped here, because kept it would answer the first request after
        // the restart and put every later response one behind
        LINK_LOST: begin
          if (report_seen && clock_present && hold_echo) begin
            link_state     <= LINK_RESET;
            bridge_recover <= 1'b1;
            report_seen    <= 1'b0;
            recover_timer  <= '0;
            rsp_valid      <= 1'b0;
          end
        end
        LINK_RESET: begin
          bridge_hold   <= 1'b0;
          recover_timer <= recover_timer + 1'b1;
          if (recover_timer == 5'(RECOVER_HOLD - 1)) begin
            bridge_recover <= 1'b0;
            link_state     <= LINK_EVENT;
          end
        end
        default: begin
          if (clock_lost) begin
            link_state       <= LINK_LOST;
            bridge_hold      <= 1'b1;
            loss_count       <= loss_count + 1'b1;
            sticky_link_loss <= 1'b1;
          end else if (startup_valid && startup_ready) begin
            link_state <= LINK_UP;
          end
        end
      endcase
    end
  end

endmodule
