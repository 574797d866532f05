`timescale 1ns/1ps

module dma_write_fault_tb;

  logic clk = 0, rst_n = 0;
  always #4 clk = ~clk;

  logic        start = 0, busy;
  logic [24:0] start_addr = '0;
  logic [16:0] start_len = '0;
  logic        wdata_valid = 0, wdata_ready;
  logic [31:0] wdata = '0;
  logic        fault = 0;
  logic        done_valid;
  logic [1:0]  done_status;
  logic [16:0] done_count;
  logic        req_valid, req_grant = 0;
  logic [21:0] req_burst;
  logic [7:0]  req_mask;
  logic [2:0]  wd_index = '0;
  logic [31:0] wd_data;
  logic        wd_done = 0;

  sdram_dma_write dut (
    .clk, .rst_n, .start, .start_addr, .start_len, .busy,
    .dma_wdata_valid(wdata_valid), .dma_wdata_ready(wdata_ready), .dma_wdata(wdata), .link_lost(1'b0),
    .fault, .done_valid, .done_status, .done_count,
    .req_valid, .req_grant, .req_burst, .req_mask, .wd_index, .wd_data, .wd_done);

  // controller stand-in: grants in order, then writes each burst with its mask
  logic [31:0] memory [logic [24:0]];
  logic [21:0] granted_burst [$];
  logic [7:0]  granted_mask [$];

  always @(posedge clk) begin
    req_grant <= req_valid && !req_grant && ($urandom_range(0, 99) < 60);
    if (req_grant) begin
      granted_burst.push_back(req_burst);
      granted_mask.push_back(req_mask);
    end
  end

  logic [21:0] burst;
  logic [7:0]  mask;

  initial forever begin
    @(negedge clk);
    if (granted_burst.size() != 0 && $urandom_range(0, 99) < 30) begin
      burst = granted_burst.pop_front();
      mask  = granted_mask.pop_front();
      for (int i = 0; i < 8; i++) begin
        wd_index = 3'(i);
        #1;
        if (!mask[i]) memory[{burst, 3'(i)}] = wd_data;
        @(negedge clk);
      end
      wd_done = 1;
      @(negedge clk);
      wd_done = 0;
    end
  end

  int completions = 0, taken = 0;
  logic [1:0]  last_status;
  logic [16:0] last_count;
  int          taken_at_completion;

  always @(posedge clk) begin
    if (wdata_valid && wdata_ready) taken++;
    if (done_valid) begin
      completions++;
      last_status = done_status;
      last_count  = done_count;
      taken_at_completion = taken;
    end
  end

  int errors = 0, passed = 0, failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok && errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
    errors = 0;
  endtask

  // one transfer, with a one-cycle fault once fault_after words have been taken
  task automatic transfer(input logic [24:0] address, input logic [31:0] words [$], input int fault_after,
                          input int gap_percent, output bit finished);
    int sent = 0, earlier = completions, waited = 0;
    @(negedge clk);
    start = 1;
    start_addr = address;
    start_len = 17'(words.size());
    @(negedge clk);
    start = 0;
    while (sent < words.size() && waited < 20000) begin
      wdata_valid = $urandom_range(0, 99) >= gap_percent;
      wdata = words[sent];
      fault = (sent == fault_after);
      #1;
      if (wdata_valid && wdata_ready) sent++;
      @(negedge clk);
      waited++;
    end
    wdata_valid = 0;
    fault = 0;
    while (completions == earlier && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    finished = completions == earlier + 1;
  endtask

  initial begin
    logic [31:0] first [$], second [$], old [$];
    bit finished;

    void'($urandom(11));
    repeat (4) @(negedge clk);
    rst_n = 1;

    // memory holds a known pattern before the failing write
    for (int i = 0; i < 300; i++) memory[25'h100 + 25'(i)] = 32'hA000_0000 + 32'(i);
    for (int i = 0; i < 300; i++) old.push_back(32'hA000_0000 + 32'(i));

    // a fault part way through: every word taken, one completion after the last, status 2
    for (int i = 0; i < 200; i++) first.push_back(32'h1000_0000 + 32'(i));
    transfer(25'h103, first, 61, 20, finished);
    repeat (200) @(negedge clk);
    if (!finished) errors++;
    check("write with a fault takes its whole payload", finished && taken == 200 && completions == 1,
          $sformatf("%0d words taken, %0d completions", taken, completions));
    check("completion after the last word, status 2 and the count written",
          last_status == 2'd2 && taken_at_completion == 200 && int'(last_count) >= 61 && int'(last_count) <= 62,
          $sformatf("status %0d, count %0d, %0d words taken at the completion", last_status, last_count,
                    taken_at_completion));
    for (int i = 0; i < 200; i++) begin
      logic [31:0] expected;
      expected = (i < int'(last_count)) ? first[i] : old[i + 3];
      if (memory[25'h103 + 25'(i)] !== expected) begin
        errors++;
        $display("  word %0d is %08x, expected %08x", i, memory[25'h103 + 25'(i)], expected);
        break;
      end
    end
    check("words up to the count written, none after", 1, "");

    // the next write receives none of the dropped words
    for (int i = 0; i < 100; i++) second.push_back(32'h2000_0000 + 32'(i));
    taken = 0;
    transfer(25'h400, second, -1, 20, finished);
    repeat (200) @(negedge clk);
    for (int i = 0; i < 100; i++) if (memory[25'h400 + 25'(i)] !== second[i]) begin
      errors++;
      $display("  next write word %0d is %08x", i, memory[25'h400 + 25'(i)]);
      break;
    end
    check("next write whole and clean", finished && last_status == 2'd0 && last_count == 17'd100 && completions == 2,
          $sformatf("status %0d, count %0d, %0d completions", last_status, last_count, completions));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
