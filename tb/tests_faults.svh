    // the forced faults probe and force signals inside tb_top's card, which only the rtl benches
    // built with CARD_PROBES have
`ifdef CARD_PROBES
    // forced faults

    // LINK_BOUND is 2^17 bridge cycles and ENGINE_BOUND 2,048 ctrl cycles
    localparam real LINK_BOUND_NS = 1310720.0;
    localparam real ENGINE_BOUND_NS = 40960.0;

    // a force waits at most this long for its moment
    localparam real FORCE_WAIT_NS = 4.0e6;

    // index of the payload or read word that a link fault loses
    localparam int LOST_WORD = 100;

    task sdram_edge(input int count = 1);
      repeat (count) @(posedge tb_top.dut.card.clk_sdram);
      #1;
    endtask

    // resets of the sdram domain, whoever raised them
    int sdram_resets = 0;
    real last_sdram_reset = -1.0;
    bit sdram_reset_watch = 0;

    task watch_sdram_resets();
      if (sdram_reset_watch) return;
      sdram_reset_watch = 1;
      fork
        forever begin
          @(negedge tb_top.dut.card.rst_sdram_n);
          sdram_resets++;
          last_sdram_reset = $realtime;
        end
      join_none
    endtask

    // the time-out counts against those the test declared, and the sticky bits against the
    // expected set, leaving out the ignored ones
    task expect_fault_state(input logic [31:0] sticky, input logic [31:0] ignored, input string what);
      logic [31:0] status, link_count, engine_count, seen;
      read_status(status);
      read_register(REG_LINK_TIMEOUT_COUNT, link_count);
      read_register(REG_ENGINE_TIMEOUT_COUNT, engine_count);
      tb_note($sformatf("%s: STATUS 0x%08h, LINK_TIMEOUT_COUNT %0d, ENGINE_TIMEOUT_COUNT %0d", what, status,
                        link_count, engine_count));
      if (int'(link_count) != link_timeouts_forced || int'(engine_count) != engine_timeouts_forced)
        tb_error($sformatf("%s: LINK_TIMEOUT_COUNT %0d and ENGINE_TIMEOUT_COUNT %0d, %0d and %0d expected", what,
                           link_count, engine_count, link_timeouts_forced, engine_timeouts_forced));
      seen = status & STICKY_BITS & ~ignored;
      if (seen != sticky)
        tb_error($sformatf("%s: sticky bits 0x%08h in STATUS 0x%08h, 0x%08h expected", what, seen, status, sticky));
    endtask

    function void note_transfer(Transfer transfer, real fault_time, string what);
      tb_note($sformatf("%s: %s ended with status %0d, %.1f us after the fault", what, transfer.describe(),
                        transfer.outcome(), (transfer.done_time - fault_time) / 1000.0));
    endfunction

    task expect_sdram_resets(input int earlier, input int count, input string what);
      if (sdram_resets != earlier + count)
        tb_error($sformatf("%s: %0d SDRAM resets raised, %0d expected", what, sdram_resets - earlier, count));
    endtask

    // status 7: SDRAM_READY awaited, the transfer resent, then ERROR_CLEAR of LINK_TIMEOUT and
    // SDRAM_ERROR; then a write and read beside it at another alignment and a whole scan, with no
    // further time-out and every sticky bit clear at the end
    task recover_link_fault(input logic [31:0] address, input word_array_t words, input bit written,
                            input string what);
      logic [31:0] beside = address + 32'(words.size()) + 32'd3;
      word_array_t other = pattern(517, 32'h5A5A0000 ^ address);
      wait_ready();
      if (written) begin
        write_memory(address, words, ST_OK);
        expect_buffer(1, HOST, 0, {what, ", after the write was resent"});
        check_drop_range(1, 0, 0);
      end
      expect_memory(address, words, {what, ", read again"});
      write_register(REG_ERROR_CLEAR, LINK_TIMEOUT_BIT | SDRAM_ERROR_BIT, ST_OK);
      write_memory(beside, other, ST_OK);
      expect_memory(beside, other, {what, ", next write"});
      expect_memory(address, words, {what, ", read after the next write"});
      scan_after_fault(what);
      expect_fault_state(0, 0, {what, ", at the end"});
    endtask

    // a memory write whose completion is kept out of the done crossing, ended with status 7
    task lost_completion_write(input logic [31:0] address, input word_array_t words, input string what,
                               output Transfer write, output real dropped);
      real limit;
      dropped = -1.0;
      host.link_timeouts_allowed = 1;
      write = host.start(OP_MEM_WRITE, address, words.size(), words);
      limit = $realtime + FORCE_WAIT_NS;
      while (!tb_top.dut.card.memory.dma_write.busy && $realtime < limit) sdram_edge();
      force tb_top.dut.card.crossings.dma_done_fifo.wr_valid = 1'b0;
      while ($realtime < limit) begin
        sdram_edge();
        if (tb_top.dut.card.crossings.mem_done_valid) begin
          dropped = $realtime;
          break;
        end
      end
      sdram_edge();
      release tb_top.dut.card.crossings.dma_done_fifo.wr_valid;
      if (dropped < 0.0) begin
        tb_error($sformatf("%s: the memory write sent no completion to drop", what));
        return;
      end
      tb_note("completion of the memory write kept out of the done crossing");

      host.finish(write);
      host.link_timeouts_allowed = 0;
      note_transfer(write, dropped, what);
      expect_status(write, ST_LINK_TIMEOUT);
    endtask

    task test_lost_dma_completion();
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h3000;
      word_array_t words = pattern(300, 32'hC0DE0001);
      Transfer write;
      real dropped;
      int resets;
      host.pacing = PACING_A;
      link_timeouts_forced = 1;
      watch_sdram_resets();
      resets = sdram_resets;
      lost_completion_write(address, words, "lost completion", write, dropped);
      if (dropped < 0.0) return;

      // the channel holds no command to abort, so only the second bound ends the wait
      if (write.done_time - dropped < 2.0 * LINK_BOUND_NS)
        tb_error("lost completion: the write ended within two link bounds of the lost completion");
      tb_note($sformatf("lost completion: %0d SDRAM resets, the last %.1f us after the lost completion",
                        sdram_resets - resets, (last_sdram_reset - dropped) / 1000.0));
      expect_sdram_resets(resets, 1, "lost completion");
      if (sdram_resets == resets + 1 && last_sdram_reset - dropped < 2.0 * LINK_BOUND_NS)
        tb_error($sformatf("lost completion: SDRAM reset %.1f us after the lost completion, before the second bound",
                           (last_sdram_reset - dropped) / 1000.0));
      wait_ready();
      expect_fault_state(LINK_TIMEOUT_BIT | SDRAM_ERROR_BIT, 0, "lost completion");
      expect_buffer(1, HOST, 1, "lost completion");
      check_drop_range(1, address, address + 32'(words.size()));
      recover_link_fault(address, words, 1, "lost completion");
      expect_sdram_resets(resets, 1, "lost completion, at the end");
    endtask

    // the resent write loses its completion too, and the second status 7 in a row calls for
    // SDRAM_RESET before the next resend
    task test_link_timeout_twice();
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h4000;
      word_array_t words = pattern(300, 32'hC0DE0004);
      Transfer write;
      real dropped;
      int resets;
      host.pacing = PACING_A;
      link_timeouts_forced = 2;
      watch_sdram_resets();
      resets = sdram_resets;

      lost_completion_write(address, words, "first lost completion", write, dropped);
      if (dropped < 0.0) return;
      wait_ready();
      lost_completion_write(address, words, "lost completion of the resent write", write, dropped);
      if (dropped < 0.0) return;
      wait_ready();
      expect_sdram_resets(resets, 2, "two lost completions");
      expect_fault_state(LINK_TIMEOUT_BIT | SDRAM_ERROR_BIT, 0, "two lost completions");
      expect_buffer(1, HOST, 1, "two lost completions");

      write_register(REG_SDRAM_RESET, 1, ST_OK);
      wait_ready();
      recover_link_fault(address, words, 1, "two lost completions and SDRAM_RESET");
      expect_sdram_resets(resets, 3, "two lost completions and SDRAM_RESET, at the end");
    endtask

    task test_lost_payload_word();
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h5000;
      word_array_t words = pattern(300, 32'hC0DE0002);
      Transfer write;
      real limit, dropped;
      int taken = 0;
      int resets;
      host.pacing = PACING_A;
      link_timeouts_forced = 1;
      watch_sdram_resets();
      resets = sdram_resets;

      // one word leaves the write crossing and never reaches the channel
      host.link_timeouts_allowed = 1;
      write = host.start(OP_MEM_WRITE, address, words.size(), words);
      limit = $realtime + FORCE_WAIT_NS;
      while (taken < LOST_WORD && $realtime < limit) begin
        sdram_edge();
        if (tb_top.dut.card.memory.dma_write.take) taken++;
      end
      sdram_edge();
      while (!tb_top.dut.card.memory.dma_write.take && $realtime < limit) sdram_edge();
      if ($realtime >= limit) begin
        tb_error($sformatf("lost payload word: the channel took %0d words, %0d awaited", taken, LOST_WORD + 1));
        return;
      end
      force tb_top.dut.card.memory.dma_write.take = 1'b0;
      sdram_edge();
      release tb_top.dut.card.memory.dma_write.take;
      dropped = $realtime;
      tb_note($sformatf("payload word %0d of the memory write dropped before the dma write channel", LOST_WORD));

      host.finish(write);
      host.link_timeouts_allowed = 0;
      note_transfer(write, dropped, "lost payload word");
      expect_status(write, ST_LINK_TIMEOUT);

      // the abort ends the channel's command, so its completion comes and no SDRAM reset follows
      if (write.done_time - dropped < LINK_BOUND_NS)
        tb_error("lost payload word: the write ended within one link bound of the lost word");
      expect_sdram_resets(resets, 0, "lost payload word");
      expect_fault_state(LINK_TIMEOUT_BIT, 0, "lost payload word");
      expect_buffer(1, HOST, 1, "lost payload word");
      check_drop_range(1, address, address + 32'(words.size()));
      recover_link_fault(address, words, 1, "lost payload word");
      expect_sdram_resets(resets, 0, "lost payload word, at the end");
    endtask

    task test_lost_read_word();
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h7000;
      word_array_t words = pattern(400, 32'hC0DE0003);
      Transfer read;
      real limit, dropped;
      int kept = 0;
      int first_unlike = -1;
      int resets;
      host.pacing = PACING_A;
      link_timeouts_forced = 1;
      watch_sdram_resets();
      write_memory(address, words, ST_OK);
      resets = sdram_resets;

      // one word returns from SDRAM and the dma read channel never keeps it
      host.link_timeouts_allowed = 1;
      read = host.start(OP_MEM_READ, address, words.size());
      limit = $realtime + FORCE_WAIT_NS;
      while (kept < LOST_WORD && $realtime < limit) begin
        sdram_edge();
        if (tb_top.dut.card.memory.dma_read.keep) kept++;
      end
      sdram_edge();
      while (!tb_top.dut.card.memory.dma_read.keep && $realtime < limit) sdram_edge();
      if ($realtime >= limit) begin
        tb_error($sformatf("lost read word: the channel kept %0d words, %0d awaited", kept, LOST_WORD + 1));
        return;
      end
      force tb_top.dut.card.memory.dma_read.keep = 1'b0;
      sdram_edge();
      release tb_top.dut.card.memory.dma_read.keep;
      dropped = $realtime;
      tb_note($sformatf("read word %0d dropped in the dma read channel", LOST_WORD));

      host.finish(read);
      host.link_timeouts_allowed = 0;
      note_transfer(read, dropped, "lost read word");
      expect_status(read, ST_LINK_TIMEOUT);
      foreach (read.data[i]) if (first_unlike < 0 && i < words.size() && read.data[i] !== words[i]) first_unlike = i;
      tb_note($sformatf("lost read word: %0d data words, good count %0d, first word unlike memory %0d",
                        read.data.size(), read.good_count, first_unlike));

      // every word but the lost one reached the host before the bound
      if (read.data.size() != words.size() || read.good_count != words.size() - 1)
        tb_error($sformatf("lost read word: %0d data words with good count %0d, %0d and %0d expected",
                           read.data.size(), read.good_count, words.size(), words.size() - 1));
      if (first_unlike >= 0 && first_unlike < LOST_WORD)
        tb_error($sformatf("lost read word: word %0d, ahead of the lost one, reads 0x%08h, 0x%08h written",
                           first_unlike, read.data[first_unlike], words[first_unlike]));
      if (read.done_time - dropped < LINK_BOUND_NS)
        tb_error("lost read word: the read ended within one link bound of the lost word");
      expect_sdram_resets(resets, 0, "lost read word");
      expect_fault_state(LINK_TIMEOUT_BIT, 0, "lost read word");
      expect_buffer(1, HOST, 0, "lost read word");
      recover_link_fault(address, words, 0, "lost read word");
      expect_sdram_resets(resets, 0, "lost read word, at the end");
    endtask

    // a window read word lost at the sdram side, one that is not the last of its burst
    task drop_window_word();
      real limit = $realtime + FORCE_WAIT_NS;
      while (!(tb_top.dut.card.memory.window_port.rd_valid && !tb_top.dut.card.memory.window_port.rd_last) &&
             $realtime < limit)
        sdram_edge();
      if ($realtime >= limit) begin
        tb_error("no window read word to drop within 4 ms");
        return;
      end
      force tb_top.dut.card.memory.window_port.rd_valid = 1'b0;
      sdram_edge();
      release tb_top.dut.card.memory.window_port.rd_valid;
    endtask

    task test_window_read_lost_engine_reset();
      scan_case_t scan;
      int run_error, run, resets;
      string what = "window word lost in an engine reset";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      engine_timeouts_forced = 1;
      watch_sdram_resets();

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      return_watch = 1;
      start(0, run);
      wait_fetch_phase();
      drop_window_word();
      resets = sdram_resets;
      tb_note("window read word dropped at the sdram side");

      write_register(REG_ENGINE_RESET, 1, ST_OK);
      expect_engine_reset_state();
      write_register(REG_RELEASE, 1, ST_OK);
      commit(0);
      start_at_once(0, run, engine_reset_time);
      tb_note($sformatf("%s: core released %.1f us after the engine reset, SDRAM reset %.1f us after it",
                        what, (core_release_time - engine_reset_time) / 1000.0,
                        sdram_resets > resets ? (last_sdram_reset - engine_reset_time) / 1000.0 : -1.0));

      // the bound fires once, no earlier than ENGINE_BOUND, and the core waits for the init after it
      expect_sdram_resets(resets, 1, what);
      if (sdram_resets > resets && last_sdram_reset - engine_reset_time < ENGINE_BOUND_NS)
        tb_error($sformatf("%s: SDRAM reset %.1f us after the engine reset, within the engine bound", what,
                           (last_sdram_reset - engine_reset_time) / 1000.0));
      if (sdram_resets > resets && core_release_time < last_sdram_reset)
        tb_error($sformatf("%s: core domain released before the SDRAM reset that failed the lost read", what));
      check_window_returns(0, 1, what);
      return_watch = 0;
      expect_fault_state(ENGINE_TIMEOUT_BIT, SDRAM_ERROR_BIT, what);

      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      set_stream(1);
      check_volume(scan, 4096, "volume after an engine reset with a window word lost");
      set_stream(0);
      write_register(REG_RELEASE, 1, ST_OK);
      expect_fault_state(ENGINE_TIMEOUT_BIT, SDRAM_ERROR_BIT, {what, ", at the end"});
      end_recovery(what);
    endtask

    // the card restarted by the board reset, without the wait for SDRAM_READY
    task board_restart();
      logic [31:0] value;
      logic [3:0] status;
      host.expect_sync = 1;
      host.card_seq_valid = 0;
      board_reset_n = 0;
      #1000;
      board_reset_n = 1;
      host.await_sync();
      host.send_sync(host.card_seq);
      host.expect_sync = 0;
      for (int attempt = 0; attempt < 100; attempt++) begin
        host.reg_read(REG_ID, value, status);
        if (status == ST_OK) break;
        #2000;
      end
    endtask

    // ENGINE_RESET repeated until taken, and STATUS right behind it
    task engine_reset_now(output logic [31:0] status, output real taken);
      logic [3:0] code;
      for (int attempt = 0; attempt < 100; attempt++) begin
        host.reg_write(REG_ENGINE_RESET, 1, code);
        if (code == ST_OK) break;
        if (code != ST_NOT_READY) tb_error($sformatf("ENGINE_RESET: status %0d", code));
      end
      taken = $realtime;
      read_status(status);
    endtask

    // the init ends long enough after the engine reset for a bound that counted it to fire, and
    // the core domain is released only after the init
    real init_done_time = -1.0;
    real core_ready_time = -1.0;

    task watch_release();
      init_done_time = -1.0;
      core_ready_time = -1.0;
      fork
        forever begin
          @(posedge tb_top.dut.card.mem_init_done);
          if (core_ready_time < 0.0) init_done_time = $realtime;
        end
        begin
          @(posedge tb_top.dut.card.rst_core_n);
          core_ready_time = $realtime;
        end
      join_none
    endtask

    task expect_release_after_init(input real engine_reset, input string what);
      tb_note($sformatf("%s: init done %.1f us and core released %.1f us after the engine reset", what,
                        (init_done_time - engine_reset) / 1000.0, (core_ready_time - engine_reset) / 1000.0));
      if (core_ready_time < 0.0)
        tb_error($sformatf("%s: the core domain was not seen to leave reset", what));
      else if (init_done_time < 0.0)
        tb_error($sformatf("%s: core domain released before the SDRAM init ended", what));
      if (init_done_time >= 0.0 && init_done_time - engine_reset < ENGINE_BOUND_NS)
        tb_error($sformatf("%s: the init ended within the engine bound, so the case cannot show the bound held", what));
    endtask

    task test_engine_reset_during_init();
      logic [31:0] status;
      real restarted, engine_reset;
      host.pacing = PACING_A;
      board_restart();
      restarted = $realtime;
      watch_release();
      engine_reset_now(status, engine_reset);
      tb_note($sformatf("ENGINE_RESET %.1f us after the board reset, STATUS 0x%08h",
                        (engine_reset - restarted) / 1000.0, status));
      if (sdram_ready(status) || core_ready(status))
        tb_error($sformatf("STATUS 0x%08h: SDRAM_READY or CORE_READY set, the power-up init was over", status));
      wait_ready();
      expect_release_after_init(engine_reset, "engine reset during the power-up init");
      expect_fault_state(0, 0, "engine reset during the power-up init");
      scan_after_fault("engine reset during the power-up init");
      end_recovery("engine reset during the power-up init");
    endtask

    task test_engine_reset_during_sdram_reset();
      Transfer writes [$];
      Transfer status_read;
      logic [31:0] status;
      real engine_reset;
      host.pacing = PACING_A;
      watch_release();

      // the engine reset queued between SDRAM resets, so the sdram domain stays in reset around it
      writes.push_back(host.start(OP_REG_WRITE, REG_SDRAM_RESET, 1, one_word(1)));
      writes.push_back(host.start(OP_REG_WRITE, REG_ENGINE_RESET, 1, one_word(1)));
      status_read = host.start(OP_REG_READ, REG_STATUS, 1);
      repeat (4) writes.push_back(host.start(OP_REG_WRITE, REG_SDRAM_RESET, 1, one_word(1)));
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end
      host.finish(status_read);
      expect_status(status_read, ST_OK);
      status = status_read.data.size() > 0 ? status_read.data[0] : 32'hFFFFFFFF;
      engine_reset = writes[1].done_time;
      if (sdram_ready(status) || core_ready(status))
        tb_error($sformatf("STATUS 0x%08h: SDRAM_READY or CORE_READY set after the SDRAM and engine resets", status));

      // held well past the engine bound, which must not count while SDRAM_READY is clear
      hold_sdram_reset(engine_reset + 100000.0);
      wait_ready();
      expect_release_after_init(engine_reset, "engine reset during an SDRAM reset");
      expect_fault_state(0, 0, "engine reset during an SDRAM reset");
      scan_after_fault("engine reset during an SDRAM reset");
      end_recovery("engine reset during an SDRAM reset");
    endtask

    // the first word the port takes from the full write-back crossing, a burst header, is taken
    // as a data word without one, which is malformed at once
    int writeback_bursts_after_error = 0;
    bit writeback_error_ack = 0;

    // no write-back burst reaches the bus between the error acknowledgement and the next run start
    task watch_writeback_drain();
      writeback_bursts_after_error = 0;
      writeback_error_ack = 0;
      fork
        begin
          while (!(tb_top.dut.card.memory.wb_ack_valid && tb_top.dut.card.memory.wb_ack_err)) sdram_edge();
          writeback_error_ack = 1;
          sdram_edge();
          while (!tb_top.dut.card.mem_run_start) begin
            if (tb_top.dut.card.memory.writeback_grant) writeback_bursts_after_error++;
            sdram_edge();
          end
        end
      join_none
    endtask

    task test_malformed_writeback_full();
      scan_case_t scan;
      int run_error, run, stalled;
      real limit;
      logic [31:0] status;
      string what = "malformed write-back burst";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);

      // write-back kept off the bus until both burst slots and the crossing behind them are full
      force tb_top.dut.card.memory.writeback_req = 1'b0;
      limit = $realtime + FORCE_WAIT_NS;
      stalled = 0;
      while (stalled < 64 && $realtime < limit) begin
        @(posedge tb_top.dut.card.clk_core);
        #1;
        stalled = tb_top.dut.card.core_wb_valid && !tb_top.dut.card.core_wb_ready ? stalled + 1 : 0;
      end
      release tb_top.dut.card.memory.writeback_req;
      if (stalled < 64) begin
        tb_error("malformed write-back burst: the write-back crossing did not fill within 4 ms of the start");
        return;
      end

      while (!tb_top.dut.card.memory.writeback_port.take && $realtime < limit) sdram_edge();
      if (!tb_top.dut.card.memory.writeback_port.is_header || tb_top.dut.card.core_wb_ready) begin
        tb_error($sformatf("malformed write-back burst: the first word taken back is %s, with the crossing %s",
                           tb_top.dut.card.memory.writeback_port.is_header ? "a header" : "a data word",
                           tb_top.dut.card.core_wb_ready ? "not full" : "full"));
        return;
      end
      watch_writeback_drain();
      force tb_top.dut.card.memory.writeback_port.is_header = 1'b0;
      sdram_edge();
      release tb_top.dut.card.memory.writeback_port.is_header;
      tb_note("burst header taken from the full write-back crossing as a data word without a header");

      wait_run_end(scan, run, run_error, 2000);
      if (run_error != 3) begin
        tb_error($sformatf("%s: run ended with code %0d, 3 expected", what, run_error));
        return;
      end
      if (!writeback_error_ack) tb_error($sformatf("%s: no error acknowledgement at the sdram side", what));
      if (tb_top.dut.card.mem_wb_valid || tb_top.dut.card.core_wb_valid)
        tb_error($sformatf("%s: after the run end the write-back crossing %s and the engine %s", what,
                           tb_top.dut.card.mem_wb_valid ? "holds words" : "is empty",
                           tb_top.dut.card.core_wb_valid ? "still offers a word" : "offers none"));
      expect_fault_state(RUN_ERROR_BIT | SDRAM_ERROR_BIT, 0, what);

      // a controller error holds SDRAM_ERROR through ERROR_CLEAR, so SDRAM_RESET follows
      write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);
      read_status(status);
      if ((status & STICKY_BITS) != SDRAM_ERROR_BIT)
        tb_error($sformatf("%s: STATUS 0x%08h after ERROR_CLEAR, SDRAM_ERROR alone expected", what, status));
      write_register(REG_SDRAM_RESET, 1, ST_OK);
      wait_ready();
      write_register(REG_ERROR_CLEAR, SDRAM_ERROR_BIT, ST_OK);
      read_status(status);
      if ((status & STICKY_BITS) != 32'd0)
        tb_error($sformatf("%s: STATUS 0x%08h after SDRAM_RESET and ERROR_CLEAR, no sticky bit expected", what,
                           status));

      write_register(REG_RELEASE, 1, ST_OK);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      tb_note($sformatf("%s: %0d write-back bursts on the bus between the error acknowledgement and the next run start",
                        what, writeback_bursts_after_error));
      if (writeback_bursts_after_error != 0)
        tb_error($sformatf("%s: %0d write-back bursts of the faulty run were written", what,
                           writeback_bursts_after_error));
      set_stream(1);
      check_volume(scan, 4096, "volume of the run after the malformed write-back burst");
      set_stream(0);
      write_register(REG_RELEASE, 1, ST_OK);
      end_recovery(what);
    endtask

    // a window word lost at the sdram side is never counted as returned, so after the run ends on
    // an error the next start must wait for the bound and the SDRAM reset it raises
    task test_run_start_after_error();
      scan_case_t scan;
      int run_error, run, resets;
      logic [31:0] status;
      real limit, ended = -1.0, started = -1.0;
      logic [48:0] flagged;
      Transfer writes [$];
      Transfer cleared;
      string what = "run start after a window error";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      engine_timeouts_forced = 1;
      watch_sdram_resets();

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      return_watch = 1;
      start(0, run);
      wait_fetch_phase();
      drop_window_word();
      return_watch = 0;
      resets = sdram_resets;

      // the next window word reaches the engine with the error flag, which ends the run with code 3
      fork
        begin
          @(posedge tb_top.dut.card.core_done);
          ended = $realtime;
          @(posedge tb_top.dut.card.core_start);
          started = $realtime;
        end
      join_none
      limit = $realtime + FORCE_WAIT_NS;
      while (!tb_top.dut.card.crossings.window_response_fifo.wr_valid && $realtime < limit) sdram_edge();
      flagged = tb_top.dut.card.crossings.window_response_fifo.wr_data | (49'd1 << 48);
      force tb_top.dut.card.crossings.window_response_fifo.wr_data = flagged;
      sdram_edge();
      release tb_top.dut.card.crossings.window_response_fifo.wr_data;
      tb_note("window read word lost at the sdram side, the next one handed to the engine with the error flag");

      for (int attempt = 0; attempt < 200; attempt++) begin
        read_status(status);
        if (!run_active(status)) break;
      end
      if (run_active(status) || last_error(status) != 3 || (status & STICKY_BITS) != (RUN_ERROR_BIT | SDRAM_ERROR_BIT)) begin
        tb_error($sformatf("%s: STATUS 0x%08h after the window error, run ended with code 3, RUN_ERROR and SDRAM_ERROR expected",
                           what, status));
        return;
      end

      // ERROR_CLEAR, STATUS to see SDRAM_ERROR gone, and the next start queued at once behind them
      writes.push_back(host.start(OP_REG_WRITE, REG_ERROR_CLEAR, 1, one_word(32'hFFFFFFFF)));
      cleared = host.start(OP_REG_READ, REG_STATUS, 1);
      writes.push_back(host.start(OP_REG_WRITE, REG_RELEASE, 1, one_word(1)));
      writes.push_back(host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(0)));
      writes.push_back(host.start(OP_REG_WRITE, REG_START, 1, one_word(0)));
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end
      host.finish(cleared);
      expect_status(cleared, ST_OK);
      if (cleared.data.size() == 0 || (cleared.data[0] & (RUN_ERROR_BIT | SDRAM_ERROR_BIT)) != 32'd0)
        tb_error($sformatf("%s: STATUS 0x%08h after ERROR_CLEAR, RUN_ERROR and SDRAM_ERROR clear expected", what,
                           cleared.data.size() > 0 ? cleared.data[0] : 32'hFFFFFFFF));
      runs_requested++;
      run = runs_requested;
      wait_run_end(scan, run, run_error);
      tb_note($sformatf("%s: START taken %.1f us, SDRAM reset %.1f us and next run started %.1f us after the run end",
                        what, (writes[3].done_time - ended) / 1000.0,
                        sdram_resets > resets ? (last_sdram_reset - ended) / 1000.0 : -1.0,
                        started < 0.0 ? -1.0 : (started - ended) / 1000.0));
      expect_sdram_resets(resets, 1, what);
      if (ended < 0.0 || started < 0.0)
        tb_error($sformatf("%s: the run end or the next run start was not seen", what));
      else if (sdram_resets > resets) begin
        if (last_sdram_reset - ended < ENGINE_BOUND_NS)
          tb_error($sformatf("%s: SDRAM reset within the engine bound of the run end", what));
        if (writes[3].done_time > last_sdram_reset)
          tb_error($sformatf("%s: START answered after the SDRAM reset, so it never waited for the bound", what));
        if (started < last_sdram_reset)
          tb_error($sformatf("%s: the next run started before the window words of the ended run were failed", what));
      end
      check_run(scan, run_error);
      set_stream(1);
      check_volume(scan, 4096, "volume of the run started after the window error");
      set_stream(0);
      write_register(REG_RELEASE, 1, ST_OK);
      expect_fault_state(ENGINE_TIMEOUT_BIT, SDRAM_ERROR_BIT, {what, ", at the end"});
      end_recovery(what);
    endtask

    // a volume checksum that differs from the words read: one word flipped on its way out of SDRAM,
    // then one on its way in, each followed by the recovery steps for that outcome

    localparam int FLIPPED_WORD = 5000;

    task flip_read_word(input int index);
      int handed = 0;
      logic [31:0] flipped;
      real limit = $realtime + FORCE_WAIT_NS;
      while ($realtime < limit) begin
        sdram_edge();
        if (tb_top.dut.card.memory.dma_read.dma_rdata_valid && tb_top.dut.card.memory.dma_read.dma_rdata_ready) begin
          if (handed == index) break;
          handed++;
        end
      end
      if ($realtime >= limit) begin
        tb_error($sformatf("the dma read channel handed out %0d words, %0d awaited", handed, index + 1));
        return;
      end
      flipped = tb_top.dut.card.memory.dma_read.dma_rdata ^ 32'd1;
      force tb_top.dut.card.memory.dma_read.dma_rdata = flipped;
      sdram_edge();
      release tb_top.dut.card.memory.dma_read.dma_rdata;
      tb_note($sformatf("read word %0d flipped after the dma read channel", index));
    endtask

    task flip_writeback_word(input int index);
      int kept = 0;
      logic [32:0] flipped;
      real limit = $realtime + FORCE_WAIT_NS;
      while ($realtime < limit) begin
        sdram_edge();
        if (tb_top.dut.card.memory.writeback_port.keep && !tb_top.dut.card.memory.writeback_port.is_header) begin
          if (kept == index) break;
          kept++;
        end
      end
      if ($realtime >= limit) begin
        tb_error($sformatf("the write-back port kept %0d data words, %0d awaited", kept, index + 1));
        return;
      end
      flipped = tb_top.dut.card.memory.writeback_port.wb_word ^ 33'd1;
      force tb_top.dut.card.memory.writeback_port.wb_word = flipped;
      sdram_edge();
      release tb_top.dut.card.memory.writeback_port.wb_word;
      tb_note($sformatf("write-back data word %0d flipped at the sdram side", index));
    endtask

    // the volume read whole, with VOLUME_CRC against the CRC of the words read
    task read_checked_volume(input scan_case_t scan, output logic [31:0] words [$], output bit equal,
                             output logic [31:0] computed);
      logic [31:0] crc;
      int computed_words;
      read_volume(scan, 4096, words);
      computed = writeback_crc(scan, words, computed_words);
      read_register(REG_VOLUME_CRC, crc);
      equal = computed == crc;
      tb_note($sformatf("volume read: CRC 0x%08h, VOLUME_CRC 0x%08h", computed, crc));
    endtask

    task test_volume_checksum_mismatch();
      scan_case_t scan;
      int run, run_error;
      logic [31:0] first [$], second [$];
      logic [31:0] first_crc, second_crc, status;
      bit first_equal, second_equal;
      string what = "volume checksum mismatch";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);

      // corrupted on its way out: the second read is right and is used
      fork
        flip_read_word(FLIPPED_WORD);
      join_none
      read_checked_volume(scan, first, first_equal, first_crc);
      if (first_equal) tb_error($sformatf("%s: the read with a flipped word matches VOLUME_CRC", what));
      read_checked_volume(scan, second, second_equal, second_crc);
      if (!second_equal) tb_error($sformatf("%s: the second read differs from VOLUME_CRC again", what));
      void'(compare_volume(scan, second, "second read of the volume"));
      check_checksum(scan, second, 1, "second read of the volume");
      write_register(REG_RELEASE, 1, ST_OK);

      // corrupted on its way in: the same wrong value twice, so the same buffer runs again
      commit(0);
      start(0, run);
      flip_writeback_word(FLIPPED_WORD);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      read_checked_volume(scan, first, first_equal, first_crc);
      read_checked_volume(scan, second, second_equal, second_crc);
      if (first_equal || second_equal || first_crc != second_crc)
        tb_error($sformatf("%s: reads of a wrong volume give 0x%08h and 0x%08h, one wrong value twice expected", what,
                           first_crc, second_crc));
      read_status(status);
      if (sdram_error(status)) tb_error($sformatf("%s: STATUS 0x%08h has SDRAM_ERROR", what, status));
      write_register(REG_RELEASE, 1, ST_OK);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume of the run made again");
      write_register(REG_RELEASE, 1, ST_OK);
      end_recovery(what);
    endtask

    task run_fault_test(input string name, output bit known);
      known = 1;
      case (name)
        "lost_dma_completion": test_lost_dma_completion();
        "lost_payload_word": test_lost_payload_word();
        "link_timeout_twice": test_link_timeout_twice();
        "lost_read_word": test_lost_read_word();
        "window_read_lost_engine_reset": test_window_read_lost_engine_reset();
        "engine_reset_during_init": test_engine_reset_during_init();
        "engine_reset_during_sdram_reset": test_engine_reset_during_sdram_reset();
        "malformed_writeback_full": test_malformed_writeback_full();
        "run_start_after_error": test_run_start_after_error();
        "volume_checksum_mismatch": test_volume_checksum_mismatch();
        default: known = 0;
      endcase
    endtask
`else
    task run_fault_test(input string name, output bit known);
      known = 0;
    endtask
`endif
