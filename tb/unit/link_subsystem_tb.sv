`timescale 1ns/1ps

module link_subsystem_tb #(
  parameter bit ONE_WORD_TX = 1'b0,
  // a short link bound, still far above any wait of the cases before the bound cases
  parameter int BOUND_LOG2 = 12
);

  import link_pkg::*;

  // clocks: core, sdram and ctrl from the board oscillator, the bridge clock free-running with drift
  logic clk_core = 0, clk_sdram = 0, clk_ctrl = 0, clk_bridge = 0;
  real  bridge_ppm = 200.0;
  bit   bridge_run = 1;
  int   bridge_jitter_ps = 100;

  always #5.0 clk_core = ~clk_core;
  always #4.0 clk_sdram = ~clk_sdram;
  always #10.0 clk_ctrl = ~clk_ctrl;

  function automatic real bridge_half();
    int offset;
    offset = $urandom_range(0, 2 * bridge_jitter_ps);
    return 5.0 * (1.0 + bridge_ppm * 1.0e-6) + real'(offset - bridge_jitter_ps) / 1000.0;
  endfunction

  initial forever begin
    #(bridge_half());
    if (bridge_run) clk_bridge = ~clk_bridge;
  end

  logic pll_lock = 0, board_rst_n = 0, bridge_rst_n = 0;
  logic window_idle = 1;
  logic rst_core_n, rst_sdram_n, rst_ctrl_n, rst_bridge_n;

  // pins and the top level's i/o registers
  logic [31:0] bd_data_i, bd_data_o, bus, pin_data_o;
  logic        bd_rxf_n_i, bd_txe_n_i, bd_data_oe, bd_rd_n_o, bd_wr_n_o, bd_oe_n_o, bd_siwu_n_o;
  logic [3:0]  bd_be_o;
  logic        pin_rd_n = 1, pin_wr_n = 1, pin_oe_n = 1, pin_data_oe = 0;
  logic        chip_rxf_n, chip_txe_n;

  // the input delay element of the top level: words sampled outside the passing delay values of
  // the board get random bits
  int delay_value = int'(DELAY_BUILD_VALUE);
  int delay_pass_low = 0, delay_pass_high = 127;
  bit delay_good;

  assign delay_good = delay_value >= delay_pass_low && delay_value <= delay_pass_high;

  always @(posedge dut.delay_move) delay_value += dut.delay_direction ? -1 : 1;

  always @(posedge clk_bridge) begin
    bd_data_i   <= delay_good ? bus : bus ^ ($urandom() | 32'd1);
    bd_rxf_n_i  <= chip_rxf_n;
    bd_txe_n_i  <= chip_txe_n;
    pin_rd_n    <= bd_rd_n_o;
    pin_wr_n    <= bd_wr_n_o;
    pin_oe_n    <= bd_oe_n_o;
    pin_data_o  <= bd_data_o;
    pin_data_oe <= bd_data_oe;
  end

  link_chip_model chip (
    .clk(clk_bridge), .rd_n(pin_rd_n), .wr_n(pin_wr_n), .oe_n(pin_oe_n),
    .card_data(pin_data_o), .card_data_oe(pin_data_oe), .bus(bus), .rxf_n(chip_rxf_n), .txe_n(chip_txe_n));

  // dma streams through the same kind of crossings as the card
  logic        dma_cmd_valid, dma_cmd_ready, dma_cmd_write, dma_wdata_valid, dma_wdata_ready;
  logic        dma_rdata_valid, dma_rdata_ready, dma_done_valid, dma_done_ready, dma_open;
  logic [24:0] dma_cmd_addr;
  logic [16:0] dma_cmd_len, dma_done_count;
  logic [31:0] dma_wdata, dma_rdata;
  logic [1:0]  dma_done_status;
  logic [3:0]  dma_cmd_number, dma_done_number;
  logic        dma_abort, dma_flush;
  logic        link_lost;

  logic        cmd_start, engine_busy = 0, engine_done_pulse = 0;
  logic [24:0] cmd_base;
  logic [1:0]  cmd_run, engine_done_error = 0;
  logic [31:0] engine_done_crc = 0, engine_done_words = 0;
  logic [31:0] cnt_window_miss = 0, cnt_steps = 0, cnt_run_cycles = 0, cnt_stall_cycles = 0;
  logic        sdram_init_done = 0;
  logic [31:0] cnt_busy_cycles = 0, cnt_total_cycles = 0;
  logic [3:0]  led, test_point;

  link_subsystem #(.LINK_BOUND_LOG2(BOUND_LOG2)) dut (
    .clk_core, .clk_sdram, .clk_ctrl, .clk_bridge, .pll_lock, .board_rst_n, .bridge_rst_n, .window_idle,
    .rst_core_n, .rst_sdram_n, .rst_ctrl_n, .rst_bridge_n,
    .bd_data_i, .bd_rxf_n_i, .bd_txe_n_i, .bd_data_o, .bd_be_o, .bd_data_oe,
    .bd_rd_n_o, .bd_wr_n_o, .bd_oe_n_o, .bd_siwu_n_o,
    .dma_cmd_valid, .dma_cmd_ready, .dma_cmd_write, .dma_cmd_addr, .dma_cmd_len, .dma_cmd_number,
    .dma_wdata_valid, .dma_wdata_ready, .dma_wdata,
    .dma_rdata_valid, .dma_rdata_ready, .dma_rdata,
    .dma_done_valid, .dma_done_ready, .dma_done_status, .dma_done_count, .dma_done_number, .dma_open,
    .dma_abort, .dma_flush,
    .cmd_start, .cmd_base, .cmd_run, .engine_busy, .engine_done_pulse, .engine_done_error,
    .engine_done_crc, .engine_done_words,
    .cnt_window_miss, .cnt_steps, .cnt_run_cycles, .cnt_stall_cycles,
    .sdram_init_done, .sdram_error_sticky(1'b0), .cnt_busy_cycles, .cnt_total_cycles,
    .link_lost, .led, .test_point);

  logic        s_cmd_valid, s_cmd_ready, s_wdata_valid, s_wdata_ready, s_rdata_valid, s_rdata_ready;
  logic        s_done_valid, s_done_ready;
  logic [46:0] s_cmd;
  logic [31:0] s_wdata, s_rdata;
  logic [22:0] s_done;
  logic [3:0]  bridge_open;
  logic [9:0]  spare_free_cmd, spare_count_cmd, spare_free_done, spare_count_done;
  logic [9:0]  spare_free_w, spare_count_w, spare_free_r, spare_count_r;
  logic [3:0]  sdram_open;

  // a flush resets the four crossings as a whole from the bridge side
  logic [3:0] flush_stretch = '0;
  logic       bridge_side_rst_n;
  int         flushes = 0;

  always @(posedge clk_bridge) begin
    flush_stretch <= {flush_stretch[2:0], dma_flush};
    if (dma_flush) flushes++;
  end
  assign bridge_side_rst_n = rst_bridge_n && !(|flush_stretch);

  // cmd_block keeps the command crossing from taking a command
  bit   cmd_block = 0;
  logic cmd_fifo_ready;

  assign dma_cmd_ready = cmd_fifo_ready && !cmd_block;

  async_fifo #(.WIDTH(47), .DEPTH_LOG2(2)) cmd_fifo (
    .wr_clk(clk_bridge), .wr_rst_n(bridge_side_rst_n), .wr_valid(dma_cmd_valid && !cmd_block), .wr_ready(cmd_fifo_ready),
    .wr_data({dma_cmd_number, dma_cmd_write, dma_cmd_addr, dma_cmd_len}), .wr_free(spare_free_cmd[2:0]), .wr_open(bridge_open[0]),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_valid(s_cmd_valid), .rd_ready(s_cmd_ready),
    .rd_data(s_cmd), .rd_count(spare_count_cmd[2:0]), .rd_open(sdram_open[0]));
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9)) wdata_fifo (
    .wr_clk(clk_bridge), .wr_rst_n(bridge_side_rst_n), .wr_valid(dma_wdata_valid), .wr_ready(dma_wdata_ready),
    .wr_data(dma_wdata), .wr_free(spare_free_w), .wr_open(bridge_open[1]),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_valid(s_wdata_valid), .rd_ready(s_wdata_ready),
    .rd_data(s_wdata), .rd_count(spare_count_w), .rd_open(sdram_open[1]));
  async_fifo #(.WIDTH(32), .DEPTH_LOG2(9), .OUTPUT_QUEUE(1'b1)) rdata_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n), .wr_valid(s_rdata_valid), .wr_ready(s_rdata_ready),
    .wr_data(s_rdata), .wr_free(spare_free_r), .wr_open(sdram_open[2]),
    .rd_clk(clk_bridge), .rd_rst_n(bridge_side_rst_n), .rd_valid(dma_rdata_valid), .rd_ready(dma_rdata_ready),
    .rd_data(dma_rdata), .rd_count(spare_count_r), .rd_open(bridge_open[2]));
  async_fifo #(.WIDTH(23), .DEPTH_LOG2(2)) done_fifo (
    .wr_clk(clk_sdram), .wr_rst_n(rst_sdram_n), .wr_valid(s_done_valid), .wr_ready(s_done_ready),
    .wr_data(s_done), .wr_free(spare_free_done[2:0]), .wr_open(sdram_open[3]),
    .rd_clk(clk_bridge), .rd_rst_n(bridge_side_rst_n), .rd_valid(dma_done_valid), .rd_ready(dma_done_ready),
    .rd_data({dma_done_number, dma_done_status, dma_done_count}), .rd_count(spare_count_done[2:0]), .rd_open(bridge_open[3]));

  assign dma_open = &bridge_open;

  // behavioural sdram side of the dma
  logic [31:0] memory [logic [24:0]];
  logic [1:0]  lost_at_sdram;
  bit          dma_busy = 0, dma_write = 0, done_waiting = 0;
  logic [24:0] dma_address;
  int          dma_length = 0, dma_count = 0, dma_issued = 0, dma_words_written = 0, dma_stall_percent = 20;
  int          dma_fail_after = -1, dma_words_dropped = 0;
  bit          dma_failed = 0, hold_done = 0;

  // faults for the link bound: a channel that stops, one that also ignores the abort, a lost
  // completion, and a stale completion with another command number ahead of the right one
  bit          dma_stuck = 0, ignore_abort = 0, drop_done = 0, stale_done = 0, lose_last_word = 0;
  int          stuck_after = 0;
  logic [3:0]  dma_number;
  logic [1:0]  abort_at_sdram;
  logic [22:0] done_next;
  bit          done_next_valid = 0;
  int          aborts_seen = 0;

  always @(posedge clk_sdram) abort_at_sdram <= {abort_at_sdram[0], dma_abort};

  always @(posedge clk_sdram) lost_at_sdram <= {lost_at_sdram[0], link_lost};

  // the sdram side takes link_lost to mean that no more write data will come
  int late_words = 0;
  always @(posedge clk_bridge) if (dma_wdata_valid && dma_wdata_ready && link_lost) late_words++;

  assign s_cmd_ready   = rst_sdram_n && !dma_busy && !done_waiting;
  assign s_done_valid  = done_waiting && !hold_done;
  assign s_wdata_ready = dma_busy && dma_write && !(dma_stuck && dma_count >= stuck_after) && !abort_at_sdram[1]
                         && ($urandom_range(0, 99) >= dma_stall_percent);

  // the transfer meets its sdram error at this word
  bit dma_fail_here;
  assign dma_fail_here = dma_fail_after >= 0 && dma_count == dma_fail_after;

  // one completion, sent once the link side takes it
  task automatic dma_finish(logic [1:0] status, int count);
    dma_busy <= 0;
    if (drop_done) begin
      drop_done = 0;
    end else if (stale_done) begin
      stale_done = 0;
      done_waiting    <= 1;
      s_done          <= {dma_number ^ 4'h8, 2'd2, 17'(count)};
      done_next_valid <= 1;
      done_next       <= {dma_number, status, 17'(count)};
    end else begin
      done_waiting <= 1;
      s_done       <= {dma_number, status, 17'(count)};
    end
  endtask

  always @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      dma_busy      <= 0;
      done_waiting  <= 0;
      s_rdata_valid <= 0;
      done_next_valid <= 0;
    end else begin
      if (s_cmd_valid && s_cmd_ready) begin
        dma_busy    <= 1;
        dma_number  <= s_cmd[46:43];
        dma_write   <= s_cmd[42];
        dma_address <= s_cmd[41:17];
        dma_length  <= int'(s_cmd[16:0]);
        dma_count   <= 0;
        dma_issued  <= 0;
        dma_failed  <= 0;
      end
      // an sdram error part way through a transfer. a write takes and drops the rest of its
      // payload and completes after the last word, as the sdram dma write does
      if (dma_busy && abort_at_sdram[1] && !ignore_abort) begin
        aborts_seen++;
        s_rdata_valid <= 0;
        dma_finish(2'd1, dma_count);
      end else if (dma_busy && !dma_write && dma_fail_here) begin
        dma_finish(2'd2, dma_count);
      end else if (dma_busy && dma_write) begin
        if (dma_fail_here) dma_failed <= 1;
        if (s_wdata_valid && s_wdata_ready && (dma_failed || dma_fail_here)) begin
          dma_words_dropped++;
          dma_issued <= dma_issued + 1;
          if (dma_count + dma_issued + 1 == dma_length) begin
            dma_finish(2'd2, dma_count);
          end
        end else if (s_wdata_valid && s_wdata_ready) begin
          memory[dma_address + 25'(dma_count)] = s_wdata;
          dma_words_written++;
          dma_count <= dma_count + 1;
          if (dma_count + 1 == dma_length) begin
            dma_finish(2'd0, dma_length);
          end
        end else if (!s_wdata_valid && lost_at_sdram[1]) begin
          // a write whose data runs dry while the link is lost is aborted at once, as in the sdram dma
          dma_finish(2'd1, dma_count);
        end
      end
      if (dma_busy && !dma_write && !dma_fail_here && !(abort_at_sdram[1] && !ignore_abort)) begin
        if (s_rdata_valid && s_rdata_ready) begin
          if (dma_count + 1 == dma_length) begin
            dma_finish(2'd0, dma_length);
          end
          dma_count <= dma_count + 1;
        end
        // a read word lost in the sdram domain: the completion says all words went out
        if (lose_last_word && (!s_rdata_valid || s_rdata_ready) && dma_issued == dma_length - 1) begin
          lose_last_word = 0;
          s_rdata_valid <= 0;
          dma_issued    <= dma_issued + 1;
          dma_finish(2'd0, dma_length);
        end else if ((!s_rdata_valid || s_rdata_ready) && dma_issued < dma_length
            && !(dma_fail_after >= 0 && dma_issued >= dma_fail_after) && !(dma_stuck && dma_issued >= stuck_after)
            && $urandom_range(0, 99) >= dma_stall_percent) begin
          s_rdata_valid <= 1;
          s_rdata       <= memory.exists(dma_address + 25'(dma_issued)) ? memory[dma_address + 25'(dma_issued)] : 32'h0BAD_0BAD;
          dma_issued    <= dma_issued + 1;
        end else if (s_rdata_ready) begin
          s_rdata_valid <= 0;
        end
      end
      if (s_done_valid && s_done_ready) begin
        if (done_next_valid) begin
          s_done          <= done_next;
          done_next_valid <= 0;
        end else begin
          done_waiting <= 0;
        end
      end
    end
  end

  // sdram status and counters
  int sdram_up_cycles = 0;
  always @(posedge clk_sdram) begin
    if (!rst_sdram_n) begin
      sdram_up_cycles  = 0;
      sdram_init_done <= 0;
    end else begin
      sdram_up_cycles++;
      sdram_init_done  <= sdram_up_cycles > 200;
      cnt_total_cycles <= cnt_total_cycles + 1;
      if (dma_busy) cnt_busy_cycles <= cnt_busy_cycles + 1;
    end
  end

  // engine stand-in
  int engine_cycles = 0, engine_length = 3000, starts_seen = 0;
  logic [24:0] last_base;
  logic [1:0]  last_run;
  bit          end_request = 0;
  logic [1:0]  end_code = 2'd0;
  logic [31:0] volume_crc_next = 32'h5EED_0001;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_busy       <= 0;
      engine_done_pulse <= 0;
      engine_cycles      = 0;
      cnt_steps         <= 0;
      cnt_run_cycles    <= 0;
    end else begin
      engine_done_pulse <= 0;
      if (cmd_start) begin
        engine_busy   <= 1;
        engine_cycles  = 0;
        last_base     <= cmd_base;
        last_run      <= cmd_run;
        starts_seen++;
      end else if (engine_busy) begin
        engine_cycles++;
        cnt_run_cycles <= cnt_run_cycles + 1;
        if (engine_cycles % 100 == 0) cnt_steps <= cnt_steps + 1;
        if (engine_cycles == engine_length || end_request) begin
          engine_busy       <= 0;
          engine_done_pulse <= 1;
          engine_done_error <= end_request ? end_code : 2'd0;
          engine_done_crc   <= volume_crc_next;
          engine_done_words <= 32'(engine_cycles);
          end_request        = 0;
        end
      end
    end
  end

  // host side
  int   passed = 0, failed = 0, errors = 0;
  logic [7:0] next_tag = 8'd1;
  logic [15:0] card_sequence = '0;

  task automatic fail(input string what);
    errors++;
    $display("  error at %0t ns: %s", $time, what);
  endtask

  task automatic check(input string name);
    if (late_words != 0) fail($sformatf("%0d write words pushed while link_lost was high", late_words));
    late_words = 0;
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic send(input logic [31:0] word);
    chip.host_to_card.push_back(word);
  endtask

  // crc-32 as the card computes it, one word at a time, state kept un-inverted
  function automatic logic [31:0] crc_update(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] next = state ^ word;
    for (int i = 0; i < 32; i++) next = (next >> 1) ^ (next[0] ? 32'hEDB8_8320 : 32'd0);
    return next;
  endfunction

  function automatic logic [31:0] request_header(input logic [3:0] op, input logic [7:0] tag, input logic [15:0] len);
    return {op, 4'd0, tag, len};
  endfunction

  // a memory write without its crc word: header, address, header check word, payload
  function automatic void write_request(output logic [31:0] frame [$], input logic [7:0] tag,
                                        input logic [31:0] address, input logic [31:0] words [$]);
    logic [31:0] header;
    header = request_header(OP_MEM_WRITE, tag, 16'(words.size()));
    frame  = {header, address, ~crc_update(crc_update('1, header), address), words};
  endfunction

  // a request with its crc word. flip_mask, when set, is applied to word flip_index of the next
  // request on the pins only (index = words sent, crc word last), and cleared
  int          flip_index = -1;
  logic [31:0] flip_mask = '0;

  task automatic send_frame(input logic [31:0] words [$]);
    logic [31:0] state = '1;
    foreach (words[i]) state = crc_update(state, words[i]);
    words.push_back(~state);
    foreach (words[i]) send(words[i] ^ ((i == flip_index) ? flip_mask : 32'd0));
    flip_index = -1;
    flip_mask  = '0;
  endtask

  // every word received is folded into card_crc, which a response header or an event restarts
  logic [31:0] card_crc = '1;

  task automatic receive(output logic [31:0] word, output bit ok, input int timeout_ns = 200000);
    int waited = 0;
    while (chip.card_to_host.size() == 0 && waited < timeout_ns) begin
      #10;
      waited += 10;
    end
    ok = chip.card_to_host.size() != 0;
    word = ok ? chip.card_to_host.pop_front() : 32'hxxxx_xxxx;
    if (ok) card_crc = crc_update(card_crc, word);
  endtask

  // the crc word that ends a response or an event
  task automatic expect_crc(input string what);
    logic [31:0] word, expected;
    bit ok;
    expected = ~card_crc;
    receive(word, ok);
    if (!ok) fail($sformatf("%s: crc word missing", what));
    else if (word !== expected) fail($sformatf("%s: crc word %08x, expected %08x", what, word, expected));
  endtask

  task automatic response(input logic [3:0] op, input logic [7:0] tag, output logic [3:0] status,
                          output logic [15:0] len);
    logic [31:0] word;
    bit ok;
    card_crc = '1;
    receive(word, ok);
    status = 4'hF;
    len    = '0;
    if (!ok) begin
      fail($sformatf("no response to op %0d tag %0d", op, tag));
    end else if (word[31:28] != op || word[23:16] != tag) begin
      fail($sformatf("response %08x does not match op %0d tag %0d", word, op, tag));
    end else begin
      status = word[27:24];
      len    = word[15:0];
    end
  endtask

  task automatic reg_write(input logic [7:0] index, input logic [31:0] value, output logic [3:0] status);
    logic [15:0] len;
    logic [7:0]  tag = next_tag++;
    send_frame('{{OP_REG_WRITE, 4'd0, tag, 16'd1}, {24'd0, index}, value});
    response(OP_REG_WRITE, tag, status, len);
    if (len != 1) fail("register write response does not echo its length");
    expect_crc("register write response");
  endtask

  task automatic reg_read(input logic [7:0] index, output logic [3:0] status, output logic [31:0] value);
    logic [15:0] len;
    logic [7:0]  tag = next_tag++;
    bit ok;
    send_frame('{{OP_REG_READ, 4'd0, tag, 16'd1}, {24'd0, index}});
    response(OP_REG_READ, tag, status, len);
    value = 'x;
    if (status == STATUS_OK) begin
      if (len != 1) fail("register read response length");
      receive(value, ok);
      if (!ok) fail("register read data missing");
    end
    expect_crc("register read response");
  endtask

  task automatic expect_write(input logic [7:0] index, input logic [31:0] value, input logic [3:0] expected,
                              input string what);
    logic [3:0] status;
    reg_write(index, value, status);
    if (status !== expected) fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  task automatic expect_read(input logic [7:0] index, input logic [31:0] expected, input string what);
    logic [3:0]  status;
    logic [31:0] value;
    reg_read(index, status, value);
    if (status !== STATUS_OK || value !== expected)
      fail($sformatf("%s: status %0d value %08x, expected %08x", what, status, value, expected));
  endtask

  task automatic expect_counters_zero(input string what);
    expect_read(REG_FRAME_ERROR_COUNT, 32'd0, {"FRAME_ERROR_COUNT ", what});
    expect_read(REG_LINK_TIMEOUT_COUNT, 32'd0, {"LINK_TIMEOUT_COUNT ", what});
    expect_read(REG_ENGINE_TIMEOUT_COUNT, 32'd0, {"ENGINE_TIMEOUT_COUNT ", what});
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [3:0] status;
    reg_read(REG_STATUS, status, value);
    if (status !== STATUS_OK) fail("STATUS read refused");
  endtask

  task automatic mem_write(input logic [31:0] address, input logic [31:0] words [$], output logic [3:0] status,
                           output logic [7:0] tag);
    logic [15:0] len;
    logic [31:0] frame [$];
    tag = next_tag++;
    write_request(frame, tag, address, words);
    send_frame(frame);
    response(OP_MEM_WRITE, tag, status, len);
    expect_crc("memory write response");
  endtask

  // outcome of the last memory read with status 0, from its trailer
  logic [3:0]  read_outcome;
  logic [15:0] read_good;

  task automatic mem_read(input logic [31:0] address, input int count, output logic [3:0] status,
                          output logic [31:0] words [$]);
    logic [15:0] len;
    logic [31:0] word;
    logic [7:0]  tag = next_tag++;
    bit ok;
    send_frame('{{OP_MEM_READ, 4'd0, tag, 16'(count)}, address});
    response(OP_MEM_READ, tag, status, len);
    words.delete();
    read_outcome = 4'hF;
    read_good    = '0;
    if (status == STATUS_OK) begin
      if (int'(len) != count) fail("memory read response length");
      for (int i = 0; i < count; i++) begin
        receive(word, ok);
        if (!ok) begin
          fail("memory read data missing");
          break;
        end
        words.push_back(word);
      end
      receive(word, ok);
      if (!ok) begin
        fail("memory read trailer missing");
      end else if (word[31:28] != TRAILER_MARKER || word[23:16] != tag) begin
        fail($sformatf("word %08x after the read data is not the trailer of tag %0d", word, tag));
      end else begin
        read_outcome = word[27:24];
        read_good    = word[15:0];
        if (read_outcome == STATUS_OK && int'(read_good) != count)
          fail($sformatf("trailer status 0 with good count %0d of %0d", read_good, count));
      end
    end
    expect_crc("memory read response");
  endtask

  // the trailer of a failed read and the words on both sides of its good count
  task automatic expect_failed_read(input logic [31:0] words [$], input logic [31:0] expected [$],
                                    input int lowest, input int highest, input string what);
    if (read_outcome !== STATUS_SDRAM_ERROR) begin
      fail($sformatf("%s: trailer status %0d", what, read_outcome));
      return;
    end
    if (int'(read_good) < lowest || int'(read_good) > highest)
      fail($sformatf("%s: good count %0d outside %0d to %0d", what, read_good, lowest, highest));
    foreach (words[i]) begin
      if (i < int'(read_good) && words[i] !== expected[i]) begin
        fail($sformatf("%s: good word %0d is %08x, expected %08x", what, i, words[i], expected[i]));
        break;
      end
      if (i >= int'(read_good) && words[i] !== 32'd0) begin
        fail($sformatf("%s: padding word %0d is %08x", what, i, words[i]));
        break;
      end
    end
  endtask

  function automatic void pattern(output logic [31:0] words [$], input int count, input logic [31:0] seed);
    words.delete();
    for (int i = 0; i < count; i++) words.push_back(seed ^ (32'(i) * 32'h9E3779B1));
  endfunction

  task automatic expect_memory(input logic [31:0] address, input logic [31:0] expected [$], input string what);
    logic [3:0]  status;
    logic [31:0] words [$];
    mem_read(address, expected.size(), status, words);
    if (status !== STATUS_OK) fail($sformatf("%s: read status %0d", what, status));
    else if (read_outcome !== STATUS_OK) fail($sformatf("%s: trailer status %0d", what, read_outcome));
    else if (words != expected) begin
      foreach (expected[i]) if (words[i] !== expected[i]) begin
        fail($sformatf("%s: word %0d is %08x, expected %08x", what, i, words[i], expected[i]));
        break;
      end
    end
  endtask

  // the card's sync frame, and the loss event when one follows
  task automatic hunt_card_sync(output bit got_sync, output bit got_event, output logic [31:0] executed,
                                output logic [31:0] delivered);
    logic [31:0] word, first;
    bit ok;
    int matched = 0, discarded = 0;
    got_sync  = 0;
    got_event = 0;
    executed  = '0;
    delivered = '0;
    while (!got_sync && discarded < 64) begin
      receive(word, ok);
      if (!ok) break;
      case (matched)
        0: if (word[31:16] == SYNC0_HIGH) begin first = word; matched = 1; end else discarded++;
        1: matched = (word == SYNC1) ? 2 : 0;
        2: matched = (word == SYNC2) ? 3 : 0;
        default: begin
          if (word == first) begin
            got_sync      = 1;
            card_sequence = first[15:0];
          end
          matched = 0;
        end
      endcase
    end
    if (got_sync) begin
      card_crc = '1;
      receive(word, ok, 5000);
      if (ok) begin
        if (word != {OP_EVENT, 4'h0, 8'h00, 16'd2}) fail($sformatf("word %08x after the sync frame", word));
        got_event = 1;
        receive(executed, ok);
        receive(delivered, ok);
        expect_crc("loss event");
      end
    end
  endtask

  // a request whose crc failed: the card's sync frame and the event naming it, with FRAME set
  task automatic expect_frame_loss(input logic [7:0] tag, input string what);
    bit got_sync, got_event;
    logic [31:0] executed, delivered;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail($sformatf("%s: no sync frame and loss event", what));
    else if (executed !== event_word(1, 1, tag, 1) || delivered !== event_word(1, 1, tag))
      fail($sformatf("%s: event %08x %08x, expected tag %0d not executed with FRAME, not sent", what,
                     executed, delivered, tag));
    host_sync();
  endtask

  // a read back and its rate on the pins, from header to crc word
  task automatic timed_read(input logic [31:0] address, input logic [31:0] expected [$], output real rate);
    automatic int sent_before = chip.sent;
    automatic realtime start_time = $realtime;
    expect_memory(address, expected, "timed read");
    rate = real'(chip.sent - sent_before) / (($realtime - start_time) / 10.0);
  endtask

  // the host answers with the sequence number of the card's last sync frame
  task automatic host_sync();
    send({SYNC0_HIGH, card_sequence});
    send(SYNC1);
    send(SYNC2);
    send({SYNC0_HIGH, card_sequence});
  endtask

  function automatic logic [31:0] event_word(input bit named, input bit flag, input logic [7:0] tag,
                                            input bit frame = 1'b0);
    return {named, flag, frame, 21'd0, tag};
  endfunction

  task automatic stop_bridge_clock(input int gap_ns);
    bridge_run = 0;
    #(gap_ns);
    chip.flush();
    bridge_run = 1;
    @(posedge clk_bridge);
    if (!dut.lost) fail("the first bridge clock edge after a stop ran without the loss hold");
  endtask

  // with the bridge clock running, the hold may change only at a bridge clock edge
  realtime bridge_edge_time = 0;
  int      lost_off_edge = 0;
  bit      hold_while_running = 0;

  always @(posedge clk_bridge) bridge_edge_time = $realtime;

  always @(dut.lost) begin
    if (bridge_run && rst_bridge_n && $realtime != bridge_edge_time) begin
      lost_off_edge++;
      $display("  lost changed to %b at %0t ns, off the bridge clock edge at %0t ns", dut.lost, $time,
               bridge_edge_time);
    end
  end

  always @(posedge dut.bridge_hold) hold_while_running = bridge_run;

  // the transmit mode may change only with no word in the transmit path
  int   mode_changes_in_response = 0;
  logic mode_seen = 1'b0, busy_seen = 1'b0;

  always @(posedge clk_bridge) begin
    if (rst_bridge_n && dut.u_bridge_if.tx_stream !== mode_seen && busy_seen) mode_changes_in_response++;
    mode_seen = dut.u_bridge_if.tx_stream;
    busy_seen = dut.u_bridge_if.tx_busy;
  end

  // sdram resets raised by the link
  int sdram_resets = 0;

  // delay searches started by the parser
  int delay_searches = 0;
  always @(posedge clk_bridge) if (dut.u_parser.search_start) delay_searches++;

  // delay moves: MOVE high for one cycle with DIRECTION settled a cycle before it rises, and no
  // read strobe or transmit word on the pins from three cycles before a rise to eight after a fall
  int   move_violations = 0, strobe_quiet = 0, after_move = 0, delay_moves = 0;
  logic move_seen = 0, direction_seen = 0;

  always @(posedge clk_bridge) begin
    automatic bit strobe = !bd_rd_n_o || !bd_wr_n_o;
    if (dut.delay_move) begin
      delay_moves++;
      if (move_seen) move_violations++;
      if (dut.delay_direction !== direction_seen) move_violations++;
      if (strobe_quiet < 3 || strobe) move_violations++;
    end
    if (strobe && after_move > 0) move_violations++;
    if (move_seen && !dut.delay_move) after_move = 8;
    else if (after_move > 0) after_move--;
    strobe_quiet   = strobe ? 0 : strobe_quiet + 1;
    move_seen      = dut.delay_move;
    direction_seen = dut.delay_direction;
  end
  always @(posedge dut.link_sdram_reset) sdram_resets++;

  // loss detection time
  realtime stop_time = 0, hold_time = 0;
  always @(posedge dut.bridge_hold) hold_time = $realtime;
  always @(negedge bridge_run) stop_time = $realtime;

  // An ERROR_CLEAR write is held at ctrl_regs' request port, by a low ready that the parser sees
  // too, until the sticky event it is meant to meet is at the ctrl_regs inputs, so both are taken
  // at the same ctrl edge. Event 0 is a run end with end_code, event 1 a new window miss count.
  bit clear_lineup = 0;
  int lineup_event = 0;
  int lineups = 0;

  always @(negedge clk_ctrl) begin
    if (clear_lineup && dut.u_ctrl_regs.req_valid && dut.u_ctrl_regs.req_data.kind == MSG_REG_WRITE
        && dut.u_ctrl_regs.req_data.address == 32'(REG_ERROR_CLEAR)) begin
      clear_lineup = 0;
      force dut.u_ctrl_regs.req_ready = 1'b0;
      if (lineup_event == 0) end_request = 1;
      else cnt_window_miss = cnt_window_miss + 1;
      while (lineup_event == 0 ? !(dut.u_ctrl_regs.done_valid && dut.u_ctrl_regs.run_active)
                               : !(dut.u_ctrl_regs.core_counters_valid
                                   && dut.u_ctrl_regs.window_miss_count != dut.u_ctrl_regs.window_miss_seen))
        @(negedge clk_ctrl);
      release dut.u_ctrl_regs.req_ready;
      #1;
      if (dut.u_ctrl_regs.req_valid && dut.u_ctrl_regs.req_ready) lineups++;
      else $display("  ERROR_CLEAR not taken in the cycle of its event at %0t ns", $time);
    end
  end

  // SDRAM_RESET in the middle of a transfer, which the host cannot send while the link is busy
  task automatic sdram_reset_pulse();
    @(posedge clk_ctrl);
    force dut.u_ctrl_regs.sdram_reset = 1'b1;
    @(posedge clk_ctrl);
    release dut.u_ctrl_regs.sdram_reset;
  endtask

  task automatic wait_sdram_ready(input string what);
    logic [31:0] value;
    for (int i = 0; i < 100; i++) begin
      read_status(value);
      if (value[BIT_SDRAM_READY]) return;
    end
    fail($sformatf("%s: SDRAM_READY never set", what));
  endtask

  task automatic wait_volume(input logic [1:0] state, input string what);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      read_status(value);
      if (value[BIT_VOLUME_STATE +: 2] == state) return;
      #2000;
    end
    fail($sformatf("%s: volume never reached state %0d", what, state));
  endtask

  initial begin
    logic [31:0] words [$], other [$], value, executed, delivered;
    logic [3:0]  status;
    logic [7:0]  tag, other_tag;
    bit          got_sync, got_event;

    void'($urandom(7));
    chip.rx_gap_percent   = 10;
    chip.tx_stall_percent = 3;
    if (ONE_WORD_TX) chip.tx_stall_min = 1;

    #100 pll_lock = 1;
    #50  board_rst_n = 1;
    #30  bridge_rst_n = 1;

    // power-up: the card sends its sync frame and no event
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync) fail("no sync frame from the card after power-up");
    if (got_event) fail("loss event after power-up");
    host_sync();
    if (~crc_update('1, 32'd0) !== 32'h2144_DF1C) fail("bench crc of the word 0 is not 2144DF1C");
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_VERSION, 32'h0005_0000, "VERSION");
    expect_read(REG_CONTROL, 32'd0, "CONTROL after power-up");
    if (!ONE_WORD_TX) expect_write(REG_CONTROL, 32'd1 << BIT_STREAM, STATUS_OK, "CONTROL streaming");
    check("power-up sync and identification");

    // registers
    read_status(value);
    if (value[BIT_CORE_READY] !== 1'b1 || value[BIT_SDRAM_READY] !== 1'b1)
      fail($sformatf("domains not ready after power-up, STATUS %08x", value));
    if (value[BIT_CLOCK_PRESENT] !== 1'b1) fail("bridge clock not present");
    expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "ERROR_CLEAR");
    expect_write(REG_ID, 32'd0, STATUS_BAD_ADDRESS, "write to ID");
    expect_write(8'h34, 32'd0, STATUS_BAD_ADDRESS, "write to index 0x34");
    reg_read(REG_COMMIT, status, value);
    if (status !== STATUS_BAD_ADDRESS) fail("read of COMMIT accepted");
    expect_read(REG_LOSS_COUNT, 32'd0, "LOSS_COUNT");
    expect_read(REG_RUN_COUNT, 32'd0, "RUN_COUNT");
    reg_read(REG_SDRAM_TOTAL_CYCLES, status, value);
    if (status !== STATUS_OK || value == 0) fail("SDRAM_TOTAL_CYCLES snapshot");
    expect_read(REG_CONTROL, ONE_WORD_TX ? 32'd0 : 32'd1, "CONTROL read back");
    expect_counters_zero("after power-up");
    expect_read(REG_VOLUME_CRC, 32'd0, "VOLUME_CRC after power-up");
    expect_read(REG_VOLUME_WORDS, 32'd0, "VOLUME_WORDS after power-up");
    expect_read(REG_VOLUME_RUN, 32'd0, "VOLUME_RUN after power-up");
    read_status(value);
    if (value[31:30] !== 2'b00) fail($sformatf("STATUS bits 31:30 set, STATUS %08x", value));
    check("register read and write");

    // memory write and read back, short and long, with chip pacing
    pattern(words, 37, 32'h1111_0000);
    mem_write(32'h100, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("short write status %0d", status));
    expect_memory(32'h100, words, "short read back");
    chip.tx_stall_percent = 10;
    pattern(words, 3000, 32'h2222_0000);
    mem_write(32'h8000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("long write status %0d", status));
    expect_memory(32'h8000, words, "long read back");
    pattern(words, 1, 32'h3333_0000);
    mem_write(VOLUME_BASE + 32'h7FFFFF, words, status, tag);
    if (status !== STATUS_OK) fail("write of the last volume word");
    chip.tx_stall_percent = 3;
    if (chip.contention != 0) fail($sformatf("%0d cycles of bus contention", chip.contention));
    check("memory write and read");

    // streaming rate with an unpaced chip, in words per bridge clock
    begin
      automatic int taken_before, sent_before;
      automatic realtime start_time;
      automatic real write_rate, read_rate;
      chip.rx_gap_percent   = 0;
      chip.tx_stall_percent = 0;
      dma_stall_percent     = 0;
      pattern(words, 8000, 32'hABCD_0000);
      taken_before = chip.taken;
      start_time   = $realtime;
      mem_write(32'h10000, words, status, tag);
      write_rate = real'(chip.taken - taken_before) / (($realtime - start_time) / 10.0);
      sent_before = chip.sent;
      start_time  = $realtime;
      expect_memory(32'h10000, words, "streamed read back");
      read_rate = real'(chip.sent - sent_before) / (($realtime - start_time) / 10.0);
      $display("  stream rates: write %0.3f, read %0.3f words per clock", write_rate, read_rate);
      if (write_rate < 0.9 || read_rate < (ONE_WORD_TX ? 0.3 : 0.9)) fail("streaming below the expected rate");
      chip.rx_gap_percent   = 10;
      chip.tx_stall_percent = 3;
      dma_stall_percent     = 20;
    end
    check("streaming rate");

    // sdram error part way through a read and a write
    pattern(words, 100, 32'hE0E0_0000);
    mem_write(32'h50000, words, status, tag);
    dma_fail_after = 40;
    mem_read(32'h50000, 100, status, other);
    if (status !== STATUS_OK || other.size() != 100) fail($sformatf("read with an sdram error: status %0d", status));
    else expect_failed_read(other, words, 40, 40, "read with an sdram error");
    dma_fail_after = -1;
    read_status(value);
    if (!value[BIT_SDRAM_ERROR]) fail("sdram error during a read not flagged");
    expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_SDRAM_ERROR, STATUS_OK, "clear the sdram error");
    expect_memory(32'h50000, words, "read again after the sdram error");
    check("sdram error during a memory read");

    // sdram error part way through a write, without a reset: the sdram side drops the rest
    begin
      automatic int dropped_before = dma_words_dropped;
      pattern(words, 300, 32'hE1E1_0000);
      dma_fail_after = 120;
      mem_write(32'h52000, words, status, tag);
      dma_fail_after = -1;
      if (status !== STATUS_SDRAM_ERROR) fail($sformatf("write with an sdram error: status %0d", status));
      if (dma_words_dropped - dropped_before != 180)
        fail($sformatf("sdram side dropped %0d words, expected 180", dma_words_dropped - dropped_before));
      expect_read(REG_ID, ID_VALUE, "ID after the failed write");
      read_status(value);
      if (!value[BIT_BUF0_INCOMPLETE] || !value[BIT_SDRAM_ERROR])
        fail($sformatf("write with an sdram error not marked, STATUS %08x", value));
      expect_read(REG_BUF0_DROP_LO, 32'h52000, "BUF0_DROP_LO after the failed write");
      expect_read(REG_BUF0_DROP_HI, 32'h52000 + 32'd300, "BUF0_DROP_HI after the failed write");
      expect_write(REG_COMMIT, 32'd0, STATUS_INCOMPLETE, "commit after the failed write");
      mem_write(32'h52000, words, status, tag);
      if (status !== STATUS_OK) fail($sformatf("resent write: status %0d", status));
      read_status(value);
      if (value[BIT_BUF0_INCOMPLETE]) fail("mark not cleared by the resent write");
      expect_memory(32'h52000, words, "read back of the resent write");
      expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_SDRAM_ERROR, STATUS_OK, "clear the sdram error");
    end
    check("sdram error during a memory write");

    // memory map
    pattern(words, 4, 32'h4444_0000);
    mem_write(MEMORY_END, words, status, tag);
    if (status !== STATUS_BAD_ADDRESS) fail($sformatf("write past the map: status %0d", status));
    mem_write(BUFFER1_BASE - 2, words, status, tag);
    if (status !== STATUS_BAD_ADDRESS) fail($sformatf("write across two buffers: status %0d", status));
    mem_read(VOLUME_BASE + 32'h7FFFFE, 4, status, other);
    if (status !== STATUS_BAD_ADDRESS) fail($sformatf("read past the map: status %0d", status));
    expect_read(REG_ID, ID_VALUE, "ID after refused transfers");
    check("memory map refusals");

    // ownership: commit, start, run, release
    pattern(words, 64, 32'h4644_4B31);
    mem_write(32'h0, words, status, tag);
    expect_write(REG_START, 32'd0, STATUS_REFUSED, "start of an uncommitted buffer");
    expect_write(REG_COMMIT, 32'd0, STATUS_OK, "commit buffer 0");
    expect_write(REG_COMMIT, 32'd0, STATUS_REFUSED, "second commit of buffer 0");
    pattern(other, 8, 32'h5555_0000);
    mem_write(32'h200, other, status, tag);
    if (status !== STATUS_REFUSED) fail($sformatf("write into a committed buffer: status %0d", status));
    expect_read(REG_ID, ID_VALUE, "ID after a refused write");
    expect_memory(32'h0, words, "committed buffer unchanged");
    engine_length = 4000;
    expect_write(REG_START, 32'd0, STATUS_OK, "start buffer 0");
    expect_write(REG_START, 32'd0, STATUS_REFUSED, "second start");
    read_status(value);
    if (value[BIT_BUF0_STATE +: 2] !== BUFFER_ACTIVE || value[BIT_VOLUME_STATE +: 2] !== VOLUME_ENGINE)
      fail($sformatf("run not under way, STATUS %08x", value));
    mem_read(VOLUME_BASE, 4, status, other);
    if (status !== STATUS_REFUSED) fail($sformatf("volume read during a run: status %0d", status));
    pattern(other, 8, 32'h5656_0000);
    mem_write(VOLUME_BASE, other, status, tag);
    if (status !== STATUS_REFUSED) fail($sformatf("volume write during a run: status %0d", status));
    mem_write(32'h10, other, status, tag);
    if (status !== STATUS_REFUSED) fail($sformatf("write into the active buffer: status %0d", status));
    mem_read(32'h0, 4, status, other);
    if (status !== STATUS_OK) fail("read of the active buffer refused");
    wait_volume(VOLUME_HOST, "first run");
    if (last_base !== 25'd0) fail("engine got the wrong buffer base");
    read_status(value);
    if (value[BIT_BUF0_STATE +: 2] !== BUFFER_HOST || value[BIT_RUN_ACTIVE]) fail("run end not handled");
    expect_read(REG_RUN_COUNT, 32'd1, "RUN_COUNT after one run");
    expect_read(REG_VOLUME_CRC, 32'h5EED_0001, "VOLUME_CRC after one run");
    expect_read(REG_VOLUME_WORDS, 32'd4000, "VOLUME_WORDS after one run");
    expect_read(REG_VOLUME_RUN, 32'd1, "VOLUME_RUN after one run");
    volume_crc_next = 32'h5EED_0002;
    reg_read(REG_STEP_COUNT, status, value);
    if (status !== STATUS_OK || value != 32'd40) fail($sformatf("STEP_COUNT %0d status %0d", value, status));
    mem_read(VOLUME_BASE, 4, status, other);
    if (status !== STATUS_OK) fail("volume read after the run refused");

    // a start that finds the volume unreleased waits for the release
    mem_write(BUFFER1_BASE, words, status, tag);
    expect_write(REG_COMMIT, 32'd1, STATUS_OK, "commit buffer 1");
    expect_write(REG_START, 32'd1, STATUS_OK, "start buffer 1");
    #5000;
    read_status(value);
    if (!value[BIT_START_PENDING] || value[BIT_RUN_ACTIVE]) fail($sformatf("start not held, STATUS %08x", value));
    expect_write(REG_RELEASE, 32'd0, STATUS_OK, "release");
    #2000;
    read_status(value);
    if (value[BIT_START_PENDING] || !value[BIT_RUN_ACTIVE]) fail($sformatf("start not taken after release, STATUS %08x", value));
    if (last_base !== BUFFER1_BASE[24:0] || last_run !== 2'd2) fail("second run command");
    wait_volume(VOLUME_HOST, "second run");
    expect_read(REG_VOLUME_CRC, 32'h5EED_0002, "VOLUME_CRC after the second run");
    expect_read(REG_VOLUME_RUN, 32'd2, "VOLUME_RUN after the second run");
    volume_crc_next = 32'h5EED_0003;
    expect_write(REG_RELEASE, 32'd0, STATUS_OK, "release after the second run");
    check("ownership, commit, start and release");

    // engine reset mid-run, and a start in the first transfer after it
    expect_write(REG_COMMIT, 32'd0, STATUS_OK, "commit buffer 0 again");
    engine_length = 100000;
    expect_write(REG_START, 32'd0, STATUS_OK, "start for the engine reset");
    #3000;
    // window returns still owed keep the core domain in reset until they are in
    window_idle = 0;
    expect_write(REG_ENGINE_RESET, 32'd1, STATUS_OK, "ENGINE_RESET");
    read_status(value);
    if (value[BIT_RUN_ACTIVE] || value[BIT_VOLUME_STATE +: 2] !== VOLUME_HOST || value[BIT_BUF0_STATE +: 2] !== BUFFER_HOST)
      fail($sformatf("engine reset did not end the run, STATUS %08x", value));
    expect_write(REG_COMMIT, 32'd0, STATUS_OK, "commit after the engine reset");
    expect_write(REG_RELEASE, 32'd0, STATUS_OK, "release after the engine reset");
    expect_write(REG_START, 32'd0, STATUS_NOT_READY, "start while the core is in reset");
    reg_read(REG_STEP_COUNT, status, value);
    if (status !== STATUS_NOT_READY) fail($sformatf("core counter read during the engine reset: status %0d", status));
    read_status(value);
    if (value[BIT_CORE_READY]) fail("core left reset with window returns owed");
    window_idle = 1;
    for (int i = 0; i < 200; i++) begin
      read_status(value);
      if (value[BIT_CORE_READY]) break;
    end
    if (!value[BIT_CORE_READY]) fail("core never left reset");
    expect_write(REG_START, 32'd0, STATUS_OK, "start in the first transfer after the core is back");
    engine_length = 2000;
    #2000;
    if (starts_seen != 4) fail($sformatf("engine saw %0d starts, expected 4", starts_seen));
    expect_write(REG_ENGINE_RESET, 32'd1, STATUS_OK, "second ENGINE_RESET");
    expect_write(REG_RELEASE, 32'd0, STATUS_OK, "release after the second engine reset");
    for (int i = 0; i < 200; i++) begin
      read_status(value);
      if (value[BIT_CORE_READY]) break;
    end
    expect_read(REG_VOLUME_CRC, 32'h5EED_0002, "VOLUME_CRC kept through two engine resets");
    expect_read(REG_VOLUME_RUN, 32'd2, "VOLUME_RUN kept through two engine resets");
    check("engine reset in mid-run");

    // ERROR_CLEAR taken in the ctrl cycle of a sticky event, which wins. codes 1 to 3 end a run,
    // 4 stands for a window miss
    for (int code = 1; code <= 4; code++) begin
      automatic int sticky_bit = code == 1 ? BIT_WINDOW_ERROR : code == 2 ? BIT_GEOMETRY_ERROR
                               : code == 3 ? BIT_SDRAM_ERROR : BIT_WINDOW_MISS;
      automatic int lineups_before = lineups;
      if (code <= 3) begin
        expect_write(REG_COMMIT, 32'd0, STATUS_OK, "commit for the run end under ERROR_CLEAR");
        engine_length = 1000000;
        expect_write(REG_START, 32'd0, STATUS_OK, "start for the run end under ERROR_CLEAR");
        wait (engine_busy);
        end_code = 2'(code);
        lineup_event = 0;
      end else begin
        lineup_event = 1;
      end
      clear_lineup = 1;
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "ERROR_CLEAR against the event");
      if (clear_lineup) begin
        clear_lineup = 0;
        fail("ERROR_CLEAR never reached ctrl_regs");
      end
      if (lineups != lineups_before + 1) fail($sformatf("ERROR_CLEAR %0d not lined up with its event", code));
      read_status(value);
      $display("  ERROR_CLEAR against %s: STATUS %08x", code <= 3 ? $sformatf("run end code %0d", code)
                                                                  : "a window miss", value);
      if (code <= 3 && (!value[BIT_RUN_ERROR] || value[BIT_LAST_ERROR +: 2] != 2'(code) || value[BIT_RUN_ACTIVE]))
        fail($sformatf("run end code %0d under ERROR_CLEAR: STATUS %08x, RUN_ERROR and LAST_ERROR %0d expected",
                       code, value, code));
      if (!value[sticky_bit])
        fail($sformatf("STATUS %08x lost bit %0d to an ERROR_CLEAR in the cycle of its event", value, sticky_bit));
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "ERROR_CLEAR after the event");
      read_status(value);
      if ((value & STICKY_MASK) != 0) fail($sformatf("sticky bits left after ERROR_CLEAR, STATUS %08x", value));
      if (code <= 3) expect_write(REG_RELEASE, 32'd0, STATUS_OK, "release after the run end under ERROR_CLEAR");
    end
    cnt_window_miss = 0;
    reg_read(REG_RUN_COUNT, status, value);
    expect_read(REG_VOLUME_RUN, value, "VOLUME_RUN after runs ended with codes 1 to 3");
    expect_read(REG_VOLUME_CRC, 32'h5EED_0003, "VOLUME_CRC after runs ended with codes 1 to 3");
    check("ERROR_CLEAR in the cycle of a sticky event");

    // sdram reset: memory transfers refused until the domain is back
    expect_write(REG_SDRAM_RESET, 32'd1, STATUS_OK, "SDRAM_RESET");
    pattern(words, 16, 32'h6666_0000);
    mem_write(32'h300, words, status, tag);
    if (status !== STATUS_NOT_READY) fail($sformatf("write during the sdram reset: status %0d", status));
    mem_read(32'h300, 4, status, other);
    if (status !== STATUS_NOT_READY) fail($sformatf("read during the sdram reset: status %0d", status));
    for (int i = 0; i < 100; i++) begin
      read_status(value);
      if (value[BIT_SDRAM_READY]) break;
    end
    mem_write(32'h300, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("first write after the sdram reset: status %0d", status));
    expect_memory(32'h300, words, "read back after the sdram reset");
    check("sdram reset");

    // sdram reset in the payload of a write: status 4, the rest taken and dropped, buffer marked
    pattern(words, 3000, 32'hE2E2_0000);
    fork
      mem_write(32'h54000, words, status, tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 700);
        sdram_reset_pulse();
      end
    join
    if (status !== STATUS_SDRAM_ERROR) fail($sformatf("write cut by an sdram reset: status %0d", status));
    expect_read(REG_ID, ID_VALUE, "ID after the write cut by an sdram reset");
    read_status(value);
    if (!value[BIT_BUF0_INCOMPLETE] || !value[BIT_SDRAM_ERROR])
      fail($sformatf("write cut by an sdram reset not marked, STATUS %08x", value));
    expect_read(REG_BUF0_DROP_LO, 32'h54000, "BUF0_DROP_LO after the sdram reset");
    expect_read(REG_BUF0_DROP_HI, 32'h54000 + 32'd3000, "BUF0_DROP_HI after the sdram reset");
    expect_write(REG_COMMIT, 32'd0, STATUS_INCOMPLETE, "commit after the write cut by an sdram reset");
    wait_sdram_ready("write cut by an sdram reset");
    mem_write(32'h54000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("write resent after the sdram reset: status %0d", status));
    read_status(value);
    if (value[BIT_BUF0_INCOMPLETE]) fail("mark not cleared by the write resent after the sdram reset");
    expect_memory(32'h54000, words, "read back of the write resent after the sdram reset");
    expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_SDRAM_ERROR, STATUS_OK, "clear the sdram error");
    check("sdram reset during a memory write");

    // sdram reset once the whole payload has been written, before the completion
    pattern(words, 600, 32'hE3E3_0000);
    hold_done = 1;
    fork
      mem_write(32'h58000, words, status, tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 600);
        #200;
        sdram_reset_pulse();
        hold_done = 0;
      end
    join
    if (status !== STATUS_SDRAM_ERROR) fail($sformatf("write completed by an sdram reset: status %0d", status));
    read_status(value);
    if (!value[BIT_BUF0_INCOMPLETE]) fail($sformatf("write completed by an sdram reset not marked, STATUS %08x", value));
    wait_sdram_ready("write completed by an sdram reset");
    mem_write(32'h58000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("write resent after the late sdram reset: status %0d", status));
    read_status(value);
    if (value[BIT_BUF0_INCOMPLETE]) fail("mark not cleared after the late sdram reset");
    expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_SDRAM_ERROR, STATUS_OK, "clear the sdram error");
    check("sdram reset after the last payload word");

    // sdram reset part way through a read: zeros from the word after the last one taken
    pattern(words, 3000, 32'hE4E4_0000);
    mem_write(32'h5C000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("write before the read cut by an sdram reset: status %0d", status));
    fork
      mem_read(32'h5C000, 3000, status, other);
      begin
        automatic int start_count = chip.sent;
        wait (chip.sent >= start_count + 1000);
        sdram_reset_pulse();
      end
    join
    if (status !== STATUS_OK || other.size() != 3000) fail($sformatf("read cut by an sdram reset: status %0d", status));
    else expect_failed_read(other, words, 999, 2999, "read cut by an sdram reset");
    $display("  read cut by an sdram reset: good count %0d", read_good);
    read_status(value);
    if (!value[BIT_SDRAM_ERROR]) fail("sdram reset during a read not flagged");
    expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_SDRAM_ERROR, STATUS_OK, "clear the sdram error");
    wait_sdram_ready("read cut by an sdram reset");
    expect_memory(32'h5C000, words, "read again after the sdram reset");
    check("sdram reset during a memory read");

    // sdram reset between the read header and the first data word
    dma_stall_percent = 100;
    fork
      mem_read(32'h5C000, 64, status, other);
      begin
        automatic int start_count = chip.sent;
        wait (chip.sent >= start_count + 1);
        #200;
        sdram_reset_pulse();
      end
    join
    dma_stall_percent = 20;
    if (status !== STATUS_OK || other.size() != 64) fail($sformatf("read failed before its data: status %0d", status));
    else expect_failed_read(other, words, 0, 0, "read failed before its data");
    expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_SDRAM_ERROR, STATUS_OK, "clear the sdram error");
    wait_sdram_ready("read failed before its data");
    check("sdram reset before the read data");

    // bad frame, then sync hunt
    send({4'd9, 4'd0, 8'd200, 16'd1});
    send(32'h0);
    response(4'd9, 8'd200, status, value[15:0]);
    if (status !== STATUS_BAD_FRAME) fail($sformatf("bad frame status %0d", status));
    expect_crc("bad frame response");
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || got_event) fail("no sync frame, or an event, after the bad frame");
    send(32'h1234_5678);
    send({SYNC0_HIGH, card_sequence + 16'd1});
    send(SYNC1);
    send(SYNC2);
    send({SYNC0_HIGH, card_sequence + 16'd1});
    send({OP_REG_READ, 4'd0, 8'd7, 16'd1});
    host_sync();
    expect_read(REG_ID, ID_VALUE, "ID after resync");
    send({OP_REG_READ, 4'd0, 8'd201, 16'd0});
    send(32'h0);
    response(OP_REG_READ, 8'd201, status, value[15:0]);
    if (status !== STATUS_BAD_FRAME) fail($sformatf("zero-length frame status %0d", status));
    expect_crc("zero-length frame response");
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync) fail("no sync frame after the second bad frame");
    host_sync();
    expect_read(REG_ID, ID_VALUE, "ID after the second resync");

    // a host sync frame queued right behind a bad frame is found
    send({OP_REG_WRITE, 4'd0, 8'd202, 16'd2});
    send(32'h0);
    send({SYNC0_HIGH, card_sequence + 16'd1});
    send(SYNC1);
    send(SYNC2);
    send({SYNC0_HIGH, card_sequence + 16'd1});
    response(OP_REG_WRITE, 8'd202, status, value[15:0]);
    if (status !== STATUS_BAD_FRAME) fail($sformatf("register write of length 2: status %0d", status));
    expect_crc("register write of length 2 response");
    hunt_card_sync(got_sync, got_event, executed, delivered);
    expect_read(REG_ID, ID_VALUE, "ID after a sync frame queued behind a bad frame");
    check("bad frame and sync hunt");

    // drifting bridge clock: no false loss
    bridge_ppm = -200.0;
    bridge_jitter_ps = 300;
    pattern(words, 2000, 32'h7777_0000);
    mem_write(32'h20000, words, status, tag);
    expect_memory(32'h20000, words, "read back at -200 ppm");
    #100000;
    bridge_ppm = 200.0;
    expect_read(REG_LOSS_COUNT, 32'd0, "LOSS_COUNT with drift and jitter");
    check("no false loss with drift and jitter");

    // clock stop in the middle of a memory write
    pattern(words, 3000, 32'h8888_0000);
    tag = next_tag;
    fork
      mem_write(BUFFER1_BASE + 32'h8000, words, status, other_tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 700);
        stop_bridge_clock(6000);
      end
    join_any
    disable fork;
    if (hold_time - stop_time > 1400.0 || hold_time < stop_time)
      fail($sformatf("loss seen %0.1f ns after the stop", hold_time - stop_time));
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and loss event after the write was cut");
    if (executed !== event_word(1, 1, tag)) fail($sformatf("first event word %08x, expected tag %0d not executed", executed, tag));
    if (delivered !== event_word(1, 1, tag)) fail($sformatf("second event word %08x, expected tag %0d not delivered", delivered, tag));
    send({OP_REG_READ, 4'd0, 8'd250, 16'd1});
    send({24'd0, REG_ID});
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd1, "LOSS_COUNT after the stop");
    read_status(value);
    if (!value[BIT_BUF1_INCOMPLETE] || !value[BIT_LINK_LOSS]) fail($sformatf("cut write not marked, STATUS %08x", value));
    expect_read(REG_BUF1_DROP_LO, BUFFER1_BASE + 32'h8000, "BUF1_DROP_LO");
    expect_read(REG_BUF1_DROP_HI, BUFFER1_BASE + 32'h8000 + 32'd3000, "BUF1_DROP_HI");
    expect_write(REG_COMMIT, 32'd1, STATUS_INCOMPLETE, "commit of the incomplete buffer");
    // the upper half first leaves the mark, because it starts above the mark's low end. the lower
    // half then raises the low end, and one whole write clears it
    begin
      automatic logic [31:0] half [$];
      half = words[1500:2999];
      mem_write(BUFFER1_BASE + 32'h8000 + 32'd1500, half, status, other_tag);
      half = words[0:1499];
      mem_write(BUFFER1_BASE + 32'h8000, half, status, other_tag);
      read_status(value);
      if (!value[BIT_BUF1_INCOMPLETE]) fail("mark cleared by two partial writes in reverse order");
    end
    mem_write(BUFFER1_BASE + 32'h8000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("resent write: status %0d", status));
    read_status(value);
    if (value[BIT_BUF1_INCOMPLETE]) fail("mark not cleared by the resent write");
    expect_memory(BUFFER1_BASE + 32'h8000, words, "resent write read back");
    expect_write(REG_COMMIT, 32'd1, STATUS_OK, "commit after the resend");
    check("clock stop mid-write, loss event and resend");

    // clock stop in the middle of a memory read
    tag = next_tag;
    fork
      mem_read(BUFFER1_BASE + 32'h8000, 3000, status, other);
      begin
        automatic int start_count = chip.sent;
        wait (chip.sent >= start_count + 900);
        stop_bridge_clock(6000);
      end
    join_any
    disable fork;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and loss event after the read was cut");
    if (executed !== event_word(1, 0, tag)) fail($sformatf("first event word %08x, expected tag %0d executed", executed, tag));
    if (delivered !== event_word(1, 1, tag)) fail($sformatf("second event word %08x, expected tag %0d not delivered", delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd2, "LOSS_COUNT after the second stop");
    expect_memory(BUFFER1_BASE + 32'h8000, words, "resent read");
    check("clock stop mid-read, loss event and resend");

    // bridge reset pin in the middle of a memory write, handled as a clock loss
    pattern(words, 3000, 32'h9999_0000);
    tag = next_tag;
    fork
      mem_write(32'h40000, words, status, other_tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 500);
        #37 bridge_rst_n = 0;
        chip.flush();
        #2000 bridge_rst_n = 1;
      end
    join_any
    disable fork;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and event after the bridge reset");
    if (executed !== event_word(1, 1, tag) || delivered !== event_word(1, 1, tag))
      fail($sformatf("event after the bridge reset %08x %08x, expected tag %0d cut", executed, delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd3, "LOSS_COUNT after the bridge reset");
    read_status(value);
    if (!value[BIT_BUF0_INCOMPLETE]) fail($sformatf("write cut by the bridge reset not marked, STATUS %08x", value));
    expect_read(REG_BUF0_DROP_LO, 32'h40000, "BUF0_DROP_LO");
    expect_read(REG_BUF0_DROP_HI, 32'h40000 + 32'd3000, "BUF0_DROP_HI");
    mem_write(32'h40000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("write after the bridge reset: status %0d", status));
    expect_memory(32'h40000, words, "read back after the bridge reset");
    read_status(value);
    if (value[BIT_BUF0_INCOMPLETE]) fail("mark not cleared after the bridge reset");
    check("bridge reset pin mid-write");

    // clock stop after the header of a memory write, before its address word
    // the header goes alone and the stop follows the parser taking it, because a stop in the two
    // edges between the chip handing the word over and the parser taking it is a loss before the header
    pattern(words, 64, 32'hBBBB_0000);
    tag = next_tag++;
    send({OP_MEM_WRITE, 4'd0, tag, 16'd64});
    @(posedge dut.u_parser.in_progress);
    stop_bridge_clock(4000);
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (executed !== event_word(1, 1, tag) || delivered !== event_word(1, 1, tag))
      fail($sformatf("event after a cut header %08x %08x, expected tag %0d cut", executed, delivered, tag));
    host_sync();
    read_status(value);
    if (value[BIT_BUF0_INCOMPLETE]) fail("a write cut before its address left a mark");
    mem_write(32'h70000, words, status, tag);
    if (status !== STATUS_OK) fail("resend of the write cut after its header");
    expect_memory(32'h70000, words, "read back of the resent write");
    check("clock stop after a write header");

    // clock stop once the whole payload was taken: executed, response lost
    pattern(words, 200, 32'hCCCC_0000);
    tag = next_tag;
    fork
      mem_write(32'h71000, words, status, other_tag);
      begin
        automatic int start_count = chip.taken;
        wait (chip.taken >= start_count + 204);
        stop_bridge_clock(4000);
      end
    join_any
    disable fork;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 1, tag))
      fail($sformatf("event after a whole write %08x %08x, expected tag %0d executed, not sent", executed, delivered, tag));
    host_sync();
    read_status(value);
    if (value[BIT_BUF0_INCOMPLETE]) fail("a write received whole left a mark");
    expect_memory(32'h71000, words, "write received whole before the stop");
    check("clock stop after a whole memory write");

    // clock stop just after a register write was taken whole: executed, response lost
    tag = next_tag;
    fork
      reg_write(REG_COMMIT, 32'd0, status);
      begin
        automatic int start_count = chip.taken;
        wait (chip.taken >= start_count + 4);
        stop_bridge_clock(6000);
      end
    join_any
    disable fork;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and loss event after the register write");
    if (executed !== event_word(1, 0, tag)) fail($sformatf("first event word %08x, expected tag %0d executed", executed, tag));
    if (delivered !== event_word(1, 1, tag)) fail($sformatf("second event word %08x, expected tag %0d not delivered", delivered, tag));
    host_sync();
    read_status(value);
    if (value[BIT_BUF0_STATE +: 2] !== BUFFER_COMMITTED) fail($sformatf("commit received whole was not executed, STATUS %08x", value));
    expect_read(REG_LOSS_COUNT, 32'd6, "LOSS_COUNT after the stop after a register write");
    check("clock stop after a whole register write");

    // clock stop with no transfer in progress: the last transfer is named as done
    tag = next_tag - 1;
    #3000;
    stop_bridge_clock(4000);
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and loss event after an idle stop");
    if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 0, tag))
      fail($sformatf("idle stop event %08x %08x, expected tag %0d complete", executed, delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd7, "LOSS_COUNT after the idle stop");
    check("clock stop while idle");

    // a second stop before the host has answered the event: the same event comes again
    pattern(words, 3000, 32'hAAAA_0000);
    tag = next_tag;
    fork
      mem_write(VOLUME_BASE + 32'h1000, words, status, other_tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 300);
        stop_bridge_clock(6000);
      end
    join_any
    disable fork;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_event || executed !== event_word(1, 1, tag))
      fail($sformatf("first event of the pair %08x (sync %0d, event %0d, tag %0d)", executed, got_sync, got_event, tag));
    #2000;
    stop_bridge_clock(6000);
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and event after the second stop");
    if (executed !== event_word(1, 1, tag) || delivered !== event_word(1, 1, tag))
      fail($sformatf("event after the second stop %08x %08x, expected the first one again (tag %0d)", executed, delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd9, "LOSS_COUNT after the double stop");
    mem_write(VOLUME_BASE + 32'h1000, words, status, tag);
    if (status !== STATUS_OK) fail("resend after the double stop");
    expect_memory(VOLUME_BASE + 32'h1000, words, "read back after the double stop");
    expect_read(REG_ID, ID_VALUE, "ID after the double stop");
    check("event repeated until the host syncs");

    // a cut write resent in the first transfer after the host sync, while the reopened crossings are young
    pattern(words, 3000, 32'hA5A5_0000);
    tag = next_tag++;
    begin
      automatic int start_count = dma_words_written;
      automatic logic [31:0] frame [$];
      write_request(frame, tag, VOLUME_BASE + 32'h40000, words);
      foreach (frame[i]) send(frame[i]);
      wait (dma_words_written >= start_count + 600);
      stop_bridge_clock(6000);
    end
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_event || executed !== event_word(1, 1, tag))
      fail($sformatf("event before the prompt resend %08x, expected tag %0d cut", executed, tag));
    host_sync();
    mem_write(VOLUME_BASE + 32'h40000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("write resent at once after the host sync: status %0d", status));
    expect_memory(VOLUME_BASE + 32'h40000, words, "read back of the write resent at once");
    read_status(value);
    if (value[BIT_SDRAM_ERROR]) fail($sformatf("sdram error after the prompt resend, STATUS %08x", value));
    expect_read(REG_LOSS_COUNT, 32'd10, "LOSS_COUNT after the prompt resend");
    check("cut write resent at once after the host sync");

    // board reset in the middle of a memory write: everything restarts, with a sync frame and no event
    pattern(words, 3000, 32'hDDDD_0000);
    fork
      mem_write(VOLUME_BASE + 32'h20000, words, status, other_tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 400);
        #13 board_rst_n = 0;
        chip.flush();
        #500 board_rst_n = 1;
      end
    join_any
    disable fork;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync) fail("no sync frame after the board reset");
    if (got_event) fail("loss event after a board reset");
    host_sync();
    read_status(value);
    if (value[BIT_BUF1_STATE +: 2] !== BUFFER_HOST || value[BIT_LINK_LOSS]) fail($sformatf("STATUS after the board reset %08x", value));
    expect_read(REG_LOSS_COUNT, 32'd0, "LOSS_COUNT after the board reset");
    expect_read(REG_CONTROL, 32'd0, "CONTROL after the board reset");
    if (!ONE_WORD_TX) expect_write(REG_CONTROL, 32'd1 << BIT_STREAM, STATUS_OK, "CONTROL streaming again");
    for (int i = 0; i < 100; i++) begin
      read_status(value);
      if (value[BIT_SDRAM_READY] && value[BIT_CORE_READY]) break;
    end
    mem_write(BUFFER1_BASE + 32'h20000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("first write once the domains are back: status %0d", status));
    expect_memory(BUFFER1_BASE + 32'h20000, words, "read back after the board reset");
    check("board reset in mid-write");

    // the monitor declares a loss just after the clock has come back, so the hold meets a running clock
    tag = next_tag - 1;
    #3000;
    bridge_run = 0;
    wait (dut.u_clock_monitor.quiet >= 7'd62);
    bridge_run = 1;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!hold_while_running) fail("the loss was not declared with the clock running");
    if (!got_sync || !got_event) fail("no sync frame and loss event after a loss declared with the clock running");
    if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 0, tag))
      fail($sformatf("event %08x %08x, expected tag %0d complete", executed, delivered, tag));
    if (lost_off_edge != 0) fail($sformatf("the hold reached the bridge logic off a clock edge %0d times", lost_off_edge));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd1, "LOSS_COUNT after a loss declared with the clock running");
    expect_read(REG_ID, ID_VALUE, "ID after a loss declared with the clock running");
    check("loss declared with the bridge clock running");

    // a bridge reset pulse shorter than a bridge clock period, between two edges, during a write
    pattern(words, 3000, 32'h5A5A_0000);
    tag = next_tag;
    fork
      mem_write(32'h60000, words, status, other_tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 500);
        @(posedge clk_bridge);
        #2 bridge_rst_n = 0;
        #3 bridge_rst_n = 1;
        chip.flush();
      end
    join_any
    disable fork;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and event after a 3 ns bridge reset pulse");
    if (executed !== event_word(1, 1, tag) || delivered !== event_word(1, 1, tag))
      fail($sformatf("event after a short bridge reset %08x %08x, expected tag %0d cut", executed, delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd2, "LOSS_COUNT after a short bridge reset pulse");
    expect_read(REG_BUF0_DROP_LO, 32'h60000, "BUF0_DROP_LO after a short bridge reset pulse");
    expect_read(REG_BUF0_DROP_HI, 32'h60000 + 32'd3000, "BUF0_DROP_HI after a short bridge reset pulse");
    mem_write(32'h60000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("resend after a short bridge reset pulse: status %0d", status));
    expect_memory(32'h60000, words, "read back after a short bridge reset pulse");
    check("bridge reset pulse shorter than a clock period");

    // a bridge reset pulse while the bridge clock is stopped for less than the detection time
    tag = next_tag - 1;
    #3000;
    bridge_run = 0;
    #300 bridge_rst_n = 0;
    #20  bridge_rst_n = 1;
    chip.flush();
    #300 bridge_run = 1;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and event after a bridge reset pulse with the clock stopped");
    if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 0, tag))
      fail($sformatf("event after a bridge reset with the clock stopped %08x %08x, expected tag %0d complete",
                     executed, delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd3, "LOSS_COUNT after a bridge reset pulse with the clock stopped");
    check("bridge reset pulse with the bridge clock stopped");

    // a write answered with status 4 is named as not executed by a later loss, whose event also
    // says that its response was handed to the chip
    pattern(words, 200, 32'hE5E5_0000);
    tag = next_tag++;
    dma_fail_after = 50;
    begin
      automatic int start_count = chip.sent;
      automatic logic [31:0] frame [$];
      write_request(frame, tag, BUFFER1_BASE + 32'h40000, words);
      send_frame(frame);
      wait (chip.sent >= start_count + 1);
      dma_fail_after = -1;
      #300;
      stop_bridge_clock(4000);
    end
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and loss event after the failed write");
    if (executed !== event_word(1, 1, tag) || delivered !== event_word(1, 0, tag))
      fail($sformatf("event after a failed write %08x %08x, expected tag %0d not executed, sent", executed, delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd4, "LOSS_COUNT after the failed write");
    read_status(value);
    if (!value[BIT_BUF1_INCOMPLETE]) fail($sformatf("failed write not marked, STATUS %08x", value));
    mem_write(BUFFER1_BASE + 32'h40000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("failed write resent: status %0d", status));
    expect_memory(BUFFER1_BASE + 32'h40000, words, "read back of the resent failed write");
    expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_SDRAM_ERROR, STATUS_OK, "clear the sdram error");
    check("clock stop after a failed write was answered");

    // a loss after the last data word of a read and before its trailer: not sent
    tag = next_tag;
    hold_done = 1;
    fork
      mem_read(BUFFER1_BASE + 32'h40000, 200, status, other);
      begin
        automatic int start_count = chip.sent;
        wait (chip.sent >= start_count + 201);
        #500;
        stop_bridge_clock(4000);
        hold_done = 0;
      end
    join_any
    disable fork;
    hold_done = 0;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and loss event after the stop before the trailer");
    if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 1, tag))
      fail($sformatf("event after a stop before the trailer %08x %08x, expected tag %0d executed, not sent",
                     executed, delivered, tag));
    host_sync();
    expect_read(REG_LOSS_COUNT, 32'd5, "LOSS_COUNT after the stop before the trailer");
    expect_memory(BUFFER1_BASE + 32'h40000, words, "read resent after the stop before the trailer");
    check("clock stop before the read trailer");


    // request crc failures: nothing executed, the loss event names the transfer with FRAME set,
    // FRAME_ERROR_COUNT counts them and LOSS_COUNT does not
    expect_counters_zero("before the crc cases");
    expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear before the crc cases");
    begin
      automatic int frame_errors = 0;
      automatic logic [31:0] control_now = ONE_WORD_TX ? 32'd0 : 32'd1;

      // header: a reserved header bit, which only the crc can catch
      tag = next_tag++;
      flip_index = 0;
      flip_mask  = 32'd1 << 24;
      send_frame('{{OP_REG_WRITE, 4'd0, tag, 16'd1}, {24'd0, REG_CONTROL}, control_now ^ 32'd1});
      expect_frame_loss(tag, "register write with a flipped header bit");
      frame_errors++;
      expect_read(REG_CONTROL, control_now, "CONTROL after a write with a bad header");

      // address: ID would become VERSION
      tag = next_tag++;
      flip_index = 1;
      flip_mask  = 32'd1;
      send_frame('{{OP_REG_READ, 4'd0, tag, 16'd1}, {24'd0, REG_ID}});
      expect_frame_loss(tag, "register read with a flipped address bit");
      frame_errors++;

      // register data: COMMIT of buffer 0 would commit buffer 1
      tag = next_tag++;
      flip_index = 2;
      flip_mask  = 32'd1;
      send_frame('{{OP_REG_WRITE, 4'd0, tag, 16'd1}, {24'd0, REG_COMMIT}, 32'd0});
      expect_frame_loss(tag, "COMMIT with a flipped data bit");
      frame_errors++;
      read_status(value);
      if (value[BIT_BUF0_STATE +: 2] !== BUFFER_HOST || value[BIT_BUF1_STATE +: 2] !== BUFFER_HOST)
        fail($sformatf("COMMIT with a bad crc acted, STATUS %08x", value));

      // crc word of a memory read, with a register write pipelined behind it
      tag = next_tag++;
      begin
        automatic logic [31:0] frame [$];
        frame = {request_header(OP_MEM_READ, tag, 16'd16), 32'h100};
        flip_index = 2;
        flip_mask  = 32'h8000_0000;
        send_frame(frame);
        frame = {request_header(OP_REG_WRITE, next_tag, 16'd1), 32'(REG_CONTROL), control_now ^ 32'd1};
        next_tag++;
        send_frame(frame);
      end
      expect_frame_loss(tag, "memory read with a flipped crc bit");
      frame_errors++;
      expect_read(REG_CONTROL, control_now, "CONTROL written behind a failed read");

      // memory write payload, with COMMIT pipelined behind it: the words arrive, the range is
      // marked incomplete and the COMMIT is never executed
      pattern(words, 300, 32'hF0F0_0000);
      tag = next_tag++;
      begin
        automatic logic [31:0] frame [$];
        write_request(frame, tag, 32'h66000, words);
        flip_index = 3 + 100;
        flip_mask  = 32'h0001_0000;
        send_frame(frame);
        frame = {request_header(OP_REG_WRITE, next_tag, 16'd1), 32'(REG_COMMIT), 32'd0};
        next_tag++;
        send_frame(frame);
      end
      expect_frame_loss(tag, "memory write with a flipped payload bit");
      frame_errors++;
      read_status(value);
      if (value[BIT_BUF0_STATE +: 2] !== BUFFER_HOST) fail($sformatf("COMMIT behind a bad write acted, STATUS %08x", value));
      if (!value[BIT_BUF0_INCOMPLETE]) fail($sformatf("write with a bad crc not marked, STATUS %08x", value));
      expect_read(REG_BUF0_DROP_LO, 32'h66000, "BUF0_DROP_LO after a write with a bad crc");
      expect_read(REG_BUF0_DROP_HI, 32'h66000 + 32'd300, "BUF0_DROP_HI after a write with a bad crc");
      mem_write(32'h66000, words, status, other_tag);
      if (status !== STATUS_OK) fail($sformatf("write resent after its crc failed: status %0d", status));
      read_status(value);
      if (value[BIT_BUF0_INCOMPLETE]) fail("mark not cleared by the write resent after its crc failed");
      expect_memory(32'h66000, words, "read back of the write resent after its crc failed");

      // a refused write is checked too, on the words it drops
      tag = next_tag++;
      flip_index = 4;
      flip_mask  = 32'h4;
      pattern(words, 8, 32'hF1F1_0000);
      begin
        automatic logic [31:0] frame [$];
        write_request(frame, tag, MEMORY_END, words);
        send_frame(frame);
      end
      expect_frame_loss(tag, "refused write with a flipped payload bit");
      frame_errors++;

      expect_read(REG_FRAME_ERROR_COUNT, 32'(frame_errors), "FRAME_ERROR_COUNT after the crc cases");
      expect_read(REG_LOSS_COUNT, 32'd5, "LOSS_COUNT unchanged by crc failures");
      read_status(value);
      if (!value[BIT_FRAME_ERROR] || value[BIT_LINK_LOSS])
        fail($sformatf("crc failures: FRAME_ERROR and not LINK_LOSS expected, STATUS %08x", value));
      expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_FRAME_ERROR, STATUS_OK, "clear FRAME_ERROR");
      read_status(value);
      if (value[BIT_FRAME_ERROR]) fail("FRAME_ERROR not cleared");
    end
    check("request crc failures of every kind");

    // transmit mode: CONTROL applies from the response after its own, never inside a response
    begin
      automatic real rate;
      chip.rx_gap_percent   = 0;
      chip.tx_stall_percent = 0;
      dma_stall_percent     = 0;
      pattern(words, 3000, 32'hC0DE_0000);
      mem_write(32'h68000, words, status, tag);

      expect_write(REG_CONTROL, 32'd0, STATUS_OK, "CONTROL one word in flight");
      timed_read(32'h68000, words, rate);
      $display("  read rate with one word in flight: %0.3f words per clock", rate);
      if (rate > 0.4) fail($sformatf("one word in flight read at %0.3f words per clock", rate));

      expect_write(REG_CONTROL, 32'd1, STATUS_OK, "CONTROL streaming");
      timed_read(32'h68000, words, rate);
      $display("  read rate streaming: %0.3f words per clock", rate);
      if (rate < 0.85) fail($sformatf("streaming read at %0.3f words per clock", rate));

      // the read pipelined right behind the CONTROL write already has the new mode
      begin
        automatic logic [31:0] frame [$];
        automatic logic [15:0] len;
        automatic logic [31:0] word;
        automatic bit ok;
        automatic int sent_before;
        automatic realtime start_time;
        automatic logic [7:0] write_tag = next_tag++, read_tag = next_tag++;
        frame = {request_header(OP_REG_WRITE, write_tag, 16'd1), 32'(REG_CONTROL), 32'd0};
        send_frame(frame);
        frame = {request_header(OP_MEM_READ, read_tag, 16'd3000), 32'h68000};
        send_frame(frame);
        response(OP_REG_WRITE, write_tag, status, len);
        expect_crc("pipelined CONTROL write");
        sent_before = chip.sent;
        start_time  = $realtime;
        response(OP_MEM_READ, read_tag, status, len);
        for (int i = 0; i < 3001; i++) receive(word, ok);
        expect_crc("read pipelined behind CONTROL");
        rate = real'(chip.sent - sent_before) / (($realtime - start_time) / 10.0);
        $display("  read pipelined behind CONTROL = 0: %0.3f words per clock", rate);
        if (rate > 0.4) fail($sformatf("read pipelined behind CONTROL = 0 streamed at %0.3f", rate));
      end

      // a mode change requested while a read waits for its data is held until the read has ended
      dma_stall_percent = 100;
      fork
        mem_read(32'h68000, 3000, status, other);
        begin
          automatic int start_count = chip.sent;
          wait (chip.sent >= start_count + 1);
          #300;
          force dut.u_ctrl_regs.stream = 1'b1;
          #2000;
          if (dut.u_bridge_if.tx_stream !== 1'b0) fail("the mode changed inside a read response");
          dma_stall_percent = 0;
        end
      join
      if (other != words) fail("read with a mode change held back returned wrong data");
      #200;
      if (dut.u_bridge_if.tx_stream !== 1'b1) fail("the held mode change was not applied after the read");
      release dut.u_ctrl_regs.stream;
      expect_write(REG_CONTROL, ONE_WORD_TX ? 32'd0 : 32'd1, STATUS_OK, "CONTROL back to the bench's mode");
      if (mode_changes_in_response != 0)
        fail($sformatf("%0d mode changes with words in the transmit path", mode_changes_in_response));
      chip.rx_gap_percent   = 10;
      chip.tx_stall_percent = 3;
      dma_stall_percent     = 20;
    end
    check("transmit mode switch between responses");

    // link bound: a channel that stops taking write words is aborted, the crossings flushed,
    // and the write ends with status 7 and a marked range
    expect_read(REG_LINK_TIMEOUT_COUNT, 32'd0, "LINK_TIMEOUT_COUNT before the bound cases");
    expect_read(REG_ENGINE_TIMEOUT_COUNT, 32'd0, "ENGINE_TIMEOUT_COUNT before the bound cases");
    begin
      automatic int aborts_before = aborts_seen, flushes_before = flushes;
      pattern(words, 300, 32'hB0B0_0000);
      dma_stuck   = 1;
      stuck_after = 100;
      mem_write(32'h6A000, words, status, tag);
      dma_stuck = 0;
      if (status !== STATUS_LINK_TIMEOUT) fail($sformatf("write on a stopped channel: status %0d", status));
      if (aborts_seen != aborts_before + 1 || flushes != flushes_before + 1)
        fail($sformatf("write on a stopped channel: %0d aborts, %0d flushes", aborts_seen - aborts_before,
                       flushes - flushes_before));
      expect_read(REG_LINK_TIMEOUT_COUNT, 32'd1, "LINK_TIMEOUT_COUNT after a stopped write");
      read_status(value);
      if (!value[BIT_LINK_TIMEOUT] || !value[BIT_BUF0_INCOMPLETE] || value[BIT_SDRAM_ERROR])
        fail($sformatf("stopped write: LINK_TIMEOUT and the mark expected, STATUS %08x", value));
      expect_read(REG_BUF0_DROP_LO, 32'h6A000, "BUF0_DROP_LO after a stopped write");
      expect_read(REG_BUF0_DROP_HI, 32'h6A000 + 32'd300, "BUF0_DROP_HI after a stopped write");
      mem_write(32'h6A000, words, status, tag);
      if (status !== STATUS_OK) fail($sformatf("write resent after the bound: status %0d", status));
      expect_memory(32'h6A000, words, "read back after the bound");
    end
    check("link bound on a stopped write");

    // a read whose data stop: zeros after the good count, trailer status 7
    begin
      dma_stuck   = 1;
      stuck_after = 120;
      mem_read(32'h6A000, 300, status, other);
      dma_stuck = 0;
      if (status !== STATUS_OK || other.size() != 300) fail($sformatf("read on a stopped channel: status %0d", status));
      else begin
        if (read_outcome !== STATUS_LINK_TIMEOUT || read_good != 16'd120)
          fail($sformatf("read on a stopped channel: trailer status %0d good count %0d", read_outcome, read_good));
        foreach (other[i]) if (other[i] !== (i < 120 ? words[i] : 32'd0)) begin
          fail($sformatf("read on a stopped channel: word %0d is %08x", i, other[i]));
          break;
        end
      end
      expect_read(REG_LINK_TIMEOUT_COUNT, 32'd2, "LINK_TIMEOUT_COUNT after a stopped read");
      expect_memory(32'h6A000, words, "read after the stopped read");
    end
    check("link bound on a stopped read");

    // a lost completion: the abort finds nothing to end, so the second bound resets the sdram
    begin
      automatic int sdram_resets_before = sdram_resets;
      pattern(words, 64, 32'hB1B1_0000);
      drop_done = 1;
      mem_write(32'h6C000, words, status, tag);
      if (status !== STATUS_LINK_TIMEOUT) fail($sformatf("write with a lost completion: status %0d", status));
      if (sdram_resets != sdram_resets_before + 1)
        fail($sformatf("lost completion: %0d sdram resets, expected 1", sdram_resets - sdram_resets_before));
      expect_read(REG_LINK_TIMEOUT_COUNT, 32'd3, "LINK_TIMEOUT_COUNT after a lost completion");
      wait_sdram_ready("lost completion");
      mem_write(32'h6C000, words, status, tag);
      if (status !== STATUS_OK) fail($sformatf("write after the lost completion: status %0d", status));
      expect_memory(32'h6C000, words, "read back after the lost completion");
    end
    check("lost completion and the second bound");

    // a completion with another command number is ignored
    pattern(words, 64, 32'hB2B2_0000);
    stale_done = 1;
    mem_write(32'h6C000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("write behind a stale completion: status %0d", status));
    if (stale_done) fail("no stale completion was sent");
    expect_read(REG_LINK_TIMEOUT_COUNT, 32'd3, "LINK_TIMEOUT_COUNT after a stale completion");
    expect_memory(32'h6C000, words, "read back after a stale completion");
    check("stale completion ignored");

    // a bridge clock stop longer than the bound while a completion is owed is a loss, not a time-out
    pattern(words, 64, 32'hB3B3_0000);
    tag = next_tag;
    hold_done = 1;
    fork
      mem_write(32'h6E000, words, status, other_tag);
      begin
        automatic int start_count = dma_words_written;
        wait (dma_words_written >= start_count + 64);
        #300;
        stop_bridge_clock(60000);
        hold_done = 0;
      end
    join_any
    disable fork;
    hold_done = 0;
    hunt_card_sync(got_sync, got_event, executed, delivered);
    if (!got_sync || !got_event) fail("no sync frame and loss event after the long stop");
    if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 1, tag))
      fail($sformatf("event after the long stop %08x %08x, expected tag %0d executed, not sent", executed, delivered, tag));
    host_sync();
    expect_read(REG_LINK_TIMEOUT_COUNT, 32'd3, "LINK_TIMEOUT_COUNT after a long clock stop");
    expect_read(REG_LOSS_COUNT, 32'd6, "LOSS_COUNT after the long stop");
    expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the bound cases");
    check("clock stop longer than the bound while a completion is owed");

    if (lost_off_edge != 0) fail($sformatf("the hold reached the bridge logic off a clock edge %0d times", lost_off_edge));
    if (chip.contention != 0) fail($sformatf("%0d cycles of bus contention", chip.contention));
    if (test_point[3]) fail("transmit order error flagged");
    read_status(value);
    if (value[BIT_ORDER_ERROR]) fail($sformatf("ORDER_ERROR set, STATUS %08x", value));
    check("bus turnaround and transmit order");

    // a chip that lifts TXE_N for single edges breaks the rule the card relies on, and the card flags it
    chip.tx_stall_min     = 1;
    chip.tx_stall_percent = 30;
    if (ONE_WORD_TX) begin
      pattern(words, 2000, 32'hEEEE_0000);
      mem_write(BUFFER1_BASE + 32'h30000, words, status, tag);
      expect_memory(BUFFER1_BASE + 32'h30000, words, "read back with single-edge refusals");
      if (test_point[3]) fail("transmit order error with one word in flight");
      check("single-edge TXE_N refusals with one word in flight");
      expect_write(REG_CONTROL, 32'd1, STATUS_OK, "CONTROL streaming for the order error");
    end

    // the read's trailer says 8, the response crc no longer matches, and ORDER_ERROR is set
    begin
      automatic logic [7:0] read_tag = next_tag++;
      automatic logic [31:0] frame [$];
      automatic logic [31:0] trailer = '0;
      automatic bit crc_seen = 0;
      automatic logic [31:0] state = '1;
      frame = {request_header(OP_MEM_READ, read_tag, 16'd2000), BUFFER1_BASE + 32'h20000};
      send_frame(frame);
      // the response is over once the pins have been quiet for 5 us
      for (int quiet = 0, waited = 0, last = chip.sent; quiet < 5 && waited < 2000; waited++) begin
        #1000;
        quiet = (chip.sent == last) ? quiet + 1 : 0;
        last  = chip.sent;
      end
      if (!test_point[3]) fail("single-edge TXE_N refusals not flagged");
      foreach (chip.card_to_host[i]) begin
        if (i > 0 && chip.card_to_host[i] == ~state) crc_seen = 1;
        state = crc_update(state, chip.card_to_host[i]);
        if (chip.card_to_host[i][31:28] == TRAILER_MARKER && chip.card_to_host[i][23:16] == read_tag)
          trailer = chip.card_to_host[i];
      end
      $display("  read taken out of order: %0d words, trailer %08x", chip.card_to_host.size(), trailer);
      if (trailer[27:24] !== STATUS_ORDER_ERROR) fail($sformatf("trailer %08x of a read out of order", trailer));
      if (crc_seen) fail("the crc of a read taken out of order matched");
      chip.card_to_host.delete();
      chip.tx_stall_min     = 5;
      chip.tx_stall_percent = 3;
      expect_write(REG_CONTROL, 32'd0, STATUS_OK, "CONTROL one word in flight after the order error");
      read_status(value);
      if (!value[BIT_ORDER_ERROR]) fail($sformatf("ORDER_ERROR not set, STATUS %08x", value));
      expect_write(REG_ERROR_CLEAR, 32'd1 << BIT_ORDER_ERROR, STATUS_OK, "clear ORDER_ERROR");
      read_status(value);
      if (value[BIT_ORDER_ERROR]) fail("ORDER_ERROR not cleared");
    end
    check("transmit order error: trailer status 8 and ORDER_ERROR");

    // header check: a write whose length, address or header check word was hit moves no word,
    // leaves no mark, and the COMMIT behind it is not executed
    expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear before the header check cases");
    begin
      automatic logic [31:0] frame [$];
      automatic logic [31:0] frame_errors, losses;
      automatic int written_before;
      read_status(value);
      if (value[BIT_BUF0_STATE +: 2] !== BUFFER_HOST || value[BIT_BUF0_INCOMPLETE])
        fail($sformatf("buffer 0 not free before the header check cases, STATUS %08x", value));
      reg_read(REG_FRAME_ERROR_COUNT, status, frame_errors);
      reg_read(REG_LOSS_COUNT, status, losses);
      for (int hit = 0; hit < 3; hit++) begin
        automatic string what = hit == 0 ? "address" : hit == 1 ? "length" : "header check word";
        pattern(words, 200, 32'h4EC0_0000 + 32'(hit));
        written_before = dma_words_written;
        tag = next_tag++;
        write_request(frame, tag, 32'h7A000, words);
        flip_index = hit == 0 ? 1 : hit == 1 ? 0 : 2;
        flip_mask  = hit == 0 ? 32'h1000 : hit == 1 ? 32'h8 : 32'h8000_0000;
        send_frame(frame);
        frame = {request_header(OP_REG_WRITE, next_tag, 16'd1), 32'(REG_COMMIT), 32'd0};
        next_tag++;
        send_frame(frame);
        expect_frame_loss(tag, {"write with a flipped ", what});
        if (dma_words_written != written_before)
          fail($sformatf("write with a flipped %s: %0d words written", what, dma_words_written - written_before));
        if (memory.exists(25'h7A000) || memory.exists(25'h7B000)) fail($sformatf("write with a flipped %s landed", what));
        read_status(value);
        if (value[BIT_BUF0_STATE +: 2] !== BUFFER_HOST) fail($sformatf("COMMIT behind a flipped %s acted", what));
        if (value[BIT_BUF0_INCOMPLETE]) fail($sformatf("write with a flipped %s marked, STATUS %08x", what, value));
      end
      expect_read(REG_FRAME_ERROR_COUNT, frame_errors + 32'd3, "FRAME_ERROR_COUNT after the header check cases");
      expect_read(REG_LOSS_COUNT, losses, "LOSS_COUNT unchanged by header check failures");
      read_status(value);
      if (!value[BIT_FRAME_ERROR] || value[BIT_LINK_LOSS])
        fail($sformatf("header check failures: FRAME_ERROR and not LINK_LOSS expected, STATUS %08x", value));
      mem_write(32'h7A000, words, status, tag);
      if (status !== STATUS_OK) fail($sformatf("write after the header check cases: status %0d", status));
      expect_memory(32'h7A000, words, "read back after the header check cases");
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the header check cases");
    end
    check("header check failures move nothing");

    // bring-up busy: memory transfers answer 1 at the parser, registers answer as usual
    force dut.u_parser.bringup_busy = 1'b1;
    begin
      automatic int written_before = dma_words_written;
      pattern(words, 40, 32'hB0B0_1111);
      mem_write(32'h7C000, words, status, tag);
      if (status !== STATUS_REFUSED) fail($sformatf("write during bring-up: status %0d", status));
      mem_read(32'h7A000, 8, status, other);
      if (status !== STATUS_REFUSED) fail($sformatf("read during bring-up: status %0d", status));
      if (dma_words_written != written_before) fail("a write during bring-up moved words");
      expect_read(REG_ID, ID_VALUE, "ID during bring-up");
      expect_read(REG_BRIDGE_DELAY, 32'(DELAY_BUILD_VALUE), "BRIDGE_DELAY during bring-up");
    end
    release dut.u_parser.bringup_busy;
    read_status(value);
    if (value[BIT_BUF0_INCOMPLETE]) fail("a write refused during bring-up left a mark");
    mem_write(32'h7C000, words, status, tag);
    if (status !== STATUS_OK) fail($sformatf("write after bring-up: status %0d", status));
    check("memory transfers refused during bring-up");

    // link bound while the command crossing never takes the command: status 7, no sdram reset,
    // no mark, and no sdram error
    begin
      automatic int sdram_resets_before = sdram_resets, written_before = dma_words_written;
      automatic logic [31:0] timeouts;
      automatic logic [15:0] len;
      reg_read(REG_LINK_TIMEOUT_COUNT, status, timeouts);
      pattern(words, 64, 32'hC0C0_0000);
      cmd_block = 1;
      mem_write(32'h7D000, words, status, tag);
      if (status !== STATUS_LINK_TIMEOUT) fail($sformatf("write whose command never crossed: status %0d", status));
      tag = next_tag++;
      send_frame('{{OP_MEM_READ, 4'd0, tag, 16'd64}, 32'h7A000});
      response(OP_MEM_READ, tag, status, len);
      expect_crc("read whose command never crossed");
      if (status !== STATUS_LINK_TIMEOUT) fail($sformatf("read whose command never crossed: status %0d", status));
      cmd_block = 0;
      if (sdram_resets != sdram_resets_before) fail("a command that never crossed raised an sdram reset");
      if (dma_words_written != written_before) fail("a write whose command never crossed moved words");
      expect_read(REG_LINK_TIMEOUT_COUNT, timeouts + 32'd2, "LINK_TIMEOUT_COUNT after two commands that never crossed");
      read_status(value);
      if (!value[BIT_LINK_TIMEOUT] || value[BIT_SDRAM_ERROR] || value[BIT_BUF0_INCOMPLETE])
        fail($sformatf("commands that never crossed: LINK_TIMEOUT only expected, STATUS %08x", value));
      mem_write(32'h7D000, words, status, tag);
      if (status !== STATUS_OK) fail($sformatf("write after the commands that never crossed: status %0d", status));
      expect_memory(32'h7D000, words, "read back after the commands that never crossed");
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the commands that never crossed");
    end
    check("link bound on a command that never crossed");

    // link bound after the read's completion was taken, with its last word lost: trailer status 7,
    // no sdram reset
    begin
      automatic int sdram_resets_before = sdram_resets;
      automatic logic [31:0] timeouts;
      reg_read(REG_LINK_TIMEOUT_COUNT, status, timeouts);
      pattern(words, 100, 32'hC1C1_0000);
      mem_write(32'h7E000, words, status, tag);
      lose_last_word = 1;
      mem_read(32'h7E000, 100, status, other);
      if (status !== STATUS_OK || other.size() != 100) fail($sformatf("read with a lost word: status %0d", status));
      else begin
        if (read_outcome !== STATUS_LINK_TIMEOUT || read_good != 16'd99)
          fail($sformatf("read with a lost word: trailer status %0d good count %0d", read_outcome, read_good));
        foreach (other[i]) if (other[i] !== (i < 99 ? words[i] : 32'd0)) begin
          fail($sformatf("read with a lost word: word %0d is %08x", i, other[i]));
          break;
        end
      end
      if (sdram_resets != sdram_resets_before) fail("the bound after a taken completion raised an sdram reset");
      expect_read(REG_LINK_TIMEOUT_COUNT, timeouts + 32'd1, "LINK_TIMEOUT_COUNT after the lost word");
      read_status(value);
      if (!value[BIT_LINK_TIMEOUT] || value[BIT_SDRAM_ERROR])
        fail($sformatf("lost read word: LINK_TIMEOUT and no SDRAM_ERROR expected, STATUS %08x", value));
      expect_memory(32'h7E000, words, "read again after the lost word");
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the lost word");
    end
    check("link bound after the read completion was taken");

    // bridge delay registers, a move after the response and its confirmation
    expect_read(REG_BRIDGE_DELAY, 32'd108, "BRIDGE_DELAY after power-up");
    expect_read(REG_BRIDGE_DELAY_CONFIRMED, 32'd108, "BRIDGE_DELAY_CONFIRMED after power-up");
    expect_read(REG_BRIDGE_DELAY_STATE, 32'd0, "BRIDGE_DELAY_STATE after power-up");
    reg_read(REG_BRIDGE_DELAY_CONFIRM, status, value);
    if (status !== STATUS_BAD_ADDRESS) fail($sformatf("read of BRIDGE_DELAY_CONFIRM: status %0d", status));
    expect_write(REG_BRIDGE_DELAY_CONFIRMED, 32'd108, STATUS_BAD_ADDRESS, "write to BRIDGE_DELAY_CONFIRMED");
    expect_write(REG_BRIDGE_DELAY_STATE, 32'd0, STATUS_BAD_ADDRESS, "write to BRIDGE_DELAY_STATE");
    expect_write(REG_BRIDGE_DELAY, 32'd128, STATUS_BAD_ADDRESS, "BRIDGE_DELAY 128");
    expect_write(REG_BRIDGE_DELAY_CONFIRM, 32'd108, STATUS_REFUSED, "confirm with no trial");
    expect_write(REG_BRIDGE_DELAY, 32'd100, STATUS_OK, "BRIDGE_DELAY 100");
    #10000;
    if (delay_value != 100) fail($sformatf("delay element at %0d after a write of 100", delay_value));
    expect_read(REG_BRIDGE_DELAY, 32'd100, "BRIDGE_DELAY after the move");
    expect_read(REG_BRIDGE_DELAY_CONFIRMED, 32'd108, "BRIDGE_DELAY_CONFIRMED during the trial");
    expect_read(REG_BRIDGE_DELAY_STATE, 32'd1 << BIT_DELAY_TRIAL, "BRIDGE_DELAY_STATE during the trial");
    expect_write(REG_BRIDGE_DELAY_CONFIRM, 32'd99, STATUS_BAD_ADDRESS, "confirm of another value");
    expect_write(REG_BRIDGE_DELAY_CONFIRM, 32'd100, STATUS_OK, "confirm 100");
    expect_read(REG_BRIDGE_DELAY_STATE, 32'd0, "BRIDGE_DELAY_STATE after the confirm");
    expect_read(REG_BRIDGE_DELAY_CONFIRMED, 32'd100, "BRIDGE_DELAY_CONFIRMED after the confirm");
    pattern(words, 500, 32'hDE1A_0000);
    mem_write(32'h7F000, words, status, tag);
    expect_memory(32'h7F000, words, "read back at delay 100");
    if (delay_moves != 8) fail($sformatf("%0d delay steps for a move of 8", delay_moves));
    check("bridge delay registers, move and confirm");

    // a trial left unconfirmed reverts at its bound through the loss path. the bound counter is
    // advanced close to its end, so the case does not wait 21 ms
    begin
      automatic logic [31:0] losses;
      reg_read(REG_LOSS_COUNT, status, losses);
      expect_write(REG_BRIDGE_DELAY, 32'd90, STATUS_OK, "BRIDGE_DELAY 90");
      tag = next_tag - 1;
      wait (dut.u_parser.u_delay.trial);
      @(posedge clk_bridge);
      force dut.u_parser.u_delay.trial_count = 22'h1F_F000;
      @(posedge clk_bridge);
      release dut.u_parser.u_delay.trial_count;
      hunt_card_sync(got_sync, got_event, executed, delivered);
      if (!got_sync || !got_event) fail("no sync frame and loss event at the trial bound");
      else if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 0, tag))
        fail($sformatf("event at the trial bound %08x %08x, expected tag %0d complete", executed, delivered, tag));
      host_sync();
      if (delay_value != 100) fail($sformatf("delay element at %0d after the trial bound", delay_value));
      expect_read(REG_BRIDGE_DELAY, 32'd100, "BRIDGE_DELAY after the trial bound");
      expect_read(REG_BRIDGE_DELAY_STATE, 32'd0, "BRIDGE_DELAY_STATE after the trial bound");
      expect_read(REG_LOSS_COUNT, losses + 32'd1, "LOSS_COUNT after the trial bound");
      read_status(value);
      if (!value[BIT_DELAY_REVERT] || !value[BIT_LINK_LOSS])
        fail($sformatf("trial bound: DELAY_REVERT and LINK_LOSS expected, STATUS %08x", value));
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the trial bound");
      read_status(value);
      if (value[BIT_DELAY_REVERT]) fail("DELAY_REVERT not cleared");
    end
    check("unconfirmed trial reverted at its bound");

    // a trial cut by a clock stop is reverted when the bridge side restarts
    begin
      expect_write(REG_BRIDGE_DELAY, 32'd95, STATUS_OK, "BRIDGE_DELAY 95");
      tag = next_tag - 1;
      wait (dut.u_parser.u_delay.trial);
      #2000;
      stop_bridge_clock(6000);
      hunt_card_sync(got_sync, got_event, executed, delivered);
      if (!got_sync || !got_event) fail("no sync frame and loss event after a stop during a trial");
      host_sync();
      if (delay_value != 100) fail($sformatf("delay element at %0d after a stop during a trial", delay_value));
      expect_read(REG_BRIDGE_DELAY, 32'd100, "BRIDGE_DELAY after a stop during a trial");
      expect_read(REG_BRIDGE_DELAY_STATE, 32'd0, "BRIDGE_DELAY_STATE after a stop during a trial");
      read_status(value);
      if (!value[BIT_DELAY_REVERT]) fail($sformatf("stop during a trial: DELAY_REVERT expected, STATUS %08x", value));
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the stop during a trial");
    end
    check("trial cut by a clock stop reverted on restart");

    // a clock stop before the chip takes the response of a delay write cancels the move
    begin
      automatic logic [31:0] frame [$];
      chip.tx_stall_percent = 100;
      chip.tx_stall_min     = 1000000;
      tag = next_tag++;
      frame = {request_header(OP_REG_WRITE, tag, 16'd1), 32'(REG_BRIDGE_DELAY), 32'd80};
      send_frame(frame);
      wait (dut.u_parser.u_delay.move_pending);
      #1000;
      stop_bridge_clock(6000);
      chip.tx_stall_percent = 3;
      chip.tx_stall_min     = 5;
      chip.tx_stall_left    = 0;
      hunt_card_sync(got_sync, got_event, executed, delivered);
      if (!got_sync || !got_event) fail("no sync frame and loss event after a stop before the delay response");
      else if (executed !== event_word(1, 0, tag) || delivered !== event_word(1, 1, tag))
        fail($sformatf("event after a stop before the delay response %08x %08x, expected tag %0d executed, not sent",
                       executed, delivered, tag));
      host_sync();
      if (delay_value != 100) fail($sformatf("delay element at %0d after a cancelled move", delay_value));
      expect_read(REG_BRIDGE_DELAY, 32'd100, "BRIDGE_DELAY after a cancelled move");
      expect_read(REG_BRIDGE_DELAY_STATE, 32'd0, "BRIDGE_DELAY_STATE after a cancelled move");
      read_status(value);
      if (value[BIT_DELAY_REVERT]) fail($sformatf("a cancelled move set DELAY_REVERT, STATUS %08x", value));
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the cancelled move");
    end
    check("delay move cancelled by a stop before its response");

    // a failed header check with a long payload behind it never starts the delay search, because
    // its hunt is not armed
    begin
      automatic logic [31:0] frame [$];
      automatic int searches_before = delay_searches;
      pattern(words, 4, 32'hFA11_0000);
      tag = next_tag++;
      write_request(frame, tag, 32'h7A000, words);
      frame[0][15:0] = 16'hFFFF;
      frame[2] = ~frame[2];
      foreach (frame[i]) send(frame[i]);
      for (int i = 0; i < (1 << 17) + 4096; i++) send(32'h5A5A_0000 ^ 32'(i));
      hunt_card_sync(got_sync, got_event, executed, delivered);
      if (!got_sync || !got_event || executed !== event_word(1, 1, tag, 1))
        fail("no frame loss event for the header check before the long payload");
      wait (chip.host_to_card.size() == 0);
      #5000;
      host_sync();
      expect_read(REG_ID, ID_VALUE, "ID after the long payload");
      if (delay_searches != searches_before) fail("a frame error started the delay search");
      expect_read(REG_BRIDGE_DELAY, 32'd100, "BRIDGE_DELAY after the long payload");
      expect_read(REG_BRIDGE_DELAY_STATE, 32'd0, "BRIDGE_DELAY_STATE after the long payload");
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the long payload");
    end
    check("frame error with a long payload does not start the search");

    // delay search: the confirmed value fails on this board, so after a bridge reset the host
    // repeats its sync frame until the card answers
    begin
      automatic bit feeding = 1;
      automatic realtime search_start_time;
      delay_pass_low  = 30;
      delay_pass_high = 90;
      bridge_rst_n = 0;
      chip.flush();
      #200 bridge_rst_n = 1;
      hunt_card_sync(got_sync, got_event, executed, delivered);
      if (!got_sync) fail("no sync frame after the bridge reset for the search");
      search_start_time = $realtime;
      fork
        while (feeding) begin
          if (chip.host_to_card.size() < 64) host_sync();
          @(posedge clk_bridge);
        end
        begin
          wait (chip.card_to_host.size() != 0 || $realtime - search_start_time > 8.0e6);
          feeding = 0;
        end
      join
      $display("  delay search answered after %0.1f us, delay at %0d", ($realtime - search_start_time) / 1000.0,
               delay_value);
      hunt_card_sync(got_sync, got_event, executed, delivered);
      if (!got_sync) fail("no new sync frame after the search");
      host_sync();
      expect_read(REG_BRIDGE_DELAY, 32'd60, "BRIDGE_DELAY after the search");
      expect_read(REG_BRIDGE_DELAY_STATE, (32'd1 << BIT_DELAY_TRIAL) | (32'd1 << BIT_DELAY_SEARCH_TRIAL)
                  | (32'd30 << BIT_DELAY_SEARCH_LOW) | (32'd90 << BIT_DELAY_SEARCH_HIGH)
                  | (32'd1 << BIT_DELAY_SEARCH_FOUND) | (32'd1 << BIT_DELAY_SEARCHED), "BRIDGE_DELAY_STATE after the search");
      expect_write(REG_BRIDGE_DELAY_CONFIRM, 32'd60, STATUS_OK, "confirm the value found");
      expect_read(REG_BRIDGE_DELAY_CONFIRMED, 32'd60, "BRIDGE_DELAY_CONFIRMED after the search");
      pattern(words, 500, 32'h5EA6_0000);
      mem_write(32'h7F000, words, status, tag);
      expect_memory(32'h7F000, words, "read back after the search");
      if (delay_searches != 1) fail($sformatf("%0d delay searches, expected 1", delay_searches));
      expect_write(REG_ERROR_CLEAR, STICKY_MASK, STATUS_OK, "clear after the search");
    end
    check("delay search after a bridge reset");

    if (move_violations != 0) fail($sformatf("%0d delay steps broke the move rules", move_violations));
    check("delay moves only with the pins quiet");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #40ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
