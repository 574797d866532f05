module engine_reset_tb #(
  parameter int ENGINE_BOUND = 2048
);

  import sdram_tb_pkg::*;

  // the power-up wait outlasts the engine bound, as the 100 us of the part do
  localparam int INIT_WAIT_CYCLES = 7500;
  localparam realtime BOUND_TIME = ENGINE_BOUND * 20ns;

  // clocks, clk_sdram slowed at times so that window returns outlast any fixed hold
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_ctrl = 1'b0, clk_bridge = 1'b0;
  real sdram_half = 4.0;

  always #5 clk_core = !clk_core;
  always #10 clk_ctrl = !clk_ctrl;
  always #5.1 clk_bridge = !clk_bridge;
  initial forever begin
    #(sdram_half);
    clk_sdram = !clk_sdram;
  end

  // resets
  logic pll_lock = 1'b0, board_rst_n = 1'b0;
  logic engine_reset = 1'b0, sdram_reset = 1'b0, bridge_recover = 1'b0;
  logic link_sdram_reset = 1'b0, run_ended = 1'b0;
  logic rst_core_n, rst_sdram_n, rst_ctrl_n, rst_bridge_n, core_ready, sdram_ready;
  logic start_allowed, engine_timeout;
  logic window_idle;

  reset_ctrl #(.ENGINE_BOUND(ENGINE_BOUND)) u_reset (.*);

  // engine side
  logic        core_wreq_valid = 1'b0, core_wreq_ready;
  logic [24:0] core_wreq_addr = '0;
  logic [15:0] core_wreq_tag = '0;
  logic        core_wrsp_valid, core_wrsp_err;
  logic [31:0] core_wrsp_data;
  logic [15:0] core_wrsp_tag;
  logic        core_wb_ready, core_wb_ack_valid, core_wb_ack_err;

  // memory side
  logic        mem_wreq_valid, mem_wreq_ready;
  logic [24:0] mem_wreq_addr;
  logic [15:0] mem_wreq_tag;
  logic        mem_wrsp_valid, mem_wrsp_err;
  logic [31:0] mem_wrsp_data;
  logic [15:0] mem_wrsp_tag;
  logic [8:0]  mem_wrsp_free;
  logic        mem_wb_open, mem_wb_valid, mem_wb_ready, mem_wb_ack_valid, mem_wb_ack_err;
  logic [32:0] mem_wb_word;
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [24:0] mem_cmd_addr;
  logic [16:0] mem_cmd_len;
  logic        mem_wdata_valid, mem_wdata_ready, mem_rdata_valid, mem_rdata_space;
  logic [31:0] mem_wdata, mem_rdata;
  logic        mem_done_valid;
  logic [1:0]  mem_done_status;
  logic [16:0] mem_done_count;
  logic        mem_link_lost, mem_power_rst_n, mem_init_done, mem_error;
  logic [31:0] mem_busy_cycles, mem_total_cycles;

  // link side idle
  logic        link_cmd_ready, link_wdata_ready, link_rdata_valid, link_done_valid, link_dma_open;
  logic [31:0] link_rdata;
  logic [1:0]  link_done_status;
  logic [16:0] link_done_count;

  memory_crossings crossings (
    .clk_core, .clk_sdram, .clk_ctrl, .clk_bridge, .rst_core_n, .rst_sdram_n, .rst_ctrl_n, .rst_bridge_n,
    .core_wreq_valid, .core_wreq_ready, .core_wreq_addr, .core_wreq_tag,
    .core_wrsp_valid, .core_wrsp_data, .core_wrsp_tag, .core_wrsp_err,
    .core_wb_valid(1'b0), .core_wb_ready, .core_wb_word(33'd0), .core_wb_ack_valid, .core_wb_ack_err,
    .link_cmd_valid(1'b0), .link_cmd_ready, .link_cmd_write(1'b0), .link_cmd_addr(25'd0), .link_cmd_len(17'd0),
    .link_wdata_valid(1'b0), .link_wdata_ready, .link_wdata(32'd0),
    .link_rdata_valid, .link_rdata_ready(1'b1), .link_rdata,
    .link_done_valid, .link_done_ready(1'b1), .link_done_status, .link_done_count,
    .link_dma_open, .link_lost(1'b0),
    .mem_wreq_valid, .mem_wreq_ready, .mem_wreq_addr, .mem_wreq_tag,
    .mem_wrsp_valid, .mem_wrsp_data, .mem_wrsp_tag, .mem_wrsp_err, .mem_wrsp_free,
    .mem_wb_open, .mem_wb_valid, .mem_wb_ready, .mem_wb_word, .mem_wb_ack_valid, .mem_wb_ack_err,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata,
    .mem_rdata_valid, .mem_rdata_space, .mem_rdata,
    .mem_done_valid, .mem_done_status, .mem_done_count,
    .mem_link_lost, .mem_power_rst_n, .mem_window_idle(window_idle));

  logic [12:0] sd_addr;
  logic [1:0]  sd_ba;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dq_oe;
  logic [3:0]  sd_dqm;
  logic [31:0] sd_dq_o, sd_dq_i;

  sdram_subsystem #(.INIT_WAIT_PS(INIT_WAIT_CYCLES * 8000)) memory (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .power_rst_n(mem_power_rst_n),
    .sd_addr, .sd_ba, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_dqm, .sd_dq_o, .sd_dq_oe, .sd_dq_i,
    .wreq_valid(mem_wreq_valid), .wreq_ready(mem_wreq_ready), .wreq_addr(mem_wreq_addr), .wreq_tag(mem_wreq_tag),
    .wrsp_valid(mem_wrsp_valid), .wrsp_data(mem_wrsp_data), .wrsp_tag(mem_wrsp_tag), .wrsp_err(mem_wrsp_err),
    .wrsp_free(mem_wrsp_free),
    .wb_open(mem_wb_open), .wb_valid(mem_wb_valid), .wb_ready(mem_wb_ready), .wb_word(mem_wb_word),
    .wb_ack_valid(mem_wb_ack_valid), .wb_ack_err(mem_wb_ack_err),
    .dma_cmd_valid(mem_cmd_valid), .dma_cmd_ready(mem_cmd_ready), .dma_cmd_write(mem_cmd_write),
    .dma_cmd_addr(mem_cmd_addr), .dma_cmd_len(mem_cmd_len),
    .dma_wdata_valid(mem_wdata_valid), .dma_wdata_ready(mem_wdata_ready), .dma_wdata(mem_wdata),
    .dma_rdata_valid(mem_rdata_valid), .dma_rdata_ready_space(mem_rdata_space), .dma_rdata(mem_rdata),
    .dma_done_valid(mem_done_valid), .dma_done_status(mem_done_status), .dma_done_count(mem_done_count),
    .link_lost(mem_link_lost),
    .init_done(mem_init_done), .error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles));

  // i/o registers and the part
  logic [12:0] pin_addr = '0;
  logic [1:0]  pin_ba = '0;
  logic        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1, pin_we_n = 1'b1;
  logic        pin_dq_oe = 1'b0;
  logic [3:0]  pin_dqm = '1;
  logic [31:0] pin_dq_o = '0, pin_dq_from_part;
  logic        pin_part_drives;

  always_ff @(posedge clk_sdram) begin
    {pin_addr, pin_ba, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <=
      {sd_addr, sd_ba, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
    {pin_dqm, pin_dq_o, pin_dq_oe} <= {sd_dqm, sd_dq_o, sd_dq_oe};
    sd_dq_i <= pin_part_drives ? pin_dq_from_part : (pin_dq_oe ? pin_dq_o : 32'h0);
  end

  sdram_part #(.INIT_WAIT_CYCLES(INIT_WAIT_CYCLES)) part (
    .clk(clk_sdram), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .addr(pin_addr), .dqm(pin_dqm), .dq_in(pin_dq_o), .dq_in_oe(pin_dq_oe),
    .dq_out(pin_dq_from_part), .dq_out_drive(pin_part_drives));

  // tags carry a run number in bits 15:14 and the burst address in bits 13:0
  function automatic logic [15:0] tag_of(logic [1:0] run, logic [24:0] addr);
    return {run, addr[16:3]};
  endfunction

  // bursts taken and words pushed on the sdram side, per run
  int taken [4];
  int pushed [4];
  realtime last_push [4];

  always @(posedge clk_sdram) begin
    if (mem_wreq_valid && mem_wreq_ready) taken[mem_wreq_tag[15:14]]++;
    if (mem_wrsp_valid && !mem_wrsp_err) begin
      pushed[mem_wrsp_tag[15:14]]++;
      last_push[mem_wrsp_tag[15:14]] = $realtime;
    end
  end

  // words that reach the engine, per run, and words that do not match their burst
  int received [4];
  int bad_words = 0;
  int notices = 0;
  int word_in_burst = 0;
  realtime last_receive [4];

  always @(posedge clk_core) begin
    if (core_wrsp_valid) begin
      if (core_wrsp_err) begin
        notices++;
      end else begin
        logic [24:0] addr;
        addr = {8'h01, core_wrsp_tag[13:0], 3'(word_in_burst)};
        received[core_wrsp_tag[15:14]]++;
        last_receive[core_wrsp_tag[15:14]] = $realtime;
        if (core_wrsp_data !== fill_word(addr)) bad_words++;
        word_in_burst = (word_in_burst + 1) % 8;
      end
    end
    if (!rst_core_n) word_in_burst = 0;
  end

  // release of the engine reset
  realtime released_at = 0.0;
  always @(posedge rst_core_n) released_at = $realtime;

  // bound firings, sdram resets and inits, start permission
  int timeouts = 0, sdram_resets = 0;
  realtime timeout_at = 0.0, sdram_reset_seen_at = 0.0, init_done_at = 0.0, start_rose_at = 0.0;

  always @(posedge clk_ctrl) begin
    if (engine_timeout) begin
      timeouts++;
      timeout_at = $realtime;
    end
  end

  always @(negedge rst_sdram_n) begin
    sdram_resets++;
    sdram_reset_seen_at = $realtime;
  end

  always @(posedge mem_init_done) init_done_at = $realtime;
  always @(posedge start_allowed) start_rose_at = $realtime;

  // one window word dropped on its way out of the sdram domain, so its read never returns
  task automatic lose_word(int run, int after);
    int target = pushed[run] + after;
    while (pushed[run] < target) @(posedge clk_sdram);
    @(negedge clk_sdram);
    force mem_wrsp_valid = 1'b0;
    @(negedge clk_sdram);
    release mem_wrsp_valid;
  endtask

  // bookkeeping
  int passed = 0, failed = 0;

  task automatic check(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("pass  %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s %s", name, detail);
    end
  endtask

  task automatic ctrl_pulse(ref logic signal);
    @(negedge clk_ctrl);
    signal = 1'b1;
    @(negedge clk_ctrl);
    signal = 1'b0;
  endtask

  // requests from the engine side until count are taken or the core domain is reset
  logic stop_issue = 1'b0;

  task automatic issue(logic [1:0] run, int count, int seed);
    int sent = 0;
    while (sent < count && !stop_issue) begin
      logic [24:0] addr;
      logic taken_now;
      addr = {8'h01, 14'((seed * 977 + sent * 131) & 14'h3fff), 3'b000};
      @(negedge clk_core);
      core_wreq_valid = 1'b1;
      core_wreq_addr = addr;
      core_wreq_tag = tag_of(run, addr);
      #1;
      taken_now = core_wreq_valid && core_wreq_ready;
      @(posedge clk_core);
      if (taken_now) sent++;
    end
    @(negedge clk_core);
    core_wreq_valid = 1'b0;
  endtask

  task automatic wait_for(int run, int target, realtime limit, output logic ok);
    realtime start = $realtime;
    while (received[run] < target && $realtime - start < limit) @(posedge clk_core);
    ok = received[run] >= target;
  endtask

  task automatic wait_ready(realtime limit, output logic ok);
    realtime start = $realtime;
    while (!(core_ready && mem_init_done && core_wreq_ready) && $realtime - start < limit) @(posedge clk_ctrl);
    ok = core_ready && mem_init_done && core_wreq_ready;
  endtask

  // start permission after a run end, and the bound on a window read that never returns
  task automatic bound_cases();
    logic ok, held;
    realtime reset_at, ended_at, fire_at;
    int received_before, pushed_before, taken_before, resets_before, bad_before;

    // a run end with nothing in flight holds the start only briefly
    ctrl_pulse(run_ended);
    ended_at = $realtime;
    @(posedge clk_ctrl);
    ok = !start_allowed;
    while (!start_allowed && $realtime - ended_at < 5us) @(posedge clk_ctrl);
    check("start after an idle run end", ok && start_allowed && timeouts == 0,
          $sformatf("start held %.2f us", (start_rose_at - ended_at) / 1000.0));

    // a run end with slow returns in flight holds the start until the last one
    sdram_half = 120.0;
    pushed_before = pushed[0];
    taken_before = taken[0];
    fork
      issue(2'd0, 12, 9);
      begin
        while (taken[0] < taken_before + 7) @(posedge clk_sdram);
        stop_issue = 1'b1;
        ctrl_pulse(run_ended);
        ended_at = $realtime;
      end
    join
    stop_issue = 1'b0;
    @(posedge clk_ctrl);
    ok = !start_allowed;
    while (!start_allowed && $realtime - ended_at < 200us) @(posedge clk_ctrl);
    check("start waits for the reads of the ended run", ok && start_allowed && start_rose_at > last_push[0]
          && pushed[0] - pushed_before == 8 * (taken[0] - taken_before) && timeouts == 0,
          $sformatf("%0d words returned %.2f us after the run end, start %.2f us after the last",
                    pushed[0] - pushed_before, (last_push[0] - ended_at) / 1000.0,
                    (start_rose_at - last_push[0]) / 1000.0));
    sdram_half = 4.0;

    // an engine reset waiting on a read that never returns: the bound raises an sdram reset and
    // the core is released after the init
    wait_ready(50us, ok);
    received_before = received[1];
    resets_before = sdram_resets;
    bad_before = bad_words;
    fork
      issue(2'd1, 8, 10);
      lose_word(1, 3);
    join
    repeat (200) @(posedge clk_ctrl);
    ok = !window_idle;
    reset_at = $realtime;
    ctrl_pulse(engine_reset);
    while (!rst_core_n || released_at < reset_at) begin
      @(posedge clk_ctrl);
      if ($realtime - reset_at > 4 * BOUND_TIME) break;
    end
    fire_at = timeout_at;
    // words behind the dropped one were counted bad before the core reset realigned the bench
    bad_words = bad_before;
    check("bound fires on a lost window read", ok && timeouts == 1 && fire_at - reset_at >= BOUND_TIME
          && fire_at - reset_at < BOUND_TIME + 1us && sdram_resets == resets_before + 1
          && sdram_reset_seen_at >= fire_at && released_at > init_done_at && init_done_at > fire_at,
          $sformatf("fired %.2f us after the reset, bound %.2f us, released %.2f us after firing, %0d firings",
                    (fire_at - reset_at) / 1000.0, BOUND_TIME / 1000.0, (released_at - fire_at) / 1000.0,
                    timeouts));
    wait_ready(50us, ok);
    received_before = received[1];
    issue(2'd1, 8, 11);
    wait_for(1, received_before + 64, 50us, ok);
    check("fetch after the bound", ok && bad_words == 0);

    // a run end with a read that never returns: the start waits for the bound and the init, and
    // the core is not reset
    received_before = received[2];
    resets_before = sdram_resets;
    bad_before = bad_words;
    fork
      issue(2'd2, 8, 12);
      lose_word(2, 5);
    join
    repeat (200) @(posedge clk_ctrl);
    reset_at = released_at;
    ctrl_pulse(run_ended);
    ended_at = $realtime;
    while (!start_allowed && $realtime - ended_at < 4 * BOUND_TIME) @(posedge clk_ctrl);
    check("bound fires on the start wait", start_allowed && timeouts == 2 && timeout_at - ended_at >= BOUND_TIME
          && sdram_resets == resets_before + 1 && start_rose_at > init_done_at && init_done_at > timeout_at
          && released_at == reset_at,
          $sformatf("fired %.2f us after the run end, start %.2f us after firing, %0d firings",
                    (timeout_at - ended_at) / 1000.0, (start_rose_at - timeout_at) / 1000.0, timeouts));
    word_in_burst = 0;
    bad_words = bad_before;

    // an sdram reset from the link is raised as SDRAM_RESET raises it
    resets_before = sdram_resets;
    ctrl_pulse(link_sdram_reset);
    repeat (8) @(posedge clk_ctrl);
    held = !rst_sdram_n && !sdram_ready;
    wait_ready(50us, ok);
    received_before = received[3];
    issue(2'd3, 8, 13);
    wait_for(3, received_before + 64, 50us, ok);
    check("sdram reset from the link", ok && held && sdram_resets == resets_before + 1 && bad_words == 0
          && timeouts == 2);
  endtask

  task automatic run_tests();
    logic ok, in_init;
    realtime reset_at;
    int received_before;

    #100;
    pll_lock = 1'b1;
    board_rst_n = 1'b1;

    // an engine reset in the power-up wait, which is longer than the bound
    while (!rst_sdram_n) @(posedge clk_ctrl);
    repeat (250) @(posedge clk_ctrl);
    reset_at = $realtime;
    in_init = !mem_init_done;
    ctrl_pulse(engine_reset);
    wait_ready(100us, ok);
    check("power-up", ok, $sformatf("core ready at %.2f us", $realtime / 1000.0));
    check("engine reset in the power-up init, no bound", ok && in_init && timeouts == 0 && sdram_resets == 0
          && released_at > init_done_at && init_done_at - reset_at > BOUND_TIME && start_allowed,
          $sformatf("init done %.2f us after the reset, bound %.2f us, %0d firings, %0d sdram resets",
                    (init_done_at - reset_at) / 1000.0, BOUND_TIME / 1000.0, timeouts, sdram_resets));

    // a plain fetch
    issue(2'd0, 32, 1);
    wait_for(0, 256, 50us, ok);
    check("window fetch", ok && bad_words == 0, $sformatf("%0d words, %0d bad", received[0], bad_words));

    // engine reset with seven bursts in flight and clk_sdram slowed 60 times, so the returns
    // take longer than the old fixed hold of 20 us
    sdram_half = 240.0;
    fork
      issue(2'd1, 64, 2);
      begin
        while (taken[1] < 7) @(posedge clk_sdram);
        reset_at = $realtime;
        ctrl_pulse(engine_reset);
        stop_issue = 1'b1;
      end
    join
    stop_issue = 1'b0;
    received_before = received[1];
    while (!rst_core_n || released_at < reset_at) @(posedge clk_ctrl);
    $display("  engine reset at %.2f us, last old word pushed %.2f us later, released %.2f us later",
             reset_at / 1000.0, (last_push[1] - reset_at) / 1000.0, (released_at - reset_at) / 1000.0);
    check("returns outlast 20 us", last_push[1] - reset_at > 20us,
          $sformatf("%0d of %0d words pushed, %.2f us", pushed[1], 8 * taken[1], (last_push[1] - reset_at) / 1000.0));
    check("release waits for the last return", released_at > last_push[1] && pushed[1] == 8 * taken[1],
          $sformatf("released %.2f us after the last push", (released_at - last_push[1]) / 1000.0));

    // a start at once after the release, while clk_sdram is still slow
    issue(2'd2, 4, 3);
    wait_for(2, 32, 200us, ok);
    check("start at once after the release", ok && bad_words == 0 && received[1] == received_before,
          $sformatf("%0d new words, %0d old words after the release, %0d bad", received[2],
                    received[1] - received_before, bad_words));
    sdram_half = 4.0;

    // engine reset while the response fifo holds words, which the crossing reset must empty
    begin
      int held = 0;
      fork
        issue(2'd3, 64, 4);
        begin
          while (crossings.window_response_fifo.rd_count < 4) @(posedge clk_core);
          held = int'(crossings.window_response_fifo.rd_count);
          reset_at = $realtime;
          ctrl_pulse(engine_reset);
          stop_issue = 1'b1;
        end
      join
      stop_issue = 1'b0;
      received_before = received[3];
      while (!rst_core_n || released_at < reset_at) @(posedge clk_ctrl);
      wait_ready(20us, ok);
      issue(2'd0, 8, 5);
      wait_for(0, 256 + 64, 50us, ok);
      check("response fifo emptied by the engine reset", ok && received[3] == received_before && bad_words == 0
            && released_at > last_push[3],
            $sformatf("%0d words held at the reset, %0d old words after the release", held,
                      received[3] - received_before));
    end

    // engine reset during a reset of the sdram domain, held until that domain is back and its
    // window notice has met the closed crossing
    begin
      int notices_before = notices;
      ctrl_pulse(sdram_reset);
      repeat (4) @(posedge clk_ctrl);
      reset_at = $realtime;
      ctrl_pulse(engine_reset);
      while (!rst_core_n || released_at < reset_at) @(posedge clk_ctrl);
      check("engine released after the sdram domain is back", rst_sdram_n && mem_init_done && notices == notices_before
            && timeouts == 0,
            $sformatf("released %.2f us after the reset", (released_at - reset_at) / 1000.0));
      wait_ready(50us, ok);
      received_before = received[1];
      issue(2'd1, 8, 6);
      wait_for(1, received_before + 64, 50us, ok);
      received_before = received[1];
      check("fetch after both resets", ok && bad_words == 0 && notices == notices_before,
            $sformatf("%0d notices", notices - notices_before));
    end

    // an sdram reset while an engine reset waits for slow returns fails them and releases it
    sdram_half = 240.0;
    begin
      realtime sdram_reset_at;
      int pushed_before = pushed[2];
      fork
        issue(2'd2, 64, 7);
        begin
          while (taken[2] < 7 + pushed_before / 8) @(posedge clk_sdram);
          reset_at = $realtime;
          ctrl_pulse(engine_reset);
          stop_issue = 1'b1;
        end
      join
      stop_issue = 1'b0;
      repeat (100) @(posedge clk_ctrl);
      sdram_reset_at = $realtime;
      ctrl_pulse(sdram_reset);
      while (!rst_core_n || released_at < reset_at) @(posedge clk_ctrl);
      check("sdram reset ends the wait", released_at > sdram_reset_at,
            $sformatf("released %.2f us after the sdram reset, %0d of %0d words pushed",
                      (released_at - sdram_reset_at) / 1000.0, pushed[2] - pushed_before,
                      8 * taken[2] - pushed_before));
      check("engine reset across an sdram reset init, no bound",
            timeouts == 0 && init_done_at - sdram_reset_at > BOUND_TIME,
            $sformatf("init done %.2f us after the sdram reset, bound %.2f us, %0d firings",
                      (init_done_at - sdram_reset_at) / 1000.0, BOUND_TIME / 1000.0, timeouts));
    end
    sdram_half = 4.0;
    wait_ready(50us, ok);
    received_before = received[3];
    issue(2'd3, 8, 8);
    wait_for(3, received_before + 64, 50us, ok);
    check("fetch at the end", ok && bad_words == 0);

    bound_cases();

    check("part model rules", part.errors == 0, $sformatf("%0d violations", part.errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine reset test failed");
    $finish;
  endtask

  initial run_tests();

  initial begin
    #5ms;
    $display("FAIL  timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "engine reset test timed out");
  end

endmodule
