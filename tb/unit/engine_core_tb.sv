`timescale 1ns / 1ps

module engine_core_tb;

  localparam logic [24:0] SCAN_BASE = 25'h0A00000;
  localparam logic [24:0] VOLUME_BASE = 25'h1400000;
  localparam int SCAN_WORDS = 'h968000;
  localparam int VOLUME_WORDS = 'h800000;
  localparam int UPLOAD_WORDS = 1 << 22;
  localparam int COMPARE_WORDS = VOLUME_WORDS;

  `include "volume_compare.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // engine
  logic cmd_start = 1'b0;
  logic [24:0] cmd_base = SCAN_BASE;
  logic [1:0] cmd_run = 2'd0;
  logic busy, done_pulse;
  logic [1:0] done_error;
  logic [31:0] cnt_window_miss, cnt_steps, cnt_run_cycles, cnt_stall_cycles;
  logic [31:0] volume_crc, checksum_words;
  logic wreq_valid, wreq_ready;
  logic [24:0] wreq_addr;
  logic [15:0] wreq_tag;
  logic wrsp_valid = 1'b0;
  logic [31:0] wrsp_data = '0;
  logic [15:0] wrsp_tag = '0;
  logic wrsp_err = 1'b0;
  logic wb_valid, wb_ready;
  logic [32:0] wb_word;
  logic wb_ack_valid = 1'b0;
  logic wb_ack_err = 1'b0;

  engine_core dut (.*, .volume_words(checksum_words));

  // memory behind the two ports
  logic [31:0] scan [SCAN_WORDS];
  words_t volume;
  logic [31:0] upload [UPLOAD_WORDS];
  words_t expected;
  logic [31:0] expect_words [6];
  logic [31:0] expect_checksum [2];
  words_t first_volume;

  function automatic logic [31:0] memory_read(logic [24:0] address);
    if (address >= SCAN_BASE && address < SCAN_BASE + 25'(SCAN_WORDS)) return scan[address - SCAN_BASE];
    if (address >= VOLUME_BASE) return volume[address - VOLUME_BASE];
    return 32'hdeadbeef;
  endfunction

  // pacing and fault injection
  int ready_percent = 80;
  int gap_percent = 10;
  int latency_min = 8;
  int latency_spread = 40;
  int stale_percent = 2;
  int error_burst = -1;
  int ack_error_burst = -1;
  int bursts_returned = 0;
  int acks_sent = 0;
  bit controller_reset = 1'b0;

  typedef struct {
    logic [24:0] address;
    logic [15:0] tag;
    longint due;
    logic stale;
  } request_t;

  request_t requests[$];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) wreq_ready <= $urandom_range(99) < ready_percent;

  always @(posedge clk) begin
    if (wreq_valid && wreq_ready) begin
      request_t request;
      request.address = wreq_addr;
      request.tag = wreq_tag;
      request.due = cycle + latency_min + $urandom_range(latency_spread);
      request.stale = 1'b0;
      requests.push_back(request);
      if ($urandom_range(99) < stale_percent) begin
        // an older run, one or two back; three back would alias the next run's number
        request.tag = {wreq_tag[15:14] - 2'd1 - 2'($urandom_range(1)), 14'($urandom)};
        request.stale = 1'b1;
        requests.push_back(request);
      end
    end
  end

  // responses in order, eight words per burst, with gaps
  int word_index = 0;

  always @(posedge clk) begin
    wrsp_valid <= 1'b0;
    wrsp_err <= 1'b0;
    if (controller_reset) begin
      requests.delete();
      word_index = 0;
      wrsp_valid <= 1'b1;
      wrsp_err <= 1'b1;
      wrsp_tag <= '0;
      wrsp_data <= '0;
    end else if (requests.size() > 0 && requests[0].due <= cycle && $urandom_range(99) >= gap_percent) begin
      wrsp_valid <= 1'b1;
      wrsp_tag <= requests[0].tag;
      wrsp_data <= requests[0].stale ? $urandom : memory_read(requests[0].address + 25'(word_index));
      wrsp_err <= !requests[0].stale && bursts_returned == error_burst;
      word_index = word_index + 1;
      if (word_index == 8) begin
        word_index = 0;
        if (!requests[0].stale) bursts_returned++;
        void'(requests.pop_front());
      end
    end
  end

  // write-back stream: header, then eight data words
  int stream_state = 0;
  logic [24:0] stream_address;
  int stream_errors = 0;
  bit cut_burst = 1'b0;
  longint acks[$];

  int writeback_percent = 100;

  always @(posedge clk) wb_ready <= $urandom_range(99) < ready_percent && $urandom_range(99) < writeback_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_state = 0;
      acks.delete();
    end else if (wb_valid && wb_ready) begin
      // like the port, drop the tail of a burst cut by a controller reset
      if (stream_state == 0 && !wb_word[32] && cut_burst) begin
      end else if (stream_state == 0) begin
        cut_burst = 1'b0;
        if (!wb_word[32] || wb_word[31:25] != 7'd0 || wb_word[2:0] != 3'd0 || wb_word[24:0] < VOLUME_BASE) begin
          stream_errors++;
          $display("write-back: bad header word %h", wb_word);
        end
        stream_address = wb_word[24:0];
        stream_state = 1;
      end else begin
        if (wb_word[32]) begin
          stream_errors++;
          $display("write-back: header where data was due %h", wb_word);
        end
        if (stream_address >= VOLUME_BASE) volume[stream_address - VOLUME_BASE + 25'(stream_state - 1)] = wb_word[31:0];
        stream_state = stream_state == 8 ? 0 : stream_state + 1;
        if (stream_state == 0) acks.push_back(cycle + 20 + $urandom_range(30));
      end
    end
  end

  always @(posedge clk) begin
    wb_ack_valid <= 1'b0;
    wb_ack_err <= 1'b0;
    if (controller_reset) begin
      acks.delete();
      if (stream_state != 0) cut_burst = 1'b1;
      stream_state = 0;
      wb_ack_valid <= 1'b1;
      wb_ack_err <= 1'b1;
    end else if (acks.size() > 0 && acks[0] <= cycle) begin
      wb_ack_valid <= 1'b1;
      wb_ack_err <= acks_sent == ack_error_burst;
      acks_sent++;
      void'(acks.pop_front());
    end
  end

  // step to step period, the lanes' own drain included
  longint last_start = -1;
  longint longest_period = 0;

  always @(posedge clk) begin
    if (dut.step_start) begin
      if (last_start >= 0 && cycle - last_start > longest_period) longest_period = cycle - last_start;
      last_start = cycle;
    end
  end

  // a step ready to start and held only because its bank is still being written back
  longint bank_waits = 0;

  always @(posedge clk)
    if (dut.u_seq.state == 3'd3 && dut.u_seq.fetch_state == 2'd2 && !dut.u_seq.stopped && dut.u_seq.lanes_idle &&
        dut.u_seq.holdoff == 3'd0 && !dut.u_seq.bank_free)
      bank_waits++;

  // fetch duration and size per step
  longint fetch_began = -1;
  longint first_request = -1;
  longint longest_fetch = 0;
  longint latest_first_request = 0;
  int fetch_bursts = 0;
  int most_bursts = 0;

  always @(posedge clk) begin
    if (dut.u_fetch.fetch_start) begin
      fetch_began = cycle;
      first_request = -1;
      fetch_bursts = 0;
    end else if (fetch_began >= 0) begin
      if (wreq_valid && wreq_ready) begin
        if (first_request < 0) first_request = cycle - fetch_began;
        fetch_bursts++;
      end
      if (dut.u_fetch.fetch_done) begin
        if (cycle - fetch_began > longest_fetch) longest_fetch = cycle - fetch_began;
        if (first_request > latest_first_request) latest_first_request = first_request;
        if (fetch_bursts > most_bursts) most_bursts = fetch_bursts;
        fetch_began = -1;
      end
    end
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // case files
  int nx, ny, nz, volume_words;

  task automatic load_case(input string directory);
    int index;
    for (int word = 0; word < UPLOAD_WORDS; word++) upload[word] = 32'hffffffff;
    $readmemh({directory, "/upload.memh"}, upload);
    for (int word = 0; word < SCAN_WORDS; word++) scan[word] = '0;
    index = 0;
    while (upload[index] != 32'hffffffff) begin
      int offset = int'(upload[index]);
      int length = int'(upload[index + 1]);
      for (int word = 0; word < length; word++) scan[offset + word] = upload[index + 2 + word];
      index += 2 + length;
    end
    $readmemh({directory, "/expect.memh"}, expect_words);
    nx = int'(expect_words[2]);
    ny = int'(expect_words[3]);
    nz = int'(expect_words[4]);
    volume_words = nx * ny * nz / 2;
    $readmemh({directory, "/volume.memh"}, expected, 0, volume_words - 1);
    expect_checksum = '{default: 'x};
    $readmemh({directory, "/checksum.memh"}, expect_checksum);
  endtask

  task automatic clear_volume();
    for (int word = 0; word < VOLUME_WORDS; word++) volume[word] = '0;
  endtask

  task automatic start_run();
    bank_waits = 0;
    last_start = -1;
    longest_period = 0;
    longest_fetch = 0;
    latest_first_request = 0;
    most_bursts = 0;
    @(posedge clk);
    cmd_run <= cmd_run + 2'd1;
    cmd_start <= 1'b1;
    @(posedge clk);
    cmd_start <= 1'b0;
  endtask

  task automatic wait_done(input longint limit, output bit finished);
    longint deadline = cycle + limit;
    finished = 1'b0;
    while (cycle < deadline) begin
      @(posedge clk);
      if (done_pulse) begin
        finished = 1'b1;
        break;
      end
    end
  endtask

  function automatic int volume_errors();
    return volume_mismatches(volume, expected, volume_words);
  endfunction

  function automatic int first_run_mismatches();
    return volume_mismatches(volume, first_volume, volume_words);
  endfunction

  task automatic run_case(input string name, input string directory, input longint limit);
    bit finished;
    int steps;
    load_case(directory);
    clear_volume();
    start_run();
    wait_done(limit, finished);
    check(finished, {name, ": run ends"});
    if (finished) begin
      steps = (nx / 32) * (ny / 32) * (nz / 16) * ((int'(expect_words[5]) + 7) / 8);
      $display("  error %0d, misses %0d, steps %0d, run cycles %0d, stall cycles %0d, longest step period %0d",
               done_error, cnt_window_miss, cnt_steps, cnt_run_cycles, cnt_stall_cycles, longest_period);
      $display("  longest fetch %0d cycles, first request after %0d cycles at most, at most %0d bursts per step",
               longest_fetch, latest_first_request, most_bursts);
      $display("  %0d cycles waiting for a bank in write-back", bank_waits);
      check(32'(done_error) == expect_words[1], {name, ": error code"});
      check(cnt_window_miss == expect_words[0], {name, ": window misses"});
      if (expect_words[1] == 0) check(cnt_steps == 32'(steps), {name, ": step count"});
      check(volume_errors() == 0, {name, ": volume"});
      check(volume_crc === expect_checksum[0] && checksum_words === expect_checksum[1], {name, ": volume checksum"});
      check(stream_errors == 0, {name, ": write-back stream format"});
    end
  endtask

  initial begin
    string smoke;
    string directory;
    bit finished;
    longint limit;
    int flip;

    if (!$value$plusargs("smoke=%s", smoke)) smoke = "build/cases/smoke";
    limit = 4_000_000;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // smoke case with a deliberately corrupted expectation, to show the compare can fail
    if ($value$plusargs("flip=%d", flip)) begin
      load_case(smoke);
      expected[flip] = expected[flip] ^ 32'h1;
      clear_volume();
      start_run();
      wait_done(limit, finished);
      check(finished && volume_errors() == 0, "smoke with a flipped expected word");
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "negative run");
    end

    // smoke case end to end, then again with slow memory
    run_case("smoke", smoke, limit);
    for (int word = 0; word < VOLUME_WORDS; word++) first_volume[word] = volume[word];
    // three steps a tile, so the write-back at the least spacing of 100 cycles outlasts the next tile
    check(bank_waits > 0, "smoke: steps wait for the paced write-back");
    check(longest_period > 0 && longest_period <= 16384 + 1581 + 1024 * 100,
          "smoke: no step longer than the stall allowance and one paced tile write-back");
    ready_percent = 30;
    gap_percent = 40;
    latency_spread = 200;
    run_case("smoke, slow memory", smoke, 3 * limit);
    check(first_run_mismatches() == 0, "smoke, slow memory: same volume as the first run");

    // memory too slow for a step, so the lanes wait between steps
    gap_percent = 75;
    run_case("smoke, starved memory", smoke, 6 * limit);
    check(cnt_stall_cycles > 0, "smoke, starved memory: stall cycles counted");
    check(first_run_mismatches() == 0, "smoke, starved memory: same volume as the first run");
    ready_percent = 80;
    gap_percent = 10;
    latency_spread = 40;

    // write-back slower than a tile, so the next tile but one must wait for its bank
    writeback_percent = 4;
    run_case("smoke, slow write-back", smoke, 6 * limit);
    check(bank_waits > 0, "smoke, slow write-back: steps wait for their bank");
    check(cnt_stall_cycles >= 32'(bank_waits), "smoke, slow write-back: bank waits counted as stall cycles");
    check(first_run_mismatches() == 0, "smoke, slow write-back: same volume as the first run");
    writeback_percent = 100;

    // the other committed cases
    for (int index = 0; $value$plusargs($sformatf("case%0d=%%s", index), directory); index++)
      run_case(directory, directory, 2 * limit);

    // engine reset in mid-fetch, then an immediate start; old returns keep arriving
    load_case(smoke);
    clear_volume();
    start_run();
    repeat (20000) @(posedge clk);
    for (int wait_cycles = 0; wait_cycles < 100000 && requests.size() < 20; wait_cycles++) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    check(requests.size() > 0, "engine reset: returns of the old run still due");
    repeat (2) @(posedge clk);
    clear_volume();
    start_run();
    wait_done(limit, finished);
    check(finished && done_error == 2'd0, "engine reset: next run ends without error");
    check(finished && volume_errors() == 0, "engine reset: next run volume");
    check(finished && first_run_mismatches() == 0, "engine reset: next run, same volume as the first run");

    // a window read error ends the run with the sdram error
    error_burst = bursts_returned + 500;
    start_run();
    wait_done(limit, finished);
    check(finished && done_error == 2'd3, "window read error: run ends with error 3");
    error_burst = -1;

    // a write-back error likewise
    ack_error_burst = acks_sent + 100;
    start_run();
    wait_done(limit, finished);
    check(finished && done_error == 2'd3, "write-back error: run ends with error 3");
    ack_error_burst = -1;

    // a controller reset loses everything in flight and answers each port with one error word
    start_run();
    repeat (60000) @(posedge clk);
    @(negedge clk) controller_reset = 1'b1;
    @(negedge clk) controller_reset = 1'b0;
    wait_done(limit, finished);
    check(finished && done_error == 2'd3, "controller reset: run ends with error 3");

    // and the engine still works afterwards
    clear_volume();
    start_run();
    wait_done(limit, finished);
    check(finished && done_error == 2'd0 && volume_errors() == 0, "run after errors: volume");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine_core unit test failed");
    $finish;
  end

endmodule
