`timescale 1ps/1ps

module lib_xing_reset_harness #(
  parameter int KIND     = 0,
  parameter int WR_HALF  = 3750,
  parameter int RD_HALF  = 5150,
  parameter int WR_PHASE = 1000,
  parameter int RD_PHASE = 2200,
  parameter int SEED     = 1,
  parameter int EPISODES = 400
) (
  output bit failed,
  output bit done
);

  localparam int FIFO        = 0;
  localparam int FIFO_QUEUED = 1;
  localparam int HANDSHAKE   = 2;

  localparam longint WR_PERIOD   = 2 * WR_HALF;
  localparam longint RD_PERIOD   = 2 * RD_HALF;
  localparam longint SLOW_PERIOD = WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD;
  localparam int     SHOWN       = 2;

  // every reset edge is placed at an odd picosecond and every clock edge at an even one, so a
  // reset never shares a time step with a clock edge and the order of the two is never a race
  initial begin
    if (WR_HALF % 2 != 0 || RD_HALF % 2 != 0 || WR_PHASE % 2 != 0 || RD_PHASE % 2 != 0)
      $fatal(1, "clock half periods and phases must be even picoseconds");
  end

  string tag = $sformatf("%s wr %0.2f ns rd %0.2f ns",
                         KIND == HANDSHAKE ? "handshake" : KIND == FIFO_QUEUED ? "fifo queued" : "fifo",
                         real'(WR_PERIOD) / 1000.0, real'(RD_PERIOD) / 1000.0);

  logic        wr_clk = 1'b0, rd_clk = 1'b0, wr_rst_n = 1'b0, rd_rst_n = 1'b0;
  logic        wr_valid = 1'b0, wr_ready, wr_open, rd_valid, rd_ready = 1'b0, rd_open;
  logic [31:0] wr_data = '0, rd_data;
  logic [4:0]  wr_free, rd_count;

  if (KIND == HANDSHAKE) begin : g_handshake
    handshake_xing #(.WIDTH(32)) dut (
      .src_clk(wr_clk), .src_rst_n(wr_rst_n), .src_valid(wr_valid), .src_ready(wr_ready),
      .src_data(wr_data), .src_open(wr_open),
      .dst_clk(rd_clk), .dst_rst_n(rd_rst_n), .dst_valid(rd_valid), .dst_ready(rd_ready),
      .dst_data(rd_data), .dst_open(rd_open));
    assign wr_free  = '0;
    assign rd_count = '0;
  end else begin : g_fifo
    async_fifo #(.WIDTH(32), .DEPTH_LOG2(4), .OUTPUT_QUEUE(KIND == FIFO_QUEUED)) dut (.*);
  end

  // port names
  function automatic string port_name(input int index);
    case (index)
      0: return KIND == HANDSHAKE ? "src_ready" : "wr_ready";
      1: return "wr_free";
      2: return KIND == HANDSHAKE ? "src_open" : "wr_open";
      3: return KIND == HANDSHAKE ? "dst_valid" : "rd_valid";
      4: return KIND == HANDSHAKE ? "dst_data" : "rd_data";
      5: return "rd_count";
      default: return KIND == HANDSHAKE ? "dst_open" : "rd_open";
    endcase
  endfunction

  function automatic string side_name(input bit write_side, input string what);
    if (KIND == HANDSHAKE) return {write_side ? "src_" : "dst_", what};
    return {write_side ? "wr_" : "rd_", what};
  endfunction

  // clocks
  longint wr_rise = -1, rd_rise = -1;
  int     write_rate = 70, read_rate = 70;
  bit     write_hold = 0, read_hold = 0;

  // writer: words are numbered from 1, and a word withdrawn before it was taken loses its number
  int next_number = 1, pushes = 0;
  bit pushed = 0;
  bit written [int];

  task automatic write_edge();
    write_hold = 0;
    pushed     = wr_valid && wr_ready;
    if (pushed) begin
      written[int'(wr_data)] = 1'b1;
      pushes++;
      next_number++;
    end
  endtask

  task automatic write_drive();
    if (write_hold) return;
    if (wr_valid && !pushed && $urandom_range(0, 1) == 0) next_number++;
    wr_valid = $urandom_range(1, 100) <= write_rate;
    wr_data  = next_number;
  endtask

  // reader scoreboard
  int last_read = 0, reads = 0;
  int timing_errors = 0, order_errors = 0, flow_errors = 0;

  task automatic read_edge();
    int number;
    read_hold = 0;
    if (!(rd_valid && rd_ready)) return;
    number = int'(rd_data);
    reads++;
    if (!written.exists(number)) begin
      order_errors++;
      if (order_errors <= SHOWN)
        $display("%s: word %0d read at %0d ps was never written (last read %0d, next to write %0d)",
                 tag, number, $time, last_read, next_number);
    end else if (number <= last_read) begin
      order_errors++;
      if (order_errors <= SHOWN)
        $display("%s: word %0d read at %0d ps after word %0d", tag, number, $time, last_read);
    end
    if (number > last_read) last_read = number;
  endtask

  task automatic read_drive();
    if (read_hold) return;
    rd_ready = $urandom_range(1, 100) <= read_rate;
  endtask

  // handshakes are sampled just before the rising edge, inputs change at the falling edge
  initial begin
    void'($urandom(SEED));
    #(WR_PHASE);
    forever begin
      #(WR_HALF);
      write_edge();
      wr_rise = $time;
      wr_clk  = 1'b1;
      #(WR_HALF);
      wr_clk = 1'b0;
      write_drive();
    end
  end

  initial begin
    #(RD_PHASE);
    forever begin
      #(RD_HALF);
      read_edge();
      rd_rise = $time;
      rd_clk  = 1'b1;
      #(RD_HALF);
      rd_clk = 1'b0;
      read_drive();
    end
  end

  // output timing
  longint wr_reset_at = 0, rd_reset_at = 0;
  int     changes [7], shown [7];
  int     timing_in_reset = 0;

  function automatic string reset_state();
    string state = "";
    if (!wr_rst_n) state = $sformatf("%s low for %0d ps", side_name(1, "rst_n"), $time - wr_reset_at);
    if (!rd_rst_n) state = {state, state == "" ? "" : ", ",
                            $sformatf("%s low for %0d ps", side_name(0, "rst_n"), $time - rd_reset_at)};
    return state == "" ? "both resets released" : state;
  endfunction

  // a side's own reset may clear it at any time, only the other side's reset is held to the edges
  task automatic output_changed(input int index);
    bit     write_side;
    longint rise;
    if ($time == 0) return;
    write_side = index < 3;
    rise       = write_side ? wr_rise : rd_rise;
    changes[index]++;
    if (write_side ? !wr_rst_n : !rd_rst_n) return;
    // a handshake's data is held in the source domain and matters only while dst_valid is high
    if (KIND == HANDSHAKE && index == 4 && !rd_valid) return;
    if ($time == rise) return;
    timing_errors++;
    if (write_side ? !rd_rst_n : !wr_rst_n) timing_in_reset++;
    shown[index]++;
    if (shown[index] <= SHOWN)
      $display("%s: %s changed at %0d ps, %0d ps after the last %s rising edge (%s)", tag, port_name(index),
               $time, $time - rise, side_name(write_side, "clk"), reset_state());
  endtask

  always @(wr_ready) output_changed(0);
  always @(wr_free)  output_changed(1);
  always @(wr_open)  output_changed(2);
  always @(rd_valid) output_changed(3);
  always @(rd_data)  output_changed(4);
  always @(rd_count) output_changed(5);
  always @(rd_open)  output_changed(6);

  // reset placement
  int take_resets = 0, push_resets = 0, resets = 0;

  task automatic set_reset(input bit write_side, input bit level);
    if (write_side) begin
      wr_rst_n = level;
      if (!level) wr_reset_at = $time;
    end else begin
      rd_rst_n = level;
      if (!level) rd_reset_at = $time;
    end
  endtask

  task automatic wait_odd(input longint delay);
    longint target = $time + delay;
    if (target % 2 == 0) target++;
    #(target - $time);
  endtask

  function automatic longint even_width();
    int pick = $urandom_range(1, 10);
    longint limit = pick <= 5 ? 2 * SLOW_PERIOD : pick <= 9 ? 10 * SLOW_PERIOD : 40 * SLOW_PERIOD;
    return 2 * longint'($urandom_range(1, int'(limit / 2)));
  endfunction

  // a take cycle has rd_valid and rd_ready high before the rising edge that takes the word, a
  // push cycle the same for wr_valid and wr_ready. the tb input is held up to that edge
  task automatic reset_in_cycle(input bit take, input bit write_side, output bit found);
    longint limit = $time + 400 * SLOW_PERIOD;
    longint next_rise;
    found = 0;
    while (!found && $time < limit) begin
      if (take) @(rd_clk);
      else      @(wr_clk);
      #2;
      found = take ? rd_valid && rd_ready : wr_valid && wr_ready;
    end
    if (!found) begin
      flow_errors++;
      if (flow_errors <= SHOWN)
        $display("%s: no %s cycle within %0d ps", tag, take ? "take" : "push", 400 * SLOW_PERIOD);
      return;
    end
    if (take) read_hold = 1;
    else      write_hold = 1;
    next_rise = take ? rd_rise + RD_PERIOD : wr_rise + WR_PERIOD;
    #(2 * longint'($urandom_range(0, int'((next_rise - $time - 2) / 2))) + 1);
    set_reset(write_side, 1'b0);
    if (take) take_resets++;
    else      push_resets++;
  endtask

  // words flow again: a word pushed after the release reaches the reader
  task automatic check_flow(input string after);
    int     mark  = next_number;
    longint start = $time;
    longint limit = $time + 400 * SLOW_PERIOD;
    while (last_read < mark && $time < limit) @(posedge rd_clk);
    if (last_read < mark) begin
      flow_errors++;
      if (flow_errors <= SHOWN)
        $display("%s: no word carried in %0d ps after %s (%s %0b, %s %0b)", tag, $time - start, after,
                 side_name(1, "open"), wr_open, side_name(0, "open"), rd_open);
    end
  endtask

  initial begin
    bit     found, write_side, first;
    int     mode;
    longint gap;

    failed = 0;
    done   = 0;

    // power-up release in either order
    first = bit'($urandom_range(0, 1));
    wait_odd(20000 + longint'($urandom_range(0, 20000)));
    set_reset(first, 1'b1);
    wait_odd(longint'($urandom_range(0, 20000)));
    set_reset(!first, 1'b1);
    check_flow("the power-up reset");

    // traffic without resets
    repeat (4) begin
      write_rate = $urandom_range(20, 100);
      read_rate  = $urandom_range(20, 100);
      #(100 * SLOW_PERIOD);
    end
    check_flow("traffic without resets");

    for (int episode = 0; episode < EPISODES; episode++) begin
      write_rate = $urandom_range(20, 100);
      read_rate  = $urandom_range(20, 100);
      mode       = $urandom_range(0, 3);
      write_side = bit'($urandom_range(0, 1));

      case (mode)
        0: begin
          wait_odd(longint'($urandom_range(0, int'(20 * SLOW_PERIOD))));
          set_reset(write_side, 1'b0);
        end
        1: reset_in_cycle(1, write_side, found);
        2: reset_in_cycle(0, write_side, found);
        default: begin
          wait_odd(longint'($urandom_range(0, int'(20 * SLOW_PERIOD))));
          set_reset(write_side, 1'b0);
          gap = 2 * longint'($urandom_range(0, int'(5 * SLOW_PERIOD)));
          #(gap);
          set_reset(!write_side, 1'b0);
          #(even_width());
          set_reset(bit'($urandom_range(0, 1)), 1'b1);
        end
      endcase
      if (!(wr_rst_n && rd_rst_n)) resets++;

      #(even_width());
      set_reset(0, 1'b1);
      set_reset(1, 1'b1);

      // one episode in four starts the next reset while the crossing may still be reopening
      if ($urandom_range(0, 3) != 0) check_flow($sformatf("reset %0d", episode + 1));
    end
    check_flow("the last reset");

    for (int index = 0; index < 7; index++) begin
      if (KIND == HANDSHAKE && (index == 1 || index == 5)) continue;
      if (changes[index] == 0) begin
        flow_errors++;
        $display("%s: %s never changed", tag, port_name(index));
      end
    end
    if (take_resets == 0 || push_resets == 0) begin
      flow_errors++;
      $display("%s: %0d resets in a take cycle and %0d in a push cycle", tag, take_resets, push_resets);
    end

    failed = timing_errors + order_errors + flow_errors != 0;
    $display("%s %s: %0d resets (%0d in a take cycle, %0d in a push cycle), %0d words written, %0d read",
             failed ? "FAIL" : "PASS", tag, resets, take_resets, push_resets, pushes, reads);
    $display("%s %s: %0d timing errors (%0d with the other side's reset asserted), %0d order errors, %0d flow errors",
             failed ? "FAIL" : "PASS", tag, timing_errors, timing_in_reset, order_errors, flow_errors);
    done = 1;
  end

endmodule

module lib_xing_reset_tb;

  localparam int RUNS = 6;

  bit [RUNS-1:0] failed, done;

  lib_xing_reset_harness #(.KIND(0), .WR_HALF(3750), .RD_HALF(5150), .SEED(3)) fifo_fast_write (
    .failed(failed[0]), .done(done[0]));
  lib_xing_reset_harness #(.KIND(0), .WR_HALF(5150), .RD_HALF(3750), .SEED(5)) fifo_fast_read (
    .failed(failed[1]), .done(done[1]));
  lib_xing_reset_harness #(.KIND(1), .WR_HALF(3750), .RD_HALF(5150), .SEED(7)) queued_fast_write (
    .failed(failed[2]), .done(done[2]));
  lib_xing_reset_harness #(.KIND(1), .WR_HALF(5150), .RD_HALF(3750), .SEED(11)) queued_fast_read (
    .failed(failed[3]), .done(done[3]));
  lib_xing_reset_harness #(.KIND(2), .WR_HALF(3750), .RD_HALF(5150), .SEED(13)) handshake_fast_source (
    .failed(failed[4]), .done(done[4]));
  lib_xing_reset_harness #(.KIND(2), .WR_HALF(5150), .RD_HALF(3750), .SEED(17)) handshake_fast_dest (
    .failed(failed[5]), .done(done[5]));

  initial begin
    fork
      wait (&done);
      #(64'd50_000_000_000);
    join_any
    if (!(&done)) begin
      $display("FAIL lib-xing-reset: time-out with %0d of %0d runs finished", $countones(done), RUNS);
      $fatal(1);
    end
    if (failed != 0) begin
      $display("FAIL lib-xing-reset: %0d of %0d runs failed", $countones(failed), RUNS);
      $fatal(1);
    end
    $display("PASS lib-xing-reset: %0d of %0d runs passed", RUNS, RUNS);
    $finish;
  end

endmodule
