module dma_crossing_tb;

  import sdram_tb_pkg::*;

  localparam int INIT_WAIT_CYCLES = 250;

  // clocks of the card, the bridge clock unrelated to the others
  logic clk_core = 1'b0, clk_sdram = 1'b0, clk_ctrl = 1'b0, clk_bridge = 1'b0;
  always #5 clk_core = !clk_core;
  always #4 clk_sdram = !clk_sdram;
  always #10 clk_ctrl = !clk_ctrl;
  initial begin
    #3.3;
    forever #5.05 clk_bridge = !clk_bridge;
  end

  logic rst_core_n = 1'b0, rst_sdram_n = 1'b0, rst_ctrl_n = 1'b0, rst_bridge_n = 1'b0;

  // engine side
  logic        core_wreq_valid = 1'b0, core_wreq_ready;
  logic [24:0] core_wreq_addr = '0;
  logic [15:0] core_wreq_tag = '0;
  logic        core_wrsp_valid, core_wrsp_err;
  logic [31:0] core_wrsp_data;
  logic [15:0] core_wrsp_tag;
  logic        core_wb_valid = 1'b0, core_wb_ready;
  logic [32:0] core_wb_word = '0;
  logic        core_wb_ack_valid, core_wb_ack_err;
  logic        core_run_start = 1'b0;

  // link side
  logic        link_cmd_valid = 1'b0, link_cmd_ready, link_cmd_write = 1'b0;
  logic [24:0] link_cmd_addr = '0;
  logic [16:0] link_cmd_len = '0;
  logic [3:0]  link_cmd_number = '0;
  logic        link_wdata_valid = 1'b0, link_wdata_ready;
  logic [31:0] link_wdata = '0;
  logic        link_rdata_valid, link_rdata_ready = 1'b1;
  logic [31:0] link_rdata;
  logic        link_done_valid;
  logic [1:0]  link_done_status;
  logic [16:0] link_done_count;
  logic [3:0]  link_done_number;
  logic        link_dma_open, link_abort = 1'b0, link_flush = 1'b0;

  // sdram side
  logic        mem_wreq_valid, mem_wreq_ready;
  logic [24:0] mem_wreq_addr;
  logic [15:0] mem_wreq_tag;
  logic        mem_wrsp_valid, mem_wrsp_err;
  logic [31:0] mem_wrsp_data;
  logic [15:0] mem_wrsp_tag;
  logic [8:0]  mem_wrsp_free;
  logic        mem_wb_open, mem_wb_valid, mem_wb_ready, mem_run_start;
  logic [32:0] mem_wb_word;
  logic        mem_wb_ack_valid, mem_wb_ack_err;
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write, mem_abort;
  logic [24:0] mem_cmd_addr;
  logic [16:0] mem_cmd_len;
  logic [3:0]  mem_cmd_number, mem_done_number;
  logic        mem_wdata_valid, mem_wdata_ready;
  logic [31:0] mem_wdata;
  logic        mem_rdata_valid, mem_rdata_space;
  logic [31:0] mem_rdata;
  logic        mem_done_valid;
  logic [1:0]  mem_done_status;
  logic [16:0] mem_done_count;
  logic        mem_link_lost, mem_power_rst_n, mem_window_idle, mem_init_done, mem_error;
  logic [31:0] mem_busy_cycles, mem_total_cycles;

  logic [12:0] sd_addr;
  logic [1:0]  sd_ba;
  logic        sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [3:0]  sd_dqm;
  logic [31:0] sd_dq_o, sd_dq_i;
  logic        sd_dq_oe;

  memory_crossings crossings (
    .clk_core, .clk_sdram, .clk_ctrl, .clk_bridge, .rst_core_n, .rst_sdram_n, .rst_ctrl_n, .rst_bridge_n,
    .core_wreq_valid, .core_wreq_ready, .core_wreq_addr, .core_wreq_tag,
    .core_wrsp_valid, .core_wrsp_data, .core_wrsp_tag, .core_wrsp_err,
    .core_wb_valid, .core_wb_ready, .core_wb_word, .core_wb_ack_valid, .core_wb_ack_err, .core_run_start,
    .link_cmd_valid, .link_cmd_ready, .link_cmd_write, .link_cmd_addr, .link_cmd_len, .link_cmd_number,
    .link_wdata_valid, .link_wdata_ready, .link_wdata,
    .link_rdata_valid, .link_rdata_ready, .link_rdata,
    .link_done_valid, .link_done_ready(1'b1), .link_done_status, .link_done_count, .link_done_number,
    .link_dma_open, .link_abort, .link_flush, .link_lost(1'b0),
    .mem_wreq_valid, .mem_wreq_ready, .mem_wreq_addr, .mem_wreq_tag,
    .mem_wrsp_valid, .mem_wrsp_data, .mem_wrsp_tag, .mem_wrsp_err, .mem_wrsp_free,
    .mem_wb_open, .mem_wb_valid, .mem_wb_ready, .mem_wb_word, .mem_wb_ack_valid, .mem_wb_ack_err,
    .mem_run_start,
    .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_len, .mem_cmd_number,
    .mem_abort,
    .mem_wdata_valid, .mem_wdata_ready, .mem_wdata,
    .mem_rdata_valid, .mem_rdata_space, .mem_rdata,
    .mem_done_valid, .mem_done_status, .mem_done_count, .mem_done_number,
    .mem_link_lost, .mem_power_rst_n, .mem_window_idle);

  sdram_subsystem #(.INIT_WAIT_PS(INIT_WAIT_CYCLES * 8000)) memory (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .power_rst_n(mem_power_rst_n),
    .sd_addr, .sd_ba, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_dqm, .sd_dq_o, .sd_dq_oe,
    .sd_dq_i,
    .wreq_valid(mem_wreq_valid), .wreq_ready(mem_wreq_ready), .wreq_addr(mem_wreq_addr),
    .wreq_tag(mem_wreq_tag), .wrsp_valid(mem_wrsp_valid), .wrsp_data(mem_wrsp_data),
    .wrsp_tag(mem_wrsp_tag), .wrsp_err(mem_wrsp_err), .wrsp_free(mem_wrsp_free),
    .wb_open(mem_wb_open), .run_start(mem_run_start),
    .wb_valid(mem_wb_valid), .wb_ready(mem_wb_ready), .wb_word(mem_wb_word),
    .wb_ack_valid(mem_wb_ack_valid), .wb_ack_err(mem_wb_ack_err),
    .dma_cmd_valid(mem_cmd_valid), .dma_cmd_ready(mem_cmd_ready), .dma_cmd_write(mem_cmd_write),
    .dma_cmd_addr(mem_cmd_addr), .dma_cmd_len(mem_cmd_len), .dma_cmd_number(mem_cmd_number),
    .dma_abort(mem_abort),
    .dma_wdata_valid(mem_wdata_valid), .dma_wdata_ready(mem_wdata_ready), .dma_wdata(mem_wdata),
    .dma_rdata_valid(mem_rdata_valid), .dma_rdata_ready_space(mem_rdata_space), .dma_rdata(mem_rdata),
    .dma_done_valid(mem_done_valid), .dma_done_status(mem_done_status), .dma_done_count(mem_done_count),
    .dma_done_number(mem_done_number),
    .link_lost(mem_link_lost),
    .init_done(mem_init_done), .error_sticky(mem_error),
    .cnt_busy_cycles(mem_busy_cycles), .cnt_total_cycles(mem_total_cycles));

  // i/o cell registers of the top level and the part
  logic [12:0] pin_addr = '0;
  logic [1:0]  pin_ba = '0;
  logic        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1, pin_we_n = 1'b1;
  logic        pin_dq_oe = 1'b0;
  logic [3:0]  pin_dqm = '1;
  logic [31:0] pin_dq_o, pin_dq_from_part;
  logic        pin_part_drives;

  always_ff @(posedge clk_sdram) begin
    {pin_addr, pin_ba, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <=
      {sd_addr, sd_ba, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
    {pin_dqm, pin_dq_o, pin_dq_oe} <= {sd_dqm, sd_dq_o, sd_dq_oe};
    sd_dq_i <= pin_part_drives ? pin_dq_from_part : (pin_dq_oe ? pin_dq_o : 32'h0);
  end

  sdram_part #(.INIT_WAIT_CYCLES(INIT_WAIT_CYCLES)) part (
    .clk(clk_sdram), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
    .ba(pin_ba), .addr(pin_addr), .dqm(pin_dqm), .dq_in(pin_dq_o), .dq_in_oe(pin_dq_oe),
    .dq_out(pin_dq_from_part), .dq_out_drive(pin_part_drives));

  // completions, read words, write-back acks and window responses as the link and engine see them
  typedef struct { logic [3:0] number; logic [1:0] status; int count; } done_t;
  done_t dones[$];
  logic [31:0] read_words[$];
  int acks = 0, ack_errors = 0, responses = 0, format_errors = 0;

  always @(negedge clk_bridge) begin
    if (link_done_valid) dones.push_back('{link_done_number, link_done_status, int'(link_done_count)});
    if (link_rdata_valid && link_rdata_ready) read_words.push_back(link_rdata);
  end

  always @(negedge clk_core) begin
    if (core_wb_ack_valid) begin
      acks++;
      if (core_wb_ack_err) ack_errors++;
    end
    if (core_wrsp_valid) responses++;
  end

  always @(negedge clk_sdram) if (memory.writeback_error) format_errors++;

  // bookkeeping
  int passed = 0, failed = 0;
  logic [31:0] shadow [int unsigned];

  task automatic check(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("pass  %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s %s", name, detail);
    end
  endtask

  function automatic logic [31:0] expected(logic [24:0] word);
    return shadow.exists(int'(word)) ? shadow[int'(word)] : fill_word(word);
  endfunction

  task automatic bridge_cycles(int n);
    repeat (n) @(negedge clk_bridge);
  endtask

  task automatic sdram_cycles(int n);
    repeat (n) @(negedge clk_sdram);
  endtask

  // link side
  int next_number = 1;

  task automatic command(logic write, logic [24:0] addr, int len, output logic [3:0] number);
    number = 4'(next_number);
    next_number++;
    link_cmd_valid = 1'b1;
    link_cmd_write = write;
    link_cmd_addr = addr;
    link_cmd_len = 17'(len);
    link_cmd_number = number;
    #1;
    while (!link_cmd_ready) begin
      @(negedge clk_bridge);
      #1;
    end
    @(negedge clk_bridge);
    link_cmd_valid = 1'b0;
  endtask

  task automatic push_words(logic [31:0] data[$]);
    int sent = 0;
    while (sent < data.size()) begin
      logic taken;
      link_wdata_valid = 1'b1;
      link_wdata = data[sent];
      #1;
      taken = link_wdata_ready;
      @(negedge clk_bridge);
      if (taken) sent++;
    end
    link_wdata_valid = 1'b0;
  endtask

  task automatic wait_done(int limit, output logic seen);
    int waited = 0;
    while (dones.size() == 0 && waited < limit) begin
      @(negedge clk_bridge);
      waited++;
    end
    seen = dones.size() != 0;
  endtask

  task automatic write(logic [24:0] addr, int len, output done_t done);
    logic [31:0] data[$];
    logic [3:0] number;
    logic seen;
    for (int i = 0; i < len; i++) data.push_back($urandom);
    command(1'b1, addr, len, number);
    push_words(data);
    wait_done(20_000, seen);
    done = seen ? dones.pop_front() : '{4'hf, 2'd3, -1};
    if (seen && done.number == number) for (int i = 0; i < done.count; i++) shadow[int'(addr) + i] = data[i];
    else done.status = 2'd3;
  endtask

  task automatic read(logic [24:0] addr, int len, output int mismatches, output done_t done);
    logic [3:0] number;
    logic seen;
    mismatches = read_words.size();
    read_words.delete();
    command(1'b0, addr, len, number);
    wait_done(20_000, seen);
    for (int i = 0; i < 2000 && read_words.size() < len; i++) @(negedge clk_bridge);
    bridge_cycles(20);
    done = seen ? dones.pop_front() : '{4'hf, 2'd3, -1};
    if (done.number != number) mismatches++;
    if (read_words.size() != len) begin
      mismatches++;
      $display("  read %h: %0d words of %0d", addr, read_words.size(), len);
    end
    for (int i = 0; i < read_words.size(); i++)
      if (read_words[i] !== expected(addr + 25'(i))) begin
        if (mismatches < 3) $display("  read %h: got %h expected %h", addr + 25'(i), read_words[i], expected(addr + 25'(i)));
        mismatches++;
      end
    read_words.delete();
  endtask

  // flush as the link gives it: the abort falls first, then one cycle of flush, then the
  // crossings close and reopen
  task automatic flush(output logic closed, output logic reopened);
    int waited = 0;
    link_abort = 1'b0;
    @(negedge clk_bridge);
    link_flush = 1'b1;
    @(negedge clk_bridge);
    link_flush = 1'b0;
    closed = 1'b0;
    while (!closed && waited < 100) begin
      closed = !link_dma_open;
      @(negedge clk_bridge);
      waited++;
    end
    while (!link_dma_open && waited < 200) begin
      @(negedge clk_bridge);
      waited++;
    end
    reopened = link_dma_open;
  endtask

  // engine side: whole bursts into the write-back crossing. after an error ack the burst being
  // sent is finished and no further one is begun, as the engine's halt does
  logic engine_halt = 1'b0;
  int engine_bursts_begun = 0;

  task automatic engine_writeback(logic [24:0] base, int bursts, output int longest_stall);
    int stall = 0;
    longest_stall = 0;
    @(negedge clk_core);
    for (int b = 0; b < bursts && !engine_halt; b++) begin
      engine_bursts_begun++;
      for (int w = -1; w < 8; w++) begin
        logic taken;
        core_wb_valid = 1'b1;
        core_wb_word = w < 0 ? {1'b1, 7'b0, base + 25'(8 * b)} : {1'b0, 32'hbb000000 | 32'(8 * b + w)};
        #1;
        taken = core_wb_ready;
        @(negedge clk_core);
        while (!taken) begin
          stall++;
          if (stall > longest_stall) longest_stall = stall;
          #1;
          taken = core_wb_ready;
          @(negedge clk_core);
        end
        stall = 0;
      end
    end
    core_wb_valid = 1'b0;
  endtask

  always @(negedge clk_core) if (core_wb_ack_valid && core_wb_ack_err) engine_halt <= 1'b1;

  task automatic run_start();
    @(negedge clk_core);
    core_run_start = 1'b1;
    @(negedge clk_core);
    core_run_start = 1'b0;
    engine_halt = 1'b0;
  endtask

  initial begin
    done_t done;
    int mismatches;
    logic closed, reopened, seen, abort_seen;
    logic [3:0] abort_number;

    // power-up
    #100;
    rst_ctrl_n = 1'b1;
    rst_bridge_n = 1'b1;
    rst_core_n = 1'b1;
    #100;
    rst_sdram_n = 1'b1;
    while (!mem_init_done) @(negedge clk_sdram);
    while (!link_dma_open) @(negedge clk_bridge);
    bridge_cycles(20);
    check("init notice dropped", dones.size() == 0, $sformatf("%0d completions", dones.size()));

    // command numbers through the crossings
    begin
      automatic int errors = 0;
      for (int i = 0; i < 20; i++) begin
        automatic logic [24:0] addr = 25'h0100000 + 25'($urandom_range(2000));
        automatic int len = $urandom_range(1, 200);
        write(addr, len, done);
        if (done.status != 2'd0 || done.count != len) begin
          errors++;
          if (errors < 4) $display("  write %h %0d: number %0d status %0d count %0d", addr, len, done.number,
                                   done.status, done.count);
        end
        read(addr, len, mismatches, done);
        if (mismatches != 0 && errors < 4) $display("  read %h %0d: %0d mismatches, number %0d status %0d count %0d",
                                                    addr, len, mismatches, done.number, done.status, done.count);
        errors += mismatches + int'(done.status != 2'd0);
      end
      check("numbered writes and reads", errors == 0 && next_number > 17, $sformatf("%0d errors", errors));
    end

    // aborted write with payload words left in the write crossing, then a flush: the next write
    // takes none of them
    begin
      logic [31:0] data[$];
      logic [3:0] number;
      done_t next_done;
      int left, next_mismatches;
      for (int i = 0; i < 400; i++) data.push_back($urandom);
      command(1'b1, 25'h0200003, 400, number);
      push_words(data[0:149]);
      link_abort = 1'b1;
      push_words(data[150:399]);
      wait_done(5000, seen);
      done = seen ? dones.pop_front() : '{4'hf, 2'd3, -1};
      abort_number = done.number;
      left = 400 - done.count;
      for (int i = 0; i < done.count; i++) shadow[32'h0200003 + i] = data[i];
      bridge_cycles(30);
      flush(closed, reopened);
      bridge_cycles(10);
      write(25'h0210000, 16, next_done);
      read(25'h0210000, 16, next_mismatches, done);
      read(25'h0200000, 420, mismatches, done);
      mismatches += next_mismatches;
      $display("  write abort: %0d words taken, %0d left in the crossing at the flush", 400 - left, left);
      check("aborted write and flush", seen && abort_number == number && done.status == 2'd0 && closed && reopened && left > 0
            && next_done.status == 2'd0 && next_done.count == 16 && mismatches == 0 && dones.size() == 0,
            $sformatf("%0d mismatches", mismatches));
    end

    // aborted read with words left in the read crossing, then a flush: the next read gets its own
    // words only
    begin
      logic [3:0] number;
      done_t abort_done;
      int queued;
      link_rdata_ready = 1'b0;
      read_words.delete();
      command(1'b0, 25'h0200000, 1500, number);
      bridge_cycles(1000);
      queued = int'(crossings.dma_read_fifo.rd_count);
      link_abort = 1'b1;
      wait_done(5000, seen);
      abort_done = seen ? dones.pop_front() : '{4'hf, 2'd3, -1};
      bridge_cycles(30);
      flush(closed, reopened);
      link_rdata_ready = 1'b1;
      bridge_cycles(10);
      $display("  read abort: status %0d, count %0d, %0d words in the crossing at the abort, %0d after the flush",
               abort_done.status, abort_done.count, queued, read_words.size());
      read(25'h0210000, 16, mismatches, done);
      check("aborted read and flush", seen && abort_done.number == number && abort_done.status == 2'd1
            && abort_done.count < 1500 && queued > 400 && closed && reopened && mismatches == 0
            && done.status == 2'd0 && dones.size() == 0, $sformatf("%0d mismatches", mismatches));
    end

    // forced: one payload word lost between the crossing and the write channel. the channel waits
    // for it until the abort, and the next write is whole
    begin
      logic [31:0] data[$];
      logic [3:0] number;
      done_t next_done;
      int taken_before;
      for (int i = 0; i < 64; i++) data.push_back($urandom);
      command(1'b1, 25'h0220000, 64, number);
      fork
        push_words(data);
        begin
          while (!(memory.dma_write.take && memory.dma_write.taken == 17'd9)) @(negedge clk_sdram);
          force memory.dma_write.take = 1'b0;
          @(negedge clk_sdram);
          release memory.dma_write.take;
        end
      join
      wait_done(3000, seen);
      taken_before = int'(memory.dma_write.taken);
      link_abort = 1'b1;
      wait_done(3000, abort_seen);
      done = abort_seen ? dones.pop_front() : '{4'hf, 2'd3, -1};
      abort_number = done.number;
      for (int i = 0; i < 9; i++) shadow[32'h0220000 + i] = data[i];
      for (int i = 9; i < done.count; i++) shadow[32'h0220000 + i] = data[i + 1];
      flush(closed, reopened);
      write(25'h0221000, 40, next_done);
      read(25'h0220000, 64, mismatches, done);
      check("forced lost payload word", !seen && abort_seen && taken_before == 63 && abort_number == number && reopened && next_done.status == 2'd0
            && next_done.count == 40 && mismatches == 0 && dones.size() == 0,
            $sformatf("%0d taken before the abort, %0d mismatches", taken_before, mismatches));
    end

    // forced: one completion lost in the sdram domain, the next one arrives
    begin
      done_t next_done;
      logic [3:0] number;
      logic [31:0] data[$];
      for (int i = 0; i < 8; i++) data.push_back($urandom);
      fork
        begin
          command(1'b1, 25'h0230000, 8, number);
          push_words(data);
        end
        begin
          while (!mem_done_valid) @(negedge clk_sdram);
          force crossings.dma_done_fifo.wr_valid = 1'b0;
          @(negedge clk_sdram);
          release crossings.dma_done_fifo.wr_valid;
        end
      join
      wait_done(3000, seen);
      write(25'h0231000, 8, next_done);
      check("forced lost completion", !seen && next_done.number == 4'(next_number - 1) && next_done.status == 2'd0
            && dones.size() == 0, $sformatf("%0d completions after it", dones.size()));
    end

    // forced: one read word lost in the sdram domain. the read channel waits for it until the
    // abort, and the next read is whole
    begin
      logic [3:0] number;
      int received;
      command(1'b0, 25'h0210000, 40, number);
      while (!memory.dma_read.keep) @(negedge clk_sdram);
      sdram_cycles(2);
      force memory.dma_read.keep = 1'b0;
      @(negedge clk_sdram);
      release memory.dma_read.keep;
      wait_done(3000, seen);
      received = read_words.size();
      link_abort = 1'b1;
      wait_done(3000, abort_seen);
      done = abort_seen ? dones.pop_front() : '{4'hf, 2'd3, -1};
      abort_number = done.number;
      flush(closed, reopened);
      $display("  read word lost: %0d words received, completion status %0d count %0d", received, done.status,
               done.count);
      read_words.delete();
      read(25'h0210000, 16, mismatches, done);
      check("forced lost read word", !seen && abort_seen && received == 39 && abort_number == number && reopened && mismatches == 0
            && done.status == 2'd0 && dones.size() == 0, $sformatf("%0d mismatches", mismatches));
    end

    // forced: a malformed burst with the write-back crossing full. the engine finishes its burst,
    // the crossing is left empty, bursts before the run start are dropped, and the port reopens
    begin
      int longest_stall, acks_before, errors_before, format_before, mismatches_after;
      automatic logic full_seen = 1'b0, crossing_empty;
      done_t read_done;
      acks_before = acks;
      errors_before = ack_errors;
      format_before = format_errors;
      engine_halt = 1'b0;
      force memory.writeback_req = 1'b0;
      fork
        engine_writeback(25'h1400000, 40, longest_stall);
        begin
          while (!(mem_wb_valid && mem_wb_ready && !mem_wb_word[32] && memory.writeback_port.slot_full != '0))
            @(negedge clk_sdram);
          force memory.writeback_port.is_header = 1'b1;
          @(negedge clk_sdram);
          release memory.writeback_port.is_header;
          for (int i = 0; i < 2000 && !full_seen; i++) begin
            @(negedge clk_core);
            full_seen = core_wb_valid && !core_wb_ready;
          end
          sdram_cycles(100);
          release memory.writeback_req;
        end
      join
      sdram_cycles(100);
      crossing_empty = !mem_wb_valid && crossings.writeback_fifo.rd_count == '0;
      for (int w = 0; w < 8; w++) shadow[32'h1400000 + w] = 32'hbb000000 | 32'(w);
      read(25'h1400000, 64, mismatches, read_done);
      $display("  malformed burst: %0d bursts begun, longest stall %0d core cycles, %0d acks, %0d format errors",
               engine_bursts_begun, longest_stall, acks - acks_before, format_errors - format_before);
      check("forced malformed burst with the crossing full", full_seen && crossing_empty && engine_halt
            && acks - acks_before == 2 && ack_errors == errors_before + 1 && format_errors == format_before + 1
            && mismatches == 0, $sformatf("%0d mismatches", mismatches));

      // a burst sent before the run start is dropped, one after it is written
      engine_halt = 1'b0;
      engine_writeback(25'h1410000, 1, longest_stall);
      engine_halt = 1'b0;
      sdram_cycles(50);
      run_start();
      sdram_cycles(20);
      engine_writeback(25'h1420000, 1, longest_stall);
      for (int w = 0; w < 8; w++) shadow[32'h1420000 + w] = 32'hbb000000 | 32'(w);
      sdram_cycles(100);
      read(25'h1410000, 8, mismatches, read_done);
      read(25'h1420000, 8, mismatches_after, read_done);
      check("write-back port reopened at the run start", mismatches == 0 && mismatches_after == 0
            && acks - acks_before == 3 && ack_errors == errors_before + 1,
            $sformatf("%0d acks, %0d and %0d mismatches", acks - acks_before, mismatches, mismatches_after));
    end

    // forced: a window read loses words in the sdram domain. the port's input keeps the forced value
    // for one more cycle after the release, so two words of the burst are lost. the words owed stay
    // up and the window side never reports idle
    begin
      automatic int responses_before = responses;
      @(negedge clk_core);
      core_wreq_valid = 1'b1;
      core_wreq_addr = 25'h0200000;
      core_wreq_tag = 16'h0042;
      #1;
      while (!core_wreq_ready) begin
        @(negedge clk_core);
        #1;
      end
      @(negedge clk_core);
      core_wreq_valid = 1'b0;
      while (!memory.window_port.rd_valid) @(negedge clk_sdram);
      sdram_cycles(3);
      force memory.window_port.rd_valid = 1'b0;
      @(negedge clk_sdram);
      release memory.window_port.rd_valid;
      sdram_cycles(300);
      check("forced lost window words", responses - responses_before == 6 && crossings.window_words_owed == 7'd2
            && !mem_window_idle, $sformatf("%0d responses, %0d words owed", responses - responses_before,
                                           crossings.window_words_owed));
    end

    check("part model rules", part.errors == 0, $sformatf("%0d violations", part.errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dma crossing test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL  timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "dma crossing test timed out");
  end

endmodule
