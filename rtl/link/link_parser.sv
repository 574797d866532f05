module link_parser
  import link_pkg::*;
#(
  parameter int RX_DEPTH_LOG2   = 4,
  // a wait on another domain ends after 2**LINK_BOUND_LOG2 bridge cycles
  parameter int LINK_BOUND_LOG2 = 17,
  // an unconfirmed input delay is reverted after 2**TRIAL_BOUND_LOG2 bridge cycles
  parameter int TRIAL_BOUND_LOG2 = 21,
  // an armed hunt starts the delay search after 2**SEARCH_START_LOG2 words
  parameter int SEARCH_START_LOG2 = 17
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lost,

  output logic                   rx_grant_valid,
  output logic [16:0]            rx_grant_words,
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [31:0]            rx_data,
  input  logic [RX_DEPTH_LOG2:0] rx_count,
  input  logic                   rx_final,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic [31:0]            tx_data,
  input  logic                   tx_empty,
  input  logic                   tx_dropped,
  input  logic                   tx_order_event,
  output logic                   tx_stream,
  input  logic                   stream_request,

  output logic                   req_valid,
  input  logic                   req_ready,
  output link_request_t          req_data,
  input  logic                   req_open,
  input  logic                   rsp_valid,
  output logic                   rsp_ready,
  input  link_response_t         rsp_data,
  input  logic                   startup_valid,
  output logic                   startup_ready,
  input  link_startup_t          startup_data,

  output logic                   dma_cmd_valid,
  input  logic                   dma_cmd_ready,
  output logic                   dma_cmd_write,
  output logic [24:0]            dma_cmd_addr,
  output logic [16:0]            dma_cmd_len,
  output logic [3:0]             dma_cmd_number,
  output logic                   dma_wdata_valid,
  input  logic                   dma_wdata_ready,
  output logic [31:0]            dma_wdata,
  input  logic                   dma_rdata_valid,
  output logic                   dma_rdata_ready,
  input  logic [31:0]            dma_rdata,
  input  logic                   dma_done_valid,
  output logic                   dma_done_ready,
  input  logic [1:0]             dma_done_status,
  input  logic [16:0]            dma_done_count,
  input  logic [3:0]             dma_done_number,
  input  logic                   dma_open,
  output logic                   dma_abort,
  output logic                   dma_flush,

  input  logic                   report_hold,
  output logic                   started,
  output logic                   write_cut,
  output logic                   hunting,
  output logic                   reported,

  input  logic                   bringup_busy = 1'b0,
  output logic                   rx_pause,
  input  logic                   rx_idle = 1'b1,
  output logic                   delay_move,
  output logic                   delay_direction,
  output logic                   delay_loss,
  output logic                   delay_revert_event
);

  localparam logic [5:0] S_STARTUP        = 6'd0;
  localparam logic [5:0] S_SYNC_TX        = 6'd1;
  localparam logic [5:0] S_HUNT           = 6'd2;
  localparam logic [5:0] S_IDLE           = 6'd3;
  localparam logic [5:0] S_HEADER         = 6'd4;
  localparam logic [5:0] S_ADDRESS        = 6'd5;
  localparam logic [5:0] S_DECODE         = 6'd6;
  localparam logic [5:0] S_REG_DATA       = 6'd7;
  localparam logic [5:0] S_CTRL_REQ       = 6'd8;
  localparam logic [5:0] S_CTRL_WAIT      = 6'd9;
  localparam logic [5:0] S_DISCARD        = 6'd10;
  localparam logic [5:0] S_DMA_CMD        = 6'd11;
  localparam logic [5:0] S_WRITE_DATA     = 6'd12;
  localparam logic [5:0] S_READ_HEADER    = 6'd13;
  localparam logic [5:0] S_READ_DATA      = 6'd14;
  localparam logic [5:0] S_DMA_DONE       = 6'd15;
  localparam logic [5:0] S_MEM_DONE       = 6'd16;
  localparam logic [5:0] S_MEM_DONE_WAIT  = 6'd17;
  localparam logic [5:0] S_RESPOND        = 6'd18;
  localparam logic [5:0] S_RESPOND_DATA   = 6'd19;
  localparam logic [5:0] S_TX_WAIT        = 6'd20;
  localparam logic [5:0] S_REPORT         = 6'd21;
  localparam logic [5:0] S_REPORT_WAIT    = 6'd22;
  localparam logic [5:0] S_DEAD           = 6'd23;
  localparam logic [5:0] S_SYNCED         = 6'd24;
  localparam logic [5:0] S_SYNCED_WAIT    = 6'd25;
  localparam logic [5:0] S_TRAILER        = 6'd26;
  localparam logic [5:0] S_CHECK          = 6'd27;
  localparam logic [5:0] S_VERDICT        = 6'd28;
  localparam logic [5:0] S_RESPOND_CRC    = 6'd29;
  localparam logic [5:0] S_BOUND          = 6'd30;
  localparam logic [5:0] S_BOUND_WAIT     = 6'd31;
  localparam logic [5:0] S_ABORT_WAIT     = 6'd32;
  localparam logic [5:0] S_FLUSH          = 6'd33;
  localparam logic [5:0] S_CLOSE_WAIT     = 6'd34;
  localparam logic [5:0] S_REOPEN         = 6'd35;
  localparam logic [5:0] S_COMPARE        = 6'd36;
  localparam logic [5:0] S_HEADER_CHECK   = 6'd37;
  localparam logic [5:0] S_HEADER_COMPARE = 6'd38;
  localparam logic [5:0] S_HEADER_VERDICT = 6'd39;
  localparam logic [5:0] S_DELAY_MOVE     = 6'd40;
  localparam logic [5:0] S_SEARCH_MOVE    = 6'd41;
  localparam logic [5:0] S_SEARCH_GRANT   = 6'd42;
  localparam logic [5:0] S_SEARCH_TAKE    = 6'd43;
  localparam logic [5:0] S_SEARCH_NEXT    = 6'd44;
  localparam logic [5:0] S_SYNC_NOTE      = 6'd45;
  localparam logic [5:0] S_SYNC_NOTE_WAIT = 6'd46;

  (* fsm_encoding = "one-hot" *) logic [5:0] state;

  // transfer in progress. the header's verdict and the words still to grant are taken with the
  // header, so the decode state only selects registers
  logic        header_bad;
  logic [16:0] header_grant;
  logic [3:0]  op;
  logic [7:0]  tag;
  logic [15:0] len;
  logic [31:0] address;
  logic        in_progress, taken, response_lost;
  logic [16:0] remaining;
  // remaining == 1 and remaining == 2, kept beside the count so the state decode does not compare
  logic        remaining_one, remaining_two;
  logic [3:0]  status;
  logic [31:0] read_word;
  logic        need_mem_done;
  logic [1:0]  mem_result;
  logic        hunt_after;
  logic        cut;
  logic        write_failed;
  logic        frame_failed;
  logic        payload_sent;

  // memory read outcome
  logic        done_seen;
  logic        read_failed;
  logic        pad, read_word_ready;
  logic [16:0] good_count;
  logic [16:0] moved;

  // link bound and the abort that follows it
  logic [3:0]  cmd_number;
  logic        timed_out, second_bound, abort;

  // where a transfer goes once the crossings are open again. a code, not a state, so that the
  // state register keeps constant next values and stays one-hot
  localparam logic [1:0] RESUME_MEM_DONE  = 2'd0;
  localparam logic [1:0] RESUME_DISCARD   = 2'd1;
  localparam logic [1:0] RESUME_READ_DATA = 2'd2;

  logic [1:0]  resume;

  // transmit order in streaming mode
  logic        order_failed, response_open;

  // sync hunt and startup
  logic [2:0]  matched, hunt_open, hunt_grant;
  logic [31:0] sync0;
  logic [2:0]  script_index;
  logic [15:0] sequence_number;
  logic        send_event;
  loss_info_t  event_info, loss_info;

  // nothing is named when no header was taken since the host's last sync frame. a write answered
  // with status 4 is named as not executed even once its response has reached the chip, because
  // a host that lost that response would otherwise commit a buffer whose data never landed
  assign loss_info = taken ? {1'b1, (cut && in_progress) || write_failed, (cut && in_progress) || response_lost,
                              frame_failed, tag}
                           : '0;

  // request check, over every word taken from the receive fifo since the last idle state. a word
  // taken is captured and folded in a cycle later, so in the cycle after the crc word the register
  // holds the crc of the words before it, and the check compares two registers
  logic [31:0] rx_crc, rx_crc_next, rx_word;
  logic        rx_fold, rx_first, crc_ok;

  crc32_word u_rx_crc (.crc(rx_crc), .data(rx_word), .next(rx_crc_next));

  // response check. a word handed to the transmit store is captured and folded in a cycle later,
  // so the crc logic sits between two registers and never on the transmit store's write port
  logic [31:0] tx_crc, tx_crc_next, crc_load_word;
  logic        crc_load_valid, tx_first, tx_push, tx_crc_slot, tx_covered;

  crc32_word u_tx_crc (.crc(tx_crc), .data(crc_load_word), .next(tx_crc_next));

  // delay search: words of an armed hunt, then 64 words at each delay value
  logic                       search_armed, search_due;
  logic [SEARCH_START_LOG2:0] hunt_words;
  logic [6:0]                 search_words;
  logic [4:0]                 frames;

  assign search_due = search_armed && hunt_words[SEARCH_START_LOG2];

  // registers 0x30 to 0x33 are answered here, from the input delay controller
  logic        local_register;
  logic [3:0]  local_status;
  logic [3:0]  delay_status;
  logic [31:0] delay_value;
  logic        delay_busy, delay_pending, search_active, search_found;
  logic        delay_apply, delay_start, search_start, search_step;

  assign delay_apply  = (state == S_VERDICT) && crc_ok && local_register && op == OP_REG_WRITE
                        && local_status == STATUS_OK;
  assign delay_start  = (state == S_TX_WAIT) && tx_empty && !lost && delay_pending;
  assign search_start = (state == S_HUNT) && !lost && search_due && hunt_open == '0;
  assign search_step  = (state == S_SEARCH_NEXT);

  bridge_delay #(.TRIAL_BOUND_LOG2(TRIAL_BOUND_LOG2)) u_delay (
    .clk, .rst_n,
    .reg_index(address[1:0]), .reg_write(op == OP_REG_WRITE), .reg_data(read_word),
    .reg_status(delay_status), .reg_value(delay_value), .reg_apply(delay_apply),
    .reg_hold(state == S_COMPARE || state == S_VERDICT),
    .move_start(delay_start), .move_pending(delay_pending), .busy(delay_busy),
    .search_start, .search_step, .search_pass(frames >= 5'd8), .search_active,
    .search_found_now(search_found),
    .rx_pause, .rx_idle, .delay_move, .delay_direction, .delay_loss, .revert_event(delay_revert_event));

  // planted fault: a failed header check is acted on only with the crc word, after the payload
  // has moved
  logic header_pass;

`ifdef PLANT_HEADER_LATE
  logic header_failed;

  assign header_pass = 1'b1;
`else
  assign header_pass = crc_ok;
`endif

  // the state machine tests each state's own transmit condition, not tx_push, because tx_valid
  // is a mux over every state and would sit in front of every transition
  assign tx_push     = tx_valid && tx_ready;
  assign tx_crc_slot = (state == S_RESPOND_CRC) || (state == S_SYNC_TX && script_index == 3'd7);
  assign tx_covered  = !tx_crc_slot && !(state == S_SYNC_TX && !script_index[2]);

  // link bound: consecutive cycles of waiting on the sdram side with the host side ready, and
  // after the first bound every cycle until the crossings are open again
  logic [LINK_BOUND_LOG2:0] bound_count;
  logic waiting, abort_phase, bound_due, bound_fire;
  logic done_take, done_match;

  assign done_take  = dma_done_valid && dma_done_ready;
  assign done_match = done_take && (dma_done_number == cmd_number);

  // the state machine acts on a completion a cycle after taking it, from these registers, so the
  // completion handshake and its number compare never sit in front of the state machine's enables
  logic        done_hit;
  logic [1:0]  done_status;
  logic [16:0] done_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_hit    <= 1'b0;
      done_status <= '0;
      done_count  <= '0;
    end else begin
      done_hit <= done_match && (state == S_READ_DATA || state == S_DMA_DONE || state == S_ABORT_WAIT);
      if (done_take) begin
        done_status <= dma_done_status;
        done_count  <= dma_done_count;
      end
    end
  end

  always_comb begin
    case (state)
      S_DMA_CMD:    waiting = dma_open && !dma_cmd_ready;
      S_WRITE_DATA: waiting = dma_open && rx_valid && !dma_wdata_ready;
      S_READ_DATA:  waiting = dma_open && !read_word_ready && tx_ready;
      S_DMA_DONE:   waiting = dma_open && !dma_done_valid;
      default:      waiting = 1'b0;
    endcase
  end

  // the bound acts a cycle after the count is reached, and in that cycle the four waiting states
  // hold every handshake, so the wait cannot end under it and the count alone decides
  assign abort_phase = (state == S_ABORT_WAIT) || (state == S_CLOSE_WAIT) || (state == S_REOPEN);
  assign bound_due   = bound_count[LINK_BOUND_LOG2];
  assign bound_fire  = bound_due && ((state == S_DMA_CMD) || (state == S_WRITE_DATA) || (state == S_READ_DATA)
                                     || (state == S_DMA_DONE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                             bound_count <= '0;
    else if ((waiting && !lost) || abort_phase) bound_count <= bound_count + 1'b1;
    else                                    bound_count <= '0;
  end

  // cut short: after a loss, the words still needed will never arrive
  logic [16:0] need;
  logic        starved;

  always_comb begin
    case (state)
      S_HEADER, S_REG_DATA:    need = 17'd2;
      S_ADDRESS, S_CHECK, S_HEADER_CHECK: need = 17'd1;
      S_DISCARD, S_WRITE_DATA: need = remaining;
      default:                 need = 17'd0;
    endcase
  end

  // registered, which is safe because after the loss the count and the need fall together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) starved <= 1'b0;
    else        starved <= lost && rx_final && (17'(rx_count) < need) && (need != '0);
  end

  // where a transfer goes after a loss or a failed check. a payload already sent waits for its
  // write completion, and a granted command is closed on the ctrl side, both as dropped
  logic       loss_sent, loss_drop;
  logic [5:0] loss_next;

  assign loss_sent = payload_sent && (state == S_CHECK || state == S_VERDICT);
  assign loss_drop = loss_sent || need_mem_done;
  assign loss_next = loss_sent ? S_DMA_DONE : need_mem_done ? S_MEM_DONE : S_REPORT;

  // the hunt never asks for a word past the end of a sync frame
  assign hunt_grant = 3'd4 - hunt_open - matched;

  // memory read words, padded with zeros past the good count

  // pad rises a cycle late, which only holds the response back for that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= 1'b0;
    else        pad <= read_failed && (moved >= good_count);
  end

  assign read_word_ready = pad || dma_rdata_valid;

  // sync frame, then the loss event when there was one
  logic [31:0] script_word;
  logic [2:0]  script_last;

  always_comb begin
    case (script_index)
      3'd0, 3'd3: script_word = sync0;
      3'd1:       script_word = SYNC1;
      3'd2:       script_word = SYNC2;
      3'd4:       script_word = {OP_EVENT, 4'h0, 8'h00, 16'd2};
      3'd5:       script_word = {event_info.named, event_info.not_executed, event_info.frame, 21'd0,
                                 event_info.tag};
      3'd6:       script_word = {event_info.named, event_info.not_delivered, 22'd0, event_info.tag};
      default:    script_word = ~tx_crc;
    endcase
  end

  assign script_last = send_event ? 3'd7 : 3'd3;

  // the trailer covers every word of the read, so in streaming mode it waits until the chip has
  // taken them all and any order error is known
  logic [3:0] trailer_status;

  always_comb begin
    if (order_failed)     trailer_status = STATUS_ORDER_ERROR;
    else if (timed_out)   trailer_status = STATUS_LINK_TIMEOUT;
    else if (read_failed) trailer_status = STATUS_SDRAM_ERROR;
    else                  trailer_status = STATUS_OK;
  end

  // handshakes
  always_comb begin
    rx_ready        = 1'b0;
    tx_valid        = 1'b0;
    tx_data         = '0;
    req_valid       = 1'b0;
    req_data        = {MSG_REG_READ, address, 32'd0};
    rsp_ready       = 1'b0;
    startup_ready   = 1'b0;
    dma_cmd_valid   = 1'b0;
    dma_wdata_valid = 1'b0;
    dma_rdata_ready = 1'b0;
    dma_done_ready  = 1'b0;
    dma_flush       = 1'b0;

    // dma words and completions seen between transfers belong to one cut off by a bridge reset
    if (state == S_STARTUP || state == S_SYNC_TX || state == S_HUNT || state == S_IDLE
        || state == S_SEARCH_MOVE || state == S_SEARCH_GRANT || state == S_SEARCH_TAKE || state == S_SEARCH_NEXT) begin
      dma_rdata_ready = 1'b1;
      dma_done_ready  = 1'b1;
    end

    case (state)
      S_STARTUP: startup_ready = !delay_busy;
      S_SYNC_TX: begin
        tx_valid = !(tx_crc_slot && crc_load_valid);
        tx_data  = script_word;
      end
      S_HUNT, S_HEADER, S_ADDRESS, S_REG_DATA, S_DISCARD, S_CHECK, S_HEADER_CHECK, S_SEARCH_TAKE: rx_ready = 1'b1;
      S_CTRL_REQ: begin
        req_valid = req_open;
        case (op)
          OP_REG_WRITE: req_data = {MSG_REG_WRITE,   address, read_word};
          OP_REG_READ:  req_data = {MSG_REG_READ,    address, 32'd0};
          OP_MEM_WRITE: req_data = {MSG_CHECK_WRITE, address, 16'd0, len};
          default:      req_data = {MSG_CHECK_READ,  address, 16'd0, len};
        endcase
      end
      S_MEM_DONE: begin
        req_valid = req_open;
        req_data  = {MSG_MEM_DONE, address, 30'd0, mem_result};
      end
      S_REPORT: begin
        req_valid = req_open && !report_hold;
        req_data  = {MSG_LOSS_REPORT, 32'd0, (32 - $bits(loss_info_t))'(0), loss_info};
      end
      S_SYNCED: begin
        req_valid = req_open;
        req_data  = {MSG_SYNCED, 32'd0, 16'd0, sequence_number};
      end
      S_SYNC_NOTE: begin
        req_valid = req_open;
        req_data  = {MSG_SYNCED, 32'd0, 15'd0, 1'b1, sequence_number};
      end
      S_BOUND: begin
        req_valid = req_open;
        req_data  = {MSG_LINK_BOUND, address, 31'd0, second_bound};
      end
      S_CTRL_WAIT, S_MEM_DONE_WAIT, S_REPORT_WAIT, S_SYNCED_WAIT, S_SYNC_NOTE_WAIT, S_BOUND_WAIT: rsp_ready = 1'b1;
      S_DMA_CMD: dma_cmd_valid = dma_open && !bound_due;
      S_WRITE_DATA: begin
        dma_wdata_valid = rx_valid && dma_open && !bound_due;
        rx_ready        = dma_wdata_ready && dma_open && !bound_due;
      end
      S_READ_HEADER: begin
        tx_valid = 1'b1;
        tx_data  = {OP_MEM_READ, STATUS_OK, tag, len};
      end
      S_READ_DATA: begin
        tx_valid        = (read_word_ready || !dma_open) && !bound_due;
        tx_data         = (pad || !dma_open) ? 32'd0 : dma_rdata;
        dma_rdata_ready = tx_ready && !pad && dma_open && !bound_due;
        dma_done_ready  = !done_seen && !done_hit && !bound_due;
      end
      S_DMA_DONE:   dma_done_ready = !bound_due;
      S_ABORT_WAIT: dma_done_ready = 1'b1;
      S_FLUSH: dma_flush = 1'b1;
      S_RESPOND: begin
        tx_valid = 1'b1;
        tx_data  = {op, status, tag, len};
      end
      S_RESPOND_DATA: begin
        tx_valid = 1'b1;
        tx_data  = read_word;
      end
      S_TRAILER: begin
        tx_valid = !tx_stream || tx_empty;
        tx_data  = read_failed ? {TRAILER_MARKER, trailer_status, tag, good_count[15:0]}
                               : {TRAILER_MARKER, trailer_status, tag, len};
      end
      S_RESPOND_CRC: begin
        tx_valid = !crc_load_valid;
        tx_data  = ~tx_crc;
      end
      default: ;
    endcase
  end

  assign dma_cmd_write = (op == OP_MEM_WRITE);
  assign dma_cmd_addr  = address[24:0];
  assign dma_cmd_len   = {1'b0, len};
  assign dma_cmd_number = cmd_number;
  assign dma_abort     = abort;
  assign dma_wdata     = rx_data;
  assign hunting       = (state == S_HUNT) || (state == S_SEARCH_MOVE) || (state == S_SEARCH_GRANT)
                         || (state == S_SEARCH_TAKE) || (state == S_SEARCH_NEXT);
  assign reported      = (state == S_DEAD);

  // receive grants
  always_comb begin
    rx_grant_valid = 1'b0;
    rx_grant_words = '0;
    if (!lost) begin
      case (state)
        S_IDLE: begin
          rx_grant_valid = 1'b1;
          rx_grant_words = 17'd2;
        end
        S_HUNT: begin
          rx_grant_valid = !search_due && (hunt_open + matched) < 3'd4;
          rx_grant_words = {14'd0, hunt_grant};
        end
        S_SEARCH_GRANT: begin
          rx_grant_valid = 1'b1;
          rx_grant_words = 17'd64;
        end
        // the rest of the request: a write's header check word, its payload and its crc word
        S_DECODE: begin
          rx_grant_valid = !header_bad;
          rx_grant_words = header_grant;
        end
        default: ;
      endcase
    end
  end

  function automatic logic bad_frame(input logic [3:0] code, input logic [15:0] words);
    case (code)
      OP_REG_WRITE, OP_REG_READ: return words != 16'd1;
      OP_MEM_WRITE, OP_MEM_READ: return words == 16'd0;
      default:                   return 1'b1;
    endcase
  endfunction

  function automatic logic [5:0] resume_target(input logic [1:0] code);
    case (code)
      RESUME_DISCARD:   return S_DISCARD;
      RESUME_READ_DATA: return S_READ_DATA;
      default:          return S_MEM_DONE;
    endcase
  endfunction

  // word counts of the hunt and of each search value, kept out of the state machine's priority
  // chain because they are only ever enabled by a word taken in one state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_words   <= '0;
      search_words <= '0;
      frames       <= '0;
    end else begin
      if (state == S_SYNC_TX || state == S_SEARCH_MOVE)                    hunt_words <= '0;
      else if (state == S_HUNT && rx_valid && search_armed && !search_due) hunt_words <= hunt_words + 1'b1;

      if (state == S_SEARCH_MOVE) begin
        search_words <= '0;
        frames       <= '0;
      end else if (state == S_SEARCH_TAKE && rx_valid) begin
        search_words <= search_words + 1'b1;
        if (matched == 3'd3 && rx_data == sync0 && !frames[4]) frames <= frames + 1'b1;
      end
    end
  end

  // check words, mode and order flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_crc         <= '1;
      rx_word        <= '0;
      rx_fold        <= 1'b0;
      rx_first       <= 1'b1;
      tx_crc         <= '1;
      crc_load_valid <= 1'b0;
      tx_first       <= 1'b1;
      crc_load_word  <= '0;
      crc_ok         <= 1'b0;
      response_open  <= 1'b0;
      tx_stream      <= 1'b0;
      order_failed   <= 1'b0;
    end else begin
      // no restart in the fold: the first word of a request is captured xor the complement of the
      // settled crc, so that it folds as if the register held all ones
      rx_word <= rx_first ? rx_data ^ ~rx_crc : rx_data;
      rx_fold <= rx_valid && rx_ready;
      if (rx_fold) rx_crc <= rx_crc_next;
      if (state == S_IDLE)           rx_first <= 1'b1;
      else if (rx_valid && rx_ready) rx_first <= 1'b0;
`ifdef PLANT_CRC_IGNORED
      crc_ok <= 1'b1;
`else
      crc_ok <= rx_word == ~rx_crc;
`endif

      // the word is captured every cycle, so the push decode does not reach 32 enables. the first
      // word after a crc word restarts the crc the same way as on the receive side
      crc_load_valid <= tx_push && tx_covered;
      crc_load_word  <= tx_first ? tx_data ^ ~tx_crc : tx_data;
      if (crc_load_valid) tx_crc <= tx_crc_next;
      if (tx_push && tx_crc_slot)     tx_first <= 1'b1;
      else if (tx_push && tx_covered) tx_first <= 1'b0;

      // the mode changes only while no response is open and the transmit store is empty
      if (tx_push) response_open <= 1'b1;
      else if ((state == S_TX_WAIT && tx_empty) || state == S_HUNT || state == S_IDLE) response_open <= 1'b0;
      if (!response_open && tx_empty) tx_stream <= stream_request;

      if (tx_order_event)                             order_failed <= 1'b1;
      else if (state == S_READ_HEADER && tx_push)     order_failed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_STARTUP;
      header_bad    <= 1'b0;
      header_grant  <= '0;
      op            <= '0;
      tag           <= '0;
      len           <= '0;
      address       <= '0;
      in_progress   <= 1'b0;
      taken         <= 1'b0;
      response_lost <= 1'b0;
      remaining     <= '0;
      remaining_one <= 1'b0;
      remaining_two <= 1'b0;
      status        <= STATUS_OK;
      read_word     <= '0;
      need_mem_done <= 1'b0;
      mem_result    <= RESULT_OK;
      hunt_after    <= 1'b0;
      cut           <= 1'b0;
      write_failed  <= 1'b0;
      frame_failed  <= 1'b0;
      payload_sent  <= 1'b0;
      write_cut     <= 1'b0;
      done_seen     <= 1'b0;
      read_failed   <= 1'b0;
      good_count    <= '0;
      moved         <= '0;
      cmd_number    <= '0;
      timed_out     <= 1'b0;
      second_bound  <= 1'b0;
      abort         <= 1'b0;
      resume        <= RESUME_MEM_DONE;
      matched       <= '0;
      hunt_open     <= '0;
      sync0         <= '0;
      script_index  <= '0;
      sequence_number <= '0;
      send_event    <= 1'b0;
      event_info    <= '0;
      search_armed  <= 1'b0;
      started       <= 1'b0;
      local_register <= 1'b0;
      local_status  <= STATUS_OK;
`ifdef PLANT_HEADER_LATE
      header_failed <= 1'b0;
`endif
    end else begin
      if (rx_grant_valid && state == S_HUNT) hunt_open <= hunt_open + 3'(rx_grant_words);

      // a transfer cut short by the loss is dropped, and the host is told it was not executed
      // starved already holds need != 0 of the cycle before, and a state that needs words cannot
      // leave while they are missing, so the test is not repeated here, where it would sit in
      // front of every enable of the state machine
      if (starved && !cut) begin
        cut <= 1'b1;
        if (state == S_WRITE_DATA) begin
          write_cut  <= 1'b1;
          mem_result <= RESULT_DROPPED;
          state      <= S_DMA_DONE;
        end else begin
          if (loss_drop) mem_result <= RESULT_DROPPED;
          state <= loss_next;
        end

      // first bound: the command is aborted, and the transfer ends with status 7 once the
      // crossings have been flushed. a command that never crossed, or a read whose completion was
      // already taken, leaves nothing to abort on the sdram side, so the abort and with it the
      // second bound's sdram reset are skipped, and a write that never started leaves no mark
      end else if (bound_fire) begin
        timed_out    <= 1'b1;
        second_bound <= 1'b0;
        abort        <= (state != S_DMA_CMD) && !done_seen && !done_hit;
        mem_result   <= (state == S_DMA_CMD) ? RESULT_NOT_STARTED : RESULT_DROPPED;
        if (op == OP_MEM_WRITE || state == S_DMA_CMD) status <= STATUS_LINK_TIMEOUT;
        if (op == OP_MEM_READ && state != S_DMA_CMD) begin
          read_failed <= 1'b1;
          good_count  <= moved;
          done_seen   <= 1'b1;
        end
        case (state)
          S_DMA_CMD:    resume <= (op == OP_MEM_WRITE) ? RESUME_DISCARD : RESUME_MEM_DONE;
          S_WRITE_DATA: resume <= RESUME_DISCARD;
          S_READ_DATA:  resume <= RESUME_READ_DATA;
          default:      resume <= RESUME_MEM_DONE;
        endcase
        state <= S_BOUND;

      end else begin
        case (state)
          // a trial cut by a loss is moved back before the start-up data is taken
          S_STARTUP: begin
            if (lost) begin
              state <= S_REPORT;
            end else if (startup_valid && !delay_busy) begin
              search_armed    <= startup_data.search_armed;
              sequence_number <= startup_data.sequence_number;
              sync0           <= {SYNC0_HIGH, startup_data.sequence_number};
              send_event      <= startup_data.loss;
              event_info      <= startup_data.info;
              script_index    <= '0;
              state           <= S_SYNC_TX;
            end
          end

          S_SYNC_TX: begin
            if (tx_ready && !(script_index == 3'd7 && crc_load_valid)) begin
              script_index <= script_index + 1'b1;
              if (script_index == script_last) begin
                started <= 1'b1;
                state   <= lost ? S_REPORT : S_HUNT;
              end
            end
          end

          // the host answers with the sequence number of the card's own sync frame. an armed hunt
          // that has taken 2**SEARCH_START_LOG2 words without one stops granting and, once the
          // words granted have come in, starts the delay search
          S_HUNT: begin
            if (lost) begin
              state <= S_REPORT;
            end else if (search_start) begin
              matched <= '0;
              state   <= S_SEARCH_MOVE;
            end else if (rx_valid) begin
              hunt_open <= hunt_open + (rx_grant_valid ? 3'(rx_grant_words) : 3'd0) - 3'd1;
              if (matched == 3'd1 && rx_data == SYNC1)      matched <= 3'd2;
              else if (matched == 3'd2 && rx_data == SYNC2) matched <= 3'd3;
              else if (matched == 3'd3 && rx_data == sync0) begin
                matched <= '0;
                taken   <= 1'b0;
                state   <= S_SYNCED;
              end else matched <= (rx_data == sync0) ? 3'd1 : 3'd0;
            end
          end

          S_SYNCED: begin
            search_armed <= 1'b0;
            if (!req_open)      state <= S_IDLE;
            else if (req_ready) state <= S_SYNCED_WAIT;
          end

          S_SYNCED_WAIT: begin
            if (rsp_valid || !req_open) state <= S_IDLE;
          end

          S_SYNC_NOTE: begin
            if (!req_open)      state <= S_SYNC_TX;
            else if (req_ready) state <= S_SYNC_NOTE_WAIT;
          end

          S_SYNC_NOTE_WAIT: begin
            if (rsp_valid || !req_open) state <= S_SYNC_TX;
          end

          S_IDLE: begin
            in_progress   <= 1'b0;
            need_mem_done <= 1'b0;
            done_seen     <= 1'b0;
            read_failed   <= 1'b0;
            timed_out     <= 1'b0;
            payload_sent  <= 1'b0;
            moved         <= '0;
            hunt_after    <= 1'b0;
            state         <= lost ? S_REPORT : S_HEADER;
          end

          S_HEADER: begin
            if (rx_valid) begin
              header_bad   <= bad_frame(rx_data[31:28], rx_data[15:0]);
              header_grant <= (rx_data[31:28] == OP_MEM_WRITE) ? {1'b0, rx_data[15:0]} + 17'd2
                              : (rx_data[31:28] == OP_REG_WRITE) ? 17'd2 : 17'd1;
              op           <= rx_data[31:28];
              tag          <= rx_data[23:16];
              len          <= rx_data[15:0];
              in_progress  <= 1'b1;
              taken        <= 1'b1;
              write_failed <= 1'b0;
              frame_failed <= 1'b0;
              state        <= S_ADDRESS;
            end
          end

          S_ADDRESS: begin
            if (rx_valid) begin
              address <= rx_data;
              state   <= S_DECODE;
            end
          end

          // reads and register writes are checked before they act. a memory write is checked twice:
          // its header and address by the header check word before anything moves, and its
          // payload after the last word, because the payload is forwarded as it arrives
          S_DECODE: begin
            remaining      <= (op == OP_MEM_WRITE) ? {1'b0, len} + 17'd1 : {1'b0, len};
            remaining_one  <= op != OP_MEM_WRITE && len == 16'd1;
            remaining_two  <= (op == OP_MEM_WRITE) ? len == 16'd1 : len == 16'd2;
            local_register <= (op == OP_REG_WRITE || op == OP_REG_READ)
                              && address[31:2] == 30'(REG_BRIDGE_DELAY >> 2);
`ifdef PLANT_HEADER_LATE
            header_failed  <= 1'b0;
`endif
            if (header_bad) begin
              status     <= STATUS_BAD_FRAME;
              hunt_after <= 1'b1;
              state      <= S_RESPOND;
            end else if (op == OP_REG_WRITE) begin
              state <= S_REG_DATA;
            end else if (op == OP_MEM_WRITE) begin
              state <= S_HEADER_CHECK;
            end else begin
              state <= S_CHECK;
            end
          end

          S_HEADER_CHECK: begin
            if (rx_valid) state <= S_HEADER_COMPARE;
          end

          S_HEADER_COMPARE: state <= S_HEADER_VERDICT;

          // a failed header check is a loss at this transfer before the ctrl side has heard of it,
          // so nothing is written and nothing is marked
          S_HEADER_VERDICT: begin
`ifdef PLANT_HEADER_LATE
            header_failed <= !crc_ok;
`endif
            if (!header_pass) begin
              cut          <= 1'b1;
              frame_failed <= 1'b1;
              state        <= S_REPORT;
            end else if (bringup_busy) begin
              status <= STATUS_REFUSED;
              state  <= S_DISCARD;
            end else if (!dma_open) begin
              status <= STATUS_NOT_READY;
              state  <= S_DISCARD;
            end else begin
              state <= S_CTRL_REQ;
            end
          end

          S_REG_DATA: begin
            if (rx_valid) begin
              read_word <= rx_data;
              state     <= S_CHECK;
            end
          end

          S_CHECK: begin
            if (rx_valid) state <= S_COMPARE;
          end

          // the delay registers answer from what the controller holds at this point
          S_COMPARE: begin
            local_status <= delay_status;
            if (local_register && op == OP_REG_READ) read_word <= delay_value;
            state <= S_VERDICT;
          end

          // a failed check is a loss at this transfer, reported as the bridge reset pin would
          S_VERDICT: begin
`ifdef PLANT_HEADER_LATE
            if (!crc_ok || header_failed) begin
`else
            if (!crc_ok) begin
`endif
              cut          <= 1'b1;
              frame_failed <= 1'b1;
              if (loss_drop) mem_result <= RESULT_DROPPED;
              state        <= loss_next;
            end else if (op == OP_MEM_WRITE) begin
              state <= payload_sent ? S_DMA_DONE : need_mem_done ? S_MEM_DONE : S_RESPOND;
            end else if (op == OP_MEM_READ && bringup_busy) begin
              status <= STATUS_REFUSED;
              state  <= S_RESPOND;
            end else if (op == OP_MEM_READ && !dma_open) begin
              status <= STATUS_NOT_READY;
              state  <= S_RESPOND;
            end else if (local_register) begin
              status <= local_status;
              state  <= S_RESPOND;
            end else begin
              state <= S_CTRL_REQ;
            end
          end

          S_CTRL_REQ: begin
            if (!req_open) begin
              status <= STATUS_NOT_READY;
              state  <= (op == OP_MEM_WRITE) ? S_DISCARD : S_RESPOND;
            end else if (req_ready) begin
              state <= S_CTRL_WAIT;
            end
          end

          S_CTRL_WAIT: begin
            if (!req_open || rsp_valid) begin
              status    <= req_open ? rsp_data.status : STATUS_NOT_READY;
              read_word <= rsp_data.data;
              if (req_open && rsp_data.status == STATUS_OK
                  && (op == OP_MEM_WRITE || op == OP_MEM_READ)) begin
                need_mem_done <= 1'b1;
                cmd_number    <= cmd_number + 1'b1;
                state         <= S_DMA_CMD;
              end else begin
                state <= (op == OP_MEM_WRITE) ? S_DISCARD : S_RESPOND;
              end
            end
          end

          // the last word dropped is the crc word
          S_DISCARD: begin
            if (rx_valid) begin
              remaining     <= remaining - 1'b1;
              remaining_one <= remaining_two;
              remaining_two <= remaining == 17'd3;
              if (remaining_one) state <= S_COMPARE;
            end
          end

          S_DMA_CMD: begin
            if (!dma_open) begin
              status     <= STATUS_NOT_READY;
              mem_result <= RESULT_NOT_STARTED;
              state      <= (op == OP_MEM_WRITE) ? S_DISCARD : S_MEM_DONE;
            end else if (dma_cmd_ready) begin
              state <= (op == OP_MEM_WRITE) ? S_WRITE_DATA : S_READ_HEADER;
            end
          end

          // the sdram crossing closed, so the rest of the payload is taken from the chip and dropped
          S_WRITE_DATA: begin
            if (!dma_open) begin
              status       <= STATUS_SDRAM_ERROR;
              mem_result   <= RESULT_ERROR;
              write_failed <= 1'b1;
              state        <= S_DISCARD;
            end else if (rx_valid && dma_wdata_ready) begin
              remaining     <= remaining - 1'b1;
              remaining_one <= remaining_two;
              remaining_two <= remaining == 17'd3;
              if (remaining_two) begin
                payload_sent <= 1'b1;
                state        <= S_CHECK;
              end
            end
          end

          S_READ_HEADER: begin
            if (tx_ready) begin
              mem_result <= RESULT_OK;
              state      <= S_READ_DATA;
            end
          end

          // a failed completion gives the good count. a closed crossing has lost every word not yet
          // taken, so the count is then the words taken so far, also after an ok completion
          S_READ_DATA: begin
            if (done_hit && !done_seen) begin
              done_seen <= 1'b1;
              if (done_status != 2'd0) begin
                read_failed <= 1'b1;
                good_count  <= done_count;
                mem_result  <= RESULT_ERROR;
              end
            end
            if (!dma_open && (!read_failed || moved < good_count)) begin
              done_seen   <= 1'b1;
              read_failed <= 1'b1;
              good_count  <= moved;
              mem_result  <= RESULT_ERROR;
            end
            if (tx_ready && (read_word_ready || !dma_open)) begin
              moved     <= moved + 1'b1;
              remaining     <= remaining - 1'b1;
              remaining_one <= remaining_two;
              remaining_two <= remaining == 17'd3;
              if (remaining_one) state <= (done_seen || done_hit || !dma_open) ? S_MEM_DONE : S_DMA_DONE;
            end
          end

          // a write completion, or a read whose words have all gone out before its completion
          S_DMA_DONE: begin
            if (op == OP_MEM_READ) begin
              if (!dma_open || (done_hit && done_status != 2'd0)) begin
                read_failed <= 1'b1;
                good_count  <= moved;
                mem_result  <= RESULT_ERROR;
                state       <= S_MEM_DONE;
              end else if (done_hit) begin
                state <= S_MEM_DONE;
              end
            end else if (!dma_open) begin
              status       <= STATUS_SDRAM_ERROR;
              mem_result   <= cut ? RESULT_DROPPED : RESULT_ERROR;
              write_failed <= !cut;
              state        <= S_MEM_DONE;
            end else if (done_hit) begin
              if (cut) begin
                mem_result <= RESULT_DROPPED;
              end else if (done_status == 2'd0) begin
                mem_result <= RESULT_OK;
              end else begin
                mem_result   <= RESULT_ERROR;
                status       <= STATUS_SDRAM_ERROR;
                write_failed <= 1'b1;
              end
              state <= S_MEM_DONE;
            end
          end

          S_BOUND: begin
            if (!req_open)      state <= abort ? S_ABORT_WAIT : S_FLUSH;
            else if (req_ready) state <= S_BOUND_WAIT;
          end

          S_BOUND_WAIT: begin
            if (rsp_valid || !req_open) state <= abort ? S_ABORT_WAIT : S_FLUSH;
          end

          // the aborted command's own completion is dropped; any other is stale and ignored
          S_ABORT_WAIT: begin
            if (done_hit || !dma_open) begin
              abort <= 1'b0;
              state <= S_FLUSH;
            end else if (bound_due) begin
              abort        <= 1'b0;
              second_bound <= 1'b1;
              state        <= S_BOUND;
            end
          end

          S_FLUSH: state <= S_CLOSE_WAIT;

          // the crossings are given one more bound to close and reopen, and the transfer ends
          // either way
          S_CLOSE_WAIT: begin
            if (!dma_open)      state <= S_REOPEN;
            else if (bound_due) state <= resume_target(resume);
          end

          S_REOPEN: begin
            if (dma_open || bound_due) state <= resume_target(resume);
          end

          S_MEM_DONE: begin
            if (!req_open)      state <= cut ? S_REPORT : (op == OP_MEM_READ && status == STATUS_OK ? S_TRAILER : S_RESPOND);
            else if (req_ready) state <= S_MEM_DONE_WAIT;
          end

          // the trailer follows the completion, so that its status covers every word of the read
          S_MEM_DONE_WAIT: begin
            if (rsp_valid || !req_open) begin
              if (cut)                                           state <= S_REPORT;
              else if (op == OP_MEM_READ && status == STATUS_OK) state <= S_TRAILER;
              else                                               state <= S_RESPOND;
            end
          end

          S_TRAILER: begin
            if (tx_ready && (!tx_stream || tx_empty)) state <= S_RESPOND_CRC;
          end

          S_RESPOND: begin
            if (tx_ready) begin
              state <= (op == OP_REG_READ && status == STATUS_OK) ? S_RESPOND_DATA : S_RESPOND_CRC;
            end
          end

          S_RESPOND_DATA: begin
            if (tx_ready) state <= S_RESPOND_CRC;
          end

          S_RESPOND_CRC: begin
            if (tx_ready && !crc_load_valid) state <= S_TX_WAIT;
          end

          // a transfer is complete when the chip has taken the last word of its response. a delay
          // written by it moves only then, before the next header is read, and a loss cancels it
          S_TX_WAIT: begin
            if (tx_empty) begin
              if (lost) begin
                response_lost <= tx_dropped;
                state         <= S_REPORT;
              end else if (delay_pending) begin
                state <= S_DELAY_MOVE;
              end else if (hunt_after) begin
                // a bad frame is followed by a fresh sync frame of the card's own, then the hunt.
                // its seq is counted in the ctrl domain before it is sent, because only that count
                // survives a bridge reset
                search_armed    <= 1'b0;
                sequence_number <= sequence_number + 1'b1;
                sync0           <= {SYNC0_HIGH, sequence_number + 1'b1};
                send_event      <= 1'b0;
                script_index    <= '0;
                state           <= S_SYNC_NOTE;
              end else begin
                state <= S_IDLE;
              end
              in_progress <= 1'b0;
            end
          end

          S_DELAY_MOVE: begin
            if (!delay_busy) state <= S_IDLE;
          end

          // delay search: at each value the words are granted and counted only once the move has
          // ended, so no word sampled at the last value is counted for the next. a search that
          // found no value starts the count again, and one that found a value leaves a trial and
          // an ordinary hunt
          S_SEARCH_MOVE: begin
            if (lost) begin
              state <= S_REPORT;
            end else if (!delay_busy) begin
              matched <= '0;
              if (search_active) begin
                state <= S_SEARCH_GRANT;
              end else begin
                search_armed <= !search_found;
                hunt_open    <= '0;
                state        <= S_HUNT;
              end
            end
          end

          S_SEARCH_GRANT: state <= S_SEARCH_TAKE;

          S_SEARCH_TAKE: begin
            if (lost) begin
              state <= S_REPORT;
            end else if (rx_valid) begin
              if (search_words == 7'd63) state <= S_SEARCH_NEXT;
              if (matched == 3'd1 && rx_data == SYNC1)      matched <= 3'd2;
              else if (matched == 3'd2 && rx_data == SYNC2) matched <= 3'd3;
              else if (matched == 3'd3 && rx_data == sync0) matched <= '0;
              else matched <= (rx_data == sync0) ? 3'd1 : 3'd0;
            end
          end

          S_SEARCH_NEXT: state <= S_SEARCH_MOVE;

          // a drain started by the reset pin reports once the pin is released
          S_REPORT: begin
            if (!req_open)                       state <= S_DEAD;
            else if (req_ready && !report_hold)  state <= S_REPORT_WAIT;
          end

          S_REPORT_WAIT: begin
            if (rsp_valid || !req_open) state <= S_DEAD;
          end

          default: ;
        endcase
      end
    end
  end

endmodule
