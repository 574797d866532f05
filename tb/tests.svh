    // reconstructions

    task test_smoke_pacing_a();
      scan_case_t scan;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      // one memory write per detector row
      reconstruct(scan, 0, 1, 0, 4096);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    task test_smoke_pacing_b();
      scan_case_t scan;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = pacing_b;
      // sixteen rows per memory write, odd read sizes
      reconstruct(scan, 1, 16 * 128, 128, 1000);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    task test_release_behind_read();
      scan_case_t first, second;
      int run_error, run, second_run;
      Transfer reads [$];
      Transfer release_write, start_write;
      Transfer checksum_reads [$];
      logic [31:0] words [$];
      logic [31:0] status;
      int computed_words;
      logic [31:0] computed;
      load_case("smoke", first);
      load_case("second_geometry", second);
      if (!first.loaded || !second.loaded) return;
      host.pacing = pacing_b;

      upload(first, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      upload(second, SCAN_BUFFER_1, 4096, 128);
      commit(1);
      wait_run_end(first, run, run_error);
      check_run(first, run_error);

      // the read, the release and the start are queued back to back
      for (int position = 0; position < first.volume.size(); position += 8192)
        reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(position), 8192));
      release_write = host.start(OP_REG_WRITE, REG_RELEASE, 1, one_word(1));
      start_write = host.start(OP_REG_WRITE, REG_START, 1, one_word(1));
      runs_requested++;
      second_run = runs_requested;
      // the second run has started, but not ended, when these are read
      checksum_reads.push_back(host.start(OP_REG_READ, REG_VOLUME_CRC, 1));
      checksum_reads.push_back(host.start(OP_REG_READ, REG_VOLUME_WORDS, 1));
      checksum_reads.push_back(host.start(OP_REG_READ, REG_VOLUME_RUN, 1));

      // the host stops draining for 3 ms halfway through the read data
      host.wait_words_from_card(host.words_from_card + longint'(first.volume.size() / 2));
      host.pacing.drain_rate = 0;
      host.drain_stall = 300000;
      while (host.drain_stall > 0) host.tick(100);
      host.pacing = pacing_b;
      foreach (reads[i]) begin
        host.finish(reads[i]);
        expect_status(reads[i], ST_OK);
        foreach (reads[i].data[j]) words.push_back(reads[i].data[j]);
      end
      host.finish(release_write);
      expect_status(release_write, ST_OK);
      host.finish(start_write);
      expect_status(start_write, ST_OK);
      void'(compare_volume(first, words, "first volume read behind a stalled host"));
      foreach (checksum_reads[i]) begin
        host.finish(checksum_reads[i]);
        expect_status(checksum_reads[i], ST_OK);
      end
      computed = writeback_crc(first, words, computed_words);
      if (checksum_reads[0].data.size() == 1 && checksum_reads[1].data.size() == 1 &&
          checksum_reads[2].data.size() == 1)
        expect_checksum(first, checksum_reads[0].data[0], checksum_reads[1].data[0], checksum_reads[2].data[0],
                        computed, computed_words, 1, "first volume, checksum read behind the next START");

      wait_run_end(second, second_run, run_error);
      check_run(second, run_error);
      check_volume(second, 4096, "second volume");
    endtask

    task test_commit_during_run(input string first_name = "smoke", input string second_name = "second_geometry");
      scan_case_t first, second;
      int run_error, run, second_run;
      logic [31:0] status;
      load_case(first_name, first);
      load_case(second_name, second);
      if (!first.loaded || !second.loaded) return;
      host.pacing = pacing_b;

      upload(first, SCAN_BUFFER_0, 2048, 128);
      commit(0);
      start(0, run);

      // the second scan loads, commits and starts while the first runs
      host.pacing = PACING_A;
      upload(second, SCAN_BUFFER_1, 4096, 128);
      host.pacing = pacing_b;
      commit(1);
      read_status(status);
      if (!run_active(status) || buffer_state(status, 0) != ACTIVE || buffer_state(status, 1) != COMMITTED)
        tb_error($sformatf("the second scan was not committed during the first run, STATUS 0x%08h", status));
      start(1, second_run);

      wait_run_end(first, run, run_error);
      check_run(first, run_error);
      check_volume(first, 4096, "first volume");
      write_register(REG_RELEASE, 1, ST_OK);
      wait_run_end(second, second_run, run_error);
      check_run(second, run_error);
      check_volume(second, 4096, "second volume");
    endtask

    task test_start_before_release();
      scan_case_t first, second;
      int run_error, run, second_run;
      logic [31:0] status;
      load_case("smoke", first);
      load_case("second_geometry", second);
      if (!first.loaded || !second.loaded) return;
      host.pacing = PACING_A;

      upload(first, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(first, run, run_error);
      check_run(first, run_error);
      upload(second, SCAN_BUFFER_1, 4096, 128);
      commit(1);
      start(1, second_run);

      // the start waits for the release while the link goes on
      read_status(status);
      if (!start_pending(status) || pending_buffer(status) != 1 || volume_state(status) != VOLUME_HOST ||
          run_active(status))
        tb_error($sformatf("STATUS 0x%08h after START 1 with the volume held, pending start on buffer 1 expected",
                           status));
      check_volume(first, 4096, "first volume");
      read_status(status);
      if (run_active(status)) tb_error($sformatf("a run started before the release, STATUS 0x%08h", status));
      write_register(REG_RELEASE, 1, ST_OK);
      read_status(status);
      if (start_pending(status) && volume_state(status) != VOLUME_ENGINE)
        tb_error($sformatf("the pending start did not follow the release, STATUS 0x%08h", status));
      wait_run_end(second, second_run, run_error);
      check_run(second, run_error);
      check_volume(second, 4096, "second volume");
    endtask

    task test_start_while_start_pending();
      scan_case_t scan;
      int run_error, run, second_run;
      logic [31:0] status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      upload(scan, SCAN_BUFFER_1, 4096, 128);
      commit(1);
      start(1, second_run);
      commit(0);
      write_register(REG_START, 0, ST_REFUSED);
      read_status(status);
      if (!start_pending(status) || pending_buffer(status) != 1)
        tb_error($sformatf("STATUS 0x%08h, the pending start on buffer 1 expected to be kept", status));
      write_register(REG_RELEASE, 1, ST_OK);
      wait_run_end(scan, second_run, run_error);
      check_run(scan, run_error);
    endtask

    task test_volume_write_during_engine_start();
      scan_case_t scan;
      int run_error, run, second_run;
      Transfer release_write, volume_write;
      logic [31:0] status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      upload(scan, SCAN_BUFFER_1, 4096, 128);
      commit(1);
      start(1, second_run);
      // the write meets either a free volume or the started engine, and both are legal
      release_write = host.start(OP_REG_WRITE, REG_RELEASE, 1, one_word(1));
      volume_write = host.start(OP_MEM_WRITE, VOLUME_BASE, 1024, pattern(1024, 32'h70000000));
      host.finish(release_write);
      expect_status(release_write, ST_OK);
      host.finish(volume_write);
      if (volume_write.status != ST_OK && volume_write.status != ST_REFUSED)
        tb_error($sformatf("%s: status %0d, 0 or 1 expected", volume_write.describe(), volume_write.status));
      tb_note($sformatf("the volume write behind RELEASE answered status %0d", volume_write.status));
      read_status(status);
      if (volume_state(status) != VOLUME_ENGINE)
        tb_error($sformatf("STATUS 0x%08h after the volume write, the engine's volume expected", status));
      wait_run_end(scan, second_run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after a write during the engine start");
    endtask

    // memory transfers of many lengths and alignments against a shadow copy
    task test_memory_lengths();
      int lengths [] = '{1, 7, 8, 9, 13, 64, 100, 999, 1000, 1024, 4095, 4096, 8191};
      int offsets [] = '{0, 1, 3, 8, 13, 500, 1000};
      logic [31:0] shadow [int];
      logic [3:0] code;
      logic [31:0] base = VOLUME_BASE;
      word_array_t words = pattern(20000, 32'h19);
      host.mem_write(base, words, code);
      if (code != ST_OK) tb_error($sformatf("pattern write: status %0d", code));
      foreach (words[i]) shadow[i] = words[i];

      // writes of every length at every offset, each followed by a read of the same range
      foreach (lengths[l]) begin
        foreach (offsets[o]) begin
          int start_word = offsets[o] + 32 * l;
          word_array_t update = pattern(lengths[l], 32'h1900 + 32'(l * 16 + o));
          host.mem_write(base + 32'(start_word), update, code);
          if (code != ST_OK) tb_error($sformatf("write of %0d words at +%0d: status %0d", lengths[l], start_word, code));
          foreach (update[i]) shadow[start_word + i] = update[i];
        end
      end
      foreach (lengths[l]) begin
        foreach (offsets[o]) begin
          logic [31:0] data [$];
          int good_count;
          int start_word = offsets[o] * 3 + l;
          host.mem_read(base + 32'(start_word), lengths[l], data, code, good_count);
          if (code != ST_OK) begin
            tb_error($sformatf("read of %0d words at +%0d: status %0d", lengths[l], start_word, code));
            continue;
          end
          foreach (data[i]) begin
            if (data[i] !== shadow[start_word + i]) begin
              tb_error($sformatf("read of %0d words at +%0d: word %0d is 0x%08h, 0x%08h expected", lengths[l],
                                 start_word, i, data[i], shadow[start_word + i]));
              break;
            end
          end
        end
      end

      // reads queued back to back, as a host reads a volume
      foreach (lengths[l]) begin
        Transfer reads [$];
        if (lengths[l] < 64) continue;
        for (int position = 0; position + lengths[l] <= 20000 && reads.size() < 24; position += lengths[l])
          reads.push_back(host.start(OP_MEM_READ, base + 32'(position), lengths[l]));
        foreach (reads[r]) begin
          int start_word = int'(reads[r].address - base);
          host.finish(reads[r]);
          expect_status(reads[r], ST_OK);
          foreach (reads[r].data[i]) begin
            if (reads[r].data[i] !== shadow[start_word + i]) begin
              tb_error($sformatf("queued read %0d of %0d words at +%0d: word %0d is 0x%08h, 0x%08h expected", r,
                                 lengths[l], start_word, i, reads[r].data[i], shadow[start_word + i]));
              break;
            end
          end
        end
      end
    endtask

    // ownership and refusals

    task test_ownership_refusals();
      scan_case_t scan;
      int run_error, run;
      logic [31:0] value, status;
      logic [3:0] code;
      logic [31:0] words [$];
      int good_count;
      word_array_t payload = pattern(300, 32'hA5A50000);
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);

      // a write into a committed buffer is refused and its payload consumed
      host.mem_write(32'(SCAN_BUFFER_0) + 32'h8000, payload, code);
      if (code != ST_REFUSED) tb_error($sformatf("memory write into a committed buffer: status %0d, 1 expected", code));
      read_register(REG_ID, value);
      if (value != CARD_ID) tb_error($sformatf("ID after a refused write reads 0x%08h", value));

      // the memory map
      host.mem_write(32'(UNUSED_BASE), payload, code);
      if (code != ST_BAD_ADDRESS) tb_error($sformatf("memory write to unused space: status %0d, 3 expected", code));
      host.mem_read(32'(UNUSED_BASE) + 32'h100, 16, words, code, good_count);
      if (code != ST_BAD_ADDRESS) tb_error($sformatf("memory read of unused space: status %0d, 3 expected", code));
      host.mem_write(32'(SCAN_BUFFER_1) - 32'd100, payload, code);
      if (code != ST_BAD_ADDRESS) tb_error($sformatf("memory write across a region boundary: status %0d, 3 expected", code));
      host.reg_read(32'h3F, value, code);
      if (code != ST_BAD_ADDRESS) tb_error($sformatf("read of register 0x3F: status %0d, 3 expected", code));

      // while the engine owns the buffer and the volume
      start(0, run);
      host.mem_write(32'(SCAN_BUFFER_0) + 32'h100, payload, code);
      if (code != ST_REFUSED) tb_error($sformatf("memory write into the active buffer: status %0d, 1 expected", code));
      host.mem_write(32'(VOLUME_BASE) + 32'h40, payload, code);
      if (code != ST_REFUSED) tb_error($sformatf("memory write into the engine's volume: status %0d, 1 expected", code));
      host.mem_read(32'(VOLUME_BASE), 64, words, code, good_count);
      if (code != ST_REFUSED) tb_error($sformatf("memory read of the engine's volume: status %0d, 1 expected", code));
      read_register(REG_ID, value);
      if (value != CARD_ID) tb_error($sformatf("ID after refused transfers reads 0x%08h", value));
      write_register(REG_START, 0, ST_REFUSED);

      // a buffer cut by a clock stop is incomplete and its commit refused
      begin
        Transfer cut;
        cut = host.start(OP_MEM_WRITE, 32'(SCAN_BUFFER_1) + 32'h20000, 8192, pattern(8192, 32'h1));
        stop_after_words(3000);
        host.recover(0);
        write_register(REG_COMMIT, 1, ST_INCOMPLETE);
        host.resend_lost();
        host.finish(cut);
        expect_status(cut, ST_OK);
        commit(1);
      end

      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after refused transfers");
    endtask

    task test_commit_twice();
      logic [3:0] code;
      write_memory(SCAN_BUFFER_0, pattern(64, 32'h3), ST_OK);
      commit(0);
      write_register(REG_COMMIT, 0, ST_REFUSED);
      expect_buffer(0, COMMITTED, 0, "after two commits");
    endtask

    // clock stops and bridge resets

    task check_drop_range(input int buffer, input logic [31:0] low, input logic [31:0] high);
      logic [31:0] drop_low, drop_high;
      read_register(buffer == 0 ? REG_BUF0_DROP_LO : REG_BUF1_DROP_LO, drop_low);
      read_register(buffer == 0 ? REG_BUF0_DROP_HI : REG_BUF1_DROP_HI, drop_high);
      if (drop_low != low || drop_high != high)
        tb_error($sformatf("buffer %0d dropped range [0x%07h, 0x%07h), [0x%07h, 0x%07h) expected", buffer,
                           drop_low, drop_high, low, high));
    endtask

    task test_clock_stop_mid_write();
      scan_case_t scan;
      int run_error, run, count_before, count_after;
      record_t records [$];
      Transfer transfers [$];
      int cut_index;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      loss_count(count_before);

      upload_records(scan, 8192, 128, records);
      cut_index = records.size() / 2;
      foreach (records[i]) begin
        word_array_t payload = new[records[i].words.size()];
        Transfer transfer;
        foreach (records[i].words[j]) payload[j] = records[i].words[j];
        // the cut write is alone in flight, stopped with half its payload taken
        if (i == cut_index) foreach (transfers[t]) host.finish(transfers[t]);
        transfer = host.start(OP_MEM_WRITE, records[i].offset, payload.size(), payload);
        transfers.push_back(transfer);
        if (i == cut_index) begin
          stop_after_words(Host::WRITE_PREFIX + payload.size() / 2);
          host.recover(0);
          expect_event(1, 1, 0, transfer, "write cut mid-payload");
          expect_buffer(0, HOST, 1, "after the cut write");
          check_drop_range(0, records[i].offset, records[i].offset + payload.size());
          write_register(REG_COMMIT, 0, ST_INCOMPLETE);
          host.resend_lost();
          host.finish(transfer);
          expect_status(transfer, ST_OK);
          expect_buffer(0, HOST, 0, "after the whole write was resent");
          check_drop_range(0, 0, 0);
        end
      end
      foreach (transfers[i]) begin
        host.finish(transfers[i]);
        expect_status(transfers[i], ST_OK);
      end
      loss_count(count_after);
      if (count_after != count_before + 1)
        tb_error($sformatf("LOSS_COUNT rose from %0d to %0d after one clock stop", count_before, count_after));
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after a cut write");
    endtask

    // the upper half rewritten first starts above the mark's low end and leaves the mark alone,
    // and the lower half then leaves the upper half marked
    task test_partial_rewrite_keeps_mark();
      Transfer cut;
      logic [3:0] code;
      word_array_t words = pattern(64, 32'h16);
      word_array_t half = new[32];
      cut = host.start(OP_MEM_WRITE, 32'(SCAN_BUFFER_1) + 32'h9000, 64, words);
      stop_after_words(Host::WRITE_PREFIX + 32);
      host.recover(0);
      expect_event(1, 1, 0, cut, "write cut mid-payload");
      cut.done = 1;
      check_drop_range(1, 32'(SCAN_BUFFER_1) + 32'h9000, 32'(SCAN_BUFFER_1) + 32'h9040);
      for (int i = 0; i < 32; i++) half[i] = words[32 + i];
      write_memory(32'(SCAN_BUFFER_1) + 32'h9020, half, ST_OK);
      check_drop_range(1, 32'(SCAN_BUFFER_1) + 32'h9000, 32'(SCAN_BUFFER_1) + 32'h9040);
      for (int i = 0; i < 32; i++) half[i] = words[i];
      write_memory(32'(SCAN_BUFFER_1) + 32'h9000, half, ST_OK);
      check_drop_range(1, 32'(SCAN_BUFFER_1) + 32'h9020, 32'(SCAN_BUFFER_1) + 32'h9040);
      write_register(REG_COMMIT, 1, ST_INCOMPLETE);
      host.mem_write(32'(SCAN_BUFFER_1) + 32'h9000, words, code);
      if (code != ST_OK) tb_error($sformatf("whole rewrite: status %0d", code));
      check_drop_range(1, 0, 0);
      commit(1);
      expect_memory(32'(SCAN_BUFFER_1) + 32'h9000, words, "rewritten range");
    endtask

    task test_clock_stop_after_write_header();
      Transfer write;
      word_array_t words = pattern(64, 32'h5);
      host.feed_hold = 0;
      host.feed_budget = 1;
      write = host.start(OP_MEM_WRITE, SCAN_BUFFER_0, 64, words);
      stop_after_words(1, 20);
      host.feed_budget = -1;
      host.recover(1);
      expect_event(1, 1, 0, write, "write cut after its header");
      host.finish(write);
      expect_status(write, ST_OK);
      expect_buffer(0, HOST, 0, "after a write cut before its address");
      commit(0);
      expect_memory(SCAN_BUFFER_0, words, "resent write");
    endtask

    task test_clock_stop_after_write_received();
      Transfer write;
      word_array_t words = pattern(64, 32'h8);
      host.tx_stall = 1000000;
      write = host.start(OP_MEM_WRITE, SCAN_BUFFER_0, 64, words);
      stop_after_words(Host::WRITE_PREFIX + 64 + 1, 20);
      host.tx_stall = 0;
      host.recover(1);
      expect_event(0, 1, 0, write, "write received whole");
      if (!write.response_lost) tb_error("a write received whole was not reported executed");
      expect_buffer(0, HOST, 0, "after a write received whole");
      commit(0);
      expect_memory(SCAN_BUFFER_0, words, "write executed during the stop");
    endtask

    task test_clock_stop_mid_read();
      Transfer read;
      word_array_t words = pattern(20000, 32'h4);
      logic [3:0] code;
      logic [31:0] data [$];
      host.mem_write(VOLUME_BASE, words, code);
      if (code != ST_OK) tb_error($sformatf("volume pattern write: status %0d", code));

      // stopped with the response half sent and data in the card's FIFOs
      read = host.start(OP_MEM_READ, VOLUME_BASE, words.size());
      host.wait_words_from_card(host.words_from_card + 10000);
      host.stop_clock(3000.0);
      host.recover(1);
      expect_event(0, 1, 0, read, "read cut mid-response");
      host.finish(read);
      expect_status(read, ST_OK);
      foreach (words[i]) begin
        if (read.data.size() != words.size() || read.data[i] != words[i]) begin
          tb_error($sformatf("read repeated after a stop differs at word %0d", i));
          break;
        end
      end
      if (host.truncated_responses != 1)
        tb_error($sformatf("%0d responses cut short, one expected", host.truncated_responses));

      // stopped with the whole response in the chip and none of it read by the host
      host.drain_stall = 1000000;
      read = host.start(OP_MEM_READ, VOLUME_BASE, 512);
      host.wait_words_from_card(host.words_from_card + 1 + 512 + 2);
      host.stop_clock(3000.0);
      host.drain_stall = 0;
      host.recover(1);
      expect_event(0, 0, 0, read, "read handed to the chip whole");
      host.finish(read);
      expect_status(read, ST_OK);
      for (int i = 0; i < 512; i++) begin
        if (read.data.size() != 512 || read.data[i] != words[i]) begin
          tb_error($sformatf("read repeated after a stop differs at word %0d", i));
          break;
        end
      end
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // a commit cut in each of its parts; without its CRC word it is not received whole
    task test_clock_stop_register();
      logic [3:0] code;
      logic [31:0] status;
      int run, run_error;
      scan_case_t empty;
      empty.name = "empty header";
      for (int part = 0; part < 5; part++) begin
        Transfer commit_write;
        int buffer = part % 2;
        bit executed = part >= 3;
        write_memory(buffer == 0 ? SCAN_BUFFER_0 : SCAN_BUFFER_1, pattern(64, 32'h0), ST_OK);
        // header, address, data word and CRC, then a response that the chip does not take
        if (part == 4) host.tx_stall = 1000000;
        else host.feed_budget = part + 1;
        commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(buffer));
        stop_after_words(part == 4 ? 4 : part + 1, 20);
        host.feed_budget = -1;
        host.tx_stall = 0;
        host.recover(1);
        // a response to a write received whole may or may not have reached the chip before the stop
        expect_event(!executed, part == 3 ? -1 : 1, 0, commit_write, $sformatf("commit cut in part %0d", part));
        host.finish(commit_write);
        // an executed commit is never sent again, a cut one exactly once more
        if (commit_write.sends != (executed ? 1 : 2))
          tb_error($sformatf("commit cut in part %0d: executed %0d, sent %0d times", part, executed,
                             commit_write.sends));
        if (!executed) expect_status(commit_write, ST_OK);
        expect_buffer(buffer, COMMITTED, 0, $sformatf("commit cut in part %0d", part));
        // a run on a header of zeros ends at once and gives the buffer back
        start(buffer, run);
        wait_run_end(empty, run, run_error);
        if (run_error != 2) tb_error($sformatf("run on a zero header ended with code %0d, 2 expected", run_error));
        write_register(REG_RELEASE, 1, ST_OK);
        write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);
      end
      read_status(status);
      if (link_loss(status)) tb_error($sformatf("ERROR_CLEAR left LINK_LOSS set, STATUS 0x%08h", status));
    endtask

    task test_resync_after_cut();
      Transfer cut, next;
      word_array_t words = pattern(4096, 32'h7);
      host.send_rest_of_cut = 1;
      cut = host.start(OP_MEM_WRITE, SCAN_BUFFER_0, words.size(), words);
      next = host.start(OP_REG_READ, REG_ID, 1);
      stop_after_words(Host::WRITE_PREFIX + 1000);
      host.recover(1);
      host.send_rest_of_cut = 0;
      expect_event(1, 1, 0, cut, "write cut, its rest delivered after the return");
      host.finish(cut);
      expect_status(cut, ST_OK);
      host.finish(next);
      expect_status(next, ST_OK);
      expect_buffer(0, HOST, 0, "after the resync");
      expect_memory(SCAN_BUFFER_0, words, "write resent after a resync");
    endtask

    task test_clock_stop_twice_before_host_sync();
      Transfer cut;
      logic [31:0] first_event, second_event;
      int count_before, count_after;
      word_array_t words = pattern(2048, 32'h10);
      loss_count(count_before);
      cut = host.start(OP_MEM_WRITE, SCAN_BUFFER_0, words.size(), words);
      stop_after_words(Host::WRITE_PREFIX + 1000);
      host.await_loss_event();
      first_event = host.loss_not_executed;
      second_event = host.loss_not_delivered;
      host.stop_clock(3000.0);
      host.await_loss_event();
      if (host.loss_not_executed != first_event || host.loss_not_delivered != second_event)
        tb_error($sformatf("second loss event 0x%08h 0x%08h differs from the first 0x%08h 0x%08h",
                           host.loss_not_executed, host.loss_not_delivered, first_event, second_event));
      host.resync();
      host.resend_lost();
      host.finish(cut);
      expect_status(cut, ST_OK);
      loss_count(count_after);
      if (count_after != count_before + 2)
        tb_error($sformatf("LOSS_COUNT rose from %0d to %0d after two stops", count_before, count_after));
      commit(0);
      expect_memory(SCAN_BUFFER_0, words, "write resent after two stops");
    endtask

    task test_clock_stop_before_first_header();
      Transfer write, read;
      word_array_t words = pattern(64, 32'h11);
      logic [31:0] value;
      read = host.start(OP_REG_READ, REG_ID, 1);
      host.finish(read);
      host.stop_clock(3000.0);
      host.recover(1);
      // the next write waits in the chip, after the host's sync frame, while the clock stops again
      host.wait_drained();
      host.rx_stall = 1000000;
      write = host.start(OP_MEM_WRITE, SCAN_BUFFER_0, 64, words);
      host.tick(200);
      host.stop_clock(3000.0);
      host.rx_stall = 0;
      host.recover(1);
      expect_event(0, 0, 1, null, "no header since the host's sync frame");
      host.finish(write);
      expect_status(write, ST_OK);
      expect_memory(SCAN_BUFFER_0, words, "write resent once");
    endtask

    task test_stale_host_sync();
      logic [15:0] stale;
      logic [31:0] value;
      host.stop_clock(3000.0);
      host.await_loss_event();
      // a sync frame with the seq of the card's previous frame, and a header behind it, are ignored
      stale = host.card_seq - 16'd1;
      host.send_sync(stale);
      host.outgoing.push_back({OP_REG_READ, 4'h0, 8'hEE, 16'd1});
      host.outgoing.push_back(REG_ID);
      host.outgoing.push_back(crc32_words('{{OP_REG_READ, 4'h0, 8'hEE, 16'd1}, REG_ID}));
      host.words_queued += 3;
      // the parser fails the test on any response to the ignored header
      host.tick(500);
      host.resync();
      host.resend_lost();
      read_register(REG_ID, value);
      if (value != CARD_ID) tb_error($sformatf("ID after a resync reads 0x%08h", value));
    endtask

    task test_bridge_reset_mid_write();
      Transfer cut;
      int count_before, count_after;
      word_array_t words = pattern(4096, 32'h17);
      loss_count(count_before);
      cut = host.start(OP_MEM_WRITE, SCAN_BUFFER_1, words.size(), words);
      host.wait_words_to_card(host.words_to_card + Host::WRITE_PREFIX + 2000);
      host.pulse_reset(2000.0);
      host.recover(0);
      expect_event(1, 1, 0, cut, "write cut by the bridge reset");
      expect_buffer(1, HOST, 1, "after the bridge reset");
      check_drop_range(1, SCAN_BUFFER_1, 32'(SCAN_BUFFER_1) + 32'd4096);
      host.resend_lost();
      host.finish(cut);
      expect_status(cut, ST_OK);
      loss_count(count_after);
      if (count_after != count_before + 1)
        tb_error($sformatf("LOSS_COUNT rose from %0d to %0d after one bridge reset", count_before, count_after));
      commit(1);
    endtask

    task test_clock_drift();
      logic [31:0] words [$];
      word_array_t payload = pattern(60000, 32'h18);
      logic [3:0] code;
      real drift [2] = '{200.0, -200.0};
      int count;
      foreach (drift[i]) begin
        host.clock_ppm = drift[i];
        host.clock_jitter = 0.4;
        host.mem_write(32'(SCAN_BUFFER_1) + 32'h10000, payload, code);
        if (code != ST_OK) tb_error($sformatf("long write at %.0f ppm: status %0d", drift[i], code));
        expect_memory(32'(SCAN_BUFFER_1) + 32'h10000, payload, $sformatf("long read at %.0f ppm", drift[i]));
        loss_count(count);
        if (count != 0) tb_error($sformatf("LOSS_COUNT is %0d at %.0f ppm", count, drift[i]));
      end

      // a stop shorter than the limit is ridden through, one longer than it plus the synchronizer is a loss
      host.clock_ppm = 0.0;
      host.clock_jitter = 0.0;
      host.stop_clock(1000.0);
      host.tick(500);
      loss_count(count);
      if (count != 0) tb_error($sformatf("a 1.0 us stop counts as a loss (LOSS_COUNT %0d)", count));
      host.stop_clock(1280.0 + 2 * 20.0 + 40.0);
      host.recover(1);
      loss_count(count);
      if (count != 1) tb_error($sformatf("a 1.36 us stop is not a loss (LOSS_COUNT %0d)", count));
    endtask

    // sdram errors met by memory transfers

    task test_read_sdram_reset_mid_read();
      Transfer read;
      logic [31:0] status;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h30000;
      word_array_t words = pattern(3000, 32'h19000000);
      expect_version();
      write_memory(address, words, ST_OK);

      host.sdram_errors_allowed = 1;
      read = host.start(OP_MEM_READ, address, words.size());
      host.sdram_errors_allowed = 0;
      host.wait_words_from_card(host.words_from_card + 1 + 1000);
      pulse_sdram_reset();
      host.finish(read);
      tb_note($sformatf("read cut after 1,000 words: status %0d, trailer status %0d, good count %0d", read.status,
                        read.read_status, read.good_count));
      if (read.status != ST_OK || read.read_status != ST_SDRAM_ERROR || read.good_count < 1000 ||
          read.good_count >= words.size())
        tb_error($sformatf("%s: status %0d, trailer status %0d, good count %0d; 0, 4 and 1,000 to 2,999 expected",
                           read.describe(), read.status, read.read_status, read.good_count));
      check_pattern_read(read, words, "read cut by an sdram reset");
      read_status(status);
      if (!sdram_error(status)) tb_error($sformatf("STATUS 0x%08h has no SDRAM_ERROR after a cut read", status));

      wait_ready();
      read = host.start(OP_MEM_READ, address, words.size());
      host.finish(read);
      expect_status(read, ST_OK);
      if (read.good_count != words.size())
        tb_error($sformatf("resent read: good count %0d, %0d expected", read.good_count, words.size()));
      check_pattern_read(read, words, "read resent after an sdram reset");
    endtask

    // the sdram side's first burst is held out of the read crossing until the reset has come
    task test_read_sdram_reset_before_data();
      Transfer read;
      logic [31:0] status;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h31000;
      word_array_t words = pattern(256, 32'h20000000);
      expect_version();
      write_memory(address, words, ST_OK);

      dma_read_hold = 1;
      host.sdram_errors_allowed = 1;
      read = host.start(OP_MEM_READ, address, words.size());
      host.sdram_errors_allowed = 0;
      host.wait_words_from_card(host.words_from_card + 1);
      host.tick(200);
      if (read.data.size() != 0)
        tb_error($sformatf("%0d data words left the card while the read crossing was held", read.data.size()));
      pulse_sdram_reset();
      host.tick(100);
      dma_read_hold = 0;
      host.finish(read);
      tb_note($sformatf("read with its first burst held: status %0d, trailer status %0d, good count %0d", read.status,
                        read.read_status, read.good_count));
      if (read.status != ST_OK || read.read_status != ST_SDRAM_ERROR || read.good_count != 0)
        tb_error($sformatf("%s: status %0d, trailer status %0d, good count %0d; 0, 4 and 0 expected",
                           read.describe(), read.status, read.read_status, read.good_count));
      foreach (read.data[i]) begin
        if (read.data[i] !== 32'h0) begin
          tb_error($sformatf("word %0d of a read failed before its data is 0x%08h", i, read.data[i]));
          break;
        end
      end
      read_status(status);
      if (!sdram_error(status)) tb_error($sformatf("STATUS 0x%08h has no SDRAM_ERROR after a failed read", status));
      wait_ready();
      expect_memory(address, words, "read after the failed one");
    endtask

    // a memory write cut by an sdram reset after half its payload
    task cut_write_by_sdram_reset(output Transfer write, input word_array_t words, input logic [31:0] address);
      host.sdram_errors_allowed = 1;
      write = host.start(OP_MEM_WRITE, address, words.size(), words);
      host.sdram_errors_allowed = 0;
      host.wait_words_to_card(host.words_to_card + Host::WRITE_PREFIX + words.size() / 2);
      pulse_sdram_reset();
    endtask

    task test_write_sdram_reset_mid_write();
      Transfer write, id_read;
      logic [31:0] status;
      logic [31:0] address = 32'(SCAN_BUFFER_0) + 32'h2000;
      word_array_t words = pattern(3000, 32'h21000000);
      expect_version();

      cut_write_by_sdram_reset(write, words, address);
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      host.finish(write);
      expect_status(write, ST_SDRAM_ERROR);
      host.finish(id_read);
      if (id_read.status != ST_OK || id_read.data[0] != CARD_ID)
        tb_error($sformatf("ID read behind the failed write: status %0d, 0x%08h", id_read.status,
                           id_read.data.size() > 0 ? id_read.data[0] : 32'hX));
      read_status(status);
      if (!sdram_error(status)) tb_error($sformatf("STATUS 0x%08h has no SDRAM_ERROR after a failed write", status));
      expect_buffer(0, HOST, 1, "after a write failed by an sdram reset");
      check_drop_range(0, address, address + 32'(words.size()));
      write_register(REG_COMMIT, 0, ST_INCOMPLETE);

      wait_ready();
      write_memory(address, words, ST_OK);
      expect_buffer(0, HOST, 0, "after the failed write was resent");
      commit(0);
      expect_memory(address, words, "resent write");
    endtask

    task test_write_failed_then_stop();
      Transfer write;
      logic [31:0] address = 32'(SCAN_BUFFER_0) + 32'h2000;
      word_array_t words = pattern(3000, 32'h22000000);
      longint words_before;
      expect_version();

      // the status 4 response is handed to the chip, and lost with the chip's FIFOs
      host.drain_stall = 1000000;
      words_before = host.words_from_card;
      cut_write_by_sdram_reset(write, words, address);
      host.wait_words_from_card(words_before + 2);
      host.tick(20);
      host.stop_clock(3000.0);
      host.drain_stall = 0;
      host.recover(0);
      expect_event(1, 0, 0, write, "write failed by an sdram reset, response in the chip");
      if (host.lost.size() != 1 || host.lost[0] != write)
        tb_error($sformatf("%0d transfers to resend after the loss, the failed write alone expected", host.lost.size()));
      expect_buffer(0, HOST, 1, "after a failed write and a stop");
      wait_ready();
      host.resend_lost();
      host.finish(write);
      expect_status(write, ST_OK);
      expect_buffer(0, HOST, 0, "after the failed write was resent");
      commit(0);
      expect_memory(address, words, "write resent after the stop");
    endtask

    // the chip takes the header and the data of a read and refuses its trailer
    task test_read_stop_before_trailer();
      Transfer read;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h32000;
      word_array_t words = pattern(512, 32'h23000000);
      expect_version();
      write_memory(address, words, ST_OK);

      host.tx_budget = 1 + words.size();
      read = host.start(OP_MEM_READ, address, words.size());
      while (!host.awaiting_trailer()) host.tick();
      host.tick(200);
      if (!host.awaiting_trailer() || read.data.size() != words.size())
        tb_error("the host did not hold the data of the read without its trailer");
      host.stop_clock(3000.0);
      host.tx_budget = -1;
      host.recover(1);
      expect_event(0, 1, 0, read, "read stopped before its trailer");
      if (host.truncated_responses != 1)
        tb_error($sformatf("%0d responses cut short, one expected", host.truncated_responses));
      host.finish(read);
      expect_status(read, ST_OK);
      if (read.sends != 2) tb_error($sformatf("read sent %0d times, twice expected", read.sends));
      check_pattern_read(read, words, "read resent after a stop before its trailer");
    endtask

    // domain resets

    // START repeated until it is taken, refused only while the core domain is in reset
    real first_start_try = -1.0;

    task start_at_once(input int buffer, output int run, input real since = -1.0);
      logic [3:0] code;
      first_start_try = $realtime;
      old_run_open = 0;
      run = 0;
      for (int attempt = 0; attempt < 5000; attempt++) begin
        host.reg_write(REG_START, buffer, code);
        if (code == ST_OK) begin
          runs_requested++;
          run = runs_requested;
          tb_note($sformatf("START taken after %0d refusals, %.1f us after the first try%s", attempt,
                            ($realtime - first_start_try) / 1000.0,
                            since < 0 ? "" : $sformatf(", %.1f us after the reset", ($realtime - since) / 1000.0)));
          return;
        end
        if (code != ST_NOT_READY) begin
          tb_error($sformatf("START after a reset: status %0d, 0 or 6 expected", code));
          return;
        end
      end
      tb_error("START still refused with status 6 after 5,000 tries");
    endtask

    // register writes queued back to back, with an SDRAM_RESET behind each when the sdram domain is held
    task queue_writes(input logic [31:0] indexes [$], input logic [31:0] values [$], input bit sdram_held);
      Transfer writes [$];
      foreach (indexes[i]) begin
        writes.push_back(host.start(OP_REG_WRITE, indexes[i], 1, one_word(values[i])));
        if (sdram_held) writes.push_back(host.start(OP_REG_WRITE, REG_SDRAM_RESET, 1, one_word(1)));
      end
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end
    endtask

    task expect_engine_reset_state();
      logic [31:0] status;
      read_status(status);
      if (buffer_state(status, 0) != HOST || volume_state(status) != VOLUME_HOST || run_active(status))
        tb_error($sformatf("STATUS 0x%08h after an engine reset, buffer and volume with the host expected", status));
    endtask

    // what the abandoned run had in flight at the engine reset, and when the last of it came back
    task check_window_returns(input bit late, input bit in_flight, input string what);
      real returned = (old_last_return - engine_reset_time) / 1000.0;
      real released = (core_release_time - engine_reset_time) / 1000.0;
      tb_note($sformatf("%s: %0d window bursts in flight at the engine reset, %0d failed by an sdram reset; last return %.2f us, core released %.2f us, first START %.2f us after the engine reset",
                        what, old_bursts_at_reset, old_bursts_failed, returned, released,
                        (first_start_try - engine_reset_time) / 1000.0));
      if (engine_reset_time < 0.0 || core_release_time < 0.0) begin
        tb_error($sformatf("%s: the core domain was not seen to enter and leave reset", what));
        return;
      end
      if (in_flight && old_bursts_at_reset == 0)
        tb_error($sformatf("%s: no window burst was in flight at the engine reset", what));
      if (old_bursts > 0 || old_notice_due)
        tb_error($sformatf("%s: %0d window bursts of the abandoned run never returned%s", what, old_bursts,
                           old_notice_due ? ", and the notice of the sdram reset that failed them never came" : ""));
      if (old_returns_after_release > 0)
        tb_error($sformatf("%s: %0d window bursts of the abandoned run returned after the core domain left reset",
                           what, old_returns_after_release));
      if (late) begin
        if (returned <= 20.0)
          tb_error($sformatf("%s: the last window return came %.2f us after the engine reset, over 20 us intended",
                             what, returned));
        if (first_start_try >= old_last_return)
          tb_error($sformatf("%s: the first START came after the last window return, so it met none", what));
      end
    endtask

    task test_reset_engine_mid_fetch(input string name = "smoke");
      scan_case_t scan;
      int run_error, run;
      load_case(name, scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      return_watch = 1;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      #300000;
      wait_fetch_phase();
      write_register(REG_ENGINE_RESET, 1, ST_OK);
      expect_engine_reset_state();
      write_register(REG_RELEASE, 1, ST_OK);
      commit(0);
      start_at_once(0, run, engine_reset_time);
      check_window_returns(0, 1, "engine reset alone");
      return_watch = 0;
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after an engine reset");
    endtask

    task test_reset_sdram_mid_fetch();
      scan_case_t scan;
      int run_error, run;
      logic [31:0] status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      #300000;
      write_register(REG_SDRAM_RESET, 1, ST_OK);
      wait_run_end(scan, run, run_error);
      if (run_error != 3) tb_error($sformatf("run cut by an SDRAM reset ended with code %0d, 3 expected", run_error));
      read_status(status);
      if (!sdram_error(status)) tb_error($sformatf("STATUS 0x%08h has no SDRAM_ERROR after an SDRAM reset", status));
      write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);
      write_register(REG_RELEASE, 1, ST_OK);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after an SDRAM reset");
    endtask

    // the sdram domain is held in reset by SDRAM_RESET written again and again, so the window
    // bursts that the reset fails return, as its notice, more than 20 us after the engine reset
    localparam real RETURN_DELAY = 22000.0;

    task test_reset_engine_with_sdram_reset();
      scan_case_t scan;
      int run_error, run;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      return_watch = 1;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      #300000;
      wait_fetch_phase();

      // the sdram reset lands behind the engine reset
      queue_writes('{REG_ENGINE_RESET, REG_RELEASE, REG_ERROR_CLEAR, REG_COMMIT}, '{1, 1, 32'hFFFFFFFF, 0}, 1);
      hold_sdram_reset(engine_reset_time + RETURN_DELAY);
      start_at_once(0, run, engine_reset_time);
      wait_run_end(scan, run, run_error);
      check_window_returns(1, 1, "engine reset, then sdram reset");
      return_watch = 0;
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after an engine reset overlapped by an SDRAM reset");
    endtask

    task test_reset_engine_during_sdram_reset();
      scan_case_t scan;
      int run_error, run;
      real sdram_reset_time;
      logic [31:0] status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      return_watch = 1;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      #300000;

      // the engine reset lands 2 us into the sdram reset
      wait_fetch_phase();
      write_register(REG_SDRAM_RESET, 1, ST_OK);
      sdram_reset_time = $realtime;
      hold_sdram_reset(sdram_reset_time + 2000.0);
      queue_writes('{REG_ENGINE_RESET, REG_RELEASE, REG_ERROR_CLEAR, REG_COMMIT}, '{1, 1, 32'hFFFFFFFF, 0}, 1);
      read_status(status);
      if (sdram_ready(status)) tb_error($sformatf("STATUS 0x%08h shows SDRAM_READY while the sdram domain is held in reset", status));
      tb_note($sformatf("engine reset %.2f us into the sdram reset", (engine_reset_time - sdram_reset_time) / 1000.0));
      hold_sdram_reset(engine_reset_time + RETURN_DELAY);
      start_at_once(0, run, engine_reset_time);
      wait_run_end(scan, run, run_error);
      check_window_returns(1, 0, "engine reset during an sdram reset");
      if (old_bursts_failed == 0)
        tb_error("no window burst of the abandoned run was failed by the sdram reset");
      return_watch = 0;
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after an engine reset during an SDRAM reset");
    endtask

    // write-back burst held part way at the sdram side across an engine reset, by tb_top
    bit writeback_hold = 0;
    bit writeback_held = 0;
    int writeback_fill_held = -1;
    int writeback_fill_at_close = -1;

    task test_reset_engine_mid_writeback();
      scan_case_t scan;
      int run_error, run;
      logic [31:0] status;
      real armed;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      writeback_fill_at_close = -1;
      writeback_hold = 1;
      armed = $realtime;
      while (!writeback_held) begin
        #100;
        if ($realtime - armed > 4.0e6) begin
          writeback_hold = 0;
          tb_error("no write-back burst was taken part way within 4 ms of the start");
          return;
        end
      end
      tb_note($sformatf("write-back burst held with %0d data words at the sdram side, %.1f us after the start",
                        writeback_fill_held - 1, ($realtime - armed) / 1000.0));

      write_register(REG_ENGINE_RESET, 1, ST_OK);
      expect_engine_reset_state();
      while (writeback_held) #100;
      if (writeback_fill_at_close < 2 || writeback_fill_at_close > 7)
        tb_error($sformatf("the write-back port held %0d words of a burst when the crossing closed, 2 to 7 intended",
                           writeback_fill_at_close));
      read_status(status);
      tb_note($sformatf("STATUS 0x%08h after the engine reset", status));

      write_register(REG_RELEASE, 1, ST_OK);
      commit(0);
      start_at_once(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      read_status(status);
      if (sdram_error(status))
        tb_error($sformatf("STATUS 0x%08h shows SDRAM_ERROR after the run that followed the engine reset", status));
      check_volume(scan, 4096, "volume after an engine reset in a write-back burst");
    endtask

    // START while the sdram domain initializes after SDRAM_RESET
    task test_start_during_sdram_reset();
      scan_case_t scan;
      int run_error, run;
      Transfer sdram_reset, first_status, start_write, second_status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      sdram_reset = host.start(OP_REG_WRITE, REG_SDRAM_RESET, 1, one_word(1));
      first_status = host.start(OP_REG_READ, REG_STATUS, 1);
      start_write = host.start(OP_REG_WRITE, REG_START, 1, one_word(0));
      second_status = host.start(OP_REG_READ, REG_STATUS, 1);
      host.finish(sdram_reset);
      expect_status(sdram_reset, ST_OK);
      host.finish(first_status);
      expect_status(first_status, ST_OK);
      host.finish(start_write);
      host.finish(second_status);
      expect_status(second_status, ST_OK);
      if (first_status.status == ST_OK && second_status.status == ST_OK) begin
        tb_note($sformatf("START between STATUS 0x%08h and 0x%08h: status %0d", first_status.data[0],
                          second_status.data[0], start_write.status));
        if (sdram_ready(first_status.data[0]) || sdram_ready(second_status.data[0]))
          tb_error($sformatf("SDRAM_READY set around the START (STATUS 0x%08h, 0x%08h), clear intended",
                             first_status.data[0], second_status.data[0]));
        if (start_pending(second_status.data[0]) || run_active(second_status.data[0]))
          tb_error($sformatf("STATUS 0x%08h after START during the sdram reset, no pending start and no run expected",
                             second_status.data[0]));
      end
      expect_status(start_write, ST_NOT_READY);
      if (start_write.status == ST_OK) runs_requested++;

      wait_ready();
      write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);
      expect_buffer(0, COMMITTED, 0, "after the refused START");
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume of the run started after the sdram reset");
    endtask

    // a start pending behind the volume, then SDRAM_RESET and RELEASE back to back
    task test_start_pending_across_sdram_reset();
      scan_case_t scan;
      int run_error, run, polls;
      Transfer writes [$];
      logic [31:0] status;
      bit ready_seen;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      commit(0);
      start(0, run);
      read_status(status);
      if (!start_pending(status) || run_active(status) || volume_state(status) != VOLUME_HOST)
        tb_error($sformatf("STATUS 0x%08h, a start pending behind the held volume expected", status));

      writes.push_back(host.start(OP_REG_WRITE, REG_SDRAM_RESET, 1, one_word(1)));
      writes.push_back(host.start(OP_REG_WRITE, REG_RELEASE, 1, one_word(1)));
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end

      // the run may start only once SDRAM_READY is set
      ready_seen = 0;
      polls = 0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        read_status(status);
        polls++;
        if (polls == 1 && sdram_ready(status))
          tb_error($sformatf("STATUS 0x%08h, SDRAM_READY already set at the first read after the release", status));
        if (sdram_ready(status)) ready_seen = 1;
        if (run_active(status) && !sdram_ready(status)) begin
          tb_error($sformatf("STATUS 0x%08h, the pending start ran before SDRAM_READY", status));
          break;
        end
        if (run_active(status) || last_run(status) == run % 4) break;
        if (!ready_seen && !start_pending(status))
          tb_error($sformatf("STATUS 0x%08h, the pending start was lost in the sdram reset", status));
        #1000;
      end
      tb_note($sformatf("pending start followed for %0d STATUS reads, SDRAM_READY %0sseen before the run",
                        polls, ready_seen ? "" : "not "));
      if (!ready_seen) tb_error("SDRAM_READY clear at every STATUS read up to the start of the run");
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume of the start held across the sdram reset");
    endtask

    // back-to-back accesses across a reset: each is served correctly or refused with status 6
    int served = 0;
    int refused = 0;
    int cut_reads = 0;

    function void check_pattern_read(Transfer read, word_array_t words, string what);
      int good = read.outcome() == ST_SDRAM_ERROR ? read.good_count : words.size();
      if (read.data.size() != words.size()) begin
        tb_error($sformatf("%s: %0d words, %0d expected", what, read.data.size(), words.size()));
        return;
      end
      for (int i = 0; i < good; i++) begin
        if (read.data[i] !== words[i]) begin
          tb_error($sformatf("%s: word %0d reads 0x%08h, 0x%08h written, good count %0d", what, i, read.data[i],
                             words[i], good));
          return;
        end
      end
    endfunction

    task hammer(input real duration, input logic [31:0] address, input word_array_t words);
      real end_time = $realtime + duration;
      while ($realtime < end_time) begin
        Transfer id_read, step_read, memory_read;
        id_read = host.start(OP_REG_READ, REG_ID, 1);
        step_read = host.start(OP_REG_READ, REG_STEP_COUNT, 1);
        memory_read = host.start(OP_MEM_READ, address, words.size());
        host.finish(id_read);
        host.finish(step_read);
        host.finish(memory_read);
        if (id_read.status != ST_OK || id_read.data[0] != CARD_ID)
          tb_error($sformatf("ID read across a reset: status %0d", id_read.status));
        if (step_read.status == ST_OK) served++;
        else if (step_read.status == ST_NOT_READY) refused++;
        else tb_error($sformatf("STEP_COUNT read across a reset: status %0d", step_read.status));
        case (memory_read.outcome())
          ST_NOT_READY: refused++;
          ST_OK: begin
            served++;
            check_pattern_read(memory_read, words, "memory read across a reset");
          end
          ST_SDRAM_ERROR: begin
            cut_reads++;
            check_pattern_read(memory_read, words, "memory read cut by a reset");
          end
          default: tb_error($sformatf("memory read across a reset: status %0d", memory_read.outcome()));
        endcase
      end
    endtask

    task test_reset_each_domain();
      scan_case_t scan;
      int run_error, run;
      word_array_t words = pattern(1024, 32'h5EED0000);
      word_array_t head = pattern(64, 32'h5EED0000);
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h40000;
      logic [31:0] status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      write_memory(address, words, ST_OK);

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      #100000;

      // engine alone
      served = 0;
      refused = 0;
      fork
        write_register(REG_ENGINE_RESET, 1, ST_OK);
        hammer(30000.0, address, head);
      join
      tb_note($sformatf("engine reset: %0d accesses served, %0d refused", served, refused));
      write_register(REG_RELEASE, 1, ST_OK);

      // sdram alone, through the register
      served = 0;
      refused = 0;
      cut_reads = 0;
      fork
        write_register(REG_SDRAM_RESET, 1, ST_OK);
        hammer(50000.0, address, head);
      join
      tb_note($sformatf("sdram reset: %0d accesses served, %0d refused, %0d reads cut", served, refused, cut_reads));
      if (refused == 0) tb_error("no access was refused while the sdram domain was in reset");
      if (cut_reads != 0) tb_error("a memory read was cut by an SDRAM_RESET taken between transfers");
      write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);

      // sdram alone, raised inside the card a third of the way through a read
      begin
        Transfer cut;
        host.sdram_errors_allowed = 1;
        cut = host.start(OP_MEM_READ, address, words.size());
        host.sdram_errors_allowed = 0;
        host.wait_words_from_card(host.words_from_card + 1 + words.size() / 3);
        pulse_sdram_reset();
        host.finish(cut);
        tb_note($sformatf("read cut by the sdram reset: status %0d, trailer status %0d, good count %0d", cut.status,
                          cut.read_status, cut.good_count));
        if (cut.status != ST_OK || cut.read_status != ST_SDRAM_ERROR || cut.good_count < words.size() / 3 ||
            cut.good_count >= words.size())
          tb_error($sformatf("read cut by an sdram reset after %0d words: status %0d, trailer status %0d, good count %0d; 0, 4 and a count from %0d to %0d expected",
                             words.size() / 3, cut.status, cut.read_status, cut.good_count, words.size() / 3,
                             words.size() - 1));
        check_pattern_read(cut, words, "read cut by the sdram reset");
        read_status(status);
        if (!sdram_error(status)) tb_error($sformatf("STATUS 0x%08h has no SDRAM_ERROR after a cut read", status));
        served = 0;
        refused = 0;
        cut_reads = 0;
        hammer(20000.0, address, head);
        if (cut_reads != 0) tb_error($sformatf("%0d memory reads after the cut read ended with an SDRAM error", cut_reads));
        wait_ready();
        write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);
      end

      // bridge pin reset, with a register read waiting in the chip for the first cycles after it
      begin
        Transfer first_read;
        host.pulse_reset(2000.0);
        host.await_loss_event();
        host.resync();
        first_read = host.start(OP_REG_READ, REG_ID, 1);
        host.finish(first_read);
        if (first_read.status != ST_OK || first_read.data[0] != CARD_ID)
          tb_error($sformatf("ID read right after the bridge reset: status %0d", first_read.status));
      end
      served = 0;
      refused = 0;
      hammer(20000.0, address, head);

      // a whole run afterwards
      wait_ready();
      write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, "volume after the domain resets");
    endtask

    // run errors
    task test_error_case(input string name, input int expected);
      scan_case_t scan;
      int run_error, run;
      load_case(name, scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      if (scan.run_error != expected)
        tb_error($sformatf("case %s expects run code %0d, the test is written for %0d", name, scan.run_error, expected));
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      // the buffer and the volume are back with the host
      expect_buffer(0, HOST, 0, "after the run error");
      write_register(REG_RELEASE, 1, ST_OK);
      commit(0);
    endtask

    // header fields above their ranges; the case generator writes them, the check is the specification's
    task test_header_range(input string name, input int word, input string field);
      scan_case_t scan;
      int run_error, run;
      logic [31:0] value;
      load_case(name, scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      // the header is the first record of the upload, at offset 0
      value = scan.upload.size() > 2 + word ? scan.upload[2 + word] : 32'h0;
      if (scan.upload[0] != 0 || value < 32'h40000)
        tb_error($sformatf("case %s: header word %0d is 0x%08h, not above the %s range", name, word, value, field));
      if (scan.run_error != 2)
        tb_note($sformatf("case %s: the model expects run code %0d; the header check gives the geometry error",
                          name, scan.run_error));
      scan.run_error = 2;
      scan.window_misses = 0;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      expect_buffer(0, HOST, 0, $sformatf("after a header with %s 0x%0h", field, value));
      read_status(value);
      if (volume_state(value) != VOLUME_HOST)
        tb_error($sformatf("STATUS 0x%08h after the geometry error, the volume with the host expected", value));
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // window misses forced at the window bound of one tile, counted by tb_top from the lanes' coordinates
    task test_window_miss_count();
      scan_case_t scan;
      int run_error, run, differing, compared;
      logic [31:0] misses, status;
      logic [31:0] words [$];
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;

      // tile x 32-63, y 0-31, z 16-31
      miss_nx = scan.nx;
      miss_ny = scan.ny;
      miss_nz = scan.nz;
      miss_x2 = 64 - (scan.nx - 1);
      miss_y2 = -(scan.ny - 1);
      miss_z2 = 32 - (scan.nz - 1);
      miss_windows = 0;
      miss_expected = 0;
      missed_voxels.delete();
      miss_watch = 1;
      miss_inject = 1;

      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      miss_inject = 0;
      miss_watch = 0;
      tb_note($sformatf("%0d windows moved one row down, %0d voxels counted outside them by the bench (%0d distinct)",
                        miss_windows, miss_expected, missed_voxels.num()));
      if (miss_windows == 0) tb_error("no window of the chosen tile was moved");
      if (miss_expected == 0) tb_error("the moved windows put no tap outside the window");
      if (run_error != 0) tb_error($sformatf("run with moved windows ended with code %0d, 0 expected", run_error));

      read_register(REG_WINDOW_MISS_COUNT, misses);
      if (misses != 32'(miss_expected))
        tb_error($sformatf("WINDOW_MISS_COUNT is %0d, the bench counted %0d", misses, miss_expected));
      read_status(status);
      if (!status[20] || status[17] || status[24] || status[25])
        tb_error($sformatf("STATUS 0x%08h after a run with window misses, WINDOW_MISS alone expected", status));

      // every voxel without a miss equals the model, bit for bit, and the checksum the words read
      read_volume(scan, 4096, words);
      check_checksum(scan, words, 0, "volume with window misses");
      differing = 0;
      compared = 0;
      if (words.size() != scan.volume.size()) begin
        tb_error($sformatf("%0d volume words read, %0d expected", words.size(), scan.volume.size()));
        return;
      end
      foreach (words[index]) begin
        for (int half = 0; half < 2; half++) begin
          int voxel = 2 * index + half;
          logic [15:0] seen = half ? words[index][31:16] : words[index][15:0];
          logic [15:0] model = half ? scan.volume[index][31:16] : scan.volume[index][15:0];
          if (missed_voxels.exists(voxel)) begin
            if (seen !== model) differing++;
          end else begin
            compared++;
            if (seen !== model) begin
              tb_error($sformatf("voxel %0d without a window miss reads 0x%04h, model 0x%04h", voxel, seen, model));
              return;
            end
          end
        end
      end
      tb_note($sformatf("%0d voxels without a miss equal the model, %0d of %0d voxels with a miss differ from it",
                        compared, differing, missed_voxels.num()));
      if (differing == 0) tb_error("every voxel with a miss equals the model, so no missed tap was dropped");
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // per-view detector shifts

    localparam int TERM_TABLE = 'h100;

    // du and dv of every view as the upload writes them, in 2^-12 sample
    function void uploaded_shifts(input scan_case_t scan, output int du [$], output int dv [$]);
      logic [31:0] term [int];
      int position = 0;
      du = {};
      dv = {};
      while (position < scan.upload.size() && scan.upload[position] != 32'hFFFFFFFF) begin
        int offset = int'(scan.upload[position]);
        int length = int'(scan.upload[position + 1]);
        for (int i = 0; i < length; i++)
          if (offset + i >= TERM_TABLE && offset + i < TERM_TABLE + 4 * scan.views)
            term[offset + i - TERM_TABLE] = scan.upload[position + 2 + i];
        position += 2 + length;
      end
      for (int n = 0; n < scan.views; n++) begin
        if (!term.exists(4 * n + 2) || !term.exists(4 * n + 3)) begin
          tb_error($sformatf("case %s: the upload has no du or dv word for view %0d", scan.name, n));
          return;
        end
        du.push_back(int'(term[4 * n + 2]));
        dv.push_back(int'(term[4 * n + 3]));
      end
    endfunction

    // a case that must run to the end, with a fractional shift of both signs in u and in v and
    // every view's pair of shifts its own
    function void expect_shifted_case(input scan_case_t scan);
      int du [$], dv [$];
      int u_low = 0, u_high = 0, v_low = 0, v_high = 0, u_fraction = 0, v_fraction = 0;
      int repeats = 0, same_in_u_and_v = 0;
      int u_min = 0, u_max = 0, v_min = 0, v_max = 0;
      if (scan.run_error != 0 || scan.window_misses != 0)
        tb_error($sformatf("case %s expects run code %0d and %0d window misses, the test is written for a whole run",
                           scan.name, scan.run_error, scan.window_misses));
      uploaded_shifts(scan, du, dv);
      if (du.size() != scan.views) return;
      foreach (du[n]) begin
        if (n == 0 || du[n] < u_min) u_min = du[n];
        if (n == 0 || du[n] > u_max) u_max = du[n];
        if (n == 0 || dv[n] < v_min) v_min = dv[n];
        if (n == 0 || dv[n] > v_max) v_max = dv[n];
        if (du[n] < 0) u_low++;
        if (du[n] > 0) u_high++;
        if (dv[n] < 0) v_low++;
        if (dv[n] > 0) v_high++;
        if (du[n] % 4096 != 0) u_fraction++;
        if (dv[n] % 4096 != 0) v_fraction++;
        if (du[n] == dv[n]) same_in_u_and_v++;
        for (int m = 0; m < n; m++)
          if (du[m] == du[n] && dv[m] == dv[n]) repeats++;
      end
      tb_note($sformatf("case %s: du from %.3f to %.3f, dv from %.3f to %.3f samples", scan.name, u_min / 4096.0,
                        u_max / 4096.0, v_min / 4096.0, v_max / 4096.0));
      if (u_low == 0 || u_high == 0 || v_low == 0 || v_high == 0 || u_fraction == 0 || v_fraction == 0 ||
          repeats != 0 || same_in_u_and_v == scan.views)
        tb_error($sformatf("case %s: du has %0d negative, %0d positive and %0d fractional views, dv %0d, %0d and %0d, %0d pairs of views share their shifts, %0d views have du = dv",
                           scan.name, u_low, u_high, u_fraction, v_low, v_high, v_fraction, repeats,
                           same_in_u_and_v));
    endfunction

    // every tile and group of a whole run, none after a geometry error
    task expect_steps(input scan_case_t scan);
      logic [31:0] steps;
      int expected = scan.run_error == 2 ? 0 :
                     scan.nx / 32 * (scan.ny / 32) * (scan.nz / 16) * ((scan.views + 7) / 8);
      if (scan.run_error == 1) tb_error($sformatf("case %s: no step count is derived for a window error", scan.name));
      read_register(REG_STEP_COUNT, steps);
      if (int'(steps) != expected)
        tb_error($sformatf("STEP_COUNT is %0d after %s, %0d expected", steps, scan.name, expected));
    endtask

    task test_shift_pacing(input string name, input bit paced);
      scan_case_t scan;
      load_case(name, scan);
      if (!scan.loaded) return;
      expect_shifted_case(scan);
      if (paced) begin
        host.pacing = pacing_b;
        reconstruct(scan, 1, 16 * 128, 128, 1000);
      end else begin
        host.pacing = PACING_A;
        reconstruct(scan, 0, 1, 0, 4096);
      end
      expect_steps(scan);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // the shifts take windows past the detector edges, and the taps there must read zero
    task test_shift_off_detector();
      scan_case_t scan;
      load_case("shift_off_detector", scan);
      if (!scan.loaded) return;
      expect_shifted_case(scan);
      host.pacing = PACING_A;
      off_detector_updates = 0;
      off_watch = 1;
      reconstruct(scan, 0, 4096, 128, 4096);
      off_watch = 0;
      tb_note($sformatf("%0d voxel updates with a tap off the detector", off_detector_updates));
      if (off_detector_updates == 0) tb_error("no tap fell off the detector");
      expect_steps(scan);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // one scan of the sequence below: run it from buffer 0 and check the end, and for a geometry
    // error that the volume still holds the words of the last whole run
    task shift_rule_run(input scan_case_t scan, input scan_case_t previous, input scan_case_t last_whole);
      int run_error, run;
      logic [31:0] words [$];
      logic [3:0] code;
      int good_count, bad;
      word_array_t past_views = new[2];
      if (previous.loaded) upload_changes(scan, previous, SCAN_BUFFER_0);
      else upload(scan, SCAN_BUFFER_0, 4096, 128);
      if (!previous.loaded) begin
        // bad words in the term table past the scan's views, which the check must ignore
        past_views[0] = 32'h01000800;
        past_views[1] = 32'hFFF00800;
        write_memory(32'(SCAN_BUFFER_0) + 32'(TERM_TABLE + 4 * scan.views + 2), past_views, ST_OK);
        past_views[0] = 32'h80000000;
        past_views[1] = 32'h7FFFFFFF;
        write_memory(32'(SCAN_BUFFER_0) + 32'(TERM_TABLE + 4 * 299 + 2), past_views, ST_OK);
      end
      write_register(REG_ERROR_CLEAR, 32'hFFFFFFFF, ST_OK);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      expect_steps(scan);
      if (scan.run_error == 0) begin
        check_volume(scan, 4096, scan.name);
      end else begin
        expect_buffer(0, HOST, 0, $sformatf("after the geometry error of %s", scan.name));
        if (last_whole.loaded) begin
          host.mem_read(VOLUME_BASE, 4096, words, code, good_count);
          bad = 0;
          foreach (words[i]) if (words[i] !== last_whole.volume[i]) bad++;
          if (code != ST_OK || bad != 0)
            tb_error($sformatf("after the geometry error of %s, %0d of the first 4,096 volume words differ from %s (read status %0d)",
                               scan.name, bad, last_whole.name, code));
        end
      end
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // a geometry error first, so that the accepted scan after it shows the check's flag cleared
    task test_shift_rule_edges();
      string names [] = '{"shift_past_u_low", "shift_edges", "shift_past_u_high", "shift_past_v_low",
                          "shift_past_v_high", "shift_wrap_u", "shift_wrap_v"};
      scan_case_t scans [7];
      scan_case_t previous, last_whole;
      previous.loaded = 0;
      last_whole.loaded = 0;
      foreach (names[i]) begin
        load_case(names[i], scans[i]);
        if (!scans[i].loaded) return;
        if (scans[i].run_error != (names[i] == "shift_edges" ? 0 : 2) || scans[i].window_misses != 0)
          tb_error($sformatf("case %s expects run code %0d with %0d window misses, the test is written for %0d",
                             names[i], scans[i].run_error, scans[i].window_misses,
                             names[i] == "shift_edges" ? 0 : 2));
      end
      host.pacing = PACING_A;
      foreach (scans[i]) begin
        shift_rule_run(scans[i], previous, last_whole);
        previous = scans[i];
        if (scans[i].run_error == 0) last_whole = scans[i];
      end
    endtask

    task test_shift_commit_during_run();
      scan_case_t first, second;
      load_case("shift_calibration", first);
      load_case("shift_second", second);
      if (!first.loaded || !second.loaded) return;
      expect_shifted_case(first);
      expect_shifted_case(second);
      test_commit_during_run(first.name, second.name);
      expect_steps(second);
    endtask

    task test_shift_reset_engine_mid_fetch();
      scan_case_t scan;
      load_case("shift_off_detector", scan);
      if (!scan.loaded) return;
      expect_shifted_case(scan);
      test_reset_engine_mid_fetch(scan.name);
      expect_steps(scan);
    endtask

    // request frame check

    function word_array_t record_payload(input record_t record);
      word_array_t words = new[record.words.size()];
      foreach (record.words[i]) words[i] = record.words[i];
      return words;
    endfunction

    // the scan uploaded but for one record, which the test sends itself
    task upload_but(input scan_case_t scan, input record_t records [$], input int chosen);
      record_t rest [$];
      foreach (records[i]) if (i != chosen) rest.push_back(records[i]);
      tb_note($sformatf("upload %s but the record at 0x%07h of %0d words", scan.name, records[chosen].offset,
                        records[chosen].words.size()));
      send_records(rest, SCAN_BUFFER_0);
    endtask

    // the card's own loss event after a request CRC failure names the request, with FRAME set,
    // and only FRAME_ERROR and its count record it
    task expect_frame_error(input Transfer named, input int losses_before, input string what);
      logic [31:0] status, frame_errors;
      int losses;
      expect_event(1, 1, 0, named, what);
      if (!host.loss_not_executed[29])
        tb_error($sformatf("%s: loss event 0x%08h 0x%08h without FRAME", what, host.loss_not_executed,
                           host.loss_not_delivered));
      read_status(status);
      if (!frame_error(status) || link_loss(status))
        tb_error($sformatf("%s: STATUS 0x%08h, FRAME_ERROR set and LINK_LOSS clear expected", what, status));
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      if (int'(frame_errors) != frame_errors_forced)
        tb_error($sformatf("%s: FRAME_ERROR_COUNT is %0d, %0d expected", what, frame_errors, frame_errors_forced));
      loss_count(losses);
      if (losses != losses_before)
        tb_error($sformatf("%s: LOSS_COUNT went from %0d to %0d", what, losses_before, losses));
    endtask

    // nothing behind the failed request took effect
    task expect_no_start(input string what);
      logic [31:0] status, runs;
      read_status(status);
      read_register(REG_RUN_COUNT, runs);
      if (buffer_state(status, 0) != HOST || buffer_state(status, 1) != HOST || start_pending(status) ||
          run_active(status) || int'(runs) != runs_requested)
        tb_error($sformatf("%s: STATUS 0x%08h, RUN_COUNT %0d, both buffers with the host and no start expected",
                           what, status, runs));
    endtask

    // a write, then COMMIT 0 and START 0 behind it, the write's header bit flipped by the caller
    task pipelined_scan_end(input logic [31:0] address, input word_array_t payload, output Transfer write,
                            output Transfer commit_write, output Transfer start_write);
      write = host.start(OP_MEM_WRITE, address, payload.size(), payload);
      commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(0));
      start_write = host.start(OP_REG_WRITE, REG_START, 1, one_word(0));
    endtask

    // last steps of the host recovery procedure

    localparam logic [31:0] STICKY_BITS = 32'h7F1E0000;
    localparam logic [31:0] RUN_ERROR_BIT = 32'd1 << 17;
    localparam logic [31:0] SDRAM_ERROR_BIT = 32'd1 << 19;
    localparam logic [31:0] LINK_TIMEOUT_BIT = 32'd1 << 26;
    localparam logic [31:0] ENGINE_TIMEOUT_BIT = 32'd1 << 27;
    localparam logic [31:0] ORDER_ERROR_BIT = 32'd1 << 29;

    // smoke scan uploaded, run and read back, streamed unless the chip broke the streaming rule
    task scan_after_fault(input string what, input bit stream = 1, input int buffer = 0);
      scan_case_t scan;
      int run, run_error;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      upload(scan, buffer == 0 ? SCAN_BUFFER_0 : SCAN_BUFFER_1, 4096, 128);
      commit(buffer);
      start(buffer, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      set_stream(stream);
      check_volume(scan, 4096, {"volume after the ", what});
      set_stream(0);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // counters read, then every sticky bit cleared, and none left set
    task end_recovery(input string what);
      logic [31:0] status;
      check_fault_counters();
      write_register(REG_ERROR_CLEAR, STICKY_BITS, ST_OK);
      read_status(status);
      if ((status & STICKY_BITS) != 32'd0)
        tb_error($sformatf("%s: STATUS 0x%08h after ERROR_CLEAR, no sticky bit expected", what, status));
    endtask

    // the transfers end with status 0, one of them START
    task resend_and_run(input scan_case_t scan, input Transfer transfers [$]);
      int run, run_error;
      host.auto_resend = 1;
      host.resend_lost();
      foreach (transfers[i]) begin
        host.finish(transfers[i]);
        expect_status(transfers[i], ST_OK);
      end
      runs_requested++;
      run = runs_requested;
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      check_volume(scan, 4096, {scan.name, " after the frame error"});
      write_register(REG_RELEASE, 1, ST_OK);
      end_recovery({scan.name, " after the frame error"});
    endtask

    // a view write whose length loses its highest bit, refused by the header check before any
    // payload word moves
    task test_frame_error_header();
      scan_case_t scan;
      record_t records [$];
      Transfer write, commit_write, start_write;
      int chosen = -1, losses, flip_bit;
      logic [31:0] address;
      logic [31:0] old_words [$];
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload_records(scan, 4096, 128, records);
      for (int i = records.size() / 2; i < records.size(); i++)
        if ($countones(records[i].words.size()) >= 2) begin
          chosen = i;
          break;
        end
      if (chosen < 0) begin
        tb_error("no record of the upload has a length with two bits set");
        return;
      end
      upload_but(scan, records, chosen);
      loss_count(losses);

      flip_bit = $clog2(records[chosen].words.size() + 1) - 1;
      address = 32'(SCAN_BUFFER_0) + records[chosen].offset;
      sdram_words(address, records[chosen].words.size(), old_words);
      frame_errors_forced = 1;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_HEADER, flip_bit);
      pipelined_scan_end(address, record_payload(records[chosen]), write, commit_write, start_write);
      host.await_frame_recovery();
      expect_frame_error(write, losses, "write with a flipped length bit");
      expect_no_start("after the write with a flipped length bit");
      expect_buffer(0, HOST, 0, "after the write with a flipped length bit");
      check_drop_range(0, 0, 0);
      expect_unwritten(address, old_words, record_payload(records[chosen]), "write with a flipped length bit");
      resend_and_run(scan, '{write, commit_write, start_write});
    endtask

    // a view write moved by one view onto another, refused by the header check before any word
    // moves, so nothing is written and nothing marked
    task test_frame_error_address();
      scan_case_t scan;
      record_t records [$];
      Transfer write, commit_write, start_write;
      int chosen = -1, losses, last_offset;
      logic [31:0] address, moved;
      logic [31:0] old_words [$], moved_old_words [$];
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload_records(scan, 4096, 128, records);
      last_offset = records[records.size() - 1].offset;
      for (int i = records.size() / 4; i < records.size(); i++)
        if (records[i].offset >= 32'h10000 && !records[i].offset[15] &&
            records[i].offset + 32'h8000 + records[i].words.size() <= last_offset) begin
          chosen = i;
          break;
        end
      if (chosen < 0) begin
        tb_error("no record of the upload can be moved by 0x8000 words onto another view");
        return;
      end
      upload_but(scan, records, chosen);
      loss_count(losses);

      address = 32'(SCAN_BUFFER_0) + records[chosen].offset;
      moved = address ^ 32'h8000;
      sdram_words(address, records[chosen].words.size(), old_words);
      sdram_words(moved, records[chosen].words.size(), moved_old_words);
      frame_errors_forced = 1;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_ADDRESS, 15);
      pipelined_scan_end(address, record_payload(records[chosen]), write, commit_write, start_write);
      host.await_frame_recovery();
      expect_frame_error(write, losses, "write with a flipped address bit");
      expect_no_start("after the write with a flipped address bit");
      expect_buffer(0, HOST, 0, "after the write with a flipped address bit");
      check_drop_range(0, 0, 0);
      expect_unwritten(address, old_words, record_payload(records[chosen]), "write with a flipped address bit");
      expect_unwritten(moved, moved_old_words, record_payload(records[chosen]),
                       "range the flipped address bit points at");
      resend_and_run(scan, '{write, commit_write, start_write});
    endtask

    // COMMIT 0 read as COMMIT 1, with START 0 behind it
    task test_frame_error_register_data();
      scan_case_t scan;
      Transfer commit_write, start_write, id_read;
      int losses;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      loss_count(losses);

      frame_errors_forced = 1;
      host.auto_resend = 0;
      host.flip_next_request(2, 0);
      commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(0));
      start_write = host.start(OP_REG_WRITE, REG_START, 1, one_word(0));
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      host.await_frame_recovery();
      expect_frame_error(commit_write, losses, "COMMIT with a flipped data bit");
      expect_no_start("after COMMIT with a flipped data bit");
      expect_buffer(0, HOST, 0, "after COMMIT with a flipped data bit");
      resend_and_run(scan, '{commit_write, start_write, id_read});
    endtask

    // a payload bit flipped and the bridge clock stopped before the card's answer reaches the chip
    task test_frame_error_payload_stop();
      scan_case_t scan;
      record_t records [$];
      Transfer write, commit_write, start_write;
      int chosen, losses, syncs;
      logic [31:0] address, status;
      logic [31:0] frame_errors;
      longint taken;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload_records(scan, 4096, 128, records);
      chosen = records.size() / 2;
      upload_but(scan, records, chosen);
      loss_count(losses);

      address = 32'(SCAN_BUFFER_0) + records[chosen].offset;
      frame_errors_forced = 1;
      host.auto_resend = 0;
      taken = host.words_to_card;
      syncs = host.syncs_seen;
      host.flip_next_request(Host::WRITE_PREFIX + records[chosen].words.size() / 2, 7);
      pipelined_scan_end(address, record_payload(records[chosen]), write, commit_write, start_write);
      host.wait_words_to_card(taken + Host::WRITE_PREFIX + longint'(records[chosen].words.size()) + 1);
      host.tick(5);
      if (host.syncs_seen != syncs) tb_error("the card's sync frame reached the host before the clock stop");
      host.stop_clock(3000.0);
      host.recover(0);

      // one frame error and one loss of the clock
      expect_event(1, 1, 0, write, "write with a flipped payload bit, then a clock stop");
      if (!host.loss_not_executed[29])
        tb_error($sformatf("loss event 0x%08h 0x%08h without FRAME after a payload CRC failure and a clock stop",
                           host.loss_not_executed, host.loss_not_delivered));
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      if (frame_errors != 1) tb_error($sformatf("FRAME_ERROR_COUNT is %0d, 1 expected", frame_errors));
      read_status(status);
      if (!frame_error(status) || !link_loss(status))
        tb_error($sformatf("STATUS 0x%08h, FRAME_ERROR and LINK_LOSS expected after a frame error and a clock stop",
                           status));
      begin
        int losses_after;
        loss_count(losses_after);
        if (losses_after != losses + 1)
          tb_error($sformatf("LOSS_COUNT went from %0d to %0d, the clock stop alone counts", losses, losses_after));
      end
      expect_no_start("after a payload CRC failure and a clock stop");
      expect_buffer(0, HOST, 1, "after a payload CRC failure and a clock stop");
      check_drop_range(0, address, address + 32'(records[chosen].words.size()));
      resend_and_run(scan, '{write, commit_write, start_write});
    endtask

    // the CRC word itself flipped, in a memory write, a register write and a memory read
    task test_frame_error_crc();
      Transfer write, id_read, commit_write, read;
      int losses;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h9000;
      word_array_t words = pattern(64, 32'hC0C0_0000);
      host.pacing = PACING_A;
      loss_count(losses);

      // memory write, its words already in SDRAM when the CRC fails
      frame_errors_forced = 1;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_CRC, 31);
      write = host.start(OP_MEM_WRITE, address, words.size(), words);
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      host.await_frame_recovery();
      expect_frame_error(write, losses, "memory write with a flipped CRC bit");
      expect_buffer(1, HOST, 1, "after a memory write with a flipped CRC bit");
      check_drop_range(1, address, address + 32'(words.size()));
      if (id_read.done) tb_error("the register read behind the failed write was answered");
      host.auto_resend = 1;
      host.resend_lost();
      host.finish(write);
      expect_status(write, ST_OK);
      host.finish(id_read);
      expect_status(id_read, ST_OK);
      expect_buffer(1, HOST, 0, "after the failed write was resent");

      // register write
      frame_errors_forced = 2;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_CRC, 0);
      commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(1));
      host.await_frame_recovery();
      expect_frame_error(commit_write, losses, "COMMIT with a flipped CRC bit");
      expect_buffer(1, HOST, 0, "after COMMIT with a flipped CRC bit");
      host.auto_resend = 1;
      host.resend_lost();
      host.finish(commit_write);
      expect_status(commit_write, ST_OK);
      expect_buffer(1, COMMITTED, 0, "after COMMIT was resent");

      // memory read
      frame_errors_forced = 3;
      host.auto_resend = 0;
      host.flip_next_request(Host::REQUEST_CRC, 16);
      read = host.start(OP_MEM_READ, address, words.size());
      host.await_frame_recovery();
      expect_frame_error(read, losses, "memory read with a flipped CRC bit");
      if (read.data.size() != 0) tb_error("the memory read with a flipped CRC bit was answered");
      host.auto_resend = 1;
      host.resend_lost();
      host.finish(read);
      expect_status(read, ST_OK);
      check_pattern_read(read, words, "memory read resent after its CRC failed");
      scan_after_fault("flipped CRC words");
      end_recovery("flipped CRC words");
    endtask

    // one response bit flipped where the chip takes it, seen by the host, which resets and recovers
    task test_frame_error_response();
      Transfer read, id_read, commit_write;
      int losses, losses_after;
      word_array_t words = pattern(256, 32'hF11B0000);
      logic [31:0] status;
      host.pacing = PACING_A;
      write_memory(VOLUME_BASE, words, ST_OK);
      write_memory(SCAN_BUFFER_0, pattern(64, 32'h0), ST_OK);
      loss_count(losses);

      // memory read data word
      read = host.start(OP_MEM_READ, VOLUME_BASE, words.size());
      host.flip_response(read, 1 + 100, 3);
      host.finish(read);
      expect_status(read, ST_OK);
      expect_event(0, 0, 0, read, "memory read with a flipped data bit");
      check_pattern_read(read, words, "memory read after a flipped data bit");

      // memory read trailer, its good count
      read = host.start(OP_MEM_READ, VOLUME_BASE, words.size());
      host.flip_response(read, 1 + words.size(), 0);
      host.finish(read);
      expect_status(read, ST_OK);
      check_pattern_read(read, words, "memory read after a flipped trailer bit");

      // register read data word, and its CRC word
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      host.flip_response(id_read, 1, 0);
      host.finish(id_read);
      if (id_read.status != ST_OK || id_read.data[0] != CARD_ID)
        tb_error($sformatf("ID read after a flipped data bit: status %0d", id_read.status));
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      host.flip_response(id_read, 2, 31);
      host.finish(id_read);
      if (id_read.status != ST_OK || id_read.data[0] != CARD_ID)
        tb_error($sformatf("ID read after a flipped CRC bit: status %0d", id_read.status));

      // a COMMIT answered status 0 and seen as status 1; it took effect, so it is not resent
      commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(0));
      host.flip_response(commit_write, 0, 24);
      host.finish(commit_write);
      if (!commit_write.response_lost || commit_write.sends != 1)
        tb_error($sformatf("COMMIT with a flipped status bit: sent %0d times, response lost %0d, once and 1 expected",
                           commit_write.sends, commit_write.response_lost));
      expect_buffer(0, COMMITTED, 0, "after COMMIT with a flipped response status bit");

      if (host.response_mismatches != 5 || host.reset_recoveries != 5)
        tb_error($sformatf("%0d response mismatches and %0d bridge resets, 5 of each expected",
                           host.response_mismatches, host.reset_recoveries));
      loss_count(losses_after);
      if (losses_after != losses + 5)
        tb_error($sformatf("LOSS_COUNT went from %0d to %0d over five bridge resets", losses, losses_after));
      read_status(status);
      if (frame_error(status)) tb_error($sformatf("STATUS 0x%08h has FRAME_ERROR with no request flipped", status));
      scan_after_fault("flipped response bits", 1, 1);
      end_recovery("flipped response bits");
    endtask

    // the loss event of a COMMIT with a flipped data bit corrupted on its way to the host, in E1 and
    // then in the CRC word of the repeat, so the host resets the bridge twice before it takes one
    task test_frame_error_event_crc();
      scan_case_t scan;
      Transfer commit_write, start_write, id_read;
      Transfer transfers [$];
      int losses, losses_after, first_word, events, waited = 0;
      int mismatches, resets, loss_events;
      logic [31:0] status, frame_errors;
      string what = "COMMIT whose loss event was corrupted twice";
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = PACING_A;
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      loss_count(losses);
      first_word = host.card_event_words.size();
      mismatches = host.response_mismatches;
      resets = host.reset_recoveries;
      loss_events = host.loss_events;

      frame_errors_forced = 1;
      host.auto_resend = 0;
      host.flip_next_request(2, 0);
      host.flip_event(1, 30);
      host.flip_event(3, 31);
      commit_write = host.start(OP_REG_WRITE, REG_COMMIT, 1, one_word(0));
      start_write = host.start(OP_REG_WRITE, REG_START, 1, one_word(0));
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      transfers = '{commit_write, start_write, id_read};

      // first event taken whole, and the host's sync frame queued
      while (host.loss_events == loss_events || host.expect_sync) begin
        host.tick(100);
        if (++waited == 20000) begin
          tb_error($sformatf("%s: no loss event passed its check within 20 ms", what));
          return;
        end
      end

      // the card sent the same event after each bridge reset
      if (host.event_flip_words.size() != 0)
        tb_error($sformatf("%s: %0d of the two event flips never reached the chip", what,
                           host.event_flip_words.size()));
      if (host.response_mismatches - mismatches != 2 || host.reset_recoveries - resets != 2 ||
          host.loss_events - loss_events != 1)
        tb_error($sformatf("%s: %0d CRC mismatches, %0d bridge resets and %0d events taken, 2, 2 and 1 expected",
                           what, host.response_mismatches - mismatches, host.reset_recoveries - resets,
                           host.loss_events - loss_events));
      events = (host.card_event_words.size() - first_word) / 4;
      if (events != 3)
        tb_error($sformatf("%s: the card sent %0d loss events, 3 expected", what, events));
      for (int i = first_word + 4; i + 4 <= host.card_event_words.size(); i++)
        if (host.card_event_words[i] != host.card_event_words[first_word + (i - first_word) % 4])
          tb_error($sformatf("%s: word %0d of event %0d is 0x%08h, the first event had 0x%08h", what,
                             (i - first_word) % 4, (i - first_word) / 4, host.card_event_words[i],
                             host.card_event_words[first_word + (i - first_word) % 4]));

      // the event taken names the COMMIT, cut, not sent and with FRAME
      expect_event(1, 1, 0, commit_write, what);
      if (!host.loss_not_executed[29])
        tb_error($sformatf("%s: loss event 0x%08h 0x%08h without FRAME", what, host.loss_not_executed,
                           host.loss_not_delivered));
      foreach (transfers[i])
        if (transfers[i].done || transfers[i].sends != 1)
          tb_error($sformatf("%s: %s answered %0d, sent %0d times before the resend, 0 and 1 expected", what,
                             transfers[i].describe(), transfers[i].done, transfers[i].sends));

      // one frame error, and one loss for each bridge reset
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      if (frame_errors != 1) tb_error($sformatf("%s: FRAME_ERROR_COUNT is %0d, 1 expected", what, frame_errors));
      loss_count(losses_after);
      if (losses_after != losses + 2)
        tb_error($sformatf("%s: LOSS_COUNT went from %0d to %0d over two bridge resets", what, losses, losses_after));
      read_status(status);
      if (!frame_error(status) || !link_loss(status))
        tb_error($sformatf("%s: STATUS 0x%08h, FRAME_ERROR and LINK_LOSS expected", what, status));
      expect_no_start({"after the ", what});
      expect_buffer(0, HOST, 0, {"after the ", what});

      // each transfer executed once after the resend
      resend_and_run(scan, transfers);
      foreach (transfers[i])
        if (transfers[i].sends != 2)
          tb_error($sformatf("%s: %s sent %0d times, twice expected", what, transfers[i].describe(),
                             transfers[i].sends));
      if (id_read.data.size() != 1 || id_read.data[0] != CARD_ID)
        tb_error($sformatf("%s: the resent ID read returned %0d words, 0x%08h first", what, id_read.data.size(),
                           id_read.data.size() > 0 ? id_read.data[0] : 32'h0));
    endtask

    // host pauses and clock stops longer than the link bound

    localparam int HOST_PAUSE_CLOCKS = 400000;

    task expect_no_link_timeout(input string what);
      logic [31:0] status, count;
      read_status(status);
      read_register(REG_LINK_TIMEOUT_COUNT, count);
      if (link_timeout(status) || count != 0)
        tb_error($sformatf("%s: STATUS 0x%08h, LINK_TIMEOUT_COUNT %0d", what, status, count));
    endtask

    task paused_read(input word_array_t words, input string what);
      Transfer read;
      read = host.start(OP_MEM_READ, VOLUME_BASE, words.size());
      host.wait_words_from_card(host.words_from_card + 1 + words.size() / 4);
      tb_note($sformatf("host stops draining for %.1f ms", HOST_PAUSE_CLOCKS / 1.0e5));
      host.drain_stall = HOST_PAUSE_CLOCKS;
      while (host.drain_stall > 0) host.tick(100);
      if (read.done) tb_error($sformatf("%s: the read ended during the pause", what));
      host.finish(read);
      expect_status(read, ST_OK);
      check_pattern_read(read, words, what);
      expect_no_link_timeout(what);
    endtask

    task test_host_pause_mid_read();
      word_array_t words = pattern(20000, 32'h9A05E000);
      host.pacing = PACING_A;
      write_memory(VOLUME_BASE, words, ST_OK);
      paused_read(words, "read paused by the host");
      write_register(REG_CONTROL, 1, ST_OK);
      host.refusal_edges = 5;
      paused_read(words, "streamed read paused by the host");
      write_register(REG_CONTROL, 0, ST_OK);
    endtask

    task test_host_pause_mid_write();
      Transfer write;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h10000;
      word_array_t words = pattern(20000, 32'h9A05F000);
      word_array_t short_words = pattern(64, 32'h9A05F100);
      host.pacing = PACING_A;

      // in the payload
      write = host.start(OP_MEM_WRITE, address, words.size(), words);
      host.wait_words_to_card(host.words_to_card + Host::WRITE_PREFIX + words.size() / 4);
      tb_note($sformatf("host stops feeding for %.1f ms in the payload", HOST_PAUSE_CLOCKS / 1.0e5));
      host.feed_hold = 1;
      host.tick(HOST_PAUSE_CLOCKS);
      host.feed_hold = 0;
      if (write.done) tb_error("the write ended during the pause in its payload");
      host.finish(write);
      expect_status(write, ST_OK);
      expect_no_link_timeout("write paused in its payload");
      expect_memory(address, words, "write paused in its payload");

      // between the last payload word and the CRC
      host.wait_drained();
      host.feed_budget = Host::WRITE_PREFIX + short_words.size();
      write = host.start(OP_MEM_WRITE, address, short_words.size(), short_words);
      tb_note($sformatf("host holds the CRC word for %.1f ms", HOST_PAUSE_CLOCKS / 1.0e5));
      host.tick(HOST_PAUSE_CLOCKS);
      if (write.done) tb_error("the write ended without its CRC word");
      host.feed_budget = -1;
      host.finish(write);
      expect_status(write, ST_OK);
      expect_no_link_timeout("write paused before its CRC");
      expect_memory(address, short_words, "write paused before its CRC");
    endtask

    // the bridge clock stops for 2 ms once the card has taken a whole write, while its completion
    // is owed; the released rules report it executed with its response not sent
    task test_clock_stop_completion_owed();
      Transfer write;
      int losses, losses_after;
      longint taken, sent;
      logic [31:0] address = 32'(SCAN_BUFFER_1) + 32'h20000;
      word_array_t words = pattern(4096, 32'hC0DE0000);
      host.pacing = PACING_A;
      loss_count(losses);
      taken = host.words_to_card;
      sent = host.words_from_card;
      write = host.start(OP_MEM_WRITE, address, words.size(), words);
      host.wait_words_to_card(taken + Host::WRITE_PREFIX + words.size() + 1);
      host.tick(10);
      if (host.words_from_card != sent) tb_error("the write's response reached the chip before the clock stop");
      host.stop_clock(2.0e6);
      host.recover(1);
      expect_event(0, 1, 0, write, "write taken whole, clock stopped for 2 ms");
      if (host.loss_not_executed[29]) tb_error("FRAME set in the loss event of a clock stop");
      if (!write.response_lost) tb_error("the write taken whole was not reported executed");
      expect_no_link_timeout("clock stopped for 2 ms with a completion owed");
      loss_count(losses_after);
      if (losses_after != losses + 1)
        tb_error($sformatf("LOSS_COUNT went from %0d to %0d over one clock stop", losses, losses_after));
      expect_buffer(1, HOST, 0, "after the clock stop");
      expect_memory(address, words, "write executed during the clock stop");
      scan_after_fault("clock stop with a completion owed");
      end_recovery("clock stop with a completion owed");
    endtask

    // volume checksum

    // the checksum registers read after RELEASE has let the next run start, which has cleared the
    // scaler's own CRC by then
    task test_checksum_after_next_start();
      scan_case_t first, second;
      int run, second_run, run_error, computed_words;
      logic [31:0] words [$];
      logic [31:0] status, steps, first_steps, runs, crc, count, volume_run, computed;
      load_case("smoke", first);
      load_case("shift_calibration", second);
      if (!first.loaded || !second.loaded) return;
      host.pacing = PACING_A;
      if (first.checksum[0] == second.checksum[0])
        tb_error("the two cases have the same volume checksum, so the test cannot tell their runs apart");

      upload(first, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      upload(second, SCAN_BUFFER_1, 4096, 128);
      commit(1);
      start(1, second_run);
      wait_run_end(first, run, run_error);
      check_run(first, run_error);
      read_volume(first, 4096, words);
      void'(compare_volume(first, words, "first volume"));
      read_register(REG_STEP_COUNT, first_steps);

      write_register(REG_RELEASE, 1, ST_OK);
      for (int attempt = 0; attempt < 100; attempt++) begin
        read_status(status);
        read_register(REG_STEP_COUNT, steps);
        read_register(REG_RUN_COUNT, runs);
        if (run_active(status) && int'(runs) == second_run && steps != 0 && steps != first_steps) break;
        #2000;
      end
      if (!run_active(status) || int'(runs) != second_run || steps == 0 || steps == first_steps)
        tb_error($sformatf("the second run is not under way: STATUS 0x%08h, RUN_COUNT %0d, STEP_COUNT %0d", status,
                           runs, steps));
      read_register(REG_VOLUME_CRC, crc);
      read_register(REG_VOLUME_WORDS, count);
      read_register(REG_VOLUME_RUN, volume_run);
      computed = writeback_crc(first, words, computed_words);
      expect_checksum(first, crc, count, volume_run, computed, computed_words, 1,
                      "first volume, checksum read during the next run");

      wait_run_end(second, second_run, run_error);
      check_run(second, run_error);
      check_volume(second, 4096, "second volume");
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // streaming read-back

    task set_stream(input bit on);
      logic [31:0] value;
      write_register(REG_CONTROL, on, ST_OK);
      read_register(REG_CONTROL, value);
      if (value !== 32'(on)) tb_error($sformatf("CONTROL reads 0x%08h after %0d was written", value, on));
    endtask

    // a chip that refuses for five edges or more, once in a while for long
    function void board_refusals();
      host.refusal_edges = 5;
      host.tx_long_per_mille = 10;
      host.tx_long_min = 5;
      host.tx_long_max = 40;
      host.refusals = 0;
      host.refused_words = 0;
      host.shortest_refusal = 0;
    endfunction

    task test_stream_readback(input bit paced);
      scan_case_t scan;
      int run, run_error;
      logic [31:0] status;
      load_case("smoke", scan);
      if (!scan.loaded) return;
      host.pacing = paced ? pacing_b : PACING_A;
      upload(scan, SCAN_BUFFER_0, paced ? 16 * 128 : 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);

      set_stream(1);
      board_refusals();
      check_volume(scan, paced ? 1000 : 4096, paced ? "volume streamed, paced host" : "volume streamed");
      tb_note($sformatf("%0d refusals during the read-back, %0d words refused, the shortest %0d edges",
                        host.refusals, host.refused_words, host.shortest_refusal));
      if (host.refused_words == 0) tb_error("the chip refused no word the card offered during the read-back");
      if (host.shortest_refusal < 5)
        tb_error($sformatf("a refusal of %0d edges, the chip model broke the board requirement", host.shortest_refusal));
      read_status(status);
      if (order_error(status)) tb_error($sformatf("STATUS 0x%08h has ORDER_ERROR against a chip within the rule", status));
      set_stream(0);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    // CONTROL written between reads queued back to back, while a read response waits in the card
    task test_stream_mode_switch();
      Transfer reads [$], writes [$];
      Transfer id_read, control_on, control_off;
      int starts [] = '{0, 1000, 2000, 500, 0, 1500};
      int lengths [] = '{1000, 1000, 1000, 1000, 3000, 1500};
      word_array_t words = pattern(3000, 32'h5A170000);
      host.pacing = pacing_b;
      board_refusals();
      write_memory(VOLUME_BASE, words, ST_OK);

      host.drain_stall = 20000;
      reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(starts[0]), lengths[0]));
      writes.push_back(host.start(OP_REG_WRITE, REG_CONTROL, 1, one_word(1)));
      reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(starts[1]), lengths[1]));
      id_read = host.start(OP_REG_READ, REG_ID, 1);
      reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(starts[2]), lengths[2]));
      writes.push_back(host.start(OP_REG_WRITE, REG_CONTROL, 1, one_word(0)));
      reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(starts[3]), lengths[3]));
      writes.push_back(host.start(OP_REG_WRITE, REG_CONTROL, 1, one_word(1)));
      control_on = host.start(OP_REG_READ, REG_CONTROL, 1);
      reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(starts[4]), lengths[4]));
      writes.push_back(host.start(OP_REG_WRITE, REG_CONTROL, 1, one_word(0)));
      reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(starts[5]), lengths[5]));
      control_off = host.start(OP_REG_READ, REG_CONTROL, 1);

      foreach (reads[r]) begin
        word_array_t expected = new[lengths[r]];
        foreach (expected[i]) expected[i] = words[starts[r] + i];
        host.finish(reads[r]);
        expect_status(reads[r], ST_OK);
        check_pattern_read(reads[r], expected, $sformatf("read %0d around the mode writes", r));
      end
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end
      host.finish(id_read);
      if (id_read.status != ST_OK || id_read.data[0] != CARD_ID)
        tb_error($sformatf("ID read between the mode writes: status %0d", id_read.status));
      host.finish(control_on);
      host.finish(control_off);
      if (control_on.status != ST_OK || control_on.data[0] != 32'd1 || control_off.status != ST_OK ||
          control_off.data[0] != 32'd0)
        tb_error($sformatf("CONTROL read %0d and %0d between the mode writes, 1 and 0 expected",
                           control_on.data.size() > 0 ? control_on.data[0] : 32'hX,
                           control_off.data.size() > 0 ? control_off.data[0] : 32'hX));
      if (host.shortest_refusal < 5)
        tb_error($sformatf("a refusal of %0d edges, the chip model broke the board requirement", host.shortest_refusal));
    endtask

    // single-edge refusals break the streaming rule: every read either ends whole and equal, or
    // the host learns of it from the trailer or the response CRC
    task test_stream_order_error();
      Transfer reads [$];
      int flagged = 0, resent = 0;
      word_array_t words = pattern(2048, 32'h0BD30000);
      logic [31:0] status;
      host.pacing = PACING_A;
      write_memory(VOLUME_BASE, words, ST_OK);
      set_stream(1);

      host.order_errors_allowed = 1;
      host.tx_blip_per_mille = 100;
      for (int r = 0; r < 8; r++) reads.push_back(host.start(OP_MEM_READ, VOLUME_BASE, words.size()));
      fork
        begin
          while (host.response_mismatches == 0 && host.order_trailers == 0 && !reads[reads.size() - 1].done)
            host.tick(10);
          host.tx_blip_per_mille = 0;
        end
      join_none
      foreach (reads[r]) begin
        host.finish(reads[r]);
        if (reads[r].sends > 1) resent++;
        if (reads[r].outcome() == ST_ORDER_ERROR) flagged++;
        else begin
          expect_status(reads[r], ST_OK);
          check_pattern_read(reads[r], words, $sformatf("streamed read %0d with single-edge refusals", r));
        end
      end
      host.tx_blip_per_mille = 0;
      tb_note($sformatf("%0d trailers with status 8, %0d response mismatches, %0d reads resent, %0d refusals",
                        host.order_trailers, host.response_mismatches, resent, host.refusals));
      if (flagged + host.response_mismatches == 0)
        tb_error("no read ended with status 8 or a response mismatch under single-edge refusals");
      read_status(status);
      if (!order_error(status))
        tb_error($sformatf("STATUS 0x%08h without ORDER_ERROR after single-edge refusals", status));

      // one-word mode, ORDER_ERROR cleared, and the data read again
      set_stream(0);
      write_register(REG_ERROR_CLEAR, ORDER_ERROR_BIT, ST_OK);
      read_status(status);
      if (order_error(status)) tb_error($sformatf("ERROR_CLEAR left ORDER_ERROR set, STATUS 0x%08h", status));
      host.order_errors_allowed = 0;
      expect_memory(VOLUME_BASE, words, "read after the order errors");
      scan_after_fault("order errors", 0);
      end_recovery("order errors");
    endtask

    task run_test(input string name, output bit known);
      known = 1;
      case (name)
        "smoke_pacing_a": test_smoke_pacing_a();
        "smoke_pacing_b": test_smoke_pacing_b();
        "release_behind_read": test_release_behind_read();
        "commit_during_run": test_commit_during_run();
        "start_before_release": test_start_before_release();
        "start_while_start_pending": test_start_while_start_pending();
        "volume_write_during_engine_start": test_volume_write_during_engine_start();
        "memory_lengths": test_memory_lengths();
        "ownership_refusals": test_ownership_refusals();
        "commit_twice": test_commit_twice();
        "clock_stop_mid_write": test_clock_stop_mid_write();
        "partial_rewrite_keeps_mark": test_partial_rewrite_keeps_mark();
        "clock_stop_after_write_header": test_clock_stop_after_write_header();
        "clock_stop_after_write_received": test_clock_stop_after_write_received();
        "clock_stop_mid_read": test_clock_stop_mid_read();
        "clock_stop_register": test_clock_stop_register();
        "resync_after_cut": test_resync_after_cut();
        "clock_stop_twice_before_host_sync": test_clock_stop_twice_before_host_sync();
        "clock_stop_before_first_header": test_clock_stop_before_first_header();
        "stale_host_sync": test_stale_host_sync();
        "bridge_reset_mid_write": test_bridge_reset_mid_write();
        "clock_drift": test_clock_drift();
        "read_sdram_reset_mid_read": test_read_sdram_reset_mid_read();
        "read_sdram_reset_before_data": test_read_sdram_reset_before_data();
        "write_sdram_reset_mid_write": test_write_sdram_reset_mid_write();
        "write_failed_then_stop": test_write_failed_then_stop();
        "read_stop_before_trailer": test_read_stop_before_trailer();
        "reset_engine_mid_fetch": test_reset_engine_mid_fetch();
        "reset_sdram_mid_fetch": test_reset_sdram_mid_fetch();
        "reset_each_domain": test_reset_each_domain();
        "reset_engine_with_sdram_reset": test_reset_engine_with_sdram_reset();
        "reset_engine_during_sdram_reset": test_reset_engine_during_sdram_reset();
        "reset_engine_mid_writeback": test_reset_engine_mid_writeback();
        "start_during_sdram_reset": test_start_during_sdram_reset();
        "start_pending_across_sdram_reset": test_start_pending_across_sdram_reset();
        "geometry_error_r6_range": test_header_range("r6_range", 7, "R6");
        "geometry_error_out_mul_range": test_header_range("out_mul_range", 10, "out_mul");
        "window_miss_count": test_window_miss_count();
        "window_error": test_error_case("window_error", 1);
        "window_error_late": test_error_case("window_error_late", 1);
        "geometry_error": test_error_case("geometry_error", 2);
        "geometry_error_source_inside": test_error_case("source_inside", 2);
        "shift_calibration_pacing_a": test_shift_pacing("shift_calibration", 0);
        "shift_calibration_pacing_b": test_shift_pacing("shift_calibration", 1);
        "shift_off_detector": test_shift_off_detector();
        "shift_rule_edges": test_shift_rule_edges();
        "shift_commit_during_run": test_shift_commit_during_run();
        "shift_reset_engine_mid_fetch": test_shift_reset_engine_mid_fetch();
        "frame_error_header": test_frame_error_header();
        "frame_error_address": test_frame_error_address();
        "frame_error_register_data": test_frame_error_register_data();
        "frame_error_payload_stop": test_frame_error_payload_stop();
        "frame_error_crc": test_frame_error_crc();
        "frame_error_response": test_frame_error_response();
        "frame_error_event_crc": test_frame_error_event_crc();
        "host_pause_mid_read": test_host_pause_mid_read();
        "host_pause_mid_write": test_host_pause_mid_write();
        "clock_stop_completion_owed": test_clock_stop_completion_owed();
        "checksum_after_next_start": test_checksum_after_next_start();
        "stream_readback_pacing_a": test_stream_readback(0);
        "stream_readback_pacing_b": test_stream_readback(1);
        "stream_mode_switch": test_stream_mode_switch();
        "stream_order_error": test_stream_order_error();
        default: run_fault_test(name, known);
      endcase
      if (known) check_fault_counters();
    endtask
