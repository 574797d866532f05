  // registers of the frame check, the volume checksum and the bounds
  localparam logic [31:0] REG_CONTROL = 32'h09;
  localparam logic [31:0] REG_VOLUME_CRC = 32'h1C;
  localparam logic [31:0] REG_VOLUME_WORDS = 32'h1D;
  localparam logic [31:0] REG_VOLUME_RUN = 32'h1E;
  localparam logic [31:0] REG_FRAME_ERROR_COUNT = 32'h1F;
  localparam logic [31:0] REG_LINK_TIMEOUT_COUNT = 32'h20;
  localparam logic [31:0] REG_ENGINE_TIMEOUT_COUNT = 32'h21;

  typedef struct {
    string name;
    logic [31:0] upload [$];
    logic [31:0] volume [$];
    logic [31:0] checksum [$];
    int window_misses;
    int run_error;
    int nx, ny, nz, views;
    bit loaded;
  } scan_case_t;

  typedef struct {
    logic [31:0] offset;
    logic [31:0] words [$];
  } record_t;

  localparam pacing_t PACING_A = '{default: 0};
  localparam pacing_t PACING_B = '{rx_rate: 20, rx_min: 1, rx_max: 64, tx_rate: 20, tx_min: 1, tx_max: 64,
                                   feed_rate: 5, feed_min: 10, feed_max: 300,
                                   drain_rate: 3, drain_min: 100, drain_max: 3000};

  class Bench;
    string case_root = "build/cases";
    int runs_requested = 0;
    pacing_t pacing_b = PACING_B;
    int read_chunk = 0;
    bit board_reset_n = 0;
    Host host;

    // the counts that the faults a test forces on purpose leave at its end
    int frame_errors_forced = 0;
    int link_timeouts_forced = 0;
    int engine_timeouts_forced = 0;
    int ended_run = -1;

    // window miss injection and count, acted on by tb_top
    bit miss_inject = 0;
    bit miss_watch = 0;
    int miss_x2, miss_y2, miss_z2;
    int miss_nx, miss_ny, miss_nz;
    int miss_windows = 0;
    int miss_expected = 0;
    bit missed_voxels [int];

    // voxel updates with a tap off the detector, counted by tb_top
    bit off_watch = 0;
    int off_detector_updates = 0;

    // sdram reset raised inside the card and the dma read hold, acted on by tb_top
    bit sdram_reset_request = 0;
    bit dma_read_hold = 0;

    // window bursts of a run abandoned by an engine reset, followed by tb_top at the sdram side
    bit return_watch = 0;
    real engine_reset_time = -1.0;
    real core_release_time = -1.0;
    real old_last_return = -1.0;
    real fetch_phase_start = -1.0;
    bit old_run_open = 0;
    int old_bursts = 0;
    int old_bursts_at_reset = 0;
    int old_bursts_failed = 0;
    bit old_notice_due = 0;
    int old_returns_after_release = 0;

    function new(Host host);
      this.host = host;
    endfunction

    function word_array_t one_word(logic [31:0] value);
      word_array_t words = new[1];
      words[0] = value;
      return words;
    endfunction

    // scan cases

    task read_memh(input string path, output logic [31:0] words [$], output bit ok);
      int file;
      string line;
      logic [31:0] value;
      words = {};
      ok = 0;
      file = $fopen(path, "r");
      if (file == 0) begin
        tb_error($sformatf("cannot open %s", path));
        return;
      end
      while ($fgets(line, file) > 0) begin
        if (line.len() == 0 || line[0] == "\n" || line[0] == "/" || line[0] == "#") continue;
        if ($sscanf(line, "%h", value) != 1) begin
          tb_error($sformatf("%s: unparsed line '%s'", path, line));
          $fclose(file);
          return;
        end
        words.push_back(value);
      end
      $fclose(file);
      ok = 1;
    endtask

    task load_case(input string name, output scan_case_t scan);
      logic [31:0] expect_words [$];
      bit ok_upload, ok_volume, ok_expect, ok_checksum;
      scan.name = name;
      scan.loaded = 0;
      read_memh({case_root, "/", name, "/upload.memh"}, scan.upload, ok_upload);
      read_memh({case_root, "/", name, "/volume.memh"}, scan.volume, ok_volume);
      read_memh({case_root, "/", name, "/expect.memh"}, expect_words, ok_expect);
      read_memh({case_root, "/", name, "/checksum.memh"}, scan.checksum, ok_checksum);
      if (!(ok_upload && ok_volume && ok_expect && ok_checksum)) return;
      if (scan.checksum.size() != 2) begin
        tb_error($sformatf("case %s: checksum.memh has %0d lines, 2 expected", name, scan.checksum.size()));
        return;
      end
      if (expect_words.size() < 6) begin
        tb_error($sformatf("case %s: expect.memh has %0d lines, 6 expected", name, expect_words.size()));
        return;
      end
      scan.window_misses = int'(expect_words[0]);
      scan.run_error = int'(expect_words[1]);
      scan.nx = int'(expect_words[2]);
      scan.ny = int'(expect_words[3]);
      scan.nz = int'(expect_words[4]);
      scan.views = int'(expect_words[5]);
      if (scan.volume.size() != scan.nx * scan.ny * scan.nz / 2)
        tb_error($sformatf("case %s: volume.memh has %0d words, %0d expected", name, scan.volume.size(),
                           scan.nx * scan.ny * scan.nz / 2));
      scan.loaded = 1;
      tb_note($sformatf("case %s: %0d x %0d x %0d voxels, %0d views, %0d upload words, run error %0d, %0d window misses",
                        name, scan.nx, scan.ny, scan.nz, scan.views, scan.upload.size(), scan.run_error,
                        scan.window_misses));
    endtask

    // memory writes of the upload, merged up to max_words when the gap between records is at most max_gap

    function void upload_records(input scan_case_t scan, int max_words, int max_gap,
                                           output record_t records [$]);
      int position = 0;
      records = {};
      while (position < scan.upload.size() && scan.upload[position] != 32'hFFFFFFFF) begin
        logic [31:0] offset = scan.upload[position];
        int length = int'(scan.upload[position + 1]);
        int last;
        record_t record;
        position += 2;
        if (records.size() > 0) begin
          last = records.size() - 1;
          if (offset >= records[last].offset + records[last].words.size() &&
              offset - (records[last].offset + records[last].words.size()) <= max_gap &&
              offset + length - records[last].offset <= max_words) begin
            while (records[last].offset + records[last].words.size() < offset) records[last].words.push_back(0);
            for (int i = 0; i < length; i++) records[last].words.push_back(scan.upload[position + i]);
            position += length;
            continue;
          end
        end
        record.offset = offset;
        for (int i = 0; i < length; i++) record.words.push_back(scan.upload[position + i]);
        records.push_back(record);
        position += length;
      end
    endfunction

    task upload(input scan_case_t scan, input logic [24:0] base, input int max_words, input int max_gap);
      record_t records [$];
      upload_records(scan, max_words, max_gap, records);
      tb_note($sformatf("upload %s to 0x%07h in %0d memory writes", scan.name, base, records.size()));
      send_records(records, base);
    endtask

    // only the writes that differ from those of the scan already in the buffer
    task upload_changes(input scan_case_t scan, input scan_case_t previous, input logic [24:0] base);
      record_t records [$], old_records [$], changed [$];
      upload_records(scan, 4096, 128, records);
      upload_records(previous, 4096, 128, old_records);
      foreach (records[i])
        if (records.size() != old_records.size() || !same_record(records[i], old_records[i]))
          changed.push_back(records[i]);
      tb_note($sformatf("upload %s over %s to 0x%07h in %0d of %0d memory writes", scan.name, previous.name, base,
                        changed.size(), records.size()));
      send_records(changed, base);
    endtask

    function bit same_record(input record_t a, input record_t b);
      if (a.offset != b.offset || a.words.size() != b.words.size()) return 0;
      foreach (a.words[i]) if (a.words[i] !== b.words[i]) return 0;
      return 1;
    endfunction

    task send_records(input record_t records [$], input logic [24:0] base);
      Transfer transfers [$];
      int window = 8;
      // a few writes are kept in flight so that the link never waits on the host
      foreach (records[i]) begin
        logic [31:0] payload [] = new[records[i].words.size()];
        foreach (records[i].words[j]) payload[j] = records[i].words[j];
        transfers.push_back(host.start(OP_MEM_WRITE, 32'(base) + records[i].offset, payload.size(), payload));
        if (transfers.size() >= window) begin
          host.finish(transfers[0]);
          expect_status(transfers[0], ST_OK);
          void'(transfers.pop_front());
        end
      end
      foreach (transfers[i]) begin
        host.finish(transfers[i]);
        expect_status(transfers[i], ST_OK);
      end
    endtask

    function void expect_status(Transfer transfer, logic [3:0] status);
      if (transfer.response_lost) return;
      if (transfer.outcome() !== status)
        tb_error($sformatf("%s: status %0d, %0d expected", transfer.describe(), transfer.outcome(), status));
    endfunction

    task write_memory(input logic [31:0] address, input word_array_t words, input logic [3:0] expected);
      logic [3:0] status;
      host.mem_write(address, words, status);
      if (status !== expected)
        tb_error($sformatf("memory write of %0d words at 0x%07h: status %0d, %0d expected", words.size(), address,
                           status, expected));
    endtask

    // registers

    task write_register(input logic [31:0] index, input logic [31:0] value, input logic [3:0] expected);
      logic [3:0] status;
      host.reg_write(index, value, status);
      if (status !== expected)
        tb_error($sformatf("register write 0x%02h = 0x%0h: status %0d, %0d expected", index, value, status, expected));
    endtask

    task read_register(input logic [31:0] index, output logic [31:0] value);
      logic [3:0] status;
      host.reg_read(index, value, status);
      if (status !== ST_OK) tb_error($sformatf("register read 0x%02h: status %0d", index, status));
    endtask

    task read_status(output logic [31:0] value);
      read_register(REG_STATUS, value);
    endtask

    // STATUS fields
    function int buffer_state(logic [31:0] status, int buffer);
      return buffer == 0 ? int'(status[1:0]) : int'(status[4:3]);
    endfunction

    function bit incomplete(logic [31:0] status, int buffer);
      return buffer == 0 ? status[2] : status[5];
    endfunction

    function int volume_state(logic [31:0] status);
      return int'(status[7:6]);
    endfunction

    function bit start_pending(logic [31:0] status);
      return status[8];
    endfunction

    function int pending_buffer(logic [31:0] status);
      return int'(status[9]);
    endfunction

    function bit run_active(logic [31:0] status);
      return status[10];
    endfunction

    function bit core_ready(logic [31:0] status);
      return status[12];
    endfunction

    function bit sdram_ready(logic [31:0] status);
      return status[13];
    endfunction

    function int last_error(logic [31:0] status);
      return int'(status[16:15]);
    endfunction

    function bit link_loss(logic [31:0] status);
      return status[18];
    endfunction

    function bit sdram_error(logic [31:0] status);
      return status[19];
    endfunction

    function int last_run(logic [31:0] status);
      return int'(status[23:22]);
    endfunction

    function bit link_timeout(logic [31:0] status);
      return status[26];
    endfunction

    function bit engine_timeout(logic [31:0] status);
      return status[27];
    endfunction

    function bit frame_error(logic [31:0] status);
      return status[28];
    endfunction

    function bit order_error(logic [31:0] status);
      return status[29];
    endfunction

    localparam int HOST = 0, COMMITTED = 1, ACTIVE = 2;
    localparam int VOLUME_FREE = 0, VOLUME_ENGINE = 1, VOLUME_HOST = 2;

    task expect_buffer(input int buffer, input int state, input bit marked, input string when);
      logic [31:0] status;
      read_status(status);
      if (buffer_state(status, buffer) != state || incomplete(status, buffer) != marked)
        tb_error($sformatf("%s: buffer %0d state %0d incomplete %0d, %0d and %0d expected (STATUS 0x%08h)", when,
                           buffer, buffer_state(status, buffer), incomplete(status, buffer), state, marked, status));
    endtask

    task loss_count(output int count);
      logic [31:0] value;
      read_register(REG_LOSS_COUNT, value);
      count = int'(value);
    endtask

    // power-up: the card sends a sync frame without an event, the host answers with the same seq
    task power_up();
      logic [31:0] value;
      logic [3:0] status;
      host.reset_n = 1;
      host.expect_sync = 1;
      board_reset_n = 0;
      #1000;
      board_reset_n = 1;
      host.await_sync();
      host.send_sync(host.card_seq);
      host.expect_sync = 0;
      for (int attempt = 0; attempt < 100; attempt++) begin
        host.reg_read(REG_ID, value, status);
        if (status == ST_OK) begin
          if (value != CARD_ID) tb_error($sformatf("ID reads 0x%08h", value));
          break;
        end
        if (status != ST_NOT_READY) tb_error($sformatf("ID read after power-up: status %0d", status));
        #2000;
      end
      // the card is ready for a scan once SDRAM is initialized
      wait_ready();
    endtask

    // run control

    task commit(input int buffer);
      write_register(REG_COMMIT, buffer, ST_OK);
    endtask

    task start(input int buffer, output int run);
      write_register(REG_START, buffer, ST_OK);
      runs_requested++;
      run = runs_requested;
    endtask

    task wait_run_end(input scan_case_t scan, input int run, output int run_error, input int limit_us = 30000);
      logic [31:0] status, runs;
      real started = $realtime;
      run_error = -1;
      forever begin
        read_register(REG_RUN_COUNT, runs);
        read_status(status);
        if (int'(runs) >= run && last_run(status) == run % 4 && !run_active(status)) begin
          run_error = last_error(status);
          ended_run = run;
          tb_note($sformatf("run %0d of %s ended after %.1f us, STATUS 0x%08h", run, scan.name,
                            ($realtime - started) / 1000.0, status));
          return;
        end
        if ($realtime - started > limit_us * 1000.0) begin
          tb_error($sformatf("run %0d of %s has not ended after %.0f us, RUN_COUNT %0d, STATUS 0x%08h", run,
                             scan.name, ($realtime - started) / 1000.0, runs, status));
          return;
        end
        #20000;
      end
    endtask

    task check_run(input scan_case_t scan, input int run_error);
      logic [31:0] misses, status;
      if (run_error != scan.run_error)
        tb_error($sformatf("run of %s ended with code %0d, %0d expected", scan.name, run_error, scan.run_error));
      read_register(REG_WINDOW_MISS_COUNT, misses);
      if (int'(misses) != scan.window_misses)
        tb_error($sformatf("WINDOW_MISS_COUNT is %0d after %s, %0d expected", misses, scan.name, scan.window_misses));
      read_status(status);
      if (status[17] != (scan.run_error != 0) || status[24] != (scan.run_error == 1) ||
          status[25] != (scan.run_error == 2) || status[20] != (scan.window_misses != 0))
        tb_error($sformatf("sticky bits of STATUS 0x%08h disagree with run code %0d and %0d misses", status,
                           scan.run_error, scan.window_misses));
    endtask

    // volume read back and comparison

    task read_volume(input scan_case_t scan, input int chunk, output logic [31:0] words [$]);
      int total = scan.volume.size();
      Transfer transfers [$];
      words = {};
      for (int position = 0; position < total; position += chunk) begin
        int length = total - position < chunk ? total - position : chunk;
        transfers.push_back(host.start(OP_MEM_READ, 32'(VOLUME_BASE) + 32'(position), length));
      end
      foreach (transfers[i]) begin
        int bad = 0;
        int first_bad = -1;
        host.finish(transfers[i]);
        expect_status(transfers[i], ST_OK);
        foreach (transfers[i].data[j]) begin
          int index = words.size();
          if (index < scan.volume.size() && transfers[i].data[j] !== scan.volume[index]) begin
            if (first_bad < 0) first_bad = j;
            bad++;
          end
          words.push_back(transfers[i].data[j]);
        end
        if (bad > 0)
          tb_note($sformatf("%s: %0d of its words differ from the model, the first at word %0d",
                            transfers[i].describe(), bad, first_bad));
      end
    endtask

    function int compare_volume(input scan_case_t scan, input logic [31:0] words [$], string what);
      int mismatches = 0;
      if (words.size() != scan.volume.size()) begin
        tb_error($sformatf("%s: %0d volume words read, %0d expected", what, words.size(), scan.volume.size()));
        return -1;
      end
      foreach (words[index]) begin
        if (words[index] !== scan.volume[index]) begin
          if (mismatches < 8) begin
            int voxel = index * 2;
            int i = voxel % scan.nx;
            int j = (voxel / scan.nx) % scan.ny;
            int k = voxel / (scan.nx * scan.ny);
            tb_note($sformatf("%s: word %0d (voxels %0d-%0d, %0d, %0d) reads 0x%08h, model 0x%08h",
                              what, index, i, i + 1, j, k, words[index], scan.volume[index]));
          end
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        string map = "";
        for (int block = 0; block < words.size(); block += 4096) begin
          int bad = 0;
          for (int index = block; index < block + 4096 && index < words.size(); index++)
            if (words[index] !== scan.volume[index]) bad++;
          map = {map, $sformatf(" %0d", bad)};
        end
        tb_note($sformatf("%s: differing words in each 4,096:%s", what, map));
        tb_error($sformatf("%s: %0d of %0d volume words differ from the model", what, mismatches, words.size()));
      end
      else
        tb_note($sformatf("%s: %0d volume words equal the model", what, words.size()));
      return mismatches;
    endfunction

    task check_volume(input scan_case_t scan, input int chunk, input string what);
      logic [31:0] words [$];
      read_volume(scan, chunk, words);
      void'(compare_volume(scan, words, what));
      check_checksum(scan, words, 1, what);
    endtask

    // CRC of the volume words in write-back order: tiles with x fastest, then y, then z, and in a
    // tile by z, row and half row
    function logic [31:0] writeback_crc(input scan_case_t scan, input logic [31:0] words [$], output int count);
      logic [31:0] state = '1;
      count = 0;
      if (words.size() != scan.nx * scan.ny * scan.nz / 2) return 32'h0;
      for (int z0 = 0; z0 < scan.nz; z0 += 16)
        for (int y0 = 0; y0 < scan.ny; y0 += 32)
          for (int x0 = 0; x0 < scan.nx; x0 += 32)
            for (int k = z0; k < z0 + 16; k++)
              for (int j = y0; j < y0 + 32; j++)
                for (int i = x0; i < x0 + 32; i += 2) begin
                  state = crc32_update(state, words[((k * scan.ny + j) * scan.nx + i) / 2]);
                  count++;
                end
      return ~state;
    endfunction

    // VOLUME_CRC, VOLUME_WORDS and VOLUME_RUN against the words read back, and against the model
    // when the volume is the model's
    task check_checksum(input scan_case_t scan, input logic [31:0] words [$], input bit model, input string what);
      logic [31:0] crc, count, run;
      logic [31:0] computed;
      int computed_words;
      computed = writeback_crc(scan, words, computed_words);
      read_register(REG_VOLUME_CRC, crc);
      read_register(REG_VOLUME_WORDS, count);
      read_register(REG_VOLUME_RUN, run);
      expect_checksum(scan, crc, count, run, computed, computed_words, model, what);
    endtask

    function void expect_checksum(input scan_case_t scan, input logic [31:0] crc, input logic [31:0] count,
                                  input logic [31:0] run, input logic [31:0] computed, input int computed_words,
                                  input bit model, input string what);
      tb_note($sformatf("%s: VOLUME_CRC 0x%08h over %0d words in run %0d, read back 0x%08h over %0d, model 0x%08h over %0d",
                        what, crc, count, run, computed, computed_words, scan.checksum[0], scan.checksum[1]));
      if (crc !== computed || int'(count) != computed_words)
        tb_error($sformatf("%s: VOLUME_CRC 0x%08h over %0d words, the volume read back gives 0x%08h over %0d", what,
                           crc, count, computed, computed_words));
      if (model && (crc !== scan.checksum[0] || count !== scan.checksum[1]))
        tb_error($sformatf("%s: VOLUME_CRC 0x%08h over %0d words, the model's checksum is 0x%08h over %0d", what,
                           crc, count, scan.checksum[0], scan.checksum[1]));
      if (ended_run < 0) tb_error($sformatf("%s: no run was seen to end, VOLUME_RUN cannot be judged", what));
      else if (int'(run) != ended_run)
        tb_error($sformatf("%s: VOLUME_RUN is %0d, run %0d ended last", what, run, ended_run));
    endfunction

    task reconstruct(input scan_case_t scan, input int buffer, input int max_words, input int max_gap,
                     input int chunk);
      int run_error, run;
      upload(scan, buffer == 0 ? SCAN_BUFFER_0 : SCAN_BUFFER_1, max_words, max_gap);
      commit(buffer);
      start(buffer, run);
      wait_run_end(scan, run, run_error);
      check_run(scan, run_error);
      if (scan.run_error == 0) check_volume(scan, read_chunk > 0 ? read_chunk : chunk, scan.name);
    endtask

    // short transfers with known data

    function word_array_t pattern(int length, logic [31:0] seed);
      word_array_t words = new[length];
      foreach (words[i]) words[i] = seed ^ (32'(i) * 32'h9E3779B9);
      return words;
    endfunction

    task expect_memory(input logic [31:0] address, input word_array_t words, input string what);
      logic [31:0] data [$];
      logic [3:0] status;
      int good_count;
      host.mem_read(address, words.size(), data, status, good_count);
      if (status != ST_OK) begin
        tb_error($sformatf("%s: read back status %0d", what, status));
        return;
      end
      foreach (words[i]) begin
        if (data[i] !== words[i]) begin
          tb_error($sformatf("%s: word %0d at 0x%07h reads 0x%08h, 0x%08h written", what, i, address + 32'(i),
                             data[i], words[i]));
          return;
        end
      end
    endtask

    // SDRAM contents as the two parts hold them, word address A at column A[9:0], bank A[11:10] and
    // row A[24:12]. benches without tb_top (the SDRAM model check, the rate bench) have no parts to read
    function logic [31:0] sdram_word(input logic [31:0] address);
      logic [24:0] location = {address[11:10], address[24:12], address[9:0]};
`ifdef TB_WITHOUT_CARD
      return '0;
`else
      return {tb_top.sdram_high.peek(location), tb_top.sdram_low.peek(location)};
`endif
    endfunction

    function void sdram_words(input logic [31:0] address, input int count, output logic [31:0] words [$]);
      words = {};
      for (int i = 0; i < count; i++) words.push_back(sdram_word(address + 32'(i)));
    endfunction

    // a range that a refused write must leave as it was; a range that already holds the payload
    // could not show a write, so the payload has to differ from it
    function void expect_unwritten(input logic [31:0] address, input logic [31:0] old_words [$],
                                   input word_array_t payload, input string what);
      int differing = 0;
      foreach (old_words[i]) if (i < payload.size() && old_words[i] !== payload[i]) differing++;
      if (differing == 0)
        tb_error($sformatf("%s: the range at 0x%07h already holds the payload, so a write cannot be seen", what,
                           address));
      foreach (old_words[i]) begin
        logic [31:0] word = sdram_word(address + 32'(i));
        if (word !== old_words[i]) begin
          tb_error($sformatf("%s: word 0x%07h holds 0x%08h, 0x%08h before the write", what, address + 32'(i), word,
                             old_words[i]));
          return;
        end
      end
    endfunction

    function void expect_sdram(input logic [31:0] address, input word_array_t words, input string what);
      foreach (words[i]) begin
        logic [31:0] word = sdram_word(address + 32'(i));
        if (word !== words[i]) begin
          tb_error($sformatf("%s: SDRAM word 0x%07h holds 0x%08h, 0x%08h written", what, address + 32'(i), word,
                             words[i]));
          return;
        end
      end
    endfunction

    // stop the clock once the card has taken count more words, and settle edges later
    task stop_after_words(input longint count, input int settle = 0);
      host.wait_words_to_card(host.words_to_card + count);
      host.tick(settle);
      host.stop_clock(3000.0);
    endtask

    task expect_version();
      logic [31:0] value;
      read_register(REG_VERSION, value);
      if (value != CARD_VERSION)
        tb_error($sformatf("VERSION reads 0x%08h, 0x%08h expected for the detector shifts and the read error rules",
                           value, CARD_VERSION));
    endtask

    // an sdram reset in the middle of a transfer, which a register write cannot give because the
    // card takes one transfer at a time; tb_top raises reset_ctrl's request for one ctrl cycle
    task pulse_sdram_reset();
      tb_note("sdram reset raised inside the card");
      sdram_reset_request = 1;
      while (sdram_reset_request) #1;
    endtask

    // SDRAM_RESET written again and again, so the sdram domain stays in reset until the given time
    task hold_sdram_reset(input real end_time);
      Transfer writes [$];
      int count = 0;
      while ($realtime < end_time) begin
        writes.push_back(host.start(OP_REG_WRITE, REG_SDRAM_RESET, 1, one_word(1)));
        count++;
        if (writes.size() >= 2) begin
          host.finish(writes[0]);
          expect_status(writes[0], ST_OK);
          void'(writes.pop_front());
        end
      end
      foreach (writes[i]) begin
        host.finish(writes[i]);
        expect_status(writes[i], ST_OK);
      end
      tb_note($sformatf("SDRAM_RESET written %0d times", count));
    endtask

    // a window burst granted after at least 2 us without one
    task wait_fetch_phase();
      real called = $realtime;
      while (fetch_phase_start < called) begin
        #100;
        if ($realtime - called > 1.0e6) begin
          tb_error("no window fetch began within 1 ms");
          return;
        end
      end
    endtask

    task wait_ready();
      logic [31:0] status;
      for (int attempt = 0; attempt < 200; attempt++) begin
        read_status(status);
        if (sdram_ready(status) && core_ready(status)) return;
        #2000;
      end
      tb_error($sformatf("SDRAM_READY and CORE_READY not set within 400 us, STATUS 0x%08h", status));
    endtask

    // not_sent -1 accepts either value, and a transfer resent since the loss is named by its old tag
    function void expect_event(bit cut, int not_sent, bit none, Transfer named, string what);
      logic [31:0] first = host.loss_not_executed;
      logic [31:0] second = host.loss_not_delivered;
      logic [7:0] tag = named == null ? 8'h0 : named.sends > 1 ? named.tag_at_loss : named.tag;
      if (first[30] != cut || (not_sent >= 0 && second[30] != not_sent) || first[31] == none || second[31] == none ||
          (!none && named != null && first[7:0] != tag))
        tb_error($sformatf("%s: loss event 0x%08h 0x%08h, cut %0d not sent %0d none %0d%s expected", what, first,
                           second, cut, not_sent, none, named != null ? $sformatf(" tag %0d", tag) : ""));
    endfunction

    // every test ends with the frame error and time-out counts that its own faults explain
    task check_fault_counters();
      logic [31:0] frame_errors, link_timeouts, engine_timeouts;
      read_register(REG_FRAME_ERROR_COUNT, frame_errors);
      read_register(REG_LINK_TIMEOUT_COUNT, link_timeouts);
      read_register(REG_ENGINE_TIMEOUT_COUNT, engine_timeouts);
      tb_note($sformatf("FRAME_ERROR_COUNT %0d, LINK_TIMEOUT_COUNT %0d, ENGINE_TIMEOUT_COUNT %0d at the end",
                        frame_errors, link_timeouts, engine_timeouts));
      if (int'(frame_errors) != frame_errors_forced || int'(link_timeouts) != link_timeouts_forced ||
          int'(engine_timeouts) != engine_timeouts_forced)
        tb_error($sformatf("FRAME_ERROR_COUNT %0d, LINK_TIMEOUT_COUNT %0d, ENGINE_TIMEOUT_COUNT %0d at the end, %0d, %0d and %0d expected",
                           frame_errors, link_timeouts, engine_timeouts, frame_errors_forced, link_timeouts_forced,
                           engine_timeouts_forced));
    endtask

    `include "tests.svh"
    `include "tests_faults.svh"
    `include "tests_full.svh"
    `include "tests_bringup.svh"
    `include "tests_link.svh"
  endclass
