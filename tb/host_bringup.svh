    // bring-up: delay trials and the host side of the delay search

    // While a trial value may garble what the card receives, its answers can be anything: a bad
    // frame with a stray tag, a loss event of the card's own, or silence. The host takes each as a
    // loss and recovers, and the trial itself judges the value.
    bit trial_tolerant = 0;
    bit saved_order_errors_allowed;
    int saved_response_timeout_us;

    function void tolerate_trial(bit on);
      if (on == trial_tolerant) return;
      trial_tolerant = on;
      if (on) begin
        saved_order_errors_allowed = order_errors_allowed;
        saved_response_timeout_us = response_timeout_us;
        order_errors_allowed = 1;
        frame_error_expected = 1;
        response_timeout_us = 100000;
      end else begin
        order_errors_allowed = saved_order_errors_allowed;
        frame_error_expected = 0;
        response_timeout_us = saved_response_timeout_us;
      end
    endfunction

    // A bad frame's recovery clears frame_error_expected, so it is set again at every edge: the
    // card's sync frame is taken only at its fourth word.
    task tick_tolerant(int count = 1);
      repeat (count) begin
        if (trial_tolerant) frame_error_expected = 1;
        #10;
      end
    endtask

    // every loss the host has seen or raised, of any kind, and every sync frame of the card
    function int losses_seen();
      return loss_events + reset_recoveries + response_mismatches + syncs_seen;
    endfunction

    // in step with the card: nothing owed, no sync frame awaited, no recovery under way
    task await_quiet(input real limit_ns, output bit quiet);
      real started = $realtime;
      quiet = 0;
      while ($realtime - started < limit_ns) begin
        if (pending.size() == 0 && lost.size() == 0 && !expect_sync && !reset_due && !card_loss &&
            parse_state == HEADER && outgoing.size() == 0)
          begin
            quiet = 1;
            return;
          end
        tick_tolerant(10);
      end
    endtask

    // The host's sync frame with the card's seq, back to back, until a word arrives from the card
    // or the limit runs out. The parser hunts meanwhile, because the card's first word is the
    // status 5 header of a bad frame, which equals S0 of a sync frame.
    task repeat_sync(input real limit_ns, output bit answered);
      real started = $realtime;
      longint words_before = words_from_card;
      int frames = 0;
      answered = 0;
      parse_state = HUNT;
      expect_sync = 1;
      in_hunt_for_loss = 0;
      while ($realtime - started < limit_ns) begin
        if (words_from_card != words_before) begin
          answered = 1;
          break;
        end
        if (outgoing.size() < 64) begin
          send_sync(card_seq);
          frames++;
        end
        tick();
      end
      drop_outgoing();
      tb_note($sformatf("host: %0d sync frames sent in %.1f us, %s", frames, ($realtime - started) / 1000.0,
                        answered ? string'("the card answered") : string'("no word from the card")));
    endtask
