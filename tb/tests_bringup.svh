    // board bring-up and margining

    localparam logic [31:0] LINK_LOSS_STATUS = 32'd1 << 18;
    localparam logic [31:0] FRAME_ERROR_STATUS = 32'd1 << 28;
    localparam logic [31:0] DELAY_REVERT_STATUS = 32'd1 << 30;
    localparam logic [31:0] BRINGUP_BUSY_STATUS = 32'd1 << 31;

    localparam int SCAN_BUFFER_WORDS = 32'hA00000;
    localparam int MEMORY_WORDS = 32'h2000000;
    localparam int LONGEST_WRITE = 65535;

    // TRIAL_BOUND is 2^21 bridge cycles, the search starts after 2^17 words of an armed hunt
    localparam real TRIAL_BOUND_NS = 20971520.0;
    localparam int SEARCH_START_WORDS = 131072;
    localparam int DELAY_BUILD = 108;
    localparam int DELAY_LAST = 127;
    localparam int DELAY_MARGIN = 40;

    // the SDRAM part of the board model: CAS latency 3, tAC, tOH, tIS and tIH of the assumed part
    localparam real SDRAM_PERIOD = 8.0;
    localparam real PART_ACCESS = 5.4;
    localparam real PART_HOLD = 2.7;
    localparam real PART_INPUT_SETUP = 1.5;
    localparam real PART_INPUT_HOLD = 0.8;

    // the trial writes go to the start of buffer 1, which every test loads afterwards
    localparam logic [31:0] TRIAL_ADDRESS = 32'(SCAN_BUFFER_1);

    // +bringup_bad=1 gives each test the bad input named in it, which it must fail on
    bit bad_input = 0;

    typedef struct {
      int result;
      bit lines;
      logic [31:0] errors;
      logic [31:0] address;
      logic [31:0] data;
      logic [31:0] mask;
      real took;
    } memtest_t;

    function bit bringup_busy(logic [31:0] status);
      return status[31];
    endfunction

    function bit delay_reverted(logic [31:0] status);
      return status[30];
    endfunction

    // board models

    // The read window of the phase p (I/O timing, SDRAM read data) on the testbench board: the
    // part's edge that takes a READ lies (p + clock - command) mod 8 after the command reaches
    // it, the word is at the input registers from that edge + 16 + tAC + data to that edge + 24 +
    // tOH + data, and the capture edge is 32 ns after the READ left its register. The command
    // itself needs tIS before and tIH after that edge. Build phase p = 4.0 ns, 0.25 ns a step.
    //
    // nominal: 3.0, 3.0, 1.0. The word is there from p + 25.4 to p + 30.7, so p from 1.56 to
    // 6.28 ns, positions -9 to 9, middle 0.
    //
    // read_late (B7): the read data come back 3.9 ns late, with the clock trace 0.1 ns longer than
    // the command's. The word is there from p + 28.4 to p + 33.7, so p <= 3.28 ns, and the command
    // setup needs p + 0.1 >= 1.5: positions -10 (p 1.50, 0.10 ns setup) to -3 (p 3.25, 0.03 ns of
    // read setup). The build phase misses the read setup by 0.72 ns. Middle -7.
    //
    // wrap (B8): the clock trace is 3.9 ns longer than the command's. The edge lies (p + 3.9) mod 8
    // after the command, which must be 1.56 to 6.28 ns for the read, so p from -2.34 to 2.38 ns:
    // positions 7 to 15 and -16 to -7 (p 5.75 to 7.75 and 0 to 2.25), a run of 19 across the wrap,
    // middle -16.
    //
    // The bridge input window of DELAYF n (I/O timing, Bridge inputs) on the testbench board: a line
    // is noise at the register from early + 0.025 n to late + 0.025 n after the chip's edge, and
    // the register takes it at clock and at 10 + clock. Hold needs early + 0.025 n >= clock + 0.258
    // and setup late + 0.025 n + 0.317 <= 10 + clock.
    //
    // nominal: clock 4.0, early 2.37, late 8.57, so n >= 75.5 and n <= 204.5: 76 to 127, high
    // side open.
    //
    // early (B4): the chip's outputs move 0.7 ns earlier (1.67 to 7.87). Hold n >= 103.5, so 104
    // to 127 with the hold edge 4 steps (0.10 ns) below 108 and the high side open. Rule: 127.
    //
    // late (B4): outputs 2.1 ns later (4.47 to 10.67). Setup n <= 120.5, hold from -8.5: 0 to 120,
    // the setup edge inside the range and the low side open. Rule: 80.
    //
    // search (B5): outputs 2.6 ns later (4.97 to 11.17). Setup n <= 100.5: 0 to 100, so 108 misses
    // setup by 0.19 ns and no request reaches the card at the build delay. Rule: 60.
    function board_t board_named(string name);
      board_t chosen = NOMINAL_BOARD;
      chosen.name = name;
      case (name)
        "nominal": ;
        "read_late": begin
          chosen.sdram_clock = 3.1;
          chosen.sdram_data = 3.9;
        end
        // the build phase puts the clock edge 0.1 ns before the command changes, so the parts are
        // lost from power-up until the sweep reaches the window
        "wrap": begin
          chosen.sdram_clock = 6.9;
          chosen.sdram_margin = 1;
        end
        "early": begin
          chosen.bridge_early = 1.67;
          chosen.bridge_late = 7.87;
        end
        "late": begin
          chosen.bridge_early = 4.47;
          chosen.bridge_late = 10.67;
        end
        "search": begin
          chosen.bridge_early = 4.97;
          chosen.bridge_late = 11.17;
        end
        default: tb_error($sformatf("unknown board model %s", name));
      endcase
      return chosen;
    endfunction

    task set_board(input board_t chosen);
      board = chosen;
      ->board_changed;
      #1;
    endtask

    // the board of a bring-up case, before power-up; +board= picks another for the full-size runs
    task bringup_board(input string name, output bit own_power_up);
      string chosen;
      own_power_up = 0;
      bad_input = $test$plusargs("bringup_bad");
      // the first error of a bad input is the one that counts
      if (bad_input) error_limit = 1;
      case (name)
        "bringup_phase_sweep_late": board = board_named(bad_input ? string'("nominal") : string'("read_late"));
        "bringup_phase_sweep_wrap": board = board_named(bad_input ? string'("nominal") : string'("wrap"));
        "bringup_delay_sweep_early": board = board_named(bad_input ? string'("late") : string'("early"));
        "bringup_delay_sweep_late": board = board_named(bad_input ? string'("early") : string'("late"));
        "bringup_delay_search": begin
          board = board_named("search");
          own_power_up = 1;
        end
        "bringup_memtest_stuck_dq": if (!bad_input) begin
          board.name = "DQ 0 stuck low";
          board.sdram_stuck_line = 0;
          board.sdram_stuck_level = 0;
        end
        "bringup_memtest_open_address": if (!bad_input) begin
          board.name = "A12 open";
          board.sdram_open_line = 12;
        end
        "memtest_address_lines": if (bad_input) begin
          board.name = "DQ 17 stuck high";
          board.sdram_stuck_line = 17;
          board.sdram_stuck_level = 1;
        end
        default: ;
      endcase
      if ($value$plusargs("board=%s", chosen)) board = board_named(chosen);
    endtask

    function bit phase_expected(int position);
      real phase = 4.0 + 0.25 * position;
      real skew = phase + board.sdram_clock - board.sdram_command;
      real part_edge, first, last;
      skew = skew - SDRAM_PERIOD * $floor(skew / SDRAM_PERIOD);
      if (skew < PART_INPUT_SETUP || skew > SDRAM_PERIOD - PART_INPUT_HOLD) return 0;
      part_edge = board.sdram_command + skew;
      first = part_edge + 2.0 * SDRAM_PERIOD + PART_ACCESS + board.sdram_data;
      last = part_edge + 3.0 * SDRAM_PERIOD + PART_HOLD + board.sdram_data;
      return first <= 4.0 * SDRAM_PERIOD - IREG_SETUP && last >= 4.0 * SDRAM_PERIOD + IREG_HOLD;
    endfunction

    // the passing delay values of the board, clamped to the range
    function void delay_expected(output int low, output int high);
      low = int'($ceil((board.bridge_clock + IREG_HOLD - board.bridge_early) / DELAY_STEP));
      high = int'($floor((BRIDGE_PERIOD + board.bridge_clock - IREG_SETUP - board.bridge_late) / DELAY_STEP));
      if (low < 0) low = 0;
      if (high > DELAY_LAST) high = DELAY_LAST;
    endfunction

    // the value of a passing run: the middle of two measured edges, else the margin from the one
    // edge toward the open end
    function int delay_rule(int low, int high);
      if (low == 0 && high == DELAY_LAST) return 63;
      if (low == 0) return high - DELAY_MARGIN < 0 ? 0 : high - DELAY_MARGIN;
      if (high == DELAY_LAST) return low + DELAY_MARGIN > DELAY_LAST ? DELAY_LAST : low + DELAY_MARGIN;
      return (low + high) / 2;
    endfunction

    function int wrap_position(int steps);
      return ((steps % 32) + 48) % 32 - 16;
    endfunction

    // longest run of passing positions on the circle, the first found from -16 on a tie
    function void phase_run(input bit passed [32], output int first, output int length);
      bit every = 1;
      foreach (passed[index]) every &= passed[index];
      first = 0;
      length = 0;
      for (int start = 0; start < 32; start++) begin
        int count = 0;
        if (!passed[start] || (passed[(start + 31) % 32] && !every)) continue;
        while (count < 32 && passed[(start + count) % 32]) count++;
        if (count > length) begin
          length = count;
          first = start - 16;
        end
        if (count == 32) break;
      end
    endfunction

    function int phase_middle(int first, int length);
      if (length == 32) return 0;
      return wrap_position(first + (length - 1) / 2);
    endfunction

    // registers

    task read_bringup_register(input logic [31:0] index, output logic [31:0] value);
      read_register(index, value);
    endtask

    task expect_register(input logic [31:0] index, input logic [31:0] value, input string what);
      logic [31:0] seen;
      read_register(index, seen);
      if (seen !== value)
        tb_error($sformatf("%s: register 0x%02h reads 0x%08h, 0x%08h expected", what, index, seen, value));
    endtask

    task expect_refused(input logic [31:0] index, input bit write, input logic [3:0] expected, input string what);
      logic [31:0] value;
      logic [3:0] code;
      if (write) host.reg_write(index, 32'h0, code);
      else host.reg_read(index, value, code);
      if (code !== expected)
        tb_error($sformatf("%s: %s of register 0x%02h answered %0d, %0d expected", what, write ? string'("write") : string'("read"),
                           index, code, expected));
    endtask

    // STATUS polled until no bring-up operation runs and SDRAM_READY is set
    task wait_bringup_idle(input string what, input real limit_us = 2000.0);
      logic [31:0] status;
      real started = $realtime;
      forever begin
        read_status(status);
        if (!bringup_busy(status) && sdram_ready(status)) return;
        if ($realtime - started > limit_us * 1000.0) begin
          tb_error($sformatf("%s: BRINGUP_BUSY still set or SDRAM_READY clear after %.0f us, STATUS 0x%08h", what,
                             limit_us, status));
          return;
        end
        #2000;
      end
    endtask

`ifdef CARD_PROBES
    // the PLL's CLKOS2 steps and no other output moved, the 34 DELAYF at one value
    function void expect_pll_position(int position, string what);
      if (wrap_position(tb_top.phase_steps[2]) != position || tb_top.phase_steps[0] != 0 ||
          tb_top.phase_steps[1] != 0 || tb_top.phase_steps[3] != 0)
        tb_error($sformatf("%s: the PLL stand-in has CLKOS2 at %0d steps (CLKOP %0d, CLKOS %0d, CLKOS3 %0d), position %0d expected",
                           what, tb_top.phase_steps[2], tb_top.phase_steps[0], tb_top.phase_steps[1],
                           tb_top.phase_steps[3], position));
    endfunction

    function void expect_taps(int value, string what);
      foreach (tb_top.delay_taps[index])
        if (tb_top.delay_taps[index] != value) begin
          tb_error($sformatf("%s: DELAYF %0d of 34 at %0d, %0d expected", what, index, tb_top.delay_taps[index],
                             value));
          return;
        end
    endfunction
`else
    function void expect_pll_position(int position, string what);
    endfunction

    function void expect_taps(int value, string what);
    endfunction
`endif

    // SDRAM clock phase

    task set_phase(input int position, input string what);
      logic [31:0] value;
      write_register(REG_SDRAM_PHASE, 32'(position), ST_OK);
      wait_bringup_idle($sformatf("%s, phase %0d", what, position));
      read_register(REG_SDRAM_PHASE, value);
      if ($signed(value) != position)
        tb_error($sformatf("%s: SDRAM_PHASE reads 0x%08h after a write of %0d", what, value, position));
      expect_pll_position(position, what);
    endtask

    // memory test

    task run_memtest(input bit lines, input logic [31:0] base, input logic [31:0] words, input logic [31:0] seed,
                     output memtest_t outcome, input string what, input real limit_us = 20000.0,
                     input real poll_us = 2.0);
      logic [31:0] value, status;
      real started;
      bit running_seen = 0;
      outcome.result = -1;
      write_register(REG_MEMTEST_BASE, base, ST_OK);
      write_register(REG_MEMTEST_WORDS, words, ST_OK);
      write_register(REG_MEMTEST_SEED, seed, ST_OK);
      started = $realtime;
      write_register(REG_MEMTEST_START, 32'(lines), ST_OK);
      forever begin
        read_register(REG_MEMTEST_STATUS, value);
        if (value[2:0] != 3'd1) break;
        if (!running_seen) begin
          running_seen = 1;
          // the results read 0 while the test runs
          for (logic [31:0] index = REG_MEMTEST_ERRORS; index <= REG_MEMTEST_FAIL_LINES; index++)
            expect_register(index, 32'h0, {what, ", while the test runs"});
          read_status(status);
          if (!bringup_busy(status))
            tb_error($sformatf("%s: STATUS 0x%08h without BRINGUP_BUSY while the test runs", what, status));
        end
        if ($realtime - started > limit_us * 1000.0) begin
          tb_error($sformatf("%s: the memory test still runs after %.0f us", what, limit_us));
          return;
        end
        #(poll_us * 1000.0);
      end
      outcome.took = $realtime - started;
      outcome.result = int'(value[2:0]);
      outcome.lines = value[4];
      if ((value & ~32'h17) != 0) tb_error($sformatf("%s: MEMTEST_STATUS 0x%08h has reserved bits set", what, value));
      if (value[4] != lines)
        tb_error($sformatf("%s: MEMTEST_STATUS 0x%08h, ADDRESS_LINES %0d expected", what, value, lines));
      read_register(REG_MEMTEST_ERRORS, outcome.errors);
      read_register(REG_MEMTEST_FAIL_ADDRESS, outcome.address);
      read_register(REG_MEMTEST_FAIL_DATA, outcome.data);
      read_register(REG_MEMTEST_FAIL_LINES, outcome.mask);
      tb_note($sformatf("%s: memory test %s ended with result %0d after %.1f us: %0d errors, first at 0x%07h reading 0x%08h, lines 0x%08h",
                        what, lines ? string'("of the address lines") : $sformatf("of [0x%07h, 0x%07h)", base, base + words),
                        outcome.result, outcome.took / 1000.0, outcome.errors, outcome.address, outcome.data,
                        outcome.mask));
      wait_bringup_idle({what, ", after the memory test"});
    endtask

    // The memory test run on the board's faults: a stuck DQ line and an open address line, which
    // makes the part take a word address with that line clear (row A12 is word bit 24, bank lines
    // are bits 10 and 11, column lines A0 to A9 bits 0 to 9 as well as row bits 12 to 21).
    function logic [24:0] board_alias(logic [24:0] address);
      int line = board.sdram_open_line;
      if (line < 0) return address;
      if (line >= 13) address[line - 3] = 1'b0;
      else begin
        address[12 + line] = 1'b0;
        if (line < 10) address[line] = 1'b0;
      end
      return address;
    endfunction

    function logic [31:0] board_stuck(logic [31:0] word);
      if (board.sdram_stuck_line >= 0) word[board.sdram_stuck_line] = board.sdram_stuck_level;
      return word;
    endfunction

    function void memtest_reference(input bit lines, input logic [31:0] base, input logic [31:0] words,
                                    input logic [31:0] seed, output memtest_t outcome);
      logic [31:0] memory [int];
      int bursts [$];
      outcome = '{result: 2, lines: lines, errors: 0, address: 0, data: 0, mask: 0, took: 0.0};
      if (lines) begin
        bursts.push_back(0);
        for (int k = 0; k <= 21; k++) bursts.push_back(8 << k);
      end else
        for (logic [31:0] address = base; address < base + words; address += 8) bursts.push_back(int'(address));
      for (int pass = 0; pass < 4; pass++)
        foreach (bursts[b])
          for (int w = 0; w < 8; w++) begin
            logic [24:0] address = 25'(bursts[b] + w);
            logic [31:0] expected = seed ^ {address[6:0], address};
            if (pass >= 2) expected = ~expected;
            if (pass % 2 == 0) memory[int'(board_alias(address))] = board_stuck(expected);
            else begin
              logic [31:0] seen = board_stuck(memory[int'(board_alias(address))]);
              if (seen !== expected) begin
                if (outcome.errors == 0) begin
                  outcome.address = 32'(address);
                  outcome.data = seen;
                end
                outcome.errors++;
                outcome.mask |= seen ^ expected;
                outcome.result = 3;
              end
            end
          end
    endfunction

    function void expect_memtest(input memtest_t seen, input memtest_t expected, input string what);
      if (seen.result != expected.result || seen.errors !== expected.errors || seen.address !== expected.address ||
          seen.data !== expected.data || seen.mask !== expected.mask)
        tb_error($sformatf("%s: result %0d, %0d errors, first 0x%07h reading 0x%08h, lines 0x%08h; result %0d, %0d errors, 0x%07h, 0x%08h, 0x%08h expected",
                           what, seen.result, seen.errors, seen.address, seen.data, seen.mask, expected.result,
                           expected.errors, expected.address, expected.data, expected.mask));
    endfunction

    // phase sweep: an address-line test at each of the 32 positions, and range tests if asked

    task phase_sweep(input bit range_tests, output bit passed [32]);
      board_t swept = board;
      memtest_t outcome;
      string map = "";
      swept.sdram_margin = 1;
      set_board(swept);
      for (int position = -16; position < 16; position++) begin
        set_phase(position, "phase sweep");
        run_memtest(1, 0, 0, 32'h5EED0000 + 32'(position + 16), outcome, $sformatf("phase %0d", position));
        passed[position + 16] = outcome.result == 2;
        if (range_tests && passed[position + 16]) begin
          // across a row boundary, and the last rows of the memory
          run_memtest(0, 32'h1C00F00, 32'h200, 32'hC0DE0000 + 32'(position + 16), outcome,
                      $sformatf("phase %0d, row boundary", position));
          passed[position + 16] = outcome.result == 2;
          if (passed[position + 16]) begin
            run_memtest(0, 32'h1FFC000, 32'h4000, 32'hF1A10000 + 32'(position + 16), outcome,
                        $sformatf("phase %0d, last rows", position));
            passed[position + 16] = outcome.result == 2;
          end
        end
        if (!passed[position + 16] && outcome.result != 3)
          tb_error($sformatf("phase %0d: memory test result %0d, 2 or 3 expected", position, outcome.result));
        map = {map, passed[position + 16] ? string'("+") : string'(".")};
      end
      tb_note($sformatf("phase sweep from -16 to 15: %s", map));
    endtask

    // the sweep's window against the board's, then the middle set
    task phase_window(input bit passed [32], output int middle);
      bit expected [32];
      int first, length, expected_first, expected_length;
      string map = "";
      for (int index = 0; index < 32; index++) begin
        expected[index] = phase_expected(index - 16);
        map = {map, expected[index] ? string'("+") : string'(".")};
      end
      phase_run(passed, first, length);
      phase_run(expected, expected_first, expected_length);
      middle = phase_middle(first, length);
      tb_note($sformatf("phase window: %0d positions (%.2f ns) from %0d, middle %0d; board model %s, %0d from %0d",
                        length, length * 0.25, first, middle, map, expected_length, expected_first));
      if (passed != expected)
        tb_error($sformatf("the phase sweep passed other positions than the board model gives (%s)", map));
      if (length == 0) tb_error("no phase position passed");
    endtask

    // the buffer written from its first word to its last in ordinary writes: the scan, then zeros
    task upload_whole_buffer(input scan_case_t scan, input int buffer);
      logic [31:0] base = buffer == 0 ? 32'(SCAN_BUFFER_0) : 32'(SCAN_BUFFER_1);
      int extent = 0, position = 0;
      logic [31:0] image [int];
      Transfer writes [$];
      while (position < scan.upload.size() && scan.upload[position] != 32'hFFFFFFFF) begin
        int offset = int'(scan.upload[position]);
        int count = int'(scan.upload[position + 1]);
        for (int i = 0; i < count; i++) image[offset + i] = scan.upload[position + 2 + i];
        if (offset + count > extent) extent = offset + count;
        position += 2 + count;
      end
      tb_note($sformatf("upload %s as the whole of buffer %0d, %0d scan words and %0d zeros, in writes of %0d words",
                        scan.name, buffer, extent, SCAN_BUFFER_WORDS - extent, LONGEST_WRITE));
      for (int offset = 0; offset < SCAN_BUFFER_WORDS; offset += LONGEST_WRITE) begin
        int length = SCAN_BUFFER_WORDS - offset < LONGEST_WRITE ? SCAN_BUFFER_WORDS - offset : LONGEST_WRITE;
        word_array_t payload = new[length];
        foreach (payload[i]) payload[i] = image.exists(offset + i) ? image[offset + i] : 32'h0;
        writes.push_back(host.start(OP_MEM_WRITE, base + 32'(offset), length, payload));
        if (writes.size() >= 3) begin
          host.finish(writes[0]);
          expect_status(writes[0], ST_OK);
          void'(writes.pop_front());
        end
      end
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end
    endtask

    // the marked range of a buffer rewritten in increasing address order with zeros
    task clear_mark(input int buffer);
      logic [31:0] status, low, high;
      read_status(status);
      if (!incomplete(status, buffer)) return;
      read_register(buffer == 0 ? REG_BUF0_DROP_LO : REG_BUF1_DROP_LO, low);
      read_register(buffer == 0 ? REG_BUF0_DROP_HI : REG_BUF1_DROP_HI, high);
      tb_note($sformatf("buffer %0d marked [0x%07h, 0x%07h), rewritten", buffer, low, high));
      for (logic [31:0] address = low; address < high; address += LONGEST_WRITE) begin
        int length = high - address < LONGEST_WRITE ? int'(high - address) : LONGEST_WRITE;
        write_memory(address, pattern(length, address), ST_OK);
      end
      expect_buffer(buffer, HOST, 0, "after the marked range was rewritten");
    endtask

    task scan_run(input scan_case_t scan, input int buffer, input bit paced, input bit whole, input string what);
      int run, run_error;
      host.pacing = paced ? pacing_b : PACING_A;
      if (whole) upload_whole_buffer(scan, buffer);
      else begin
        clear_mark(buffer);
        upload(scan, buffer == 0 ? SCAN_BUFFER_0 : SCAN_BUFFER_1, paced ? 16 * 128 : 4096, 128);
      end
      commit(buffer);
      start(buffer, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, paced ? 1000 : 4096, what);
      write_register(REG_RELEASE, 1, ST_OK);
      host.pacing = PACING_A;
    endtask

    // every count and sticky bit explained, then cleared, no bring-up operation left running
    task end_bringup(input string what);
      logic [31:0] status;
      check_fault_counters();
      write_register(REG_ERROR_CLEAR, STICKY_BITS | DELAY_REVERT_STATUS, ST_OK);
      read_status(status);
      if ((status & (STICKY_BITS | DELAY_REVERT_STATUS | BRINGUP_BUSY_STATUS)) != 32'd0)
        tb_error($sformatf("%s: STATUS 0x%08h after ERROR_CLEAR, no sticky bit and no bring-up operation expected",
                           what, status));
    endtask

    // bridge input delay

    function word_array_t toggle_payload(int length, bit full_swing);
      word_array_t words = new[length];
      foreach (words[i]) words[i] = full_swing ? (i % 2 == 0 ? 32'h00000000 : 32'hFFFFFFFF)
                                               : (i % 2 == 0 ? 32'hAAAAAAAA : 32'h55555555);
      return words;
    endfunction

    task expect_delay(input int current, input int confirmed, input bit trial, input string what);
      logic [31:0] value, kept, state;
      read_register(REG_BRIDGE_DELAY, value);
      read_register(REG_BRIDGE_DELAY_CONFIRMED, kept);
      read_register(REG_BRIDGE_DELAY_STATE, state);
      if (value !== 32'(current) || kept !== 32'(confirmed) || state[0] != trial || state[2])
        tb_error($sformatf("%s: BRIDGE_DELAY %0d, CONFIRMED %0d, STATE 0x%08h; %0d, %0d, trial %0d and not moving expected",
                           what, value, kept, state, current, confirmed, trial));
      expect_taps(current, what);
    endtask

    // One trial of the sweep. The value passes when its writes all answer 0 with no loss, with
    // FRAME_ERROR_COUNT unchanged and DELAY_REVERT clear, and is then confirmed. A failing value
    // must have moved back to the confirmed one. The host raises the bridge reset itself when the
    // writes are not answered within 500 us, so that a silent value costs no trial bound.
    task delay_trial(input int value, inout int confirmed, output bit passed);
      Transfer writes [$];
      logic [31:0] status, frame_errors_before, frame_errors;
      int losses_before;
      bit quiet, answered;
      real started;
      read_register(REG_FRAME_ERROR_COUNT, frame_errors_before);
      write_register(REG_BRIDGE_DELAY, 32'(value), ST_OK);
      host.tick(1000);
      losses_before = host.losses_seen();
      host.tolerate_trial(1);
      for (int i = 0; i < 4; i++)
        writes.push_back(host.start(OP_MEM_WRITE, TRIAL_ADDRESS + 32'(i * 1024), 1024, toggle_payload(1024, i >= 2)));
      started = $realtime;
      do begin
        host.tick_tolerant();
        answered = 1;
        foreach (writes[i]) if (!writes[i].done) answered = 0;
      end while (!answered && $realtime - started < 500000.0);
      if (!answered) host.reset_due = 1;
      host.await_quiet(60.0e6, quiet);
      host.tolerate_trial(0);
      if (!quiet) tb_fatal($sformatf("delay trial %0d: the host did not get back in step with the card", value));
      passed = host.losses_seen() == losses_before;
      foreach (writes[i]) if (writes[i].outcome() != ST_OK && !writes[i].response_lost) passed = 0;
      read_status(status);
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      if (frame_errors != frame_errors_before || delay_reverted(status)) passed = 0;
      frame_errors_forced += int'(frame_errors - frame_errors_before);
      if (passed) begin
        write_register(REG_BRIDGE_DELAY_CONFIRM, 32'(value), ST_OK);
        confirmed = value;
        expect_delay(value, value, 0, $sformatf("delay %0d confirmed", value));
      end else begin
        if (!delay_reverted(status))
          tb_error($sformatf("delay trial %0d failed without DELAY_REVERT, STATUS 0x%08h", value, status));
        expect_delay(confirmed, confirmed, 0, $sformatf("delay %0d reverted", value));
        write_register(REG_ERROR_CLEAR, DELAY_REVERT_STATUS | FRAME_ERROR_STATUS | LINK_LOSS_STATUS, ST_OK);
      end
      tb_note($sformatf("delay %0d %s", value, passed ? string'("passes") : string'("fails")));
    endtask

    // the sweep over every value, or outward from the build value to the first failure each way
    task delay_sweep(input bit every_value, output int low, output int high);
      bit passed [128];
      int confirmed = DELAY_BUILD;
      int length = 0;
      string map = "";
      foreach (passed[value]) passed[value] = 0;
      if (every_value) begin
        for (int value = 0; value <= DELAY_LAST; value++) delay_trial(value, confirmed, passed[value]);
      end else begin
        passed[DELAY_BUILD] = 1;
        for (int value = DELAY_BUILD - 1; value >= 0; value--) begin
          delay_trial(value, confirmed, passed[value]);
          if (!passed[value]) break;
        end
        for (int value = DELAY_BUILD + 1; value <= DELAY_LAST; value++) begin
          delay_trial(value, confirmed, passed[value]);
          if (!passed[value]) break;
        end
      end
      low = 0;
      high = -1;
      for (int start = 0; start <= DELAY_LAST; start++) begin
        int count = 0;
        if (!passed[start] || (start > 0 && passed[start - 1])) continue;
        while (start + count <= DELAY_LAST && passed[start + count]) count++;
        if (count > length) begin
          length = count;
          low = start;
          high = start + count - 1;
        end
      end
      for (int value = 0; value <= DELAY_LAST; value += 4) map = {map, passed[value] ? string'("+") : string'(".")};
      tb_note($sformatf("delay sweep, every fourth value from 0: %s", map));
    endtask

    task set_delay(input int value, input string what);
      write_register(REG_BRIDGE_DELAY, 32'(value), ST_OK);
      host.tick(1000);
      write_register(REG_BRIDGE_DELAY_CONFIRM, 32'(value), ST_OK);
      expect_delay(value, value, 0, what);
    endtask

    // the sweep's window against the board's, the value set by the rule
    task delay_window(input int low, input int high, output int value);
      int expected_low, expected_high;
      delay_expected(expected_low, expected_high);
      value = delay_rule(low, high);
      tb_note($sformatf("delay window %0d to %0d (%s), value %0d; board model %0d to %0d, value %0d", low, high,
                        low == 0 && high == DELAY_LAST ? string'("both sides open, neither edge measured") :
                        low == 0 ? string'("low side open, not measured") :
                        high == DELAY_LAST ? string'("high side open, not measured") : string'("both edges measured"),
                        value, expected_low, expected_high, delay_rule(expected_low, expected_high)));
      if (low != expected_low || high != expected_high)
        tb_error($sformatf("the delay sweep found %0d to %0d, the board model passes %0d to %0d", low, high,
                           expected_low, expected_high));
    endtask

    // tests

    // a memory test of the address lines on the nominal board, with the register rules around
    // it and BUILD_ID; also the smoke case of the netlist, so it reaches no probe
    task test_memtest_address_lines();
      logic [31:0] unused [4] = '{32'h2D, 32'h2E, 32'h2F, 32'h34};
      logic [31:0] value, build_id;
      memtest_t outcome, expected;
`ifdef CARD_PROBES
      build_id = TB_BUILD_ID;
`else
      if (!$value$plusargs("build_id=%h", build_id)) begin
        tb_error("the netlist run needs +build_id= with the commit it was synthesized from");
        return;
      end
`endif
      expect_register(REG_BUILD_ID, build_id, "BUILD_ID");
      expect_register(REG_MEMTEST_STATUS, 32'h0, "MEMTEST_STATUS before any test");
      for (logic [31:0] index = REG_MEMTEST_ERRORS; index <= REG_MEMTEST_FAIL_LINES; index++)
        expect_register(index, 32'h0, "results before any test");
      expect_register(REG_SDRAM_PHASE, 32'h0, "SDRAM_PHASE at configuration");
      expect_register(REG_BRIDGE_DELAY, 32'(DELAY_BUILD), "BRIDGE_DELAY at configuration");
      expect_register(REG_BRIDGE_DELAY_CONFIRMED, 32'(DELAY_BUILD), "BRIDGE_DELAY_CONFIRMED at configuration");

      // access rules
      expect_refused(REG_MEMTEST_START, 0, ST_BAD_ADDRESS, "write-only register");
      expect_refused(REG_BRIDGE_DELAY_CONFIRM, 0, ST_BAD_ADDRESS, "write-only register");
      expect_refused(REG_MEMTEST_STATUS, 1, ST_BAD_ADDRESS, "read-only register");
      expect_refused(REG_BUILD_ID, 1, ST_BAD_ADDRESS, "read-only register");
      expect_refused(REG_BRIDGE_DELAY_STATE, 1, ST_BAD_ADDRESS, "read-only register");
      foreach (unused[i]) expect_refused(unused[i], 0, ST_BAD_ADDRESS, "unused index");

      // range arguments, ADDRESS_LINES clear
      write_register(REG_MEMTEST_BASE, 32'h4, ST_OK);
      write_register(REG_MEMTEST_WORDS, 32'h8, ST_OK);
      write_register(REG_MEMTEST_START, 0, ST_BAD_ADDRESS);
      write_register(REG_MEMTEST_BASE, 32'h0, ST_OK);
      write_register(REG_MEMTEST_WORDS, 32'h4, ST_OK);
      write_register(REG_MEMTEST_START, 0, ST_BAD_ADDRESS);
      write_register(REG_MEMTEST_BASE, 32'h1FFFFF8, ST_OK);
      write_register(REG_MEMTEST_WORDS, 32'h10, ST_OK);
      write_register(REG_MEMTEST_START, 0, ST_BAD_ADDRESS);
      expect_register(REG_MEMTEST_STATUS, 32'h0, "MEMTEST_STATUS after refused starts");
      expect_buffer(0, HOST, 0, "after refused starts");

      // the address-line set, which marks both scan buffers whole
      run_memtest(1, 32'h4, 32'h3, 32'h13572468, outcome, "address lines");
      if (outcome.result != 2) tb_error($sformatf("the memory test of the address lines ended with result %0d", outcome.result));
      memtest_reference(1, 0, 0, 32'h13572468, expected);
      expect_memtest(outcome, expected, "address lines");
      expect_buffer(0, HOST, 1, "after the address-line test");
      expect_buffer(1, HOST, 1, "after the address-line test");
      check_drop_range(0, 32'(SCAN_BUFFER_0), 32'(SCAN_BUFFER_1));
      check_drop_range(1, 32'(SCAN_BUFFER_1), 32'(VOLUME_BASE));

      // a range test where no host transfer reaches, which marks nothing
      run_memtest(0, 32'(UNUSED_BASE), 32'h1000, 32'h0F0F1234, outcome, "range");
      memtest_reference(0, 32'(UNUSED_BASE), 32'h1000, 32'h0F0F1234, expected);
      expect_memtest(outcome, expected, "range");
      check_drop_range(0, 32'(SCAN_BUFFER_0), 32'(SCAN_BUFFER_1));
      end_bringup("memory test of the address lines");
    endtask

`ifdef CARD_PROBES
    // B7 and B2: a read round trip long enough that the build phase fails, the sweep, the middle
    // of the window, and a whole buffer uploaded in ordinary writes, committed and run
    task phase_sweep_case(input bit straddles);
      scan_case_t scan;
      memtest_t outcome;
      bit passed [32];
      int middle;
      board_t settled;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      run_memtest(1, 0, 0, 32'h0BAD0000, outcome, "build phase");
      if (!straddles && (outcome.result != 3 || outcome.errors == 0))
        tb_error($sformatf("the memory test at the build phase ended with result %0d and %0d errors, a failure expected",
                           outcome.result, outcome.errors));
      phase_sweep(0, passed);
      phase_window(passed, middle);
      if (straddles && !(passed[0] && passed[31]))
        tb_error("the phase window does not straddle the wrap from 15 to -16");

      // the chosen phase with the part judged strictly again
      set_phase(middle, "middle of the window");
      settled = board;
      settled.sdram_margin = 0;
      set_board(settled);
      run_memtest(1, 0, 0, 32'h600D0000, outcome, "middle of the window");
      if (outcome.result != 2) tb_error($sformatf("the memory test at phase %0d ended with result %0d", middle,
                                                  outcome.result));
      check_drop_range(0, 32'(SCAN_BUFFER_0), 32'(SCAN_BUFFER_1));

      // the sequential writes clear the whole-buffer mark, so COMMIT answers 0
      scan_run(scan, 0, 0, 1, {"volume after the phase sweep on the ", board.name, " board"});
      end_bringup("phase sweep");
    endtask

    task test_bringup_phase_sweep_late();
      phase_sweep_case(0);
    endtask

    task test_bringup_phase_sweep_wrap();
      phase_sweep_case(1);
    endtask

    // B4: the sweep finds the one edge in range, sets the value by the rule and reports the open
    // side; the scan then passes under both pacings
    task delay_sweep_case(input bit early);
      scan_case_t scan;
      int low, high, value;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      delay_sweep(0, low, high);
      delay_window(low, high, value);
      if (early && !(low > DELAY_BUILD - 8 && low <= DELAY_BUILD && high == DELAY_LAST))
        tb_error($sformatf("window %0d to %0d: an early board with its hold edge less than 0.2 ns below 108 expected",
                           low, high));
      if (!early && !(low == 0 && high < DELAY_LAST))
        tb_error($sformatf("window %0d to %0d: a late board with its setup edge inside the range expected", low, high));
      set_delay(value, "value set by the rule");
      scan_run(scan, 0, 0, 0, $sformatf("volume at delay %0d, pacing a", value));
      scan_run(scan, 1, 1, 0, $sformatf("volume at delay %0d, pacing b", value));
      end_bringup("delay sweep");
    endtask

    task test_bringup_delay_sweep_early();
      delay_sweep_case(1);
    endtask

    task test_bringup_delay_sweep_late();
      delay_sweep_case(0);
    endtask

    // B5: the build delay misses setup on this board, so nothing reaches the card. The host's
    // bridge reset and repeated sync frames start the search, and the host confirms its result.
    task test_bringup_delay_search();
      scan_case_t scan;
      Transfer id_read;
      logic [31:0] state, value;
      logic [15:0] seq;
      int low, high, expected_value, losses;
      bit answered;
      real started;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.reset_n = 1;
      host.expect_sync = 1;
      board_reset_n = 0;
      #1000;
      board_reset_n = 1;
      host.await_sync();
      host.send_sync(host.card_seq);
      host.expect_sync = 0;

      // the ID read gets no response. The host waits 2 ms here where the procedure waits 50 ms,
      // because the card sees only silence meanwhile.
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      host.tick(200000);
      if (id_read.done) begin
        tb_error($sformatf("the ID read was answered with status %0d at the build delay on this board",
                           id_read.status));
        return;
      end
      // the host has received no response yet, and its loss path looks at the last one
      host.pending = {};
      if (host.receiving == null) host.receiving = id_read;
      host.pulse_reset(2000.0);
      host.await_loss_event();
      seq = host.card_seq;

      // the sync frame again and again, or just once as a bad input
      started = $realtime;
      if (bad_input) begin
        host.send_sync(seq);
        host.tick(300000);
        answered = host.card_seq != seq;
      end else host.repeat_sync(100.0e6, answered);
      if (!answered) begin
        tb_error("no word from the card within 100 ms of repeated sync frames");
        return;
      end
      tb_note($sformatf("the card answered %.1f us after the first repeated sync frame", ($realtime - started) / 1000.0));
      while (host.card_seq == seq && $realtime - started < 110.0e6) host.tick(10);
      if (host.card_seq != seq + 16'd1)
        tb_error($sformatf("the card's sync frame after the search has seq %0d, %0d expected", host.card_seq, seq + 1));
      host.expect_sync = 0;
      host.send_sync(host.card_seq);

      // the value found is a trial set by the search, confirmed within 10 ms
      delay_expected(low, high);
      expected_value = delay_rule(low, high);
      read_register(REG_BRIDGE_DELAY, value);
      read_register(REG_BRIDGE_DELAY_STATE, state);
      tb_note($sformatf("search: BRIDGE_DELAY %0d, STATE 0x%08h (low %0d, high %0d)", value, state, state[14:8],
                        state[22:16]));
      if (value != 32'(expected_value) || state[0] != 1 || state[1] != 1 || state[2] != 0 ||
          state[14:8] != 7'(low) || state[22:16] != 7'(high) || state[24] != (low == 0) ||
          state[25] != (high == DELAY_LAST) || state[26] != 1 || state[31] != 1 || (state & 32'h788080F8) != 0)
        tb_error($sformatf("search: BRIDGE_DELAY %0d and STATE 0x%08h, %0d and a search trial over %0d to %0d expected",
                           value, state, expected_value, low, high));
      write_register(REG_BRIDGE_DELAY_CONFIRM, value, ST_OK);
      expect_delay(expected_value, expected_value, 0, "value of the search confirmed");
      read_register(REG_BRIDGE_DELAY_STATE, state);
      if (state[1:0] != 0 || state[31] != 1 || state[26] != 1)
        tb_error($sformatf("STATE 0x%08h after the confirm, no trial and the search kept expected", state));

      wait_ready();
      loss_count(losses);
      if (losses != 1) tb_error($sformatf("LOSS_COUNT %0d after one bridge reset", losses));
      scan_run(scan, 0, 0, 0, "volume after the delay search");
      end_bringup("delay search");
    endtask

    // B5: a request check failure with long payloads behind it arms no search, however many
    // words the hunt then takes; a bridge reset instead arms it (the bad input)
    task test_bringup_frame_error_no_search();
      Transfer writes [$];
      logic [31:0] state;
      longint target;
      int losses;
      loss_count(losses);
      host.pacing = PACING_A;
      host.pacing.drain_rate = 0;
      host.drain_stall = 2000000;
      target = host.words_to_card + 3 * (LONGEST_WRITE + 4);
      if (bad_input) begin
        host.pulse_reset(2000.0);
        repeat (3 * (LONGEST_WRITE + 4)) host.outgoing.push_back(32'h0F0F0F0F);
        host.words_queued += 3 * (LONGEST_WRITE + 4);
      end else begin
        // the header check word of the first write
        host.flip_next_request(host.REQUEST_HEADER_CHECK, 9);
        frame_errors_forced++;
        for (int i = 0; i < 3; i++)
          writes.push_back(host.start(OP_MEM_WRITE, 32'(SCAN_BUFFER_0) + 32'(i * LONGEST_WRITE), LONGEST_WRITE,
                                      pattern(LONGEST_WRITE, 32'(i))));
      end

      // the host sees nothing of the card's loss until every word has gone into the hunt
      host.wait_words_to_card(target);
      tb_note($sformatf("%0d words behind the failed check went into the card's hunt", 3 * (LONGEST_WRITE + 4)));
      host.drain_stall = 0;
      if (bad_input) host.recover(1);
      else host.await_frame_recovery();
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end
      if (!bad_input) expect_frame_error(writes[0], losses, "header check failure with long writes behind it");
      read_register(REG_BRIDGE_DELAY_STATE, state);
      if (state != 32'h0)
        tb_error($sformatf("BRIDGE_DELAY_STATE 0x%08h, no search since configuration expected", state));
      if (tb_top.delay_moves != 0) tb_error($sformatf("the DELAYF moved %0d steps", tb_top.delay_moves));
      expect_delay(DELAY_BUILD, DELAY_BUILD, 0, "after the hunt");
      expect_memory(32'(SCAN_BUFFER_0), pattern(256, 0), "first write, resent");
      end_bringup("frame error with long writes behind it");
    endtask

    // B10: a trial value at which nothing arrives intact. The host sends nothing after the delay
    // write, so only the trial bound can end the trial; it reverts through the loss path.
    task test_bringup_trial_revert();
      Transfer delay_write;
      logic [31:0] status;
      int losses, recoveries;
      real responded, elapsed;
      loss_count(losses);
      recoveries = host.frame_recoveries;
      delay_write = host.start(OP_REG_WRITE, REG_BRIDGE_DELAY, 1, one_word(bad_input ? 100 : 0));
      host.finish(delay_write);
      expect_status(delay_write, ST_OK);
      responded = $realtime;
      // the bad input: a good value, confirmed
      if (bad_input) begin
        host.tick(1000);
        write_register(REG_BRIDGE_DELAY_CONFIRM, 100, ST_OK);
      end
      host.frame_error_expected = 1;
      host.tick(10000);
      expect_taps(bad_input ? 100 : 0, "trial value");
      while (host.frame_recoveries == recoveries && $realtime - responded < TRIAL_BOUND_NS + 5.0e6) host.tick(100);
      if (host.frame_recoveries == recoveries)
        tb_fatal($sformatf("no revert within %.2f ms of the delay write's response", ($realtime - responded) / 1.0e6));
      elapsed = $realtime - responded;
      tb_note($sformatf("the card's loss event came %.3f ms after the response, the trial bound is %.3f ms",
                        elapsed / 1.0e6, TRIAL_BOUND_NS / 1.0e6));
      if (elapsed < TRIAL_BOUND_NS || elapsed > TRIAL_BOUND_NS + 200000.0)
        tb_error($sformatf("the trial reverted %.3f ms after the response, at its bound of %.3f ms expected",
                           elapsed / 1.0e6, TRIAL_BOUND_NS / 1.0e6));
      expect_event(0, 0, 0, delay_write, "loss at the trial bound");
      if (host.loss_not_executed[29]) tb_error("the loss event of the trial bound has FRAME set");
      expect_delay(DELAY_BUILD, DELAY_BUILD, 0, "after the revert");
      read_status(status);
      if (!delay_reverted(status) || !link_loss(status) || frame_error(status))
        tb_error($sformatf("STATUS 0x%08h after the revert, DELAY_REVERT and LINK_LOSS without FRAME_ERROR expected",
                           status));
      expect_count(REG_LOSS_COUNT, losses + 1, "after the revert");
      write_memory(32'(SCAN_BUFFER_1), pattern(64, 32'h77), ST_OK);
      expect_memory(32'(SCAN_BUFFER_1), pattern(64, 32'h77), "after the revert");
      end_bringup("trial reverted at its bound");
    endtask

    task expect_count(input logic [31:0] index, input int count, input string what);
      logic [31:0] value;
      read_register(index, value);
      if (int'(value) != count) tb_error($sformatf("%s: register 0x%02h is %0d, %0d expected", what, index, value, count));
    endtask

    // B10: a bridge clock stop during the same trial is a loss, and the revert comes when the link
    // restarts, long before the bound; a stop too short to be a loss is the bad input
    task test_bringup_trial_revert_clock_stop();
      Transfer delay_write;
      logic [31:0] status;
      int losses;
      real back;
      loss_count(losses);
      delay_write = host.start(OP_REG_WRITE, REG_BRIDGE_DELAY, 1, one_word(0));
      host.finish(delay_write);
      expect_status(delay_write, ST_OK);
      host.tick(10000);
      expect_taps(0, "trial value before the clock stop");
      host.stop_clock(bad_input ? 500.0 : 3000.0);
      back = $realtime;
      if (bad_input) begin
        host.expect_sync = 1;
        host.in_hunt_for_loss = 1;
        host.parse_state = host.HUNT;
      end
      host.recover(1);
      tb_note($sformatf("loss event %.1f us after the clock came back", ($realtime - back) / 1000.0));
      if ($realtime - back > 1.0e6) tb_error("the revert came more than 1 ms after the clock came back");
      expect_event(0, 0, 0, delay_write, "clock stop during a trial");
      expect_delay(DELAY_BUILD, DELAY_BUILD, 0, "after the clock stop");
      read_status(status);
      if (!delay_reverted(status) || !link_loss(status))
        tb_error($sformatf("STATUS 0x%08h after the clock stop, DELAY_REVERT and LINK_LOSS expected", status));
      expect_count(REG_LOSS_COUNT, losses + 1, "after the clock stop");
      write_memory(32'(SCAN_BUFFER_1), pattern(64, 32'h78), ST_OK);
      expect_memory(32'(SCAN_BUFFER_1), pattern(64, 32'h78), "after the clock stop");
      end_bringup("trial cut by a clock stop");
    endtask

    // B10: the clock stops after the card took a delay write and before the chip took its
    // response, so the move is cancelled and the value stays
    task test_bringup_delay_write_clock_stop();
      Transfer delay_write;
      logic [31:0] status;
      longint target;
      host.tx_budget = 0;
      target = host.words_to_card + 4;
      delay_write = host.start(OP_REG_WRITE, REG_BRIDGE_DELAY, 1, one_word(100));
      host.wait_words_to_card(target);
      host.tick(200);
      if (bad_input) begin
        host.tx_budget = -1;
        host.finish(delay_write);
        host.tick(1000);
      end else begin
        host.stop_clock(3000.0);
        host.tx_budget = -1;
        host.recover(1);
        if (!delay_write.response_lost)
          tb_error("the delay write was not reported executed with its response lost");
        expect_event(0, 1, 0, delay_write, "clock stop before the delay write's response");
      end
      expect_delay(DELAY_BUILD, DELAY_BUILD, 0, "after the clock stop");
      if (tb_top.delay_moves != 0) tb_error($sformatf("the DELAYF moved %0d steps", tb_top.delay_moves));
      read_status(status);
      if (delay_reverted(status)) tb_error($sformatf("STATUS 0x%08h: DELAY_REVERT set, but no trial ran", status));
      end_bringup("clock stop between a delay write and its response");
    endtask

    // B1: the bring-up operations refused while a buffer is committed or active, a start is
    // pending or a transfer is open, and every COMMIT, START and memory transfer refused while one
    // runs
    task interlock_refusals(input string what);
      logic [31:0] value;
      logic [3:0] code;
      int taken = tb_top.phase_steps_taken;
      write_register(REG_MEMTEST_START, 1, ST_REFUSED);
      write_register(REG_SDRAM_PHASE, 32'd5, ST_REFUSED);
      // a write of the current value does nothing, whatever the interlock
      write_register(REG_SDRAM_PHASE, 32'd0, ST_OK);
      read_status(value);
      if (bringup_busy(value)) tb_error($sformatf("%s: STATUS 0x%08h with BRINGUP_BUSY after refusals", what, value));
      expect_register(REG_MEMTEST_STATUS, 32'h0, what);
      expect_register(REG_SDRAM_PHASE, 32'h0, what);
      if (tb_top.phase_steps_taken != taken) tb_error($sformatf("%s: the PLL was stepped", what));
      if (incomplete(value, 0) || incomplete(value, 1))
        tb_error($sformatf("%s: STATUS 0x%08h, a refused operation marked a buffer", what, value));
    endtask

    task refused_while_busy(input string what);
      Transfer transfers [$];
      transfers.push_back(host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(1)));
      transfers.push_back(host.start(OP_REG_WRITE, REG_START, 1, one_word(1)));
      transfers.push_back(host.start(OP_MEM_WRITE, 32'(SCAN_BUFFER_1) + 32'h100, 16, pattern(16, 32'h33)));
      transfers.push_back(host.start(OP_MEM_READ, 32'(SCAN_BUFFER_1) + 32'h100, 16));
      transfers.push_back(host.start(OP_REG_WRITE, REG_MEMTEST_START, 1, one_word(1)));
      transfers.push_back(host.start(OP_REG_WRITE, REG_SDRAM_PHASE, 1, one_word(3)));
      transfers.push_back(host.start(OP_REG_READ, REG_STATUS, 1));
      foreach (transfers[i]) begin
        host.finish(transfers[i]);
        if (i < 6 && transfers[i].status !== ST_REFUSED)
          tb_error($sformatf("%s: %s answered %0d, 1 expected", what, transfers[i].describe(), transfers[i].status));
      end
      if (transfers[6].data.size() != 1 || !bringup_busy(transfers[6].data[0]))
        tb_error($sformatf("%s: the operation was over before the refusals", what));
    endtask

    task test_bringup_interlock();
      board_t swept;
      scan_case_t scan;
      memtest_t outcome;
      int run, second_run, run_error;
      logic [31:0] status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      // committed
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      if (!bad_input) commit(0);
      interlock_refusals("buffer 0 committed");

      // a run
      if (bad_input) commit(0);
      start(0, run);
      interlock_refusals("run active");
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);

      // a start pending behind the held volume
      upload(scan, SCAN_BUFFER_1, 4096, 128);
      commit(1);
      start(1, second_run);
      read_status(status);
      if (!start_pending(status)) tb_error($sformatf("STATUS 0x%08h, a pending start expected", status));
      interlock_refusals("start pending");
      check_volume(scan, 4096, "first volume");
      write_register(REG_RELEASE, 1, ST_OK);
      wait_run_end(scan, second_run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "second volume");
      write_register(REG_RELEASE, 1, ST_OK);

      // A memory transfer open in the ctrl domain is not made here. The link executes one transfer
      // at a time, so no register write reaches the ctrl domain while one is open, and the
      // flag is a register that Verilator cannot force beside its own assignments.

      // a memory test and a phase change, with refusals behind each
      write_register(REG_MEMTEST_BASE, 32'(SCAN_BUFFER_0), ST_OK);
      write_register(REG_MEMTEST_WORDS, 32'h8000, ST_OK);
      write_register(REG_MEMTEST_SEED, 32'h1A7E0000, ST_OK);
      write_register(REG_MEMTEST_START, 0, ST_OK);
      refused_while_busy("during a memory test");
      wait_bringup_idle("memory test");
      expect_register(REG_MEMTEST_STATUS, 32'h2, "memory test with refusals behind it");
      check_drop_range(0, 32'(SCAN_BUFFER_0), 32'(SCAN_BUFFER_0) + 32'h8000);
      check_drop_range(1, 0, 0);

      // -16 puts the clock edge on the command's change at the parts, so they are lost until the
      // phase is back
      swept = board;
      swept.sdram_margin = 1;
      set_board(swept);
      write_register(REG_SDRAM_PHASE, 32'hFFFFFFF0, ST_OK);
      refused_while_busy("during a phase change");
      wait_bringup_idle("phase change");
      expect_pll_position(-16, "phase change with refusals behind it");
      check_drop_range(0, 32'(SCAN_BUFFER_0), 32'(SCAN_BUFFER_1));
      check_drop_range(1, 32'(SCAN_BUFFER_1), 32'(VOLUME_BASE));

      // a marked buffer is neither committed nor started
      write_register(REG_COMMIT, 0, ST_INCOMPLETE);
      write_register(REG_START, 0, ST_INCOMPLETE);
      write_register(REG_SDRAM_PHASE, 32'd16, ST_BAD_ADDRESS);
      write_register(REG_SDRAM_PHASE, 32'hFFFFFFEF, ST_BAD_ADDRESS);
      set_phase(0, "back to the build phase");
      set_board(NOMINAL_BOARD);
      run_memtest(1, 0, 0, 32'h1A7E0001, outcome, "build phase again");
      if (outcome.result != 2) tb_error($sformatf("the memory test at the build phase ended with result %0d",
                                                  outcome.result));
      end_bringup("bring-up interlock");
    endtask

    // B3: the phase and the delay keep their values, and the hardware its position, through every
    // card reset and the board reset; the stored values written again move nothing
    task expect_settings(input string what);
      expect_register(REG_SDRAM_PHASE, 32'hFFFFFFFD, what);
      expect_pll_position(-3, what);
      expect_delay(100, 100, 0, what);
    endtask

    task test_bringup_reset_keeps_settings();
      scan_case_t scan;
      logic [31:0] status, state;
      logic [3:0] code;
      int steps, moves;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      set_phase(-3, "stored phase");
      set_delay(100, "stored delay");
      expect_settings("set");

      write_register(REG_ENGINE_RESET, 1, ST_OK);
      wait_ready();
      expect_settings("after ENGINE_RESET");
      write_register(REG_SDRAM_RESET, 1, ST_OK);
      wait_ready();
      expect_settings("after SDRAM_RESET");
      host.pulse_reset(2000.0);
      host.recover(1);
      expect_settings("after a bridge reset");
      board_restart();
      wait_ready();
      expect_settings("after a board reset");

      // written again as after a configuration
      steps = tb_top.phase_steps_taken;
      moves = tb_top.delay_moves;
      write_register(REG_SDRAM_PHASE, bad_input ? 32'hFFFFFFFC : 32'hFFFFFFFD, ST_OK);
      read_status(status);
      if (bringup_busy(status) || incomplete(status, 0) || incomplete(status, 1))
        tb_error($sformatf("STATUS 0x%08h after the stored phase was written again", status));
      write_register(REG_BRIDGE_DELAY, 100, ST_OK);
      host.tick(1000);
      read_register(REG_BRIDGE_DELAY_STATE, state);
      if (state[0]) write_register(REG_BRIDGE_DELAY_CONFIRM, 100, ST_OK);
      if (tb_top.phase_steps_taken != steps || tb_top.delay_moves != moves)
        tb_error($sformatf("the stored values written again moved the PLL %0d steps and the DELAYF %0d",
                           tb_top.phase_steps_taken - steps, tb_top.delay_moves - moves));
      expect_settings("stored values written again");
      scan_run(scan, 0, 0, 0, "volume at the stored settings");
      end_bringup("settings kept through resets");
    endtask

    // B9: one DQ line stuck low
    task test_bringup_memtest_stuck_dq();
      memtest_t outcome, expected;
      run_memtest(1, 0, 0, 32'hA5A5F00D, outcome, "address lines, DQ 0 stuck");
      memtest_reference(1, 0, 0, 32'hA5A5F00D, expected);
      expect_memtest(outcome, expected, "address lines, DQ 0 stuck");
      if (outcome.result != 3 || outcome.mask != 32'h1)
        tb_error($sformatf("DQ 0 stuck: result %0d, lines 0x%08h", outcome.result, outcome.mask));
      run_memtest(0, 32'(UNUSED_BASE) + 32'h3000, 32'h800, 32'h00C0FFEE, outcome, "range, DQ 0 stuck");
      memtest_reference(0, 32'(UNUSED_BASE) + 32'h3000, 32'h800, 32'h00C0FFEE, expected);
      expect_memtest(outcome, expected, "range, DQ 0 stuck");
      set_board(NOMINAL_BOARD);
      run_memtest(1, 0, 0, 32'hA5A5F00D, outcome, "address lines, repaired");
      if (outcome.result != 2) tb_error($sformatf("the repaired board's memory test ended with result %0d", outcome.result));
      end_bringup("stuck DQ line");
    endtask

    // B9: row line A12 open, so row 0x1000 aliases row 0
    task test_bringup_memtest_open_address();
      memtest_t outcome, expected;
      run_memtest(1, 0, 0, 32'h7E57A12B, outcome, "address lines, A12 open");
      memtest_reference(1, 0, 0, 32'h7E57A12B, expected);
      expect_memtest(outcome, expected, "address lines, A12 open");
      if (outcome.result != 3)
        tb_error($sformatf("A12 open: result %0d, first failing address 0x%07h", outcome.result, outcome.address));
      set_board(NOMINAL_BOARD);
      run_memtest(1, 0, 0, 32'h7E57A12B, outcome, "address lines, repaired");
      if (outcome.result != 2) tb_error($sformatf("the repaired board's memory test ended with result %0d", outcome.result));
      end_bringup("open address line");
    endtask

    // an ENGINE_RESET leaves a memory test running, an SDRAM_RESET ends it with result 4
    task memtest_with_reset(input logic [31:0] reset_register, input int expected, input string what);
      logic [31:0] value;
      real started = $realtime;
      write_register(REG_MEMTEST_BASE, 32'(UNUSED_BASE), ST_OK);
      write_register(REG_MEMTEST_WORDS, 32'h10000, ST_OK);
      write_register(REG_MEMTEST_SEED, 32'h5E75E700, ST_OK);
      write_register(REG_MEMTEST_START, 0, ST_OK);
      host.tick(20000);
      expect_register(REG_MEMTEST_STATUS, 32'h1, {what, ", before the reset"});
      if (!(bad_input && expected == 4)) write_register(reset_register, 1, ST_OK);
      if (expected == 2) expect_register(REG_MEMTEST_STATUS, 32'h1, {what, ", right after the reset"});
      do begin
        read_register(REG_MEMTEST_STATUS, value);
        if ($realtime - started > 20.0e6) break;
        #10000;
      end while (value[2:0] == 3'd1);
      if (value != 32'(expected)) tb_error($sformatf("%s: MEMTEST_STATUS 0x%08h, result %0d expected", what, value, expected));
      for (logic [31:0] index = REG_MEMTEST_ERRORS; index <= REG_MEMTEST_FAIL_LINES; index++)
        expect_register(index, 32'h0, what);
      wait_bringup_idle(what);
    endtask

    task test_bringup_memtest_resets();
      memtest_t outcome;
      memtest_with_reset(REG_ENGINE_RESET, 2, "ENGINE_RESET during a memory test");
      wait_ready();
      memtest_with_reset(REG_SDRAM_RESET, 4, "SDRAM_RESET during a memory test");
      wait_ready();
      run_memtest(1, 0, 0, 32'h0A11600D, outcome, "address lines after the resets");
      if (outcome.result != 2) tb_error($sformatf("the memory test after the resets ended with result %0d", outcome.result));
      end_bringup("resets during a memory test");
    endtask

    // full size, outside CI

    task test_memtest_full();
      memtest_t outcome;
      run_memtest(0, 0, MEMORY_WORDS, 32'hF0115EED, outcome, "whole memory", 3.0e6, 100.0);
      $display("memtest-full: result %0d, %0d errors, first 0x%07h reading 0x%08h, lines 0x%08h, %.3f ms", outcome.result,
               outcome.errors, outcome.address, outcome.data, outcome.mask, outcome.took / 1.0e6);
      if (outcome.result != 2) tb_error($sformatf("the whole memory test ended with result %0d", outcome.result));
      end_bringup("whole memory test");
    endtask

    task test_phase_sweep_full();
      bit passed [32];
      int middle;
      phase_sweep(1, passed);
      phase_window(passed, middle);
      $display("phase-sweep-full: board %s, middle %0d", board.name, middle);
      set_phase(middle, "middle of the window");
      end_bringup("phase sweep over every position");
    endtask

    task test_delay_sweep_full();
      int low, high, value;
      delay_sweep(1, low, high);
      delay_window(low, high, value);
      $display("delay-sweep-full: board %s, window %0d to %0d, value %0d", board.name, low, high, value);
      set_delay(value, "value set by the rule");
      end_bringup("delay sweep over every value");
    endtask
`endif

    task run_bringup_test(input string name, output bit known);
      known = 1;
      case (name)
        "memtest_address_lines": test_memtest_address_lines();
`ifdef CARD_PROBES
        "bringup_phase_sweep_late": test_bringup_phase_sweep_late();
        "bringup_phase_sweep_wrap": test_bringup_phase_sweep_wrap();
        "bringup_delay_sweep_early": test_bringup_delay_sweep_early();
        "bringup_delay_sweep_late": test_bringup_delay_sweep_late();
        "bringup_delay_search": test_bringup_delay_search();
        "bringup_frame_error_no_search": test_bringup_frame_error_no_search();
        "bringup_trial_revert": test_bringup_trial_revert();
        "bringup_trial_revert_clock_stop": test_bringup_trial_revert_clock_stop();
        "bringup_delay_write_clock_stop": test_bringup_delay_write_clock_stop();
        "bringup_interlock": test_bringup_interlock();
        "bringup_reset_keeps_settings": test_bringup_reset_keeps_settings();
        "bringup_memtest_stuck_dq": test_bringup_memtest_stuck_dq();
        "bringup_memtest_open_address": test_bringup_memtest_open_address();
        "bringup_memtest_resets": test_bringup_memtest_resets();
        "memtest_full": test_memtest_full();
        "phase_sweep_full": test_phase_sweep_full();
        "delay_sweep_full": test_delay_sweep_full();
`endif
        default: known = 0;
      endcase
    endtask
