`timescale 1ns/1ps

module lib_fifo_harness #(
  parameter int    DEPTH_LOG2 = 4,
  parameter real   WR_HALF    = 5.0,
  parameter real   RD_HALF    = 4.0,
  parameter int    SEED       = 1,
  parameter bit    QUEUE      = 1'b0
) (
  output int passed,
  output int failed,
  output bit done
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int HELD  = QUEUE ? 3 : 1;

  string tag = QUEUE ? $sformatf("fifo%0d queued", DEPTH_LOG2) : $sformatf("fifo%0d", DEPTH_LOG2);

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst_n = 0, rd_rst_n = 0;
  logic wr_valid = 0, wr_ready, wr_open, rd_valid, rd_ready = 0, rd_open;
  logic [31:0] wr_data = 0, rd_data;
  logic [DEPTH_LOG2:0] wr_free, rd_count;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_QUEUE(QUEUE)) dut (.*);

  // clocks with jitter, and a write clock that can be stopped
  bit  wr_clock_run = 1;
  int  jitter_ps    = 300;

  function automatic real wobble();
    int offset;
    offset = $urandom_range(0, jitter_ps);
    return real'(offset - jitter_ps / 2) / 1000.0;
  endfunction

  initial begin
    void'($urandom(SEED));
    forever begin
      #(WR_HALF + wobble());
      if (wr_clock_run) wr_clk = ~wr_clk;
    end
  end

  initial forever begin
    #(RD_HALF + wobble());
    rd_clk = ~rd_clk;
  end

  // stimulus: words carry an epoch and a sequence number
  int  wr_rate = 70, rd_rate = 70;
  bit  traffic = 0;
  int  wr_epoch = 0, wr_seq = 0, rd_epoch = 0, rd_seq = 0;
  int  barrier = 0;
  int  errors = 0, words_read = 0;
  bit  draining = 0;
  int  drain_cycles = 0;
  longint written_in_epoch = 0, read_in_epoch = 0;
  logic [31:0] fired_data;

  // inputs change and outputs are sampled at the falling edge, away from the active edge
  bit wr_fire = 0, rd_fire = 0;

  always @(negedge wr_clk) begin
    if (wr_fire) begin
      wr_seq++;
      written_in_epoch++;
    end
    // the output register, or the read register and the output queue, hold words beyond the store
    if (!reset_pending && wr_open && int'(wr_free) > DEPTH + HELD - int'(written_in_epoch - read_in_epoch) + int'(rd_fire)) begin
      errors++;
      $display("%s: wr_free %0d above true free space", tag, wr_free);
    end
    wr_valid = traffic && ($urandom_range(0, 99) < wr_rate);
    wr_data  = {wr_epoch[7:0], wr_seq[23:0]};
    wr_fire  = wr_valid && wr_ready;
  end

  always @(negedge rd_clk) begin
    if (rd_fire) begin
      words_read++;
      read_in_epoch++;
      if (int'(fired_data[31:24]) < barrier) begin
        errors++;
        $display("%s: stale word %08x read after a reset (barrier epoch %0d)", tag, fired_data, barrier);
      end else if (int'(fired_data[31:24]) != rd_epoch) begin
        if (fired_data[23:0] != 0) begin
          errors++;
          $display("%s: new epoch starts at %08x", tag, fired_data);
        end
        rd_epoch = int'(fired_data[31:24]);
        rd_seq   = 1;
      end else if (int'(fired_data[23:0]) != rd_seq) begin
        errors++;
        $display("%s: read %08x, expected sequence %0d", tag, fired_data, rd_seq);
        rd_seq = int'(fired_data[23:0]) + 1;
      end else begin
        rd_seq++;
      end
    end
    // a word pushed just before the write clock stopped is counted at its next falling edge
    if (!reset_pending && rd_open && int'(rd_count) > int'(written_in_epoch - read_in_epoch) + int'(wr_fire)) begin
      errors++;
      $display("%s: rd_count %0d above true fill", tag, rd_count);
    end
    // a reader that takes every cycle must get a word in every cycle while words are held, once the
    // last written word has passed the pointer synchronizer
    if (draining) begin
      drain_cycles++;
      if (drain_cycles > 8 && rd_open && rd_count != 0 && !rd_valid) begin
        errors++;
        $display("%s: no word offered with %0d held in a full-rate drain", tag, rd_count);
      end
    end
    rd_ready   = $urandom_range(0, 99) < rd_rate;
    rd_fire    = rd_valid && rd_ready;
    fired_data = rd_data;
  end

  // a reset of either side starts a new epoch. each side takes the reset at an edge of its own
  // clock, so words pushed before the write side's reset acts belong to the old epoch and may be
  // lost, and no older word may be read after the read side's reset has acted
  bit reset_pending = 0;
  int next_epoch = 0;

  task automatic side_reset(input bit write_side, input int hold_ns);
    next_epoch    = wr_epoch + 1;
    reset_pending = 1;
    if (write_side) wr_rst_n = 0;
    else            rd_rst_n = 0;
    fork
      begin
        // a word taken at the edge at which the side's reset acts is still the old epoch's
        wait (!dut.rd_side_rst_n);
        @(posedge rd_clk);
        @(negedge rd_clk);
        #0.1;
        barrier       = next_epoch;
        read_in_epoch = 0;
      end
      begin
        wait (!dut.wr_side_rst_n);
        @(posedge wr_clk);
        @(negedge wr_clk);
        #0.1;
        wr_epoch         = next_epoch;
        wr_seq           = 0;
        written_in_epoch = 0;
      end
    join_none
    #(hold_ns);
    if (write_side) wr_rst_n = 1;
    else            rd_rst_n = 1;
    fork
      begin
        wait (barrier == next_epoch && wr_epoch == next_epoch);
        reset_pending = 0;
      end
    join_none
  endtask

  task automatic check(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s %s", tag, name);
    end else begin
      failed++;
      $display("FAIL %s %s (%0d errors)", tag, name, errors);
    end
    errors = 0;
  endtask

  task automatic drain(input int limit_ns);
    traffic = 0;
    rd_rate = 100;
    drain_cycles = 0;
    draining = 1;
    for (int t = 0; t < limit_ns && (rd_valid || rd_count != 0 || written_in_epoch != read_in_epoch); t += 10) #10;
    draining = 0;
    if (written_in_epoch != read_in_epoch) begin
      errors++;
      $display("%s: %0d words written, %0d read in the last epoch", tag, written_in_epoch, read_in_epoch);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    done   = 0;
    #37 wr_rst_n = 1;
    #13 rd_rst_n = 1;
    wait (wr_open && rd_open);

    // plain traffic, both directions of backpressure
    traffic = 1; wr_rate = 90; rd_rate = 40;
    #4000;
    wr_rate = 30; rd_rate = 95;
    #4000;
    drain(20000);
    // the gray check in the fifo has compared both pointers across edges
    if (!(dut.wr_gray_known && dut.rd_gray_known)) begin
      errors++;
      $display("%s: gray pointer check not armed", tag);
    end
    check("traffic with backpressure");

    // write side reset in mid traffic
    traffic = 1; wr_rate = 80; rd_rate = 30;
    for (int i = 0; i < 8; i++) begin
      #($urandom_range(300, 1500));
      side_reset(1, $urandom_range(3, 60));
    end
    #3000;
    drain(20000);
    check("write side reset in mid traffic");

    // read side reset in mid traffic
    traffic = 1; wr_rate = 80; rd_rate = 30;
    for (int i = 0; i < 8; i++) begin
      #($urandom_range(300, 1500));
      side_reset(0, $urandom_range(3, 60));
    end
    #3000;
    drain(20000);
    check("read side reset in mid traffic");

    // first cycle after reopen: the writer is already offering a word when the crossing opens
    traffic = 1; wr_rate = 100; rd_rate = 100;
    #1000;
    side_reset(1, 20);
    wait (wr_open);
    #2000;
    side_reset(0, 20);
    wait (rd_open);
    #2000;
    drain(20000);
    check("access in the first cycle after reopen");

    // read side reset while the write clock is stopped, then the clock comes back
    traffic = 1; wr_rate = 80; rd_rate = 20;
    #2000;
    wr_clock_run = 0;
    #500;
    side_reset(0, 40);
    #2000;
    if (rd_open) begin
      errors++;
      $display("%s: read side open while the write side has no clock", tag);
    end
    if (rd_valid) begin
      errors++;
      $display("%s: read side offers data while the write side has no clock", tag);
    end
    wr_clock_run = 1;
    #3000;
    drain(20000);
    check("reset while the other clock is stopped");

    done = 1;
  end

endmodule

module lib_async_fifo_tb;

  int passed_lut, failed_lut, passed_ebr, failed_ebr, passed_queued, failed_queued;
  bit done_lut, done_ebr, done_queued;

  lib_fifo_harness #(.DEPTH_LOG2(4), .WR_HALF(5.0),  .RD_HALF(3.9), .SEED(11)) lut_fifo (
    .passed(passed_lut), .failed(failed_lut), .done(done_lut));
  lib_fifo_harness #(.DEPTH_LOG2(9), .WR_HALF(4.0),  .RD_HALF(10.1), .SEED(23)) ebr_fifo (
    .passed(passed_ebr), .failed(failed_ebr), .done(done_ebr));
  lib_fifo_harness #(.DEPTH_LOG2(9), .WR_HALF(4.0),  .RD_HALF(5.1), .SEED(37), .QUEUE(1'b1)) queued_fifo (
    .passed(passed_queued), .failed(failed_queued), .done(done_queued));

  initial begin
    fork
      wait (done_lut && done_ebr && done_queued);
      #5ms;
    join_any
    if (!(done_lut && done_ebr && done_queued)) begin
      $display("time-out");
      $display("%0d passed, %0d failed", passed_lut + passed_ebr + passed_queued, failed_lut + failed_ebr + failed_queued + 1);
      $fatal(1);
    end
    $display("%0d passed, %0d failed", passed_lut + passed_ebr + passed_queued,
             failed_lut + failed_ebr + failed_queued);
    if (failed_lut + failed_ebr + failed_queued != 0) $fatal(1);
    $finish;
  end

endmodule
