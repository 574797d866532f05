module sdram_tb #(
  parameter int REFRESH_INTERVAL_PS = 7_812_500,
  parameter int CAPTURE_DELAY = 5,
  parameter int ROUND_TRIP = 0,
  parameter int INIT_REFRESHES = 16,
  parameter int INIT_WAIT_CYCLES = 250,
  parameter bit RETENTION = 1'b0,
  parameter bit COLD_RESETS = 1'b0
);

  import sdram_tb_pkg::*;

  localparam int REFRESH_INTERVAL = 976;
  localparam int REFRESH_GRACE = 32;
  localparam int STEP_CYCLES = 20_480;
  localparam int BUDGET_CYCLES = STEP_CYCLES * 70 / 100;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic power_rst_n = 1'b1;
  always #4 clk = !clk;

  // an edge on rst_n before the first clock edge, so that no flop starts from its initial value
  initial begin
    #1;
    rst_n = 1'b0;
    power_rst_n = 1'b0;
  end

  // dut
  logic [12:0] sd_addr;
  logic [1:0]  sd_ba;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [3:0]  sd_dqm;
  logic [31:0] sd_dq_o, sd_dq_i;
  logic        sd_dq_oe;

  logic        wreq_valid = 1'b0, wreq_ready;
  logic [24:0] wreq_addr = '0;
  logic [15:0] wreq_tag = '0;
  logic        wrsp_valid, wrsp_err;
  logic [31:0] wrsp_data;
  logic [15:0] wrsp_tag;
  logic [8:0]  wrsp_free;

  logic        wb_open = 1'b1, run_start = 1'b0, wb_valid = 1'b0, wb_ready;
  logic [32:0] wb_word = '0;
  logic        wb_ack_valid, wb_ack_err;

  logic        dma_cmd_valid = 1'b0, dma_cmd_ready, dma_cmd_write = 1'b0;
  logic [24:0] dma_cmd_addr = '0;
  logic [16:0] dma_cmd_len = '0;
  logic [3:0]  dma_cmd_number = '0;
  logic        dma_abort = 1'b0;
  logic        dma_wdata_valid = 1'b0, dma_wdata_ready;
  logic [31:0] dma_wdata = '0;
  logic        dma_rdata_valid, dma_rdata_ready;
  logic [31:0] dma_rdata;
  logic        dma_done_valid;
  logic [1:0]  dma_done_status;
  logic [16:0] dma_done_count;
  logic [3:0]  dma_done_number;
  logic        link_lost = 1'b0;

  logic        init_done, error_sticky;
  logic [31:0] cnt_busy_cycles, cnt_total_cycles;

  // the memory test stays idle in this bench
  logic        memtest_start = 1'b0, memtest_lines = 1'b0;
  logic [24:0] memtest_base = '0;
  logic [25:0] memtest_words = '0;
  logic [31:0] memtest_seed = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        memtest_busy, memtest_done;
  logic [2:0]  memtest_result;
  logic [31:0] memtest_errors, memtest_fail_data, memtest_fail_lines;
  logic [24:0] memtest_fail_address;
  /* verilator lint_on UNUSEDSIGNAL */

  sdram_subsystem #(
    .INIT_WAIT_PS(INIT_WAIT_CYCLES * 8000),
    .INIT_REFRESHES(INIT_REFRESHES),
    .REFRESH_INTERVAL_PS(REFRESH_INTERVAL_PS),
    .CAPTURE_DELAY(CAPTURE_DELAY)
  ) dut (.*, .dma_rdata_ready_space(dma_rdata_ready));

  // i/o cell registers of the top level
  // i/o registers start from their configuration values, as on the device
  logic [12:0] pin_addr = '0;
  logic [1:0]  pin_ba = '0;
  logic        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1, pin_we_n = 1'b1;
  logic        pin_dq_oe = 1'b0;
  logic [3:0]  pin_dqm = '1;
  logic [31:0] pin_dq_o, pin_dq_from_part;
  logic        pin_part_drives;

  always_ff @(posedge clk) begin
    {pin_addr, pin_ba, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <=
      {sd_addr, sd_ba, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
    {pin_dqm, pin_dq_o, pin_dq_oe} <= {sd_dqm, sd_dq_o, sd_dq_oe};
    sd_dq_i <= pin_part_drives ? pin_dq_from_part : (pin_dq_oe ? pin_dq_o : 32'h0);
  end

  sdram_part #(.INIT_WAIT_CYCLES(INIT_WAIT_CYCLES), .ROUND_TRIP(ROUND_TRIP)) part (
    .clk, .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .addr(pin_addr), .dqm(pin_dqm), .dq_in(pin_dq_o), .dq_in_oe(pin_dq_oe),
    .dq_out(pin_dq_from_part), .dq_out_drive(pin_part_drives)
  );

  // window response fifo of the card core, only its fill level is modelled
  int wrsp_depth = 256;
  int wrsp_level = 0;
  int wrsp_pop_percent = 100;
  int wrsp_overflows = 0;
  typedef struct { logic [31:0] data; logic [15:0] tag; logic err; } response_t;
  response_t responses[$];

  always @(posedge clk) begin
    int level;
    level = wrsp_level;
    if (wrsp_valid) begin
      if (level >= wrsp_depth) wrsp_overflows++;
      else level++;
      responses.push_back('{wrsp_data, wrsp_tag, wrsp_err});
    end
    if (level > 0 && $urandom_range(99) < wrsp_pop_percent) level--;
    wrsp_level <= level;
  end
  assign wrsp_free = 9'(wrsp_depth - wrsp_level);

  // dma read fifo of the card core: every valid cycle is a push, and the space flag means 16 free
  int rdata_depth = 64;
  int rdata_level = 0;
  int rdata_drain_percent = 100;
  int rdata_overflows = 0;
  int rdata_total = 0;
  logic [31:0] rdata_words[$];

  always @(posedge clk) begin
    int level;
    level = rdata_level;
    if (dma_rdata_valid) begin
      if (level >= rdata_depth) rdata_overflows++;
      else level++;
      rdata_words.push_back(dma_rdata);
      rdata_total++;
    end
    if (level > 0 && $urandom_range(99) < rdata_drain_percent) level--;
    rdata_level <= level;
  end
  assign dma_rdata_ready = rdata_depth - rdata_level >= 16;

  // acknowledgements and completions
  int wb_acks = 0, wb_ack_errors = 0;
  logic ack_order[$];
  int dma_dones = 0;
  logic [1:0] last_status;
  logic [16:0] last_count;
  logic [3:0] last_number;

  always @(negedge clk) begin
    if (wb_ack_valid) begin
      wb_acks++;
      if (wb_ack_err) wb_ack_errors++;
      ack_order.push_back(wb_ack_err);
    end
    if (dma_done_valid) begin
      dma_dones++;
      last_status = dma_done_status;
      last_count = dma_done_count;
      last_number = dma_done_number;
    end
  end

  // sources of error_sticky, seen inside the subsystem
  int format_errors = 0, misaligned_requests = 0;
  always @(negedge clk) begin
    if (dut.writeback_error) format_errors++;
    if (dut.window_misaligned) misaligned_requests++;
  end

  // no port may accept while the controller initialises
  int early_accepts = 0;
  always @(negedge clk)
    if (!init_done && (wreq_ready || wb_ready || dma_cmd_ready || dma_wdata_ready)) early_accepts++;

  // bookkeeping
  int passed = 0, failed = 0;
  logic stop_traffic = 1'b0;
  logic [31:0] shadow [int unsigned];

  task automatic check(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("pass  %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s %s", name, detail);
    end
  endtask

  function automatic logic [31:0] expected(logic [24:0] word);
    return shadow.exists(int'(word)) ? shadow[int'(word)] : fill_word(word);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_init(int limit, output logic seen);
    int count = 0;
    while (!init_done && count < limit) begin
      @(negedge clk);
      count++;
    end
    seen = init_done;
  endtask

  // every command takes the next number, and its completion must echo it
  int commands = 0, number_errors = 0;

  task automatic dma_command(logic write, logic [24:0] addr, logic [16:0] len);
    dma_cmd_valid = 1'b1;
    dma_cmd_write = write;
    dma_cmd_addr = addr;
    dma_cmd_len = len;
    dma_cmd_number = 4'(commands);
    commands++;
    #1;
    while (!dma_cmd_ready && !stop_traffic) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    dma_cmd_valid = 1'b0;
  endtask

  // dma write; supply < len stops the data after that many words and raises link_lost
  task automatic dma_write(logic [24:0] addr, int len, int gap_percent, int supply,
                           output logic [1:0] status, output int count);
    logic [31:0] data [$];
    int done_before;
    int sent;
    for (int i = 0; i < len; i++) data.push_back($urandom);
    done_before = dma_dones;

    dma_command(1'b1, addr, 17'(len));

    sent = 0;
    while (sent < len && sent < supply && !stop_traffic) begin
      logic taken;
      dma_wdata_valid = $urandom_range(99) >= gap_percent;
      dma_wdata = data[sent];
      #1;
      taken = dma_wdata_valid && dma_wdata_ready;
      @(negedge clk);
      if (taken) sent++;
    end
    dma_wdata_valid = 1'b0;
    if (sent < len) begin
      cycles(3);
      link_lost = 1'b1;
    end

    while (dma_dones == done_before && !stop_traffic) @(negedge clk);
    link_lost = 1'b0;
    status = last_status;
    count = int'(last_count);
    if (!stop_traffic && last_number != dma_cmd_number) number_errors++;
    for (int i = 0; i < count; i++) begin
      logic [24:0] location;
      location = addr + 25'(i);
      shadow[int'(location)] = data[i];
    end
  endtask

  // may_fail accepts a failed or aborted completion whose count is the number of words delivered
  task automatic dma_read(logic [24:0] addr, int len, int drain_percent, output int mismatches,
                          output logic [1:0] status, output int count, input bit may_fail = 1'b0);
    int done_before;
    int got;
    done_before = dma_dones;
    mismatches = 0;
    if (rdata_words.size() != 0) begin
      $display("  dma read %h: %0d words before the command, at %0t", addr, rdata_words.size(), $time);
      mismatches += rdata_words.size();
      rdata_words.delete();
    end

    dma_command(1'b0, addr, 17'(len));

    got = 0;
    rdata_drain_percent = drain_percent;
    while (!stop_traffic) begin
      logic finished;
      finished = dma_dones != done_before;
      while (rdata_words.size() != 0) begin
        logic [31:0] word;
        word = rdata_words.pop_front();
        if (got >= len || word !== expected(addr + 25'(got))) begin
          if (mismatches < 4)
            $display("  dma read %h: got %h expected %h", addr + 25'(got), word, expected(addr + 25'(got)));
          mismatches++;
        end
        got++;
      end
      if (finished) break;
      @(negedge clk);
    end
    rdata_drain_percent = 100;
    status = last_status;
    count = int'(last_count);
    if (!stop_traffic && last_number != dma_cmd_number) number_errors++;
    if (got != (may_fail && status != 2'd0 ? count : len)) mismatches++;
  endtask

  // the next run start, which reopens the write-back port after an error ack
  task automatic next_run();
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
  endtask

  // window reads, one bl8 burst per address, tags count up from tag_base
  task automatic window_issue(logic [24:0] bursts[$], logic [15:0] tag_base);
    int i = 0;
    while (i < bursts.size() && !stop_traffic) begin
      logic taken;
      wreq_valid = 1'b1;
      wreq_addr = bursts[i];
      wreq_tag = tag_base + 16'(i);
      #1;
      taken = wreq_ready;
      @(negedge clk);
      if (taken) i++;
    end
    wreq_valid = 1'b0;
  endtask

  task automatic window_collect(logic [24:0] bursts[$], logic [15:0] tag_base, int limit,
                                output int mismatches);
    int count = 0;
    mismatches = 0;
    for (int b = 0; b < bursts.size(); b++) begin
      for (int w = 0; w < 8; w++) begin
        response_t r;
        while (responses.size() == 0 && count < limit && !stop_traffic) begin
          @(negedge clk);
          count++;
        end
        if (responses.size() == 0) begin
          mismatches++;
          return;
        end
        r = responses.pop_front();
        if (r.err || r.tag != tag_base + 16'(b) || r.data !== expected(bursts[b] + 25'(w))) begin
          if (mismatches < 4)
            $display("  window %h: got %h tag %h err %b expected %h", bursts[b] + 25'(w), r.data, r.tag,
                     r.err, expected(bursts[b] + 25'(w)));
          mismatches++;
        end
      end
    end
  endtask

  task automatic writeback(logic [24:0] burst_addr, int gap_percent);
    logic [31:0] data [8];
    int w;
    for (int i = 0; i < 8; i++) data[i] = $urandom;
    w = -1;
    while (w < 8 && !stop_traffic) begin
      logic taken;
      wb_valid = $urandom_range(99) >= gap_percent;
      wb_word = w < 0 ? {1'b1, 7'b0, burst_addr} : {1'b0, data[w]};
      #1;
      taken = wb_valid && wb_ready;
      @(negedge clk);
      if (taken) w++;
    end
    wb_valid = 1'b0;
    for (int i = 0; i < 8; i++) shadow[int'(burst_addr) + i] = data[i];
  endtask

  task automatic wb_raw(logic [32:0] words[$], int gap_percent);
    int w = 0;
    while (w < words.size()) begin
      logic taken;
      wb_valid = $urandom_range(99) >= gap_percent;
      wb_word = words[w];
      #1;
      taken = wb_valid && wb_ready;
      @(negedge clk);
      if (taken) w++;
    end
    wb_valid = 1'b0;
  endtask

  task automatic wait_acks(int target, int limit, output logic ok);
    int count = 0;
    while (wb_acks < target && count < limit) begin
      @(negedge clk);
      count++;
    end
    ok = wb_acks >= target;
  endtask

  // engine-like window pattern: 8 windows x 32 rows x 5 bursts
  function automatic void window_pattern(int group, ref logic [24:0] bursts[$]);
    for (int lane = 0; lane < 8; lane++) begin
      int view = 8 * group + lane;
      int v_org = 97 + 3 * lane;
      int first_burst = 2 + lane % 3;
      for (int r = 0; r < 32; r++)
        for (int b = 0; b < 5; b++)
          bursts.push_back(25'(32'h8000 * (view + 1) + 128 * (v_org + r) + 8 * (first_burst + b)));
    end
  endfunction

  function automatic void random_bursts(int count, logic [24:0] base, int span,
                                        ref logic [24:0] bursts[$]);
    for (int i = 0; i < count; i++) bursts.push_back(base + 25'($urandom_range(span / 8 - 1) * 8));
  endfunction

  task automatic run_tests();
    logic ok;
    logic [1:0] status;
    int count, mismatches, total_mismatches;
    int start_cycle;

    // reset and init, with every port asking from the first cycle after reset
    cycles(5);
    wreq_valid = 1'b1;
    wreq_addr = 25'h0010000;
    wb_valid = 1'b1;
    wb_word = {1'b1, 7'b0, 25'h1400000};
    dma_cmd_valid = 1'b1;
    dma_cmd_write = 1'b0;
    dma_cmd_addr = 25'h0020000;
    dma_cmd_len = 17'd1;
    power_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_init(INIT_WAIT_CYCLES + 20_000, ok);
    #1;
    check("init_done", ok, $sformatf("after %0d cycles", cnt_total_cycles));
    check("ports closed during init", early_accepts == 0, $sformatf("%0d early accepts", early_accepts));
    wreq_valid = 1'b0;
    wb_valid = 1'b0;
    dma_cmd_valid = 1'b0;
    cycles(4);
    check("init sequence", part.inits == 1 && part.errors == 0,
          $sformatf("%0d inits, %0d refreshes", part.inits, part.refreshes));
    check("reset notices", responses.size() == 1 && responses[0].err && wb_ack_errors == 1
          && dma_dones == 1 && last_status == 2'd2,
          $sformatf("%0d responses, %0d ack errors, %0d dma dones", responses.size(), wb_ack_errors, dma_dones));
    responses.delete();

    // dma writes then reads, random alignment and length
    total_mismatches = 0;
    for (int i = 0; i < 24; i++) begin
      logic [24:0] addr = 25'h0100000 + 25'($urandom_range(4000));
      int len = (i == 0) ? 2000 : (i < 4 ? $urandom_range(1, 7) : $urandom_range(1, 300));
      dma_write(addr, len, 20, len, status, count);
      if (status != 0 || count != len) total_mismatches++;
      dma_read(addr - 25'($urandom_range(8)), len + $urandom_range(16), 80, mismatches, status, count);
      total_mismatches += mismatches;
    end
    check("dma write and read", total_mismatches == 0 && part.errors == 0,
          $sformatf("%0d mismatches", total_mismatches));

    // short reads back to back, each ending early in its burst
    total_mismatches = 0;
    for (int i = 0; i < 20; i++) begin
      dma_read(25'h0100000 + 25'(8 * $urandom_range(400)), 1 + i % 3, 100, mismatches, status, count);
      total_mismatches += mismatches;
    end
    check("short dma reads back to back", total_mismatches == 0, $sformatf("%0d mismatches", total_mismatches));

    // dqm masking: short writes inside a filled region leave the neighbours intact
    dma_write(25'h0180000, 64, 0, 64, status, count);
    total_mismatches = 0;
    for (int i = 0; i < 16; i++) begin
      dma_write(25'h0180000 + 25'(4 * i + 1), 1 + i % 7, 0, 1 + i % 7, status, count);
      if (count != 1 + i % 7) total_mismatches++;
    end
    dma_read(25'h0180000, 72, 100, mismatches, status, count);
    check("dqm masking", total_mismatches + mismatches == 0, $sformatf("%0d mismatches", mismatches));

    // window reads of written and fresh memory
    begin
      logic [24:0] bursts[$];
      random_bursts(200, 25'h0100000, 4096, bursts);
      random_bursts(56, 25'h0200000, 65536, bursts);
      fork
        window_issue(bursts, 16'h0100);
        window_collect(bursts, 16'h0100, 20_000, mismatches);
      join
      check("window read", mismatches == 0 && responses.size() == 0, $sformatf("%0d mismatches", mismatches));
    end

    // write-back, then read back through both read ports
    begin
      logic [24:0] bursts[$];
      int acks_before = wb_acks;
      for (int i = 0; i < 24; i++) begin
        bursts.push_back(25'h1400000 + 25'(i * 8 + (i / 4) * 4096));
        writeback(bursts[i], 30);
      end
      wait_acks(acks_before + 24, 2000, ok);
      dma_read(25'h1400000, 64, 100, mismatches, status, count);
      total_mismatches = mismatches;
      fork
        window_issue(bursts, 16'h0200);
        window_collect(bursts, 16'h0200, 20_000, mismatches);
      join
      check("write-back", ok && wb_ack_errors == 1 && total_mismatches + mismatches == 0,
            $sformatf("%0d acks, %0d mismatches", wb_acks - acks_before, total_mismatches + mismatches));
    end

    // all four ports at once on separate regions, with slow consumers
    begin
      logic [24:0] bursts[$];
      int acks_before = wb_acks;
      int write_status_errors = 0;
      wrsp_depth = 40;
      wrsp_pop_percent = 30;
      random_bursts(300, 25'h0300000, 200_000, bursts);
      fork
        begin
          window_issue(bursts, 16'h1000);
        end
        window_collect(bursts, 16'h1000, 100_000, mismatches);
        for (int i = 0; i < 40; i++) writeback(25'h1500000 + 25'(64 * i), 50);
        begin
          for (int i = 0; i < 12; i++) begin
            logic [24:0] addr = 25'h0400000 + 25'($urandom_range(100_000));
            int len = $urandom_range(1, 400);
            int read_mismatches;
            dma_write(addr, len, 40, len, status, count);
            if (status != 0 || count != len) write_status_errors++;
            dma_read(addr + 25'($urandom_range(4)), len, 20, read_mismatches, status, count);
            write_status_errors += read_mismatches;
          end
        end
      join
      wait_acks(acks_before + 40, 5000, ok);
      check("four ports at once", ok && mismatches == 0 && write_status_errors == 0 && wrsp_overflows == 0
            && rdata_overflows == 0,
            $sformatf("window %0d, dma %0d mismatches, %0d and %0d fifo overflows", mismatches,
                      write_status_errors, wrsp_overflows, rdata_overflows));
      wrsp_depth = 256;
      wrsp_pop_percent = 100;
      dma_read(25'h1500000, 40 * 64, 100, mismatches, status, count);
      check("write-back under load", mismatches == 0, $sformatf("%0d mismatches", mismatches));
    end

    // bandwidth: one step's window fetch with its share of write-back, bunched or spread
    for (int run = 0; run < 2; run++) begin
      logic [24:0] bursts[$];
      int busy_before, fetch_cycles, writeback_cycles, all_cycles;
      int acks_before = wb_acks;
      logic background_done = 1'b0;
      bursts.delete();
      window_pattern(3 + run, bursts);
      busy_before = int'(cnt_busy_cycles);
      start_cycle = int'(cnt_total_cycles);
      fork
        window_issue(bursts, 16'h2000);
        begin
          window_collect(bursts, 16'h2000, 40_000, mismatches);
          fetch_cycles = int'(cnt_total_cycles) - start_cycle;
          background_done = 1'b1;
        end
        begin
          for (int i = 0; i < 27; i++) begin
            writeback(25'h1600000 + 25'(run * 4096 + 8 * i), 0);
            if (run == 1) cycles(370);
          end
          wait_acks(acks_before + 27, 40_000, ok);
          writeback_cycles = int'(cnt_total_cycles) - start_cycle;
        end
        if (run == 1) begin
          while (!background_done) begin
            dma_write(25'h0500000 + 25'($urandom_range(100_000)), 256, 0, 256, status, count);
            dma_read(25'h0500000 + 25'($urandom_range(100_000)), 256, 100, count, status, count);
          end
        end
      join
      all_cycles = fetch_cycles > writeback_cycles ? fetch_cycles : writeback_cycles;
      $display("  %0d window words in %0d cycles, %0d write-back words done at %0d cycles, bus busy %0d cycles",
               bursts.size() * 8, fetch_cycles, 27 * 8, writeback_cycles, int'(cnt_busy_cycles) - busy_before);
      if (run == 0)
        check("step fetch and write-back within 70 % of a step", mismatches == 0 && ok && all_cycles <= BUDGET_CYCLES,
              $sformatf("%0d cycles, budget %0d", all_cycles, BUDGET_CYCLES));
      else
        check("step fetch with dma traffic", mismatches == 0 && ok && fetch_cycles <= STEP_CYCLES,
              $sformatf("%0d cycles, limit %0d", fetch_cycles, STEP_CYCLES));
    end

    check("refresh under load", part.max_refresh_gap <= 64'(REFRESH_INTERVAL + REFRESH_GRACE)
          && part.refreshes >= cnt_total_cycles / REFRESH_INTERVAL && !error_sticky,
          $sformatf("%0d refreshes in %0d cycles, longest gap %0d", part.refreshes, cnt_total_cycles,
                    part.max_refresh_gap));

    // dma rates with the bus otherwise idle, against the bridge's 100 M words/s
    begin
      int write_cycles, read_cycles;
      start_cycle = int'(cnt_total_cycles);
      dma_write(25'h0900003, 8192, 0, 8192, status, count);
      write_cycles = int'(cnt_total_cycles) - start_cycle;
      start_cycle = int'(cnt_total_cycles);
      dma_read(25'h0900003, 8192, 100, mismatches, status, count);
      read_cycles = int'(cnt_total_cycles) - start_cycle;
      $display("  dma write %.2f, read %.2f words per cycle", 8192.0 / write_cycles, 8192.0 / read_cycles);
      check("dma rates", mismatches == 0 && 8192.0 / write_cycles >= 0.8 && 8192.0 / read_cycles >= 0.8,
            $sformatf("%0d and %0d cycles for 8192 words", write_cycles, read_cycles));
    end

    // dma write abort on link loss
    begin
      int errors = 0;
      dma_write(25'h0600000, 64, 0, 64, status, count);
      dma_write(25'h0600003, 50, 30, 23, status, count);
      if (status != 2'd1 || count != 23) errors++;
      $display("  abort mid-burst: status %0d count %0d", status, count);
      dma_write(25'h0600040, 40, 0, 16, status, count);
      if (status != 2'd1 || count != 16) errors++;
      $display("  abort on a burst boundary: status %0d count %0d", status, count);
      dma_write(25'h0600070, 5, 0, 0, status, count);
      if (status != 2'd1 || count != 0) errors++;
      $display("  abort before data: status %0d count %0d", status, count);
      link_lost = 1'b1;
      dma_write(25'h0600050, 20, 0, 20, status, count);
      if (status != 2'd0 || count != 20) errors++;
      $display("  whole transfer while the link is lost: status %0d count %0d", status, count);
      dma_read(25'h0600000, 128, 100, mismatches, status, count);
      check("dma write abort", errors == 0 && mismatches == 0, $sformatf("%0d mismatches", mismatches));
    end

    // edge cases: an empty command, a transfer across the top of memory
    begin
      int errors = 0;
      dma_write(25'h0a00000, 0, 0, 0, status, count);
      if (status != 2'd0 || count != 0) errors++;
      dma_read(25'h0a00000, 0, 100, mismatches, status, count);
      if (status != 2'd0 || count != 0 || mismatches != 0) errors++;
      dma_write(25'h1fffffb, 12, 20, 12, status, count);
      if (status != 2'd0 || count != 12) errors++;
      dma_read(25'h1fffff8, 24, 100, mismatches, status, count);
      check("dma edge cases", errors == 0 && mismatches == 0,
            $sformatf("%0d status errors, %0d mismatches", errors, mismatches));
    end

    // malformed requests raise error_sticky, which only a reset clears
    begin
      int errors = 0;
      int acks_before = wb_acks;
      if (error_sticky) errors++;
      wb_valid = 1'b1;
      wb_word = {1'b0, 32'h12345678};
      #1;
      while (!wb_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      wb_valid = 1'b0;
      cycles(3);
      if (!error_sticky) errors++;
      wait_acks(acks_before + 1, 2000, ok);
      next_run();
      writeback(25'h1710000, 0);
      wait_acks(acks_before + 2, 2000, ok);
      if (!ok || wb_ack_errors != 2) errors++;
      begin
        logic [24:0] bursts[$];
        bursts.push_back(25'h0100003);
        fork
          window_issue(bursts, 16'h3f00);
          begin
            cycles(40);
            while (responses.size() != 0) void'(responses.pop_front());
          end
        join
      end
      check("error flags", errors == 0 && error_sticky && format_errors == 1 && misaligned_requests == 1,
            $sformatf("%0d errors, %0d format errors, %0d misaligned requests", errors, format_errors,
                      misaligned_requests));
    end

    // malformed write-back bursts: each is answered with one error ack and none is written. every
    // error ack is followed by a run start, which reopens the port: a misaligned header, a burst
    // cut short by the next header, and three data words without a header behind a good burst,
    // the last two of which are dropped by the drain
    begin
      logic [32:0] words[$];
      logic [31:0] data[8];
      int acks_before = wb_acks;
      int errors_before = wb_ack_errors;
      int format_before = format_errors;
      logic ok_each = 1'b1;
      for (int i = 0; i < 8; i++) data[i] = $urandom;
      words.push_back({1'b1, 7'b0, 25'h1720003});
      for (int i = 0; i < 8; i++) words.push_back({1'b0, data[i]});
      wb_raw(words, 30);
      wait_acks(acks_before + 1, 2000, ok);
      ok_each &= ok;
      next_run();
      words.delete();
      words.push_back({1'b1, 7'b0, 25'h1720010});
      for (int i = 0; i < 3; i++) words.push_back({1'b0, data[i]});
      words.push_back({1'b1, 7'b0, 25'h1720020});
      wb_raw(words, 30);
      wait_acks(acks_before + 2, 2000, ok);
      ok_each &= ok;
      next_run();
      words.delete();
      words.push_back({1'b1, 7'b0, 25'h1720020});
      for (int i = 0; i < 8; i++) words.push_back({1'b0, data[i]});
      for (int i = 0; i < 3; i++) words.push_back({1'b0, data[i]});
      wb_raw(words, 30);
      for (int i = 0; i < 8; i++) shadow[32'h1720020 + i] = data[i];
      wait_acks(acks_before + 4, 2000, ok);
      next_run();
      cycles(20);
      dma_read(25'h1720000, 48, 100, mismatches, status, count);
      check("malformed write-back bursts", ok && ok_each && wb_acks == acks_before + 4
            && wb_ack_errors == errors_before + 3 && format_errors == format_before + 3 && mismatches == 0,
            $sformatf("%0d acks, %0d of them errors, %0d format errors, %0d mismatches", wb_acks - acks_before,
                      wb_ack_errors - errors_before, format_errors - format_before, mismatches));
    end

    // after the error ack of a malformed burst the port takes every word at once and drops it
    // until the run start, as a full crossing would offer them; none is written or acked
    begin
      logic [32:0] words[$];
      int acks_before = wb_acks;
      int errors_before = wb_ack_errors;
      int format_before = format_errors;
      int start, drain_cycles, acks_in_drain;
      logic ack_ok;
      words.push_back({1'b1, 7'b0, 25'h1740000});
      for (int i = 0; i < 4; i++) words.push_back({1'b0, 32'hdd000000 | 32'(i)});
      words.push_back({1'b1, 7'b0, 25'h1740008});
      wb_raw(words, 0);
      wait_acks(acks_before + 1, 2000, ack_ok);
      words.delete();
      for (int b = 0; b < 4; b++) begin
        words.push_back({1'b1, 7'b0, 25'h1740000 + 25'(8 * b)});
        for (int i = 0; i < 8; i++) words.push_back({1'b0, 32'hdd000000 | 32'(8 * b + i)});
      end
      start = int'(cnt_total_cycles);
      wb_raw(words, 0);
      drain_cycles = int'(cnt_total_cycles) - start;
      cycles(50);
      acks_in_drain = wb_acks - acks_before - 1;
      next_run();
      writeback(25'h1740040, 0);
      wait_acks(acks_before + 2, 2000, ok);
      cycles(20);
      dma_read(25'h1740000, 80, 100, mismatches, status, count);
      check("write-back drain until the run start", ack_ok && ok && acks_in_drain == 0
            && wb_acks == acks_before + 2 && wb_ack_errors == errors_before + 1
            && format_errors == format_before + 1 && drain_cycles <= words.size() + 2 && mismatches == 0,
            $sformatf("%0d words dropped in %0d cycles, %0d acks in the drain, %0d mismatches", words.size(),
                      drain_cycles, acks_in_drain, mismatches));
    end

    // controller reset in mid-traffic, ports asking again from the first cycle after it
    begin
      logic [24:0] bursts[$];
      int inits_before = part.inits;
      int notice_errors = 0;
      int ack_errors_before = wb_ack_errors;
      int acks_before;
      int dones_before;
      random_bursts(400, 25'h0700000, 100_000, bursts);
      fork
        window_issue(bursts, 16'h3000);
        for (int i = 0; i < 20; i++) writeback(25'h1700000 + 25'(8 * i), 20);
        dma_write(25'h0710000, 3000, 10, 3000, status, count);
        begin
          cycles(900);
          rst_n = 1'b0;
          stop_traffic = 1'b1;
        end
      join
      cycles(3);
      stop_traffic = 1'b0;
      rdata_words.delete();
      responses.delete();
      acks_before = wb_acks;
      dones_before = dma_dones;
      early_accepts = 0;
      wreq_valid = 1'b1;
      wreq_addr = 25'h0100000;
      wreq_tag = 16'h4000;
      wb_valid = 1'b1;
      wb_word = {1'b1, 7'b0, 25'h1780000};
      dma_cmd_valid = 1'b1;
      dma_cmd_write = 1'b0;
      dma_cmd_addr = 25'h0100000;
      dma_cmd_len = 17'd8;
      dma_wdata_valid = 1'b0;
      link_lost = 1'b0;
      rst_n = 1'b1;
      wait_init(20_000, ok);
      #1;
      while (!wreq_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      wreq_valid = 1'b0;
      wb_valid = 1'b0;
      dma_cmd_valid = 1'b0;
      cycles(40);
      if (responses.size() != 9 || !responses[0].err) notice_errors++;
      else for (int w = 0; w < 8; w++)
        if (responses[w + 1].err || responses[w + 1].tag != 16'h4000
            || responses[w + 1].data !== expected(25'h0100000 + 25'(w))) notice_errors++;
      if (wb_acks != acks_before + 1 || wb_ack_errors != ack_errors_before + 1) notice_errors++;
      responses.delete();
      check("controller reset", ok && early_accepts == 0 && part.inits == inits_before + 1 && notice_errors == 0,
            $sformatf("%0d inits, %0d early accepts, %0d notice errors", part.inits - inits_before, early_accepts,
                      notice_errors));
      begin
        int errors = 0;
        int got = 0;
        // the dma read asked for at reset release follows the notice
        for (int i = 0; i < 200 && dma_dones < dones_before + 2; i++) @(negedge clk);
        while (rdata_words.size() != 0) begin
          if (rdata_words.pop_front() !== expected(25'h0100000 + 25'(got))) errors++;
          got++;
        end
        if (got != 8 || last_status != 2'd0 || last_count != 17'd8) errors++;
        // finish the write-back burst whose header was accepted first after the reset
        for (int w = 0; w < 8; w++) begin
          wb_valid = 1'b1;
          wb_word = {1'b0, 32'(w)};
          #1;
          while (!wb_ready) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
          shadow[32'h1780000 + w] = 32'(w);
        end
        wb_valid = 1'b0;
        wait_acks(acks_before + 2, 2000, ok);
        if (!ok) errors++;
        dma_read(25'h1780000, 8, 100, mismatches, status, count);
        check("first access after reset", errors == 0 && mismatches == 0 && last_status == 2'd0,
              $sformatf("%0d mismatches", mismatches));
      end
      dma_write(25'h0800005, 777, 10, 777, status, count);
      dma_read(25'h0800000, 790, 70, mismatches, status, count);
      check("traffic after reset", mismatches == 0 && status == 0, $sformatf("%0d mismatches", mismatches));
    end

    // partial bursts dropped when the write-back crossing closes: a whole burst, a burst cut after
    // three data words, a closed crossing, a good burst, a header alone, a closed crossing and a
    // good burst; only the three whole bursts are written and acked, none with an error
    begin
      logic [32:0] words[$];
      logic [31:0] data[3][8];
      logic [24:0] bursts[3] = '{25'h1790000, 25'h1790010, 25'h1790020};
      int acks_before = wb_acks;
      int errors_before = wb_ack_errors;
      int format_before = format_errors;
      foreach (data[b, i]) data[b][i] = $urandom;
      words.push_back({1'b1, 7'b0, bursts[0]});
      for (int i = 0; i < 8; i++) words.push_back({1'b0, data[0][i]});
      words.push_back({1'b1, 7'b0, 25'h1790008});
      for (int i = 0; i < 3; i++) words.push_back({1'b0, 32'hdead0000 | 32'(i)});
      wb_raw(words, 0);
      wb_open = 1'b0;
      cycles(4);
      wb_open = 1'b1;
      words.delete();
      words.push_back({1'b1, 7'b0, bursts[1]});
      for (int i = 0; i < 8; i++) words.push_back({1'b0, data[1][i]});
      words.push_back({1'b1, 7'b0, 25'h1790018});
      wb_raw(words, 20);
      wb_open = 1'b0;
      @(negedge clk);
      wb_open = 1'b1;
      words.delete();
      words.push_back({1'b1, 7'b0, bursts[2]});
      for (int i = 0; i < 8; i++) words.push_back({1'b0, data[2][i]});
      wb_raw(words, 20);
      foreach (data[b, i]) shadow[int'(bursts[b]) + i] = data[b][i];
      wait_acks(acks_before + 3, 2000, ok);
      cycles(20);
      dma_read(25'h1790000, 40, 100, mismatches, status, count);
      check("partial write-back burst dropped at the crossing close",
            ok && wb_acks == acks_before + 3 && wb_ack_errors == errors_before && format_errors == format_before
            && !error_sticky && mismatches == 0 && status == 0,
            $sformatf("%0d acks, %0d of them errors, %0d format errors, %0d mismatches", wb_acks - acks_before,
                      wb_ack_errors - errors_before, format_errors - format_before, mismatches));
    end

    // link abort of a write whose payload is still offered: the intake stops a cycle after the
    // abort, the words taken are written and the completion echoes the command number
    begin
      logic [31:0] data[$];
      logic [24:0] addr = 25'h0b00005;
      int len = 300, abort_at = 45, taken = 0, after_abort = 0, waited = 0;
      int done_before = dma_dones;
      logic [3:0] number;
      logic [1:0] abort_status;
      int abort_count;
      for (int i = 0; i < len; i++) data.push_back($urandom);
      number = 4'(commands);
      dma_command(1'b1, addr, 17'(len));
      while (dma_dones == done_before && waited < 5000) begin
        logic taken_now;
        dma_wdata_valid = taken < len;
        dma_wdata = data[taken < len ? taken : 0];
        #1;
        taken_now = dma_wdata_valid && dma_wdata_ready;
        @(negedge clk);
        if (taken_now) begin
          taken++;
          if (dma_abort) after_abort++;
        end
        if (taken == abort_at) dma_abort = 1'b1;
        waited++;
      end
      dma_wdata_valid = 1'b0;
      cycles(20);
      dma_abort = 1'b0;
      abort_status = last_status;
      abort_count = int'(last_count);
      if (last_number != number) number_errors++;
      for (int i = 0; i < abort_count; i++) shadow[int'(addr) + i] = data[i];
      $display("  write abort: status %0d, count %0d, %0d words taken, %0d of them after the abort", abort_status,
               abort_count, taken, after_abort);
      dma_read(addr - 25'd5, len + 10, 100, mismatches, status, count);
      check("dma write aborted by the link", dma_dones == done_before + 2 && abort_status == 2'd1
            && abort_count == taken && taken >= abort_at && after_abort <= 1 && mismatches == 0,
            $sformatf("status %0d, count %0d, %0d mismatches", abort_status, abort_count, mismatches));
    end

    // link abort of a read: no burst is requested two cycles after the abort, the completion
    // counts the words delivered, and nothing of the read reaches the next one
    begin
      logic [24:0] addr = 25'h0b00003;
      int len = 3000, total_before = rdata_total, grants_after = 0, done_before = dma_dones;
      int next_mismatches, next_count, received;
      logic [1:0] next_status;
      logic [3:0] number;
      number = 4'(commands);
      fork
        dma_read(addr, len, 30, mismatches, status, count, 1'b1);
        begin
          while (rdata_total - total_before < 400) @(negedge clk);
          dma_abort = 1'b1;
          cycles(2);
          while (dma_dones == done_before) begin
            @(negedge clk);
            if (dut.dma_read_grant) grants_after++;
          end
          dma_abort = 1'b0;
        end
      join
      received = rdata_total - total_before;
      if (last_number != number) number_errors++;
      $display("  read abort: status %0d, count %0d of %0d, %0d words received, %0d grants after the abort",
               status, count, len, received, grants_after);
      dma_read(addr + 25'd4, 300, 100, next_mismatches, next_status, next_count);
      check("dma read aborted by the link", status == 2'd1 && count < len && count == received
            && grants_after == 0 && mismatches == 0 && next_mismatches == 0 && next_status == 2'd0
            && next_count == 300, $sformatf("%0d and %0d mismatches", mismatches, next_mismatches));
    end

    // an abort with no command in progress is ignored, and one that ends with the transfer leaves
    // the next command alone
    begin
      int done_before = dma_dones;
      dma_abort = 1'b1;
      cycles(30);
      dma_abort = 1'b0;
      cycles(3);
      dma_write(25'h0b01000, 20, 0, 20, status, count);
      check("abort with no command in progress", dma_dones == done_before + 1 && status == 2'd0 && count == 20);
    end

    check("completion numbers", number_errors == 0 && commands > 32,
          $sformatf("%0d commands, %0d wrong numbers", commands, number_errors));

    cycles(50);
    check("part model rules", part.errors == 0, $sformatf("%0d violations", part.errors));
    check("no sticky error", !error_sticky);
    $display("bus busy %0d of %0d cycles, %0d reads, %0d writes", cnt_busy_cycles, cnt_total_cycles,
             part.reads, part.writes);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram unit test failed");
    $finish;
  endtask

  // power-up release and a complete init, with the init's responses dropped
  task automatic power_up();
    logic ok;

    cycles(5);
    power_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_init(INIT_WAIT_CYCLES + 20_000, ok);
    cycles(10);
    responses.delete();
    check("init_done", ok, $sformatf("after %0d cycles", cnt_total_cycles));
  endtask

  // a dma write that the sdram side fails part way through its payload, without a reset. the
  // payload words of both writes are offered back to back, as the write crossing would hold them
  task automatic run_write_error();
    logic [24:0] first_addr = 25'h0900003, second_addr = 25'h0901005;
    int first_len = 64, second_len = 32, error_at = 20, limit = 20_000;
    logic [31:0] stream[$], first_data[$], second_data[$];
    int taken = 0, taken_at_first_done = -1, dones_before, first_dones = 0, write_dones;
    logic [1:0] first_status, second_status, read_status;
    int first_count, second_count, read_count, mismatches, first_mismatches, second_mismatches;
    logic error_raised = 1'b0;

    power_up();

    for (int i = 0; i < first_len; i++) first_data.push_back($urandom);
    for (int i = 0; i < second_len; i++) second_data.push_back($urandom);
    stream = {first_data, second_data};
    dones_before = dma_dones;

    fork
      // commands, the second only after the completion of the first
      begin
        int waited = 0;
        dma_command(1'b1, first_addr, 17'(first_len));
        while (dma_dones == dones_before && waited < limit) begin
          @(negedge clk);
          waited++;
        end
        taken_at_first_done = taken;
        first_status = last_status;
        first_count = int'(last_count);
        cycles(100);
        first_dones = dma_dones - dones_before;

        dma_command(1'b1, second_addr, 17'(second_len));
        while (dma_dones == dones_before + first_dones && waited < limit) begin
          @(negedge clk);
          waited++;
        end
        second_status = last_status;
        second_count = int'(last_count);
      end

      // payload stream
      begin
        int waited = 0;
        while (stream.size() != 0 && waited < limit) begin
          logic taken_now;
          dma_wdata_valid = $urandom_range(99) >= 10;
          dma_wdata = stream[0];
          #1;
          taken_now = dma_wdata_valid && dma_wdata_ready;
          @(negedge clk);
          if (taken_now) begin
            void'(stream.pop_front());
            taken++;
          end
          waited++;
        end
        dma_wdata_valid = 1'b0;
      end

      // error part way through the first payload: a write-back data word without a header, one
      // of the events that set error_sticky
      begin
        while (taken < error_at) @(negedge clk);
        wb_raw('{{1'b0, 32'h5eed0bad}}, 0);
        error_raised = 1'b1;
      end
    join

    cycles(200);
    write_dones = dma_dones - dones_before;
    for (int i = 0; i < first_count && i < first_len; i++) shadow[int'(first_addr) + i] = first_data[i];
    for (int i = 0; i < second_len; i++) shadow[int'(second_addr) + i] = second_data[i];
    dma_read(first_addr, first_count, 100, first_mismatches, read_status, read_count);
    if (read_status != 2'd0 || read_count != first_count) first_mismatches++;
    dma_read(second_addr, second_len, 100, second_mismatches, read_status, read_count);
    if (read_status != 2'd0 || read_count != second_len) second_mismatches++;
    mismatches = first_mismatches + second_mismatches;

    $display("  first write: status %0d, count %0d, %0d payload words taken at its completion",
             first_status, first_count, taken_at_first_done);
    $display("  second write: status %0d, count %0d, %0d completions in all, %0d payload words left",
             second_status, second_count, write_dones, stream.size());
    check("write error drained", error_raised && first_status == 2'd2 && first_count < first_len
          && taken_at_first_done == first_len && first_dones == 1 && second_status == 2'd0
          && second_count == second_len && write_dones == 2 && stream.size() == 0
          && mismatches == 0,
          $sformatf("%0d mismatches", mismatches));
    check("part model rules", part.errors == 0, $sformatf("%0d violations", part.errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram unit test failed");
    $finish;
  endtask

  // sdram errors during a dma read: the read ends with status 2 and the count of words delivered,
  // and the bursts it abandoned never reach the next read
  localparam int ERROR_READ_LEN = 1500;

  task automatic read_with_error(string name, int source, logic [24:0] addr, output int errors);
    logic [1:0] status, next_status;
    int count, mismatches, next_count, next_mismatches;
    int total_before = rdata_total;
    logic raised = 1'b0;
    errors = 0;

    fork
      dma_read(addr, ERROR_READ_LEN, 30, mismatches, status, count, 1'b1);
      begin
        while (rdata_total - total_before < 100) @(negedge clk);
        case (source)
          0: begin
            logic [24:0] bursts[$];
            bursts.push_back(25'h0a20005);
            window_issue(bursts, 16'h6000);
          end
          1: wb_raw('{{1'b0, 32'h0bad0bad}}, 0);
          default: begin
            // the due refresh is held back by forcing the banks' idle flag low, so the
            // controller's own lateness check fires
            while (!dut.ctrl.refresh_due) @(negedge clk);
            force dut.ctrl.s_all_idle = 1'b0;
            cycles(REFRESH_GRACE + 8);
            release dut.ctrl.s_all_idle;
          end
        endcase
        raised = 1'b1;
      end
    join
    cycles(100);
    responses.delete();

    $display("  %s: status %0d, count %0d of %0d, %0d words received", name, status, count, ERROR_READ_LEN,
             rdata_total - total_before);
    if (!raised || !error_sticky || status != 2'd2 || count == 0 || count >= ERROR_READ_LEN
        || count != rdata_total - total_before || mismatches != 0 || rdata_words.size() != 0) errors++;

    // the next read after a single event is served normally, and nothing of the abandoned bursts
    // reaches it; after a late refresh, which stands until a reset, it fails at once
    dma_read(addr + 25'd7, 300, 100, next_mismatches, next_status, next_count, 1'b1);
    $display("  read after it: status %0d, count %0d, %0d mismatches", next_status, next_count, next_mismatches);
    if (next_mismatches != 0) errors++;
    if (source < 2 ? (next_status != 2'd0 || next_count != 300) : (next_status != 2'd2 || next_count != 0))
      errors++;
  endtask

  task automatic run_read_errors();
    logic ok;
    logic [1:0] status;
    int count, errors, mismatches;

    power_up();

    dma_write(25'h0a00003, 4000, 10, 4000, status, count);
    check("data written", status == 2'd0 && count == 4000);

    read_with_error("misaligned window request", 0, 25'h0a00003, errors);
    check("dma read ended by a misaligned window request", errors == 0);
    read_with_error("malformed write-back burst", 1, 25'h0a00105, errors);
    check("dma read ended by a malformed write-back burst", errors == 0);
    next_run();

    // the error ack of a malformed burst follows the ack of the good burst taken before it
    begin
      logic [32:0] words[$];
      logic [31:0] data[8];
      int acks_before = wb_acks;
      for (int i = 0; i < 8; i++) data[i] = $urandom;
      words.push_back({1'b1, 7'b0, 25'h1730000});
      for (int i = 0; i < 8; i++) words.push_back({1'b0, data[i]});
      words.push_back({1'b0, 32'h0bad0bad});
      ack_order.delete();
      wb_raw(words, 0);
      for (int i = 0; i < 8; i++) shadow[32'h1730000 + i] = data[i];
      wait_acks(acks_before + 2, 2000, ok);
      dma_read(25'h1730000, 8, 100, mismatches, status, count);
      $display("  acks in order: %p", ack_order);
      check("error ack after the pending burst ack", ok && ack_order.size() == 2 && !ack_order[0] && ack_order[1]
            && mismatches == 0, $sformatf("%0d acks", ack_order.size()));
    end

    read_with_error("late refresh", 2, 25'h0a00207, errors);
    check("dma read ended by a late refresh", errors == 0 && dut.ctrl.refresh_late);

    // a write that starts with the late refresh standing takes its payload and writes no word
    begin
      longint writes_before = part.writes;
      dma_write(25'h0a01003, 16, 0, 16, status, count);
      $display("  write after it: status %0d, count %0d, %0d write bursts", status, count, part.writes - writes_before);
      check("dma write after a late refresh writes no word", status == 2'd2 && count == 0
            && part.writes == writes_before, $sformatf("%0d bursts written", part.writes - writes_before));
    end

    // only a reset clears the late refresh
    rst_n = 1'b0;
    cycles(20);
    rst_n = 1'b1;
    wait_init(20_000, ok);
    cycles(10);
    responses.delete();
    dma_read(25'h0a00003, 4000, 100, mismatches, status, count);
    check("dma read after the reset", ok && mismatches == 0 && status == 2'd0 && count == 4000 && !error_sticky,
          $sformatf("%0d mismatches", mismatches));
    dma_read(25'h0a01000, 32, 100, mismatches, status, count);
    check("region of the failed write unchanged", mismatches == 0 && status == 2'd0,
          $sformatf("%0d mismatches", mismatches));
    check("part model rules", part.errors == 0, $sformatf("%0d violations", part.errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram unit test failed");
    $finish;
  endtask

  // data kept across resets of the sdram domain alone for more than the 64 ms retention time
  localparam int KEPT_REGIONS = 12;
  localparam int KEPT_WORDS = 1536;
  localparam int RESET_HOLD = 180;

  function automatic logic [24:0] kept_base(int region);
    return 25'h0040000 + 25'(region * 32'h2a6c3);
  endfunction

  task automatic kept_check(string name);
    int mismatches, total, count;
    logic [1:0] status;
    total = 0;
    for (int region = 0; region < KEPT_REGIONS; region++) begin
      dma_read(kept_base(region), KEPT_WORDS, 100, mismatches, status, count);
      total += mismatches + int'(status != 2'd0 || count != KEPT_WORDS);
    end
    check(name, total == 0, $sformatf("%0d mismatches in %0d words", total, KEPT_REGIONS * KEPT_WORDS));
  endtask

  // reads of the kept data and write-back into a scratch region, until stop_traffic. window
  // addresses are aligned, because a misaligned one is an sdram error that ends the dma reads
  task automatic background_traffic(logic [15:0] tag_base);
    logic [24:0] bursts[$];
    for (int region = 0; region < KEPT_REGIONS; region++)
      random_bursts(20, kept_base(region) & ~25'd7, KEPT_WORDS, bursts);
    fork
      window_issue(bursts, tag_base);
      for (int i = 0; i < 30 && !stop_traffic; i++) writeback(25'h1800000 + 25'(8 * i), 20);
      begin
        int mismatches, count;
        logic [1:0] status;
        for (int i = 0; i < 4 && !stop_traffic; i++) begin
          dma_read(kept_base(i), KEPT_WORDS, 60, mismatches, status, count);
          if (!stop_traffic && (mismatches != 0 || status != 2'd0 || count != KEPT_WORDS))
            check("kept data under traffic", 1'b0, $sformatf("%0d mismatches", mismatches));
        end
      end
    join
  endtask

  task automatic quiet_ports();
    wreq_valid = 1'b0;
    wb_valid = 1'b0;
    dma_cmd_valid = 1'b0;
    dma_wdata_valid = 1'b0;
  endtask

  // one reset after `after` cycles of traffic, and a second one `gap` cycles after init_done
  // rises again (negative: that many cycles after the release, inside the init)
  task automatic reset_in_traffic(int after, bit twice, int gap, logic [15:0] tag_base, output int init_cycles);
    logic ok;
    int released;
    fork
      background_traffic(tag_base);
      begin
        cycles(after);
        rst_n = 1'b0;
        stop_traffic = 1'b1;
      end
    join
    quiet_ports();
    cycles(RESET_HOLD);
    rst_n = 1'b1;
    if (twice) begin
      if (gap >= 0) begin
        wait_init(INIT_WAIT_CYCLES + 2_000, ok);
        if (!ok) check("init between two resets", 1'b0);
        cycles(gap);
      end else begin
        cycles(-gap);
      end
      rst_n = 1'b0;
      cycles(RESET_HOLD);
      rst_n = 1'b1;
    end
    cycles(2);
    released = int'(cnt_total_cycles);
    wait_init(INIT_WAIT_CYCLES + 2_000, ok);
    if (!ok) check("init after a reset", 1'b0);
    init_cycles = int'(cnt_total_cycles) - released;
    stop_traffic = 1'b0;
    cycles(60);
    responses.delete();
    rdata_words.delete();
  endtask

  task automatic run_retention();
    logic ok;
    logic [1:0] status;
    int count, init_cycles;
    longint quiet_end;

    cycles(5);
    power_rst_n = !COLD_RESETS;
    rst_n = 1'b1;
    wait_init(INIT_WAIT_CYCLES + 2_000, ok);
    check("init_done", ok, $sformatf("after %0d cycles", cnt_total_cycles));
    cycles(4);
    responses.delete();

    for (int region = 0; region < KEPT_REGIONS; region++) begin
      dma_write(kept_base(region), KEPT_WORDS, 10, KEPT_WORDS, status, count);
      if (status != 0 || count != KEPT_WORDS) check("kept data written", 1'b0);
    end

    // a reset early on, then quiet time with a read of the data every millisecond
    reset_in_traffic(700, 1'b0, 0, 16'h5000, init_cycles);
    $display("  reset at %.3f ms: init %0d cycles", $realtime / 1.0e6, init_cycles);
    quiet_end = 64'd64_300_000;
    while ($time < quiet_end) begin
      int mismatches;
      #1ms;
      dma_read(kept_base(int'($time / 1_000_000) % KEPT_REGIONS), 256, 100, mismatches, status, count);
      if (mismatches != 0) check("kept data during the wait", 1'b0, $sformatf("%0d mismatches", mismatches));
    end

    // past the retention time, resets in mid-traffic: one alone, two back to back after the
    // first init, two back to back with the second inside the first init
    reset_in_traffic(900, 1'b0, 0, 16'h5100, init_cycles);
    $display("  reset at %.3f ms: init %0d cycles", $realtime / 1.0e6, init_cycles);
    cycles(40_000);
    reset_in_traffic(1100, 1'b1, 1, 16'h5200, init_cycles);
    $display("  two resets back to back at %.3f ms: init %0d cycles", $realtime / 1.0e6, init_cycles);
    cycles(40_000);
    reset_in_traffic(600, 1'b1, -40, 16'h5300, init_cycles);
    $display("  second reset inside the init at %.3f ms: init %0d cycles", $realtime / 1.0e6, init_cycles);
    cycles(60_000);

    kept_check("data kept across resets");
    $display("  oldest row restore %0d cycles, %0d refreshes, %0d inits", part.oldest_restore_age, part.refreshes,
             part.inits);
    check("every row restored within 64 ms", part.row_violations == 0 && part.oldest_restore_age <= 8_000_000,
          $sformatf("%0d violations, oldest %.3f ms", part.row_violations, real'(part.oldest_restore_age) * 8.0e-6));
    check("part model rules", part.errors == 0, $sformatf("%0d violations", part.errors));
    check("span over the retention time", $time > 64'd64_000_000, $sformatf("%.3f ms", $realtime / 1.0e6));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram retention test failed");
    $finish;
  endtask

  initial begin
    if (RETENTION) run_retention();
    else if ($test$plusargs("write_error_drained")) run_write_error();
    else if ($test$plusargs("dma_read_errors")) run_read_errors();
    else run_tests();
  end

  initial begin
    if (RETENTION) #70ms;
    else #20ms;
    $display("FAIL  timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sdram unit test timed out");
  end

endmodule
