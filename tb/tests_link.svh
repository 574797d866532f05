    // the link cases force and watch signals inside tb_top's card, which only the rtl benches built
    // with CARD_PROBES have
`ifdef CARD_PROBES
    // header check

    // a memory write with one bit of its header, address or header check flipped on the link, and
    // COMMIT 0 and START 0 pipelined behind it. Nothing may be written, marked or started.
    task header_check_failure(input logic [31:0] address, input word_array_t payload, input int flip_word,
                              input int flip_bit, input int volume, input string what,
                              output Transfer transfers [$]);
      Transfer write, commit_write, start_write;
      logic [31:0] moved = address;
      logic [31:0] old_words [$], moved_old_words [$];
      logic [31:0] status;
      int losses;
      if (flip_word == Host::REQUEST_ADDRESS) moved = address ^ (32'd1 << flip_bit);
      loss_count(losses);
      sdram_words(address, payload.size(), old_words);
      sdram_words(moved, payload.size(), moved_old_words);

      frame_errors_forced++;
      host.auto_resend = 0;
      host.flip_next_request(flip_word, flip_bit);
      write = host.start(OP_MEM_WRITE, address, payload.size(), payload);
      commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(0));
      start_write = host.start(OP_REG_WRITE, REG_START, 1, one_word(0));
      transfers = '{write, commit_write, start_write};
      host.await_frame_recovery();

      expect_frame_error(write, losses, what);
      foreach (transfers[i])
        if (transfers[i].done)
          tb_error($sformatf("%s: %s answered before the resend", what, transfers[i].describe()));
      expect_no_start({"after the ", what});
      read_status(status);
      if (incomplete(status, 0) || incomplete(status, 1) || volume_state(status) != volume)
        tb_error($sformatf("%s: STATUS 0x%08h, no mark and volume state %0d expected", what, status, volume));
      check_drop_range(0, 0, 0);
      check_drop_range(1, 0, 0);
      expect_unwritten(address, old_words, payload, what);
      if (moved != address) expect_unwritten(moved, moved_old_words, payload, {what, ", at the address received"});
    endtask

    // loss event with frame set: the write and every later transfer resent, then STATUS read for a
    // mark that the resend left
    task resend_after_header_check(input Transfer transfers [$], input word_array_t payload, input string what);
      logic [31:0] status;
      host.auto_resend = 1;
      host.resend_lost();
      foreach (transfers[i]) begin
        host.finish(transfers[i]);
        expect_status(transfers[i], ST_OK);
        if (transfers[i].sends != 2)
          tb_error($sformatf("%s: %s sent %0d times, twice expected", what, transfers[i].describe(),
                             transfers[i].sends));
      end
      runs_requested++;
      read_status(status);
      if (incomplete(status, 0) || incomplete(status, 1))
        tb_error($sformatf("%s: STATUS 0x%08h after the resend, no mark expected", what, status));
      expect_sdram(transfers[0].address, payload, {what, ", resent"});
    endtask

    task run_and_compare(input scan_case_t scan, input string what);
      int run_error;
      wait_run_end(scan, runs_requested, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, what);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // a record whose range moved by 0x8000 words lands on another record of the upload
    function int movable_record(input record_t records [$]);
      int last_offset = records[records.size() - 1].offset;
      for (int i = records.size() / 4; i < records.size(); i++)
        if (records[i].offset >= 32'h10000 && !records[i].offset[15] &&
            records[i].offset + 32'h8000 + records[i].words.size() <= last_offset)
          return i;
      tb_error("no record of the upload can be moved by 0x8000 words onto another view");
      return -1;
    endfunction

    // a record whose length keeps a bit set when its highest bit is flipped
    function int shortened_record(input record_t records [$], input int other);
      for (int i = records.size() / 2; i < records.size(); i++)
        if (i != other && $countones(records[i].words.size()) >= 2) return i;
      tb_error("no record of the upload has a length with two bits set");
      return -1;
    endfunction

    function int highest_bit(input int value);
      return $clog2(value + 1) - 1;
    endfunction

    task test_header_check_scan_buffer();
      scan_case_t scan;
      record_t records [$];
      Transfer transfers [$];
      int moved_record, short_record;
      logic [31:0] address;
      word_array_t payload;
      string what;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload_records(scan, 4096, 128, records);
      moved_record = movable_record(records);
      short_record = shortened_record(records, moved_record);
      if (moved_record < 0 || short_record < 0) return;

      // address bit 15, which moves a view write by 0x8000 words onto another view
      what = "scan write with a flipped address bit";
      upload_but(scan, records, moved_record);
      address = 32'(SCAN_BUFFER_0) + records[moved_record].offset;
      payload = record_payload(records[moved_record]);
      header_check_failure(address, payload, Host::REQUEST_ADDRESS, 15, VOLUME_FREE, what, transfers);
      resend_after_header_check(transfers, payload, what);
      run_and_compare(scan, {"volume after the ", what});

      // highest length bit, over a range that holds other words than the record's
      what = "scan write with a flipped length bit";
      address = 32'(SCAN_BUFFER_0) + records[short_record].offset;
      payload = record_payload(records[short_record]);
      write_memory(address, pattern(payload.size(), 32'h4C0C0000), ST_OK);
      header_check_failure(address, payload, Host::REQUEST_HEADER, highest_bit(payload.size()), VOLUME_FREE, what,
                           transfers);
      resend_after_header_check(transfers, payload, what);
      run_and_compare(scan, {"volume after the ", what});
      end_recovery("header check in a scan buffer");
    endtask

    // the header check comes before the ownership check, so a write into the engine's volume whose
    // header check word fails is a loss and not status 1; its resend then answers status 1
    task header_check_before_owner(input string what);
      Transfer write;
      logic [31:0] status;
      int losses;
      for (int attempt = 0; attempt < 20; attempt++) begin
        read_status(status);
        if (volume_state(status) == VOLUME_ENGINE) break;
      end
      if (volume_state(status) != VOLUME_ENGINE)
        tb_error($sformatf("%s: STATUS 0x%08h, the engine does not own the volume", what, status));
      loss_count(losses);
      frame_errors_forced++;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_HEADER_CHECK, 0);
      write = host.start(OP_MEM_WRITE, 32'(VOLUME_BASE) + 32'h100, 64, pattern(64, 32'h4C110000));
      host.await_frame_recovery();
      expect_frame_error(write, losses, what);
      host.auto_resend = 1;
      host.resend_lost();
      host.finish(write);
      expect_status(write, ST_REFUSED);
    endtask

    task test_header_check_free_volume();
      scan_case_t scan;
      Transfer transfers [$];
      word_array_t payload;
      logic [31:0] address;
      string what;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload(scan, SCAN_BUFFER_0, 4096, 128);

      what = "write into the free volume with a flipped address bit";
      address = 32'(VOLUME_BASE) + 32'h1000;
      payload = pattern(1024, 32'h4C0D0000);
      header_check_failure(address, payload, Host::REQUEST_ADDRESS, 15, VOLUME_FREE, what, transfers);
      resend_after_header_check(transfers, payload, what);
      header_check_before_owner("write into the engine's volume with a flipped header check word");
      run_and_compare(scan, {"volume after the ", what});

      // the volume of the run above is in the range, and the payload differs from it
      what = "write into the free volume with a flipped length bit";
      address = 32'(VOLUME_BASE) + 32'h3000;
      payload = pattern(1536, 32'h4C0E0000);
      header_check_failure(address, payload, Host::REQUEST_HEADER, highest_bit(payload.size()), VOLUME_FREE, what,
                           transfers);
      resend_after_header_check(transfers, payload, what);
      run_and_compare(scan, {"volume after the ", what});
      end_recovery("header check in the free volume");
    endtask

    // the volume held by the host after a run, so START behind the write waits for RELEASE
    task test_header_check_held_volume();
      scan_case_t scan;
      Transfer transfers [$];
      word_array_t payload;
      logic [31:0] address, status;
      int run, run_error;
      string what;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);

      for (int part = 0; part < 2; part++) begin
        if (part == 0) begin
          what = "write into the held volume with a flipped address bit";
          address = 32'(VOLUME_BASE) + 32'h2000;
          payload = pattern(1024, 32'h4C0F0000);
          header_check_failure(address, payload, Host::REQUEST_ADDRESS, 15, VOLUME_HOST, what, transfers);
        end else begin
          what = "write into the held volume with a flipped length bit";
          address = 32'(VOLUME_BASE) + 32'h5000;
          payload = pattern(1536, 32'h4C100000);
          header_check_failure(address, payload, Host::REQUEST_HEADER, highest_bit(payload.size()), VOLUME_HOST,
                               what, transfers);
        end

        // the volume the host holds is still the run's
        check_volume(scan, 4096, {"held volume after the ", what});
        resend_after_header_check(transfers, payload, what);
        read_status(status);
        if (!start_pending(status) || volume_state(status) != VOLUME_HOST)
          tb_error($sformatf("%s: STATUS 0x%08h after the resend, a start pending on the held volume expected", what,
                             status));
        write_register(REG_RELEASE, 1, ST_OK);
        wait_run_end(scan, runs_requested, run_error);
        check_run(scan, run_error);
        check_volume(scan, 4096, {"volume after the ", what});
      end
      write_register(REG_RELEASE, 1, ST_OK);
      end_recovery("header check in the held volume");
    endtask

    // second link bound

    // the transfer ended by the bound must leave the run that goes on beside it alone
    task expect_run_active(input string what);
      logic [31:0] status;
      read_status(status);
      if (!run_active(status))
        tb_error($sformatf("%s: STATUS 0x%08h, the run ended before the transfer, so the case cannot show it kept",
                           what, status));
    endtask

    // status 7: SDRAM_READY awaited, the transfer resent, then ERROR_CLEAR of LINK_TIMEOUT and
    // SDRAM_ERROR
    task clear_link_timeout(input string what);
      logic [31:0] status;
      write_register(REG_ERROR_CLEAR, LINK_TIMEOUT_BIT | SDRAM_ERROR_BIT, ST_OK);
      read_status(status);
      if ((status & STICKY_BITS) != 32'd0)
        tb_error($sformatf("%s: STATUS 0x%08h after ERROR_CLEAR, no sticky bit expected", what, status));
    endtask

    // the read crossing hands the parser no word after the first LOST_WORD, while the dma read
    // channel fills it and completes, so the parser takes the completion with words still owed
    task test_link_bound_completion_taken();
      scan_case_t scan;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h7000;
      word_array_t words = pattern(400, 32'hC0DE0005);
      Transfer read;
      real limit, held, taken = -1.0;
      int run, resets, passed = 0;
      string what = "link bound after the read's completion was taken";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      link_timeouts_forced = 1;
      watch_sdram_resets();
      write_memory(address, words, ST_OK);
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      resets = sdram_resets;

      host.link_timeouts_allowed = 1;
      read = host.start(OP_MEM_READ, address, words.size());
      fork
        begin
          @(negedge tb_top.dut.card.clk_bridge);
          while (!(tb_top.dut.card.link_done_valid && tb_top.dut.card.link_done_ready))
            @(negedge tb_top.dut.card.clk_bridge);
          taken = $realtime;
        end
      join_none
      limit = $realtime + FORCE_WAIT_NS;
      while (passed < LOST_WORD && $realtime < limit) begin
        @(negedge tb_top.dut.card.clk_bridge);
        if (tb_top.dut.card.link_rdata_valid && tb_top.dut.card.link_rdata_ready) passed++;
      end
      if ($realtime >= limit) begin
        tb_error($sformatf("%s: the parser took %0d read words, %0d awaited", what, passed, LOST_WORD));
        return;
      end
      @(posedge tb_top.dut.card.clk_bridge);
      #1;
      force tb_top.dut.card.link_rdata_valid = 1'b0;
      held = $realtime;
      tb_note($sformatf("read crossing valid held low after %0d words", passed));

      host.finish(read);
      release tb_top.dut.card.link_rdata_valid;
      host.link_timeouts_allowed = 0;
      note_transfer(read, held, what);
      tb_note($sformatf("%s: completion taken %.1f us after the hold, %0d data words, good count %0d", what,
                        (taken - held) / 1000.0, read.data.size(), read.good_count));
      if (taken < held || taken - held > LINK_BOUND_NS)
        tb_error($sformatf("%s: the parser did not take the read's completion during the hold, before the bound",
                           what));
      expect_run_active(what);

      // the words taken by the parser went out, the rest as zeros, and the good count says so
      if (read.status != ST_OK || read.outcome() != ST_LINK_TIMEOUT)
        tb_error($sformatf("%s: header status %0d and trailer status %0d, 0 and 7 expected", what, read.status,
                           read.read_status));
      if (read.data.size() != words.size() || read.good_count != passed)
        tb_error($sformatf("%s: %0d data words with good count %0d, %0d and %0d expected", what, read.data.size(),
                           read.good_count, words.size(), passed));
      for (int i = 0; i < passed && i < read.data.size(); i++)
        if (read.data[i] !== words[i]) begin
          tb_error($sformatf("%s: word %0d reads 0x%08h, 0x%08h written", what, i, read.data[i], words[i]));
          break;
        end
      if (read.done_time - held < LINK_BOUND_NS)
        tb_error($sformatf("%s: the read ended within one link bound of the hold", what));
      expect_sdram_resets(resets, 0, what);
      expect_fault_state(LINK_TIMEOUT_BIT, 0, what);

      wait_ready();
      expect_memory(address, words, {what, ", read again"});
      clear_link_timeout(what);
      run_and_compare(scan, {"volume of the run beside the ", what});
      expect_sdram_resets(resets, 0, {what, ", at the end"});
      end_recovery(what);
    endtask

    // the command crossing refuses the dma command for as long as the hold lasts. The parser must
    // see no command taken and the sdram side no command, or the case is not the one intended.
    int commands_taken = 0;
    int commands_crossed = 0;
    bit command_watch = 0;

    task hold_command_crossing(input bit hold);
      if (hold) begin
        commands_taken = 0;
        commands_crossed = 0;
        command_watch = 1;
        force tb_top.dut.card.crossings.dma_command_fifo.wr_ready = 1'b0;
        force tb_top.dut.card.crossings.dma_command_fifo.wr_valid = 1'b0;
        fork
          while (command_watch) begin
            @(negedge tb_top.dut.card.clk_bridge);
            if (tb_top.dut.card.link_cmd_valid && tb_top.dut.card.link_cmd_ready) commands_taken++;
          end
          while (command_watch) begin
            sdram_edge();
            if (tb_top.dut.card.crossings.mem_cmd_valid) commands_crossed++;
          end
        join_none
      end else begin
        release tb_top.dut.card.crossings.dma_command_fifo.wr_ready;
        release tb_top.dut.card.crossings.dma_command_fifo.wr_valid;
        command_watch = 0;
      end
    endtask

    task command_not_taken(input logic [3:0] op, input logic [31:0] address, input word_array_t words,
                           input string what, output Transfer transfer, output real held);
      host.link_timeouts_allowed = 1;
      hold_command_crossing(1);
      held = $realtime;
      if (op == OP_MEM_WRITE) transfer = host.start(op, address, words.size(), words);
      else transfer = host.start(op, address, words.size());
      host.finish(transfer);
      hold_command_crossing(0);
      host.link_timeouts_allowed = 0;
      note_transfer(transfer, held, what);
      if (commands_taken != 0 || commands_crossed != 0)
        tb_error($sformatf("%s: %0d commands taken from the parser and %0d sdram cycles with a command at the sdram side of the held crossing",
                           what, commands_taken, commands_crossed));
      if (transfer.done_time - held < LINK_BOUND_NS)
        tb_error($sformatf("%s: the transfer ended within one link bound", what));
    endtask

    task test_link_bound_command_not_taken();
      scan_case_t scan;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h6000;
      word_array_t words = pattern(300, 32'hC0DE0006);
      logic [31:0] old_words [$];
      Transfer write, read;
      real held;
      int run, resets;
      string what;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      watch_sdram_resets();
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      resets = sdram_resets;

      // a write: payload and CRC word dropped, status 7, nothing written and no mark
      what = "link bound on a write whose command never crossed";
      commit(0);
      start(0, run);
      sdram_words(address, words.size(), old_words);
      link_timeouts_forced = 1;
      command_not_taken(OP_MEM_WRITE, address, words, what, write, held);
      expect_run_active(what);
      expect_status(write, ST_LINK_TIMEOUT);
      expect_sdram_resets(resets, 0, what);
      expect_fault_state(LINK_TIMEOUT_BIT, 0, what);
      expect_buffer(1, HOST, 0, what);
      check_drop_range(1, 0, 0);
      expect_unwritten(address, old_words, words, what);

      wait_ready();
      write_memory(address, words, ST_OK);
      expect_sdram(address, words, {what, ", resent"});
      clear_link_timeout(what);
      run_and_compare(scan, {"volume of the run beside the ", what});

      // a read, in a second run: header status 7 and no data
      what = "link bound on a read whose command never crossed";
      commit(0);
      start(0, run);
      link_timeouts_forced = 2;
      command_not_taken(OP_MEM_READ, address, words, what, read, held);
      expect_run_active(what);
      if (read.status != ST_LINK_TIMEOUT || read.data.size() != 0)
        tb_error($sformatf("%s: header status %0d with %0d data words, 7 and none expected", what, read.status,
                           read.data.size()));
      expect_sdram_resets(resets, 0, what);
      expect_fault_state(LINK_TIMEOUT_BIT, 0, what);

      wait_ready();
      expect_memory(address, words, {what, ", read again"});
      clear_link_timeout(what);
      run_and_compare(scan, {"volume of the run beside the ", what});
      expect_sdram_resets(resets, 0, "command never crossed, at the end");
      end_recovery("command never crossed");
    endtask

    // bad frame

    // the card's answer to a bad frame and its sync frame taken, and the host's sync frame queued;
    // nothing sent since the flipped header may have taken effect
    task await_bad_frame(input int frames, input int losses, input int events, input string what);
      logic [31:0] status, frame_errors;
      int waited = 0;
      int losses_after;
      while (host.bad_frames == frames || host.bad_frame_sync_due) begin
        host.tick(100);
        if (++waited == 10000) begin
          tb_error($sformatf("%s: no status 5 and sync frame within 10 ms", what));
          return;
        end
      end
      if (host.loss_events != events) tb_error($sformatf("%s: a loss event followed the bad frame", what));
      read_status(status);
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      loss_count(losses_after);
      if (frame_error(status) || link_loss(status) || frame_errors != 0 || losses_after != losses)
        tb_error($sformatf("%s: STATUS 0x%08h, FRAME_ERROR_COUNT %0d, LOSS_COUNT %0d from %0d; a bad frame is no loss",
                           what, status, frame_errors, losses, losses_after));
      if (incomplete(status, 0) || incomplete(status, 1))
        tb_error($sformatf("%s: STATUS 0x%08h, no mark expected", what, status));
      expect_no_start({"after the ", what});
    endtask

    task resend_after_bad_frame(input Transfer transfers [$], input string what);
      if (host.lost.size() != transfers.size())
        tb_error($sformatf("%s: %0d transfers to resend, %0d expected", what, host.lost.size(), transfers.size()));
      host.auto_resend = 1;
      host.resend_lost();
      foreach (transfers[i]) begin
        host.finish(transfers[i]);
        expect_status(transfers[i], ST_OK);
        if (transfers[i].sends != 2)
          tb_error($sformatf("%s: %s sent %0d times, twice expected", what, transfers[i].describe(),
                             transfers[i].sends));
      end
    endtask

    // op 3 of a view write read as the unknown op 0xB, then COMMIT with its length read as 3; the
    // card answers each with status 5 and its sync frame, and drops everything behind
    task test_bad_frame_header_bit_error();
      scan_case_t scan;
      record_t records [$];
      Transfer write, id_read, commit_write, start_write;
      logic [31:0] old_words [$];
      logic [31:0] address;
      word_array_t payload;
      int chosen, losses, frames, events;
      string what;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload_records(scan, 4096, 128, records);
      chosen = records.size() / 2;
      upload_but(scan, records, chosen);
      loss_count(losses);
      events = host.loss_events;

      what = "view write with its op read as 0xB";
      address = 32'(SCAN_BUFFER_0) + records[chosen].offset;
      payload = record_payload(records[chosen]);
      sdram_words(address, payload.size(), old_words);
      frames = host.bad_frames;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_HEADER, 31);
      write = host.start(OP_MEM_WRITE, address, payload.size(), payload);
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      await_bad_frame(frames, losses, events, what);
      expect_unwritten(address, old_words, payload, what);
      resend_after_bad_frame('{write, id_read}, what);
      if (id_read.data.size() != 1 || id_read.data[0] != CARD_ID)
        tb_error($sformatf("%s: the resent ID read returned %0d words", what, id_read.data.size()));
      expect_sdram(address, payload, {what, ", resent"});

      what = "COMMIT with its length read as 3";
      frames = host.bad_frames;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_HEADER, 1);
      commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(0));
      start_write = host.start(OP_REG_WRITE, REG_START, 1, one_word(0));
      await_bad_frame(frames, losses, events, what);
      resend_after_bad_frame('{commit_write, start_write}, what);
      runs_requested++;
      if (host.bad_frames != frames + 1)
        tb_error($sformatf("%s: %0d status 5 answers, one expected", what, host.bad_frames - frames));
      run_and_compare(scan, "volume after two bad frames");
      end_recovery("bad frames");
    endtask

    // engine bound

    // the engine bound fires at two engine resets in a row, each with a window word lost, and the
    // repeated firing is answered with ENGINE_RESET, then SDRAM_RESET
    task test_engine_bound_twice();
      scan_case_t scan;
      int run, resets;
      logic [31:0] status, count;
      string what;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      watch_sdram_resets();
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      resets = sdram_resets;

      for (int firing = 1; firing <= 2; firing++) begin
        what = $sformatf("engine bound, firing %0d", firing);
        commit(0);
        return_watch = 1;
        start(0, run);
        wait_fetch_phase();
        drop_window_word();
        return_watch = 0;
        tb_note("window read word dropped at the sdram side");
        engine_timeouts_forced = firing;
        write_register(REG_ENGINE_RESET, 1, ST_OK);
        for (int attempt = 0; attempt < 100; attempt++) begin
          read_register(REG_ENGINE_TIMEOUT_COUNT, count);
          if (int'(count) == firing) break;
          #2000;
        end
        if (int'(count) != firing)
          tb_error($sformatf("%s: ENGINE_TIMEOUT_COUNT %0d, %0d expected", what, count, firing));

        // ENGINE_TIMEOUT: SDRAM_READY awaited; no transfer had status 4 and no run ended with code 3
        wait_ready();
        expect_sdram_resets(resets, firing, what);
        expect_fault_state(ENGINE_TIMEOUT_BIT, SDRAM_ERROR_BIT, what);
        read_status(status);
        if (buffer_state(status, 0) != HOST || volume_state(status) != VOLUME_HOST || start_pending(status))
          tb_error($sformatf("%s: STATUS 0x%08h, buffer 0 and the volume with the host expected", what, status));
        write_register(REG_RELEASE, 1, ST_OK);
        if (firing == 1) write_register(REG_ERROR_CLEAR, ENGINE_TIMEOUT_BIT | SDRAM_ERROR_BIT, ST_OK);
      end

      what = "engine bound fired twice";
      write_register(REG_ENGINE_RESET, 1, ST_OK);
      write_register(REG_SDRAM_RESET, 1, ST_OK);
      wait_ready();
      expect_sdram_resets(resets, 3, what);
      write_register(REG_ERROR_CLEAR, ENGINE_TIMEOUT_BIT | SDRAM_ERROR_BIT, ST_OK);
      read_status(status);
      if ((status & STICKY_BITS) != 32'd0)
        tb_error($sformatf("%s: STATUS 0x%08h after the recovery, no sticky bit expected", what, status));

      commit(0);
      start(0, run);
      run_and_compare(scan, {"volume after the ", what});
      expect_sdram_resets(resets, 3, {what, ", at the end"});
      end_recovery(what);
    endtask

    // loss events corrupted on the way to the host

    // the event of a failed request taken only after one bridge reset, the same event twice
    task expect_event_repeated(input int first_word, input int mismatches, input int resets, input int events,
                               input string what);
      int sent = (host.card_event_words.size() - first_word) / 4;
      if (host.event_flip_words.size() != 0)
        tb_error($sformatf("%s: the event flip never reached the chip", what));
      if (host.response_mismatches - mismatches != 1 || host.reset_recoveries - resets != 1 ||
          host.loss_events - events != 1)
        tb_error($sformatf("%s: %0d mismatches, %0d bridge resets and %0d events taken, one of each expected", what,
                           host.response_mismatches - mismatches, host.reset_recoveries - resets,
                           host.loss_events - events));
      if (sent != 2) tb_error($sformatf("%s: the card sent %0d loss events, 2 expected", what, sent));
      for (int i = first_word + 4; i < first_word + 8 && i < host.card_event_words.size(); i++)
        if (host.card_event_words[i] != host.card_event_words[i - 4])
          tb_error($sformatf("%s: word %0d of the repeated event is 0x%08h, the first had 0x%08h", what,
                             i - first_word - 4, host.card_event_words[i], host.card_event_words[i - 4]));
    endtask

    task await_event_taken(input int events, input string what);
      int waited = 0;
      while (host.loss_events == events || host.expect_sync) begin
        host.tick(100);
        if (++waited == 20000) begin
          tb_error($sformatf("%s: no loss event passed its check within 20 ms", what));
          return;
        end
      end
    endtask

    // one frame error and one bridge reset
    task expect_frame_error_and_reset(input Transfer named, input int losses, input string what);
      logic [31:0] status, frame_errors;
      int losses_after;
      expect_event(1, 1, 0, named, what);
      if (!host.loss_not_executed[29])
        tb_error($sformatf("%s: loss event 0x%08h 0x%08h without FRAME", what, host.loss_not_executed,
                           host.loss_not_delivered));
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      loss_count(losses_after);
      read_status(status);
      if (frame_errors != 1 || losses_after != losses + 1 || !frame_error(status) || !link_loss(status))
        tb_error($sformatf("%s: FRAME_ERROR_COUNT %0d, LOSS_COUNT from %0d to %0d, STATUS 0x%08h; one frame error and one loss expected",
                           what, frame_errors, losses, losses_after, status));
      expect_no_start({"after the ", what});
    endtask

    // a view write whose header check word is flipped, with E0 of its loss event flipped into op 0xF
    task test_frame_error_event_e0();
      scan_case_t scan;
      record_t records [$];
      Transfer write, commit_write, start_write;
      logic [31:0] old_words [$];
      logic [31:0] address;
      word_array_t payload;
      int chosen, losses, first_word, mismatches, resets, events;
      string what = "header check failure whose loss event had E0 flipped";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload_records(scan, 4096, 128, records);
      chosen = records.size() / 2;
      upload_but(scan, records, chosen);
      address = 32'(SCAN_BUFFER_0) + records[chosen].offset;
      payload = record_payload(records[chosen]);
      sdram_words(address, payload.size(), old_words);
      loss_count(losses);
      first_word = host.card_event_words.size();
      mismatches = host.response_mismatches;
      resets = host.reset_recoveries;
      events = host.loss_events;

      frame_errors_forced = 1;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_HEADER_CHECK, 5);
      host.flip_event(0, 28);
      pipelined_scan_end(address, payload, write, commit_write, start_write);
      await_event_taken(events, what);
      expect_event_repeated(first_word, mismatches, resets, events, what);
      expect_frame_error_and_reset(write, losses, what);
      expect_buffer(0, HOST, 0, {"after the ", what});
      check_drop_range(0, 0, 0);
      expect_unwritten(address, old_words, payload, what);
      resend_and_run(scan, '{write, commit_write, start_write});
    endtask

    // a view write whose payload fails the request CRC, with E2 of its loss event flipped; the
    // payload is written and marked as released
    task test_frame_error_event_e2();
      scan_case_t scan;
      record_t records [$];
      Transfer write, commit_write, start_write;
      logic [31:0] address;
      word_array_t payload;
      int chosen, losses, first_word, mismatches, resets, events;
      string what = "payload CRC failure whose loss event had E2 flipped";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload_records(scan, 4096, 128, records);
      chosen = records.size() / 2;
      upload_but(scan, records, chosen);
      address = 32'(SCAN_BUFFER_0) + records[chosen].offset;
      payload = record_payload(records[chosen]);
      loss_count(losses);
      first_word = host.card_event_words.size();
      mismatches = host.response_mismatches;
      resets = host.reset_recoveries;
      events = host.loss_events;

      frame_errors_forced = 1;
      host.auto_resend = 0;
      host.flip_next_request(Host::WRITE_PREFIX + payload.size() / 2, 9);
      host.flip_event(2, 30);
      pipelined_scan_end(address, payload, write, commit_write, start_write);
      await_event_taken(events, what);
      expect_event_repeated(first_word, mismatches, resets, events, what);
      expect_frame_error_and_reset(write, losses, what);
      expect_buffer(0, HOST, 1, {"after the ", what});
      check_drop_range(0, address, address + 32'(payload.size()));
      resend_and_run(scan, '{write, commit_write, start_write});
    endtask

    // sync frame seq

    logic [31:0] card_words [$];
    longint card_words_seen;
    bit card_word_watch = 0;

    // every word that the chip takes from the card from now on, at most one a bridge cycle
    task watch_card_words();
      card_words = {};
      card_words_seen = host.words_from_card;
      card_word_watch = 1;
      fork
        while (card_word_watch) begin
          @(negedge tb_top.bd_clk);
          if (host.words_from_card > card_words_seen + 1)
            tb_error($sformatf("the chip took %0d words from the card in one bridge cycle",
                               host.words_from_card - card_words_seen));
          if (host.words_from_card != card_words_seen) card_words.push_back(host.chip_recent[3]);
          card_words_seen = host.words_from_card;
        end
      join_none
    endtask

    // The host's sync frame that answers the card's sync frame after a bad frame waits in the chip
    // (RXF# high) through a bridge reset, and reaches the card in its hunt after the reset. It
    // carries seq 1 while the card's last frame carries seq 2, so the card must ignore it.
    task test_link_seq_after_bad_frame_reset();
      Transfer bad, id_read;
      logic [31:0] value;
      logic [31:0] id_header = {OP_REG_READ, 4'h0, 8'h30, 16'd1};
      longint taken;
      int frames, losses, losses_after, waited;
      string what = "host sync frame held across a bridge reset";

      // power-up, seq 0
      if (host.card_seq != 16'd0)
        tb_error($sformatf("%s: the card's sync frame at power-up carries seq %0d, 0 expected", what, host.card_seq));
      read_register(REG_ID, value);
      if (value != CARD_ID) tb_error($sformatf("%s: ID reads 0x%08h", what, value));
      loss_count(losses);

      // bad frame, then the card's sync frame with seq 1
      frames = host.bad_frames;
      taken = host.words_to_card;
      host.auto_resend = 0;
      host.frame_error_expected = 1;
      bad = host.start(4'h0, REG_ID, 1);
      for (waited = 0; host.outgoing.size() != 0 && waited < 1000; waited++) host.tick();
      host.feed_hold = 1;
      waited = 0;
      while (host.bad_frames == frames || host.bad_frame_sync_due) begin
        host.tick(100);
        if (++waited == 1000) begin
          tb_error($sformatf("%s: no status 5 and sync frame within 1 ms of %s", what, bad.describe()));
          return;
        end
      end
      if (host.card_seq != 16'd1)
        tb_error($sformatf("%s: the card's sync frame after the bad frame carries seq %0d, 1 expected", what,
                           host.card_seq));

      // the host's sync frame, seq 1, held in the chip once the card has taken the whole bad frame
      host.wait_words_to_card(taken + 3);
      host.rx_stall = 1000000;
      host.feed_hold = 0;
      waited = 0;
      while (host.chip_rx_words != 4 || host.outgoing.size() != 0) begin
        host.tick();
        if (++waited == 10000) begin
          tb_error($sformatf("%s: %0d words in the chip and %0d in the driver, the host's sync frame expected in the chip",
                             what, host.chip_rx_words, host.outgoing.size()));
          return;
        end
      end
      if (host.words_to_card != taken + 3)
        tb_error($sformatf("%s: the card took %0d words, the 3 of the bad frame expected", what,
                           host.words_to_card - taken));

      // bridge reset with the frame still in the chip
      host.keep_chip_words = 1;
      watch_card_words();
      host.pulse_reset(2000.0);
      host.keep_chip_words = 0;
      host.await_loss_event();
      if (card_words.size() < 4 || card_words[0] != {SYNC0_HIGH, 16'd2} || card_words[3] != card_words[0])
        tb_error($sformatf("%s: the card's sync frame after the reset starts 0x%08h, 0x%08h (seq 2) expected", what,
                           card_words.size() > 0 ? card_words[0] : 32'h0, {SYNC0_HIGH, 16'd2}));
      tb_note($sformatf("%s: loss event 0x%08h 0x%08h", what, host.loss_not_executed, host.loss_not_delivered));

      // the held frame goes on in the card's hunt, then the host's sync frame with the card's seq and
      // ID with tag 0x30
      host.rx_stall = 0;
      host.resync();
      host.next_tag = 8'h30;
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      waited = 0;
      while (!id_read.done && waited < 1000) begin
        host.tick(100);
        waited++;
      end
      host.tick(1000);
      card_word_watch = 0;

      // after the event nothing but the response to the ID read
      if (card_words.size() > 8 && card_words[8] != id_header)
        tb_error($sformatf("%s: response header 0x%08h after the loss event (status %0d, tag 0x%02h), 0x%08h for the ID read with tag 0x30 expected%s",
                           what, card_words[8], card_words[8][27:24], card_words[8][23:16], id_header,
                           card_words[8][23:16] != 8'h30 ? "; the host sent no other tag since the reset" : ""));
      else if (card_words.size() != 11)
        tb_error($sformatf("%s: the card sent %0d words after its loss event, the 3 of the ID read's response expected",
                           what, card_words.size() - 8));
      if (!id_read.done) begin
        tb_error($sformatf("%s: %s not answered within 1 ms", what, id_read.describe()));
        return;
      end
      expect_status(id_read, ST_OK);
      if (id_read.tag != 8'h30 || id_read.data.size() != 1 || id_read.data[0] != CARD_ID)
        tb_error($sformatf("%s: %s answered with %0d words, ID 0x%08h expected", what, id_read.describe(),
                           id_read.data.size(), CARD_ID));
      if (host.words_to_card != taken + 14)
        tb_error($sformatf("%s: the card took %0d words since the bad frame, 14 expected", what,
                           host.words_to_card - taken));

      loss_count(losses_after);
      if (losses_after != losses + 1)
        tb_error($sformatf("%s: LOSS_COUNT rose from %0d to %0d, one bridge reset expected", what, losses,
                           losses_after));
      host.auto_resend = 1;
      end_recovery(what);
    endtask

    // bridge reset before the sync frame of a bad frame

    logic [31:0] edge_words [$];
    real edge_times [$];
    real reset_fell = 0.0;
    real reset_rose = 0.0;
    bit edge_watch = 0;

    // every word that the chip takes from the card with the bd_clk edge that took it, and the edges
    // of bd_rst_n at the card
    task watch_bridge_edges();
      longint seen = host.words_from_card;
      edge_words = {};
      edge_times = {};
      edge_watch = 1;
      fork
        while (edge_watch) begin
          real taken;
          @(posedge tb_top.bd_clk);
          taken = $realtime;
          @(negedge tb_top.bd_clk);
          if (host.words_from_card != seen) begin
            edge_words.push_back(host.chip_recent[3]);
            edge_times.push_back(taken);
          end
          seen = host.words_from_card;
        end
        while (edge_watch) begin
          @(tb_top.bd_rst_n);
          if (tb_top.bd_rst_n) reset_rose = $realtime;
          else reset_fell = $realtime;
        end
      join_none
    endtask

    function real distance(input real first, input real second);
      return first > second ? first - second : second - first;
    endfunction

    function int sync_after(input int index);
      for (int i = index + 1; i < edge_words.size(); i++)
        if (edge_words[i][31:16] == SYNC0_HIGH) return i;
      return -1;
    endfunction

    // a register write whose op reads 0 on the link (header with length 1, address, data, CRC word);
    // crc_index points at the CRC word of the card's status 5 in edge_words
    task send_bad_frame(output Transfer bad, output int crc_index, input string what);
      int first = edge_words.size();
      crc_index = -1;
      host.flip_next_request(Host::REQUEST_HEADER, 28);
      bad = host.start(OP_REG_WRITE, REG_ID, 1, one_word(32'h0));
      for (int waited = 0; crc_index < 0 && waited < 10000; waited++) begin
        @(negedge tb_top.bd_clk);
        for (int i = first; i + 1 < edge_words.size(); i++)
          if (edge_words[i][31:16] == {4'h0, ST_BAD_FRAME, bad.tag}) begin
            crc_index = i + 1;
            break;
          end
      end
      if (crc_index < 0) tb_error($sformatf("%s: no status 5 to %s within 100 us", what, bad.describe()));
    endtask

    // one bad frame, then a pulse on bd_rst_n whose end is placed end_offset from the edge at which
    // the chip takes S0 of the card's sync frame, as timed without a pulse. the card may withhold
    // that S0, and the end is then measured from the edge where it was due
    task pulse_after_bad_frame(input real width, input real end_offset, input real sync_delay, input string what,
                               output real achieved, output bit withheld, output string failure);
      Transfer bad;
      int crc_index, sync_index, frames, events, losses, losses_after;
      real due, start_at;
      failure = "";
      achieved = end_offset;
      withheld = 0;
      loss_count(losses);
      frames = host.bad_frames;
      events = host.loss_events;
      send_bad_frame(bad, crc_index, what);
      if (crc_index < 0) begin
        failure = "no status 5";
        return;
      end
      due = edge_times[crc_index] + sync_delay;
      start_at = due + end_offset - width;
      if (start_at <= $realtime) begin
        tb_error($sformatf("%s: a pulse of %.1f ns ending %.1f ns from S0 starts before the status 5 was seen", what,
                           width, end_offset));
        failure = "placed too late";
        return;
      end
      // the chip keeps its FIFOs and TXE# low through the pulse. a flush would raise TXE# for a
      // moment and hold S0 back, which moves the edge that the pulse is placed against
      #(start_at - $realtime);
      host.keep_chip_words = 1;
      host.pulse_reset_short(width);
      host.keep_chip_words = 0;
      for (int waited = 0; host.loss_events == events && waited < 5000; waited++) host.tick();

      // the pulse as the card saw it, against the S0 edge seen or due
      if (distance(reset_fell, start_at) > 0.001 || distance(reset_rose, start_at + width) > 0.001)
        tb_error($sformatf("%s: bd_rst_n low at the card from %.3f to %.3f ns, %.3f to %.3f ns intended", what,
                           reset_fell, reset_rose, start_at, start_at + width));
      sync_index = sync_after(crc_index);
      if (sync_index >= 0 && edge_times[sync_index] < due - 0.001)
        tb_error($sformatf("%s: S0 taken %.2f ns after the CRC word of the status 5, %.2f ns without a pulse", what,
                           edge_times[sync_index] - edge_times[crc_index], sync_delay));
      withheld = sync_index < 0 || edge_times[sync_index] > due + 0.001;
      achieved = reset_rose - (withheld ? due : edge_times[sync_index]);
      if (distance(achieved, end_offset) > 0.01)
        tb_error($sformatf("%s: a pulse of %.1f ns ended %.3f ns from S0, %.1f ns intended", what, width, achieved,
                           end_offset));
      if (host.bad_frames != frames + 1)
        failure = $sformatf("%0d status 5 answers", host.bad_frames - frames);

      // the host's sync frame with the card's seq, also after a dropped pulse
      if (host.loss_events != events) begin
        if (!host.loss_not_executed[31] || host.loss_not_executed[7:0] != bad.tag)
          failure = $sformatf("loss event 0x%08h 0x%08h, tag 0x%02h named expected", host.loss_not_executed,
                              host.loss_not_delivered, bad.tag);
        host.resync();
      end else if (host.card_seq_valid) begin
        failure = $sformatf("sync frame seq %0d without the loss event", host.card_seq);
        host.event_expected = 0;
        host.resync();
      end else begin
        failure = "no sync frame";
        host.pulse_reset(2000.0);
        host.recover(0);
        losses++;
      end
      host.lost = {};
      loss_count(losses_after);
      if (losses_after != losses + 1)
        failure = {failure, failure == "" ? string'("") : string'(", "),
                   $sformatf("LOSS_COUNT %0d to %0d", losses, losses_after)};
      tb_note($sformatf("%s: %.1f ns pulse ending %.2f ns from S0%s: %s", what, width, achieved,
                        withheld ? string'(" (S0 withheld)") : string'(""), failure == "" ? string'("loss") : failure));
    endtask

    // a pulse between the card's status 5 and the end of its sync frame is a loss, because a bad
    // frame is no reset or loss of its own. short pulses end every 3.5 ns, long ones every 7 ns
    task test_bridge_reset_before_bad_frame_sync();
      Transfer bad;
      real widths [4] = '{3.0, 6.0, 15.0, 35.0};
      real steps [4] = '{3.5, 3.5, 7.0, 7.0};
      real lowest [4], highest [4];
      real sync_delay = 0.0;
      real achieved;
      bit withheld;
      int crc_index, sync_index, frames, events, losses;
      int trials = 0;
      int drops = 0;
      int withheld_count = 0;
      string failure;
      string dropped = "";
      string what = "bridge reset before the sync frame of a bad frame";
      host.pacing = '{default: 0};
      host.auto_resend = 0;
      watch_bridge_edges();

      // S0 edge after the CRC word of the status 5, timed twice without a pulse
      loss_count(losses);
      for (int run = 0; run < 2; run++) begin
        real delay;
        frames = host.bad_frames;
        events = host.loss_events;
        send_bad_frame(bad, crc_index, what);
        if (crc_index < 0) return;
        await_bad_frame(frames, losses, events, what);
        host.lost = {};
        sync_index = sync_after(crc_index);
        if (sync_index < 0) begin
          tb_error($sformatf("%s: no sync frame after the status 5 to %s", what, bad.describe()));
          return;
        end
        delay = edge_times[sync_index] - edge_times[crc_index];
        if (run == 1 && distance(delay, sync_delay) > 0.001)
          tb_error($sformatf("%s: S0 taken %.2f ns, then %.2f ns after the CRC word of the status 5", what, sync_delay,
                             delay));
        sync_delay = delay;
      end
      tb_note($sformatf("%s: S0 taken %.2f ns after the CRC word of the status 5", what, sync_delay));

      // sweep
      foreach (widths[kind]) begin
        lowest[kind] = 1.0e9;
        highest[kind] = -1.0e9;
        for (int step = 0; -60.0 + step * steps[kind] <= 10.001; step++) begin
          pulse_after_bad_frame(widths[kind], -60.0 + step * steps[kind], sync_delay, what, achieved, withheld,
                                failure);
          trials++;
          if (withheld) withheld_count++;
          if (achieved < lowest[kind]) lowest[kind] = achieved;
          if (achieved > highest[kind]) highest[kind] = achieved;
          if (failure != "") begin
            dropped = {dropped, drops == 0 ? string'("") : string'("; "),
                       $sformatf("end %.1f ns width %.1f ns (%s)", achieved, widths[kind], failure)};
            drops++;
          end
        end
      end
      edge_watch = 0;

      if (drops > 0)
        tb_error($sformatf("%s: %0d of %0d pulses not taken as a loss: %s", what, drops, trials, dropped));
      foreach (widths[kind]) begin
        tb_note($sformatf("%s: %.1f ns pulses ended from %.2f to %.2f ns of S0", what, widths[kind], lowest[kind],
                          highest[kind]));
        if (lowest[kind] > -59.99 || highest[kind] < 9.99)
          tb_error($sformatf("%s: %.1f ns pulses ended from %.2f to %.2f ns of S0, -60 to +10 ns expected", what,
                             widths[kind], lowest[kind], highest[kind]));
      end
      tb_note($sformatf("%s: %0d pulses, S0 withheld after %0d", what, trials, withheld_count));
      host.auto_resend = 1;
      end_recovery(what);
    endtask

    task run_link_test(input string name, output bit known);
      known = 1;
      case (name)
        "header_check_scan_buffer": test_header_check_scan_buffer();
        "header_check_free_volume": test_header_check_free_volume();
        "header_check_held_volume": test_header_check_held_volume();
        "link_bound_completion_taken": test_link_bound_completion_taken();
        "link_bound_command_not_taken": test_link_bound_command_not_taken();
        "bad_frame_header_bit_error": test_bad_frame_header_bit_error();
        "engine_bound_twice": test_engine_bound_twice();
        "frame_error_event_e0": test_frame_error_event_e0();
        "frame_error_event_e2": test_frame_error_event_e2();
        "link_seq_after_bad_frame_reset": test_link_seq_after_bad_frame_reset();
        "bridge_reset_before_bad_frame_sync": test_bridge_reset_before_bad_frame_sync();
        default: known = 0;
      endcase
    endtask
`else
    task run_link_test(input string name, output bit known);
      known = 0;
    endtask
`endif
