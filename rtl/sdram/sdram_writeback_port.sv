module sdram_writeback_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        wb_open,
  input  logic        run_start,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [32:0] wb_word,
  output logic        wb_ack_valid,
  output logic        wb_ack_err,

  output logic        req_valid,
  input  logic        req_grant,
  output logic [21:0] req_burst,

  input  logic [2:0]  wd_index,
  output logic [31:0] wd_data,
  input  logic        wd_done,

  output logic        format_error
);

  logic notice_pending;
  logic open;
  // the flag alone opens the port, because it clears only with init_done set and init_done falls
  // only with rst_n, which sets it again. the controller's init_done is then off the request path
  assign open = !notice_pending;

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && !notice_pending && !init_done) $error("%m: port open without init_done");
  end
`endif

  // two burst slots, one filling while the other waits for the bus
  logic [31:0] buffer [16];
  logic [21:0] slot_burst [2];
  logic [1:0] slot_full, slot_queued;
  logic fill_slot, request_slot, drain_slot;
  logic [3:0] fill_count;

  // malformed bursts are answered with an error ack instead of being written: a burst with a
  // bad header, a burst cut short by the next header, and the first of a run of data words
  // without a header
  logic fill_bad, stray;
  logic error_owed;
  logic error_event;

  // After the error ack every word of the crossing is taken and dropped until the next run starts.
  // The engine halts at the ack but still finishes the burst it is sending, and a closed port would
  // leave that burst, and the run, stuck behind a full crossing.
  logic draining;

  // The port takes no word while an error ack is owed, and sends that ack only when both burst
  // buffers are empty, so it follows the ack of every burst taken before the malformed one.
  logic take, keep, is_header;
  assign wb_ready = open && (draining || (!slot_full[fill_slot] && !error_owed));
  assign take = wb_valid && wb_ready;
  assign keep = take && !draining;
  assign is_header = wb_word[32];

  assign error_event = keep && (is_header ? fill_count != '0
                                          : (fill_count == '0 && !stray) || (fill_count == 4'd8 && fill_bad));

  assign req_valid = slot_full[request_slot] && !slot_queued[request_slot];
  assign req_burst = slot_burst[request_slot];
  assign wd_data = buffer[{drain_slot, wd_index}];

  always_ff @(posedge clk)
    if (keep && !is_header && fill_count != '0)
      buffer[{fill_slot, fill_count[2:0] - 3'd1}] <= wb_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_pending <= 1'b1;
      slot_full <= '0;
      slot_queued <= '0;
      slot_burst[0] <= '0;
      slot_burst[1] <= '0;
      fill_slot <= 1'b0;
      request_slot <= 1'b0;
      drain_slot <= 1'b0;
      fill_count <= '0;
      fill_bad <= 1'b0;
      stray <= 1'b0;
      error_owed <= 1'b0;
      draining <= 1'b0;
      wb_ack_valid <= 1'b0;
      wb_ack_err <= 1'b0;
      format_error <= 1'b0;
    end else begin
      format_error <= 1'b0;

      // A core reset clears the crossing in the middle of a burst. The partial burst is dropped
      // here without an error ack, or the next run's first header would be taken as malformed.
      // An error ack still owed is dropped too, or it could reach the next run.
      if (!wb_open) begin
        fill_count <= '0;
        fill_bad   <= 1'b0;
        stray      <= 1'b0;
        error_owed <= 1'b0;
      end

      // a header cuts short any partial burst, data words without a header are dropped
      if (keep) begin
        if (is_header) begin
          if (fill_count != '0 || wb_word[31:25] != '0 || wb_word[2:0] != '0) format_error <= 1'b1;
          slot_burst[fill_slot] <= wb_word[24:3];
          fill_count <= 4'd1;
          fill_bad <= wb_word[31:25] != '0 || wb_word[2:0] != '0;
          stray <= 1'b0;
        end else if (fill_count == '0) begin
          format_error <= 1'b1;
          stray <= 1'b1;
        end else if (fill_count == 4'd8) begin
          if (!fill_bad) begin
            slot_full[fill_slot] <= 1'b1;
            fill_slot <= !fill_slot;
          end
          fill_count <= '0;
        end else begin
          fill_count <= fill_count + 1'b1;
        end
      end

      if (req_grant) begin
        slot_queued[request_slot] <= 1'b1;
        request_slot <= !request_slot;
      end

      if (wd_done) begin
        slot_full[drain_slot] <= 1'b0;
        slot_queued[drain_slot] <= 1'b0;
        drain_slot <= !drain_slot;
      end

      wb_ack_valid <= wd_done;
      wb_ack_err <= 1'b0;
      if (error_event) error_owed <= 1'b1;
      if (error_owed && slot_full == '0) begin
        error_owed <= 1'b0;
        draining <= 1'b1;
        wb_ack_valid <= 1'b1;
        wb_ack_err <= 1'b1;
      end

      // drain ends at the next run start, which comes long before that run's first header
      if (draining) begin
        fill_count <= '0;
        fill_bad <= 1'b0;
        stray <= 1'b0;
      end
      if (run_start) draining <= 1'b0;
      if (init_done && notice_pending) begin
        notice_pending <= 1'b0;
        wb_ack_valid <= 1'b1;
        wb_ack_err <= 1'b1;
      end
    end
  end

endmodule
