  // status codes of the frame check and the link bound
  localparam logic [3:0] ST_LINK_TIMEOUT = 4'd7;
  localparam logic [3:0] ST_ORDER_ERROR = 4'd8;

  // host and driver
  class Host;
    // driver buffers
    logic [31:0] outgoing [$];
    bit feed_hold = 0;
    int feed_budget = -1;
    int tx_budget = -1;
    int chip_rx_words = 0;
    bit send_rest_of_cut = 0;

    // chip counters, kept by bridge_host
    longint words_to_card = 0;
    longint words_from_card = 0;
    longint words_fed = 0;
    longint words_queued = 0;
    longint boundaries [$];
    bit flush_request = 0;
    // a chip that keeps its FIFOs across a loss
    bit keep_chip_words = 0;

    // pacing
    pacing_t pacing = '{default: 0};
    int rx_stall = 0;
    int tx_stall = 0;
    int feed_stall = 0;
    int drain_stall = 0;

    // TXE_N refusals of the chip, acted on by bridge_host; once raised, TXE_N stays high for at
    // least refusal_edges edges, and five is the board requirement of the streaming transmitter
    int tx_blip_per_mille = 0;
    int tx_long_per_mille = 0;
    int tx_long_min = 2;
    int tx_long_max = 40;
    int refusal_edges = 1;
    longint refusals = 0;
    longint refused_words = 0;
    int shortest_refusal = 0;

    // bridge clock and reset pin, acted on by bridge_host
    real clock_period = 10.0;
    real clock_ppm = 0.0;
    real clock_jitter = 0.0;
    bit stop_request = 0;
    bit clock_stopped = 0;
    bit reset_n = 0;
    real short_reset_width = 0.0;

    // transfers
    Transfer pending [$];
    Transfer lost [$];
    logic [7:0] next_tag = 8'd1;
    int next_serial = 0;
    int response_timeout_us = 10000;
    bit sdram_errors_allowed = 0;
    bit link_timeouts_allowed = 0;
    bit order_errors_allowed = 0;

    // response stream
    bit expect_sync = 0;
    int syncs_seen = 0;
    int loss_events = 0;
    int truncated_responses = 0;
    int responses = 0;
    bit length_reported = 0;
    logic [31:0] loss_not_executed = 0;
    logic [31:0] loss_not_delivered = 0;
    logic [31:0] history [4] = '{default: 0};

    // frame check and recovery
    localparam real RESPONSE_TIMEOUT = 50.0e6;
    localparam int REQUEST_CRC = -1;
    localparam int REQUEST_HEADER = 0;
    localparam int REQUEST_ADDRESS = 1;
    localparam int REQUEST_HEADER_CHECK = -2;
    // header, address and header check ahead of a memory write's payload
    localparam int WRITE_PREFIX = 3;
    bit auto_resend = 1;
    bit reset_due = 0;
    bit card_loss = 0;
    bit frame_error_expected = 0;
    bit bad_frame_sync_due = 0;
    int bad_frames = 0;
    int frame_recoveries = 0;
    int reset_recoveries = 0;
    int response_mismatches = 0;
    int order_trailers = 0;
    real last_word_time = 0.0;

    // CRC word of every response taken, by transfer serial
    logic [31:0] response_crc [int];

    // one bit of the next request, flipped after its CRC is computed
    bit request_flip_armed = 0;
    int request_flip_word;
    int request_flip_bit;
    Transfer flipped_request;

    // one bit of a response, flipped where the chip takes it from the card
    bit response_flip_armed = 0;
    bit response_flip_hit = 0;
    logic [3:0] response_flip_op;
    logic [7:0] response_flip_tag;
    int response_flip_word;
    int response_flip_bit;
    int response_flip_position = -1;

    // one bit of a loss event, flipped where the chip takes it, one entry per event
    int event_flip_words [$];
    int event_flip_bits [$];
    bit event_flip_hit = 0;
    int event_flip_position = -1;
    int event_flip_word = -1;
    int event_flip_bit;
    int event_mismatches = 0;

    // every loss event as the card sent it, four words each
    logic [31:0] card_event_words [$];
    logic [31:0] chip_recent [4] = '{default: 0};

    task tick(int count = 1);
      repeat (count) #10;
    endtask

    function void flip_next_request(int word, int bit_index);
      request_flip_armed = 1;
      request_flip_word = word;
      request_flip_bit = bit_index;
    endfunction

    function void flip_response(Transfer transfer, int word, int bit_index);
      response_flip_armed = 1;
      response_flip_hit = 0;
      response_flip_op = transfer.op;
      response_flip_tag = transfer.tag;
      response_flip_word = word;
      response_flip_bit = bit_index;
      response_flip_position = -1;
    endfunction

    function void flip_event(int word, int bit_index);
      event_flip_words.push_back(word);
      event_flip_bits.push_back(bit_index);
    endfunction

    // every word the chip takes from the card passes here
    function logic [31:0] chip_takes(logic [31:0] word);
      bit after_sync = chip_recent[0][31:16] == SYNC0_HIGH && chip_recent[1] == SYNC1 && chip_recent[2] == SYNC2 &&
                       chip_recent[3] == chip_recent[0];
      chip_recent[0] = chip_recent[1];
      chip_recent[1] = chip_recent[2];
      chip_recent[2] = chip_recent[3];
      chip_recent[3] = word;

      // loss event
      if (after_sync && word == {OP_LOSS_EVENT, 28'h0000002}) begin
        event_flip_position = 0;
        event_flip_word = -1;
        if (event_flip_words.size() > 0) begin
          event_flip_word = event_flip_words.pop_front();
          event_flip_bit = event_flip_bits.pop_front();
        end
      end
      if (event_flip_position >= 0) begin
        card_event_words.push_back(word);
        if (event_flip_position == event_flip_word) begin
          tb_note($sformatf("chip: bit %0d of loss event word %0d flipped, 0x%08h taken as 0x%08h", event_flip_bit,
                            event_flip_position, word, word ^ (32'd1 << event_flip_bit)));
          word[event_flip_bit] = ~word[event_flip_bit];
          event_flip_hit = 1;
        end
        event_flip_position = event_flip_position == 3 ? -1 : event_flip_position + 1;
        return word;
      end

      if (!response_flip_armed) return word;
      if (response_flip_position < 0 && word[31:28] == response_flip_op && word[23:16] == response_flip_tag &&
          word[31:16] != SYNC0_HIGH)
        response_flip_position = 0;
      if (response_flip_position < 0) return word;
      if (response_flip_position == response_flip_word) begin
        tb_note($sformatf("chip: bit %0d of response word %0d flipped, 0x%08h taken as 0x%08h", response_flip_bit,
                          response_flip_word, word, word ^ (32'd1 << response_flip_bit)));
        word[response_flip_bit] = ~word[response_flip_bit];
        response_flip_armed = 0;
        response_flip_hit = 1;
      end
      response_flip_position++;
      return word;
    endfunction

    function void send(Transfer transfer);
      logic [31:0] words [$];
      while (boundaries.size() > 0 && boundaries[0] <= words_fed) void'(boundaries.pop_front());
      transfer.tag = next_tag;
      next_tag++;
      transfer.sends++;
      transfer.sent_time = $realtime;
      words.push_back({transfer.op, 4'h0, transfer.tag, 16'(transfer.length)});
      words.push_back(transfer.address);
      if (transfer.op == OP_MEM_WRITE) words.push_back(crc32_words(words));
      if (transfer.op == OP_REG_WRITE || transfer.op == OP_MEM_WRITE) begin
        foreach (transfer.payload[i]) words.push_back(transfer.payload[i]);
      end
      words.push_back(crc32_words(words));

      // header, address and header check are flipped after the CRC words that cover them
      if (request_flip_armed) begin
        int index = request_flip_word == REQUEST_CRC ? words.size() - 1 :
                    request_flip_word == REQUEST_HEADER_CHECK ? 2 : request_flip_word;
        if (request_flip_word == REQUEST_HEADER_CHECK && transfer.op != OP_MEM_WRITE)
          tb_error($sformatf("host: header check flip armed for %s, which has none", transfer.describe()));
        tb_note($sformatf("host: bit %0d of word %0d of %s flipped, 0x%08h sent as 0x%08h", request_flip_bit, index,
                          transfer.describe(), words[index], words[index] ^ (32'd1 << request_flip_bit)));
        words[index][request_flip_bit] = ~words[index][request_flip_bit];
        request_flip_armed = 0;
        frame_error_expected = 1;
        flipped_request = transfer;
      end

      foreach (words[i]) outgoing.push_back(words[i]);
      pending.push_back(transfer);
      words_queued = words_queued + words.size();
      boundaries.push_back(words_queued);
    endfunction

    function void send_sync(logic [15:0] seq);
      logic [31:0] first = {SYNC0_HIGH, seq};
      outgoing.push_back(first);
      outgoing.push_back(SYNC1);
      outgoing.push_back(SYNC2);
      outgoing.push_back(first);
      words_queued += 4;
      boundaries.push_back(words_queued);
    endfunction

    function Transfer start(logic [3:0] op, logic [31:0] address, int length, word_array_t payload = {});
      Transfer transfer = new(op, address, length);
      transfer.payload = payload;
      transfer.sdram_error_allowed = sdram_errors_allowed;
      transfer.serial = next_serial++;
      send(transfer);
      return transfer;
    endfunction

    task finish(Transfer transfer);
      int waited = 0;
      while (!transfer.done) begin
        tick(100);
        waited++;
        if (waited == response_timeout_us)
          tb_fatal($sformatf("host: %s %s within %0d us",
                             parse_state == TRAILER && receiving == transfer ? "no trailer after the data of" :
                             "no response to", transfer.describe(), response_timeout_us));
      end
    endtask

    task reg_write(logic [31:0] index, logic [31:0] value, output logic [3:0] status);
      word_array_t payload = new[1];
      Transfer transfer;
      payload[0] = value;
      transfer = start(OP_REG_WRITE, index, 1, payload);
      finish(transfer);
      status = transfer.status;
    endtask

    task reg_read(logic [31:0] index, output logic [31:0] value, output logic [3:0] status);
      Transfer transfer = start(OP_REG_READ, index, 1);
      finish(transfer);
      status = transfer.status;
      value = transfer.data.size() > 0 ? transfer.data[0] : 32'hFFFFFFFF;
    endtask

    task mem_write(logic [31:0] address, word_array_t words, output logic [3:0] status);
      Transfer transfer = start(OP_MEM_WRITE, address, words.size(), words);
      finish(transfer);
      status = transfer.status;
    endtask

    task mem_read(logic [31:0] address, int length, output word_queue_t words, output logic [3:0] status,
                  output int good_count);
      Transfer transfer = start(OP_MEM_READ, address, length);
      finish(transfer);
      status = transfer.outcome();
      good_count = transfer.good_count;
      words = transfer.data;
    endtask

    task wait_words_to_card(longint count);
      int waited = 0;
      while (words_to_card < count) begin
        tick();
        if (++waited == response_timeout_us * 100) begin
          tb_error($sformatf("host: the card took %0d words, %0d awaited", words_to_card, count));
          return;
        end
      end
    endtask

    task wait_drained();
      int waited = 0;
      while (outgoing.size() > 0 || chip_rx_words > 0) begin
        tick();
        if (++waited == response_timeout_us * 100) begin
          tb_error("host: the card does not take the words in the chip");
          return;
        end
      end
    endtask

    task wait_words_from_card(longint count);
      int waited = 0;
      while (words_from_card < count) begin
        tick();
        if (++waited == response_timeout_us * 100) begin
          tb_error($sformatf("host: the card sent %0d words, %0d awaited", words_from_card, count));
          return;
        end
      end
    endtask

    // response parser, one word at a time, hunting for the card's sync frame after a loss; a
    // response is taken only once its CRC word has checked good
    typedef enum {HEADER, DATA, TRAILER, CHECK, SYNC, EVENT, HUNT} parse_state_t;
    parse_state_t parse_state = HUNT;
    Transfer receiving;
    logic [3:0] receiving_status;
    logic [31:0] receiving_header;
    logic [31:0] receiving_trailer;
    logic [31:0] frame_state;
    bit checking_event = 0;
    int sync_position = 0;
    logic [31:0] sync_first;
    int event_position = 0;
    bit event_expected = 0;
    logic [15:0] card_seq = 0;
    bit card_seq_valid = 0;
    bit in_hunt_for_loss = 0;

    function void sync_accepted(logic [31:0] first);
      syncs_seen++;
      card_seq = first[15:0];
      card_seq_valid = 1;
      tb_note($sformatf("host: sync frame from the card, seq %0d", card_seq));
      parse_state = HEADER;
      if (expect_sync) begin
        event_expected = in_hunt_for_loss;
        return;
      end

      // after a bad frame the card hunts for the host's sync frame, with no event, and the transfer
      // answered with status 5 is resent with every later one
      if (bad_frame_sync_due) begin
        bad_frame_sync_due = 0;
        frame_error_expected = 0;
        event_expected = 0;
        loss_not_executed = 0;
        drop_outgoing();
        resync();
        if (auto_resend) resend_lost();
        return;
      end

      // a request that failed its CRC, the loss event follows
      if (!frame_error_expected) tb_error("host: sync frame from the card with no loss of the link");
      card_loss = 1;
      event_expected = 1;
      drop_outgoing();
    endfunction

    // the card drops everything up to the host's sync frame
    function void drop_outgoing();
      outgoing = {};
      boundaries = {};
      words_queued = words_fed;
    endfunction

    function void take_event_word(logic [31:0] word);
      frame_state = crc32_update(frame_state, word);
      if (event_position == 0) loss_not_executed = word;
      else loss_not_delivered = word;
      event_position++;
      if (event_position == 2) begin
        checking_event = 1;
        parse_state = CHECK;
      end
    endfunction

    function void event_checked();
      loss_events++;
      tb_note($sformatf("host: loss event 0x%08h 0x%08h", loss_not_executed, loss_not_delivered));
      // FRAME [29] in E1 alone
      if (loss_not_executed[28:8] != 0 || loss_not_delivered[29:8] != 0)
        tb_error($sformatf("host: loss event words 0x%08h 0x%08h have reserved bits set",
                           loss_not_executed, loss_not_delivered));
      // named [31], cut or not sent [30], tag [7:0], as the interface defines the two words
      if (loss_not_executed[31] != loss_not_delivered[31] || loss_not_executed[7:0] != loss_not_delivered[7:0])
        tb_error($sformatf("host: loss event words 0x%08h 0x%08h disagree on named or tag",
                           loss_not_executed, loss_not_delivered));
      if (card_loss) begin
        card_loss = 0;
        frame_error_expected = 0;
        frame_recoveries++;
        resync();
        if (auto_resend) resend_lost();
      end
    endfunction

    function void complete(Transfer transfer, logic [3:0] status);
      void'(pending.pop_front());
      transfer.status = status;
      transfer.done_time = $realtime;
      transfer.done = 1;
      responses++;
      if (transfer.outcome() == ST_SDRAM_ERROR && !transfer.sdram_error_allowed)
        tb_error($sformatf("host: %s ended with an SDRAM error%s", transfer.describe(),
                           transfer.op == OP_MEM_READ ? $sformatf(", good count %0d", transfer.good_count) : ""));
      if (transfer.outcome() == ST_LINK_TIMEOUT && !link_timeouts_allowed)
        tb_error($sformatf("host: %s ended with the link time-out%s", transfer.describe(),
                           transfer.op == OP_MEM_READ ? $sformatf(", good count %0d", transfer.good_count) : ""));
    endfunction

    function bit awaiting_trailer();
      return parse_state == TRAILER;
    endfunction

    // a word that cannot belong to the response stream, or a response CRC that does not match, is
    // treated as a loss: the host resets the bridge and recovers from the card's loss event
    function void frame_failure(string reason);
      bit expected = response_flip_hit || event_flip_hit || order_errors_allowed;
      response_mismatches++;
      if (in_hunt_for_loss || card_loss) event_mismatches++;
      if (expected) tb_note({"host: ", reason});
      else tb_error({"host: ", reason});
      response_flip_hit = 0;
      event_flip_hit = 0;
      parse_state = HUNT;
      reset_due = 1;
    endfunction

    // the trailer closes every memory read admitted with status 0, its fields judged once its CRC
    // has checked good
    function void take_trailer(logic [31:0] word);
      if (word[31:28] != TRAILER_MARKER || word[23:16] != receiving.tag) begin
        frame_failure($sformatf("0x%08h follows the %0d data words of %s, its trailer expected", word,
                                receiving.data.size(), receiving.describe()));
        return;
      end
      frame_state = crc32_update(frame_state, word);
      receiving_trailer = word;
      parse_state = CHECK;
    endfunction

    function void trailer_checked(logic [31:0] word);
      Transfer transfer = receiving;
      logic [3:0] status = word[27:24];
      int count = int'(word[15:0]);
      transfer.read_status = status;
      transfer.good_count = count;
      if (status == ST_ORDER_ERROR) order_trailers++;
      if (!(status inside {ST_OK, ST_SDRAM_ERROR} || (status == ST_LINK_TIMEOUT && link_timeouts_allowed) ||
            (status == ST_ORDER_ERROR && order_errors_allowed)))
        tb_error($sformatf("host: trailer 0x%08h of %s has status %0d", word, transfer.describe(), status));
      if (count > transfer.length || (status == ST_OK && count != transfer.length))
        tb_error($sformatf("host: trailer 0x%08h of %s has status %0d and good count %0d", word,
                           transfer.describe(), status, count));
      if (status == ST_ORDER_ERROR) return;
      for (int i = count; i < transfer.data.size(); i++) begin
        if (transfer.data[i] !== 32'h0) begin
          tb_error($sformatf("host: %s word %0d is 0x%08h, beyond the good count %0d and not zero",
                             transfer.describe(), i, transfer.data[i], count));
          break;
        end
      end
    endfunction

    function void take_check(logic [31:0] word);
      logic [31:0] expected = ~frame_state;
      if (word !== expected) begin
        frame_failure($sformatf("CRC 0x%08h of the %s, 0x%08h computed", word,
                                checking_event ? "loss event" : {"response to ", receiving.describe()}, expected));
        return;
      end
      parse_state = HEADER;
      if (checking_event) begin
        checking_event = 0;
        event_checked();
      end else if (receiving_status == ST_BAD_FRAME) begin
        // the response carries the header as the card received it
        bad_frames++;
        tb_note($sformatf("host: status 5 in 0x%08h to %s, resent after the card's sync frame", receiving_header,
                          receiving.describe()));
        if (!frame_error_expected)
          tb_error($sformatf("host: status 5 to %s, which the host built correctly", receiving.describe()));
      end else begin
        if (receiving_header[15:0] != 16'(receiving.length) && !length_reported) begin
          length_reported = 1;
          tb_error($sformatf("host: response 0x%08h to %s carries length %0d", receiving_header,
                             receiving.describe(), receiving_header[15:0]));
        end
        if (receiving.op == OP_MEM_READ && receiving_status == ST_OK) trailer_checked(receiving_trailer);
        response_crc[receiving.serial] = word;
        complete(receiving, receiving_status);
      end
    endfunction

    function void consume(logic [31:0] word);
      last_word_time = $realtime;
      history[0] = history[1];
      history[1] = history[2];
      history[2] = history[3];
      history[3] = word;
      case (parse_state)
        HUNT: begin
          if (sync_in_history()) sync_accepted(word);
        end

        SYNC: begin
          sync_position++;
          if ((sync_position == 1 && word != SYNC1) || (sync_position == 2 && word != SYNC2) ||
              (sync_position == 3 && word != sync_first)) begin
            tb_error($sformatf("host: word %0d of a sync frame is 0x%08h (frame starts 0x%08h)",
                               sync_position, word, sync_first));
            parse_state = HUNT;
          end else if (sync_position == 3) begin
            sync_accepted(word);
          end
        end

        EVENT: take_event_word(word);

        DATA: begin
          frame_state = crc32_update(frame_state, word);
          receiving.data.push_back(word);
          if (receiving.data.size() == receiving.length)
            parse_state = receiving.op == OP_MEM_READ ? TRAILER : CHECK;
        end

        TRAILER: take_trailer(word);

        CHECK: take_check(word);

        HEADER: consume_header(word);
      endcase
    endfunction

    function void consume_header(logic [31:0] word);
      logic [3:0] op = word[31:28];
      logic [3:0] status = word[27:24];
      logic [7:0] tag = word[23:16];
      frame_state = crc32_update('1, word);
      if (word[31:16] == SYNC0_HIGH) begin
        sync_first = word;
        sync_position = 0;
        parse_state = SYNC;
      end else if (op == OP_LOSS_EVENT) begin
        if (word != 32'hE0000002) begin
          frame_failure($sformatf("loss event header 0x%08h", word));
          return;
        end
        if (!event_expected) tb_error("host: loss event with no loss of the link");
        event_expected = 0;
        event_position = 0;
        parse_state = EVENT;
      end else begin
        Transfer transfer;
        if (event_expected) begin
          event_expected = 0;
          frame_failure($sformatf("0x%08h follows the card's sync frame, the loss event expected", word));
          return;
        end
        if (pending.size() == 0) begin
          frame_failure($sformatf("response 0x%08h without a request", word));
          return;
        end
        // a bad frame is answered with the op as received, so a status 5 is matched by its tag alone
        transfer = pending[0];
        if (tag != transfer.tag || (op != transfer.op && status != ST_BAD_FRAME)) begin
          frame_failure($sformatf("response 0x%08h, the next one expected is for %s", word, transfer.describe()));
          return;
        end
        // a wrong length is reported once and the response taken, so that the test goes on
        receiving_header = word;
        transfer.data = {};
        transfer.read_status = 4'hF;
        transfer.good_count = -1;
        receiving = transfer;
        receiving_status = status;
        checking_event = 0;
        if ((op == OP_REG_READ || op == OP_MEM_READ) && status == ST_OK) parse_state = DATA;
        else parse_state = CHECK;
        if (status == ST_BAD_FRAME) bad_frame_sync_due = 1;
      end
    endfunction

    function bit sync_in_history();
      return history[0][31:16] == SYNC0_HIGH && history[1] == SYNC1 && history[2] == SYNC2 &&
             history[3] == history[0];
    endfunction

    // the driver hears of a loss at once: words already received count, a partial response is dropped
    function void lose_link();
      if (parse_state == DATA || parse_state == TRAILER ||
          (parse_state == CHECK && !checking_event && receiving.data.size() > 0)) begin
        truncated_responses++;
        tb_note($sformatf("host: response to %s cut short after %0d words", receiving.describe(),
                          receiving.data.size()));
        receiving.data = {};
      end
      parse_state = HUNT;
      checking_event = 0;
      card_loss = 0;
      frame_error_expected = 0;
      bad_frame_sync_due = 0;
      in_hunt_for_loss = 1;
      expect_sync = 1;
      card_seq_valid = 0;
      flush_request = !keep_chip_words;
      keep_committed_words();
    endfunction

    // words of the transfer being written stay with the driver when send_rest_of_cut is set
    function void keep_committed_words();
      longint keep = 0;
      if (send_rest_of_cut) begin
        foreach (boundaries[i]) begin
          if (boundaries[i] > words_fed) begin
            keep = boundaries[i] - words_fed;
            // and the next header
            if (i + 1 < boundaries.size()) keep++;
            break;
          end
        end
      end
      while (outgoing.size() > keep) void'(outgoing.pop_back());
      boundaries = {};
      words_queued = words_fed + outgoing.size();
    endfunction

    // clock stop and the host's side of the loss

    task stop_clock(real duration);
      stop_request = 1;
      while (!clock_stopped) #1;
      tb_note($sformatf("host: bridge clock stopped for %.2f us", duration / 1000.0));
      // the chip keeps its FIFOs across a stop shorter than the detection time
      if (duration > 1280.0) lose_link();
      #(duration);
      stop_request = 0;
      while (clock_stopped) #1;
    endtask

    task pulse_reset(real duration);
      tb_note($sformatf("host: bridge reset for %.2f us", duration / 1000.0));
      reset_n = 0;
      lose_link();
      #(duration);
      reset_n = 1;
    endtask

    // a pulse of any width, starting now
    task pulse_reset_short(real width);
      tb_note($sformatf("host: bridge reset for %.2f ns", width));
      lose_link();
      short_reset_width = width;
      #(width);
    endtask

    task await_loss_event();
      int waited = 0;
      int events_before = loss_events;
      int mismatches_before = event_mismatches;
      while (loss_events == events_before) begin
        tick();
        // an event that fails its CRC is answered by the supervisor with another bridge reset
        if (event_mismatches != mismatches_before) return;
        if (++waited == 1000000) begin
          tb_error("host: no loss event within 10 ms");
          return;
        end
      end
      tb_note($sformatf("host: loss event %.2f us after the link came back", real'(waited) / 100.0));
    endtask

    task await_sync();
      int waited = 0;
      while (!card_seq_valid) begin
        tick();
        if (++waited == 1000000) begin
          tb_error("host: no sync frame from the card within 10 ms");
          return;
        end
      end
    endtask

    // the card's loss event after a request that failed its CRC, taken by the parser itself
    task await_frame_recovery(int count = 1);
      int waited = 0;
      int target = frame_recoveries + count;
      while (frame_recoveries < target) begin
        tick(100);
        if (++waited == 10000) begin
          tb_error($sformatf("host: %0d of %0d loss events after a request frame error within 10 ms",
                             count - (target - frame_recoveries), count));
          return;
        end
      end
    endtask

    // after the card's sync frame and event: the host's sync frame, and the transfers to resend
    function void resync();
      Transfer waiting [$];
      bit none = !loss_not_executed[31];
      bit cut = loss_not_executed[30];
      logic [7:0] tag = loss_not_executed[7:0];
      int named = -1;
      send_sync(card_seq);
      expect_sync = 0;
      in_hunt_for_loss = 0;

      waiting = pending;
      pending = {};
      lost = {};
      foreach (waiting[i]) waiting[i].tag_at_loss = waiting[i].tag;
      if (!none) begin
        foreach (waiting[i]) if (waiting[i].tag == tag) named = i;
      end
      foreach (waiting[i]) begin
        Transfer transfer = waiting[i];
        bit executed = named >= 0 && (i < named || (i == named && !cut));
        if (transfer.op == OP_REG_READ || transfer.op == OP_MEM_READ || !executed) begin
          tb_note($sformatf("host: %s %s, resent", transfer.describe(), executed ? "executed" : "not executed"));
          lost.push_back(transfer);
        end else begin
          tb_note($sformatf("host: %s executed, its response was lost", transfer.describe()));
          transfer.response_lost = 1;
          transfer.done = 1;
        end
      end
    endfunction

    task recover(bit resend_now);
      int mismatches_before = event_mismatches;
      await_loss_event();
      if (event_mismatches != mismatches_before) return;
      resync();
      if (resend_now) resend_lost();
    endtask

    function void resend_lost();
      foreach (lost[i]) send(lost[i]);
      lost = {};
    endfunction

    // a response CRC mismatch, or no word for 50 ms while a response is owed and the host drains,
    // is answered with a bridge reset, as a loss
    task supervise();
      real quiet_since = 0.0;
      forever begin
        bit owed;
        #1000;
        owed = pending.size() > 0 && !expect_sync && reset_n && !stop_request && drain_stall == 0 &&
               tx_stall == 0 && tx_budget != 0;
        if (!owed || last_word_time > quiet_since) quiet_since = owed ? last_word_time : $realtime;
        if (owed && $realtime - quiet_since >= RESPONSE_TIMEOUT) begin
          tb_note($sformatf("host: no word from the card for %.1f ms with %s owed", RESPONSE_TIMEOUT / 1.0e6,
                            pending[0].describe()));
          reset_due = 1;
        end
        if (reset_due) begin
          reset_due = 0;
          reset_recoveries++;
          pulse_reset(2000.0);
          recover(auto_resend);
          quiet_since = $realtime;
        end
      end
    endtask

    `include "host_bringup.svh"
  endclass
