`timescale 1ns/1ps

module lib_handshake_tb;

  logic src_clk = 0, dst_clk = 0, src_rst_n = 0, dst_rst_n = 0;

  always #3.7 src_clk = ~src_clk;
  always #10.3 dst_clk = ~dst_clk;

  // handshake crossing: words carry an epoch and a sequence number
  logic        src_valid = 0, src_ready, src_open, dst_valid, dst_ready = 0, dst_open;
  logic [31:0] src_data = 0, dst_data;

  handshake_xing #(.WIDTH(32)) dut (.*);

  // snapshot crossing of a free-running counter in the source domain
  logic [31:0] counter = 0, snap_value;
  logic        snap_valid, snap_src_open;

  always @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) counter <= 0;
    else            counter <= counter + 1;
  end

  snapshot_xing #(.WIDTH(32)) snap (
    .src_clk, .src_rst_n, .src_value(counter), .src_open(snap_src_open),
    .dst_clk, .dst_rst_n, .dst_value(snap_value), .dst_valid(snap_valid));

  int passed = 0, failed = 0, errors = 0;
  int epoch = 0, sequence_number = 0, barrier = 0, seen_epoch = 0, seen_sequence = 0, received = 0;
  bit traffic = 0, src_fire = 0, dst_fire = 0;
  int next_epoch = 0;
  bit snapshot_reset = 0;
  logic [31:0] fired;
  logic [31:0] last_snapshot = 0;

  always @(negedge src_clk) begin
    if (src_fire) sequence_number++;
    src_valid = traffic && ($urandom_range(0, 99) < 60);
    src_data  = {epoch[7:0], sequence_number[23:0]};
    src_fire  = src_valid && src_ready;
  end

  always @(negedge dst_clk) begin
    if (dst_fire) begin
      received++;
      if (int'(fired[31:24]) < barrier) begin
        errors++;
        $display("handshake: stale word %08x after a reset", fired);
      end else if (int'(fired[31:24]) != seen_epoch) begin
        seen_epoch    = int'(fired[31:24]);
        seen_sequence = int'(fired[23:0]) + 1;
        if (fired[23:0] != 0) begin
          errors++;
          $display("handshake: epoch starts at %08x", fired);
        end
      end else if (int'(fired[23:0]) != seen_sequence) begin
        errors++;
        $display("handshake: %08x, expected sequence %0d", fired, seen_sequence);
        seen_sequence = int'(fired[23:0]) + 1;
      end else begin
        seen_sequence++;
      end
    end

    // a snapshot never goes backwards between resets
    if (!snap_valid || snapshot_reset) begin
      last_snapshot = 0;
    end else begin
      if (snap_value < last_snapshot) begin
        errors++;
        $display("snapshot: %0d after %0d", snap_value, last_snapshot);
      end
      last_snapshot = snap_value;
    end

    dst_ready = $urandom_range(0, 99) < 70;
    dst_fire  = dst_valid && dst_ready;
    fired     = dst_data;
  end

  // each side takes a reset at an edge of its own clock. a word offered before the source side's
  // reset acts belongs to the old epoch and may be lost, and no older word may arrive after the
  // destination side's reset has acted. a snapshot may restart its count before it goes invalid

  task automatic side_reset(input bit source, input int hold_ns);
    next_epoch = epoch + 1;
    if (source) src_rst_n = 0;
    else        dst_rst_n = 0;
    snapshot_reset = 1;
    fork
      begin
        wait (!dut.dst_side_rst_n);
        @(posedge dst_clk);
        @(negedge dst_clk);
        #0.1;
        barrier        = next_epoch;
        snapshot_reset = 0;
        last_snapshot  = 0;
      end
      begin
        wait (!dut.src_side_rst_n);
        @(posedge src_clk);
        @(negedge src_clk);
        #0.1;
        epoch           = next_epoch;
        sequence_number = 0;
      end
    join_none
    #(hold_ns);
    if (source) src_rst_n = 1;
    else        dst_rst_n = 1;
  endtask

  task automatic check(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  initial begin
    #50 src_rst_n = 1;
    #20 dst_rst_n = 1;
    wait (src_open && dst_open);
    traffic = 1;
    #20000;
    if (received < 100) begin
      errors++;
      $display("handshake: only %0d words crossed", received);
    end
    if (!snap_valid || snap_value == 0) begin
      errors++;
      $display("snapshot: no value crossed");
    end
    check("handshake and snapshot traffic");

    for (int i = 0; i < 6; i++) begin
      #($urandom_range(500, 3000));
      side_reset(1, $urandom_range(5, 80));
    end
    #5000;
    check("source side reset in mid traffic");

    for (int i = 0; i < 6; i++) begin
      #($urandom_range(500, 3000));
      side_reset(0, $urandom_range(5, 80));
    end
    #5000;
    if (!snap_valid) begin
      errors++;
      $display("snapshot: no value after the resets");
    end
    check("destination side reset in mid traffic");

    traffic = 0;
    #2000;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
