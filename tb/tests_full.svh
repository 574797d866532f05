    // whole-volume reconstruction and streamed read-back

    // at low view counts a tile's write-back (102,400 core cycles) outlasts its steps, so the
    // bound adds both and half again
    function int run_limit_us(input scan_case_t scan);
      longint tiles = longint'(scan.nx) * scan.ny * scan.nz / 16384;
      longint cycles = tiles * ((scan.views + 7) / 8 * 16384 + 102400);
      longint limit = cycles * 3 / 2 / 100;
      return limit < 30000 ? 30000 : int'(limit);
    endfunction

    task test_readback_full();
      string name = "full_size_views_8";
      string report_path = "";
      int flip = -1;
      int chunk = read_chunk > 0 ? read_chunk : 32768;
      scan_case_t scan;
      int run, run_error, report, total, resent, computed_words;
      Transfer reads [$];
      logic [31:0] words [$];
      logic [31:0] status, crc, count, volume_run, computed;
      logic [31:0] frame_errors, link_timeouts, engine_timeouts;
      real first_request, last_response, elapsed, cycles;

      void'($value$plusargs("readback_case=%s", name));
      void'($value$plusargs("readback_report=%s", report_path));
      void'($value$plusargs("readback_flip=%d", flip));
      load_case(name, scan);
      if (!scan.loaded) return;
      if (scan.run_error != 0) begin
        tb_error($sformatf("case %s ends with run code %0d, a whole volume is needed", name, scan.run_error));
        return;
      end
      total = scan.volume.size();

      // reconstruction
      host.pacing = PACING_A;
      upload(scan, SCAN_BUFFER_0, 4096, 128);
      commit(0);
      start(0, run);
      wait_run_end(scan, run, run_error, run_limit_us(scan));
      check_run(scan, run_error);
      if (run_error != 0) return;

      // every read queued at once behind the mode write
      set_stream(1);
      board_refusals();
      for (int position = 0; position < total; position += chunk) begin
        int length = total - position < chunk ? total - position : chunk;
        reads.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(position), length));
      end
      first_request = reads[0].sent_time;

      // per-read record, data moved out as each read ends
      if (report_path != "") begin
        report = $fopen(report_path, "w");
        if (report == 0) tb_error($sformatf("cannot open %s", report_path));
      end
      if (report != 0) $fdisplay(report, "read address length tag header_status trailer_status good_count crc sent_ns done_ns");
      resent = 0;
      foreach (reads[r]) begin
        logic [31:0] response = 32'h0;
        host.finish(reads[r]);
        expect_status(reads[r], ST_OK);
        if (reads[r].sends > 1) resent++;
        if (host.response_crc.exists(reads[r].serial)) response = host.response_crc[reads[r].serial];
        else tb_error($sformatf("%s: no response CRC word was taken", reads[r].describe()));
        if (report != 0)
          $fdisplay(report, "%0d 0x%07h %0d %0d %0d %0d %0d 0x%08h %.1f %.1f", r, reads[r].address, reads[r].length,
                    reads[r].tag, reads[r].status, reads[r].read_status, reads[r].good_count, response,
                    reads[r].sent_time, reads[r].done_time);
        foreach (reads[r].data[i]) words.push_back(reads[r].data[i]);
        reads[r].data = {};
      end
      if (report != 0) $fclose(report);
      last_response = reads[reads.size() - 1].done_time;

      // time in bridge clocks, which the host runs without drift or jitter here
      elapsed = last_response - first_request;
      cycles = elapsed / host.clock_period;
      $display("readback: %0d words in %0d reads of up to %0d, %.3f us from the first request to the last response, %.0f bridge clocks",
               total, reads.size(), chunk, elapsed / 1000.0, cycles);
      $display("readback: %.4f words per bridge clock, %.2f M words/s, %0d refusals, %0d words refused, the shortest %0d edges",
               real'(total) / cycles, real'(total) / elapsed * 1.0e3, host.refusals, host.refused_words,
               host.shortest_refusal);
      if (host.clock_ppm != 0.0 || host.clock_jitter != 0.0)
        tb_error("the bridge clock drifts, the time in bridge clocks is not exact");
      if (resent > 0 || host.response_mismatches > 0 || host.reset_recoveries > 0)
        tb_error($sformatf("%0d reads resent, %0d response mismatches, %0d bridge resets during the read-back", resent,
                           host.response_mismatches, host.reset_recoveries));
      if (host.refused_words == 0) tb_error("the chip refused no word the card offered during the read-back");
      if (host.shortest_refusal < 5)
        tb_error($sformatf("a refusal of %0d edges, the chip model broke the board requirement", host.shortest_refusal));

      // a word spoilt in the host, which the comparison and the CRC walk must both report
      if (flip >= 0 && flip < words.size()) begin
        tb_note($sformatf("host: bit 0 of read-back word %0d flipped, 0x%08h kept as 0x%08h", flip, words[flip],
                          words[flip] ^ 32'h1));
        words[flip] = words[flip] ^ 32'h1;
      end

      // volume and checksums
      void'(compare_volume(scan, words, "volume streamed back"));
      computed = writeback_crc(scan, words, computed_words);
      read_register(REG_VOLUME_CRC, crc);
      read_register(REG_VOLUME_WORDS, count);
      read_register(REG_VOLUME_RUN, volume_run);
      $display("readback: VOLUME_CRC 0x%08h VOLUME_WORDS %0d VOLUME_RUN %0d, model 0x%08h over %0d, host walk 0x%08h over %0d",
               crc, count, volume_run, scan.checksum[0], scan.checksum[1], computed, computed_words);
      expect_checksum(scan, crc, count, volume_run, computed, computed_words, 1, "volume streamed back");

      // counters and sticky bits
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      read_register(REG_LINK_TIMEOUT_COUNT, link_timeouts);
      read_register(REG_ENGINE_TIMEOUT_COUNT, engine_timeouts);
      $display("readback: FRAME_ERROR_COUNT %0d LINK_TIMEOUT_COUNT %0d ENGINE_TIMEOUT_COUNT %0d", frame_errors,
               link_timeouts, engine_timeouts);
      if (frame_errors != 0 || link_timeouts != 0 || engine_timeouts != 0)
        tb_error($sformatf("FRAME_ERROR_COUNT %0d, LINK_TIMEOUT_COUNT %0d, ENGINE_TIMEOUT_COUNT %0d, all zero expected",
                           frame_errors, link_timeouts, engine_timeouts));
      read_status(status);
      if (order_error(status)) tb_error($sformatf("STATUS 0x%08h has ORDER_ERROR against a chip within the rule", status));

      set_stream(0);
      write_register(REG_RELEASE, 1, ST_OK);
    endtask

    task run_full_test(input string name, output bit known);
      known = 1;
      case (name)
        "readback_full": test_readback_full();
        default: known = 0;
      endcase
    endtask
