module lane_acc_tree_tb;
  import engine_pkg::*;

  localparam int BANKS = 2;

  logic clk;
  logic rst_n;
  logic checking;
  int   cycle;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic                            step_start, step_first, step_bank;
  logic                            in_valid;
  logic signed [CONTRIB_WIDTH-1:0] contrib [LANES];
  logic                            step_done;
  logic                            rd_en, rd_bank, rd_valid;
  logic [ACC_ADDR_WIDTH-1:0]       rd_addr;
  logic [ACC_WIDTH-1:0]            rd_data;

  acc_tree dut (.*);

  int passed;
  int failed;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // expected bank contents
  logic [ACC_WIDTH-1:0] expected [BANKS][STEP_VOXELS];

  // backdoor load of a bank, for model steps that start from earlier groups
  logic [ACC_WIDTH-1:0] preload [STEP_VOXELS];
  event                 preload_bank [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : backdoor_bank
    for (genvar group = 0; group < 8; group++) begin : backdoor_group
      for (genvar block = 0; block < 4; block++) begin : backdoor_block
        always @(preload_bank[bank])
          for (int word = 0; word < 512; word++)
            dut.accumulator_bank[bank].block_group[group].block_ram[block].memory[word] =
              preload[(4 * group + block) * 512 + word];
      end
    end
  end

  // no read of an address inside the loop window of its own write
  int read_history_address [BANKS][ACC_LOOP_LATENCY];
  bit read_history_valid [BANKS][ACC_LOOP_LATENCY];
  int hazards;

  initial forever begin
    @(posedge clk);
    if (checking && dut.write_valid_7) begin
      for (int age = 0; age < ACC_LOOP_LATENCY - 1; age++) begin
        if (read_history_valid[dut.write_bank_7][age] &&
            read_history_address[dut.write_bank_7][age] == int'(dut.write_address_7)) begin
          hazards++;
          if (hazards <= 3)
            $display("FAIL bank %0d address %0d read %0d cycles before its write lands", dut.write_bank_7,
                     dut.write_address_7, age + 1);
        end
      end
      if (read_history_valid[dut.write_bank_7][ACC_LOOP_LATENCY-1] &&
          read_history_address[dut.write_bank_7][ACC_LOOP_LATENCY-1] != int'(dut.write_address_7)) begin
        hazards++;
        $display("FAIL write of %0d not %0d cycles after its read", dut.write_address_7, ACC_LOOP_LATENCY);
      end
      if (dut.port_valid_1[dut.write_bank_7] && dut.port_address_1[dut.write_bank_7] == dut.write_address_7) begin
        hazards++;
        $display("FAIL bank %0d address %0d read in the cycle of its write", dut.write_bank_7, dut.write_address_7);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int age = ACC_LOOP_LATENCY - 1; age > 0; age--) begin
        read_history_valid[bank][age] = read_history_valid[bank][age-1];
        read_history_address[bank][age] = read_history_address[bank][age-1];
      end
      read_history_valid[bank][0] = checking && dut.port_valid_1[bank];
      read_history_address[bank][0] = int'(dut.port_address_1[bank]);
    end
  end

  // read port checker
  int read_issue_cycle [$];
  int read_expect_bank [$];
  int read_expect_address [$];
  int read_errors;
  int read_latency_errors;
  int reads_done;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial forever begin
    @(posedge clk);
    if (checking && rd_en) begin
      read_issue_cycle.push_back(cycle);
      read_expect_bank.push_back(int'(rd_bank));
      read_expect_address.push_back(int'(rd_addr));
    end
    if (checking && rd_valid) begin
      if (read_issue_cycle.size() == 0)
        read_errors++;
      else begin
        automatic int issued = read_issue_cycle.pop_front();
        automatic int bank = read_expect_bank.pop_front();
        automatic int address = read_expect_address.pop_front();
        if (cycle - issued != ACC_READ_LATENCY)
          read_latency_errors++;
        if (rd_data != expected[bank][address]) begin
          read_errors++;
          if (read_errors <= 3)
            $display("FAIL read bank %0d address %0d: %h expected %h", bank, address, rd_data,
                     expected[bank][address]);
        end
      end
      reads_done++;
    end
  end

  int done_pulses;
  int last_done_cycle;

  initial forever begin
    @(posedge clk);
    if (checking && step_done) begin
      done_pulses++;
      last_done_cycle = cycle;
    end
  end

  // one step of voxels, kinds: 0 random, 1 full-scale extremes, 2 model contributions
  logic [CONTRIB_WIDTH:0] model_contrib [LANES][STEP_VOXELS];

  function automatic logic signed [CONTRIB_WIDTH-1:0] voxel_contrib(input int kind, input logic [2:0] lane_index,
                                                                   input logic [13:0] voxel);
    case (kind)
      0: return CONTRIB_WIDTH'($urandom);
      1: return ($urandom_range(0, 1) == 0) ? -(24'sd1 <<< 23) : (24'sd1 <<< 23) - 24'sd1;
      default: return model_contrib[lane_index][voxel][CONTRIB_WIDTH-1:0];
    endcase
  endfunction

  task automatic run_voxels(input int kind, input bit first, input bit bank);
    for (int voxel = 0; voxel < STEP_VOXELS; voxel++) begin
      logic [ACC_WIDTH-1:0] sum;
      sum = '0;
      in_valid = 1'b1;
      for (int index = 0; index < LANES; index++) begin
        contrib[index] = voxel_contrib(kind, 3'(index), 14'(voxel));
        sum += ACC_WIDTH'(contrib[index]);
      end
      expected[bank][voxel] = (first ? '0 : expected[bank][voxel]) + sum;
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  task automatic announce(input bit first, input bit bank);
    step_start = 1'b1;
    step_first = first;
    step_bank = bank;
    @(negedge clk);
    step_start = 1'b0;
  endtask

  task automatic read_bank(input bit bank, input int count);
    for (int voxel = 0; voxel < count; voxel++) begin
      rd_en = 1'b1;
      rd_bank = bank;
      rd_addr = 14'(voxel * 7 + 3);
      @(negedge clk);
    end
    rd_en = 1'b0;
  endtask

  task automatic settle;
    repeat (ACC_READ_LATENCY + ACC_LOOP_LATENCY + 8) @(negedge clk);
  endtask

  task automatic read_everything(input bit bank);
    int reads_before;
    reads_before = reads_done;
    for (int voxel = 0; voxel < STEP_VOXELS; voxel++) begin
      rd_en = 1'b1;
      rd_bank = bank;
      rd_addr = 14'(voxel);
      @(negedge clk);
    end
    rd_en = 1'b0;
    settle();
    check(reads_done - reads_before == STEP_VOXELS, $sformatf("bank %0d read back %0d words", bank, reads_done - reads_before));
  endtask

  initial begin
    string step_directory;
    int pulses_before;
    logic [31:0] params [65];
    logic [31:0] model_acc_in [STEP_VOXELS];
    logic [31:0] model_acc_out [STEP_VOXELS];
    logic [31:0] lane_words [STEP_VOXELS];

    passed = 0;
    failed = 0;
    cycle = 0;
    hazards = 0;
    read_errors = 0;
    read_latency_errors = 0;
    reads_done = 0;
    done_pulses = 0;
    rst_n = 1'b0;
    checking = 1'b0;
    step_start = 1'b0;
    step_first = 1'b0;
    step_bank = 1'b0;
    in_valid = 1'b0;
    rd_en = 1'b0;
    rd_bank = 1'b0;
    rd_addr = '0;
    foreach (contrib[index])
      contrib[index] = '0;
    foreach (read_history_valid[bank, age])
      read_history_valid[bank][age] = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(negedge clk);

    // first group into each bank, then two more groups at full scale so the words wrap
    announce(1'b1, 1'b0);
    run_voxels(0, 1'b1, 1'b0);
    settle();
    announce(1'b1, 1'b1);
    run_voxels(0, 1'b1, 1'b1);
    settle();
    pulses_before = done_pulses;
    announce(1'b0, 1'b1);
    run_voxels(1, 1'b0, 1'b1);
    settle();
    check(done_pulses == pulses_before + 1, "one step_done per step");
    check(last_done_cycle > 0, "step_done seen");
    read_everything(1'b1);

    // back to back steps, the second announced while the first runs, reads of the other bank alongside
    announce(1'b0, 1'b0);
    fork
      begin
        run_voxels(1, 1'b0, 1'b0);
        run_voxels(0, 1'b0, 1'b1);
      end
      begin
        repeat (100) @(negedge clk);
        announce(1'b0, 1'b1);
      end
      begin
        repeat (200) @(negedge clk);
        read_bank(1'b1, 2000);
        repeat (STEP_VOXELS) @(negedge clk);
        read_bank(1'b0, 2000);
      end
    join
    settle();
    read_everything(1'b0);
    read_everything(1'b1);

    // a model step, the bank loaded with its starting words
    if ($value$plusargs("step=%s", step_directory)) begin
      $readmemh({step_directory, "/params.memh"}, params);
      $readmemh({step_directory, "/acc_in.memh"}, model_acc_in);
      $readmemh({step_directory, "/acc_out.memh"}, model_acc_out);
      for (int index = 0; index < LANES; index++) begin
        $readmemh({step_directory, "/contrib", $sformatf("%0d", index), ".memh"}, lane_words);
        foreach (lane_words[voxel])
          model_contrib[index][voxel] = lane_words[voxel][CONTRIB_WIDTH:0];
      end
      check(!$isunknown(model_acc_out[STEP_VOXELS-1]) && !$isunknown(params[64]), "model step files complete");
      for (int voxel = 0; voxel < STEP_VOXELS; voxel++) begin
        preload[voxel] = model_acc_in[voxel];
        expected[0][voxel] = model_acc_in[voxel];
      end
      ->preload_bank[0];
      @(negedge clk);
      announce(params[8][0], 1'b0);
      run_voxels(2, params[8][0], 1'b0);
      settle();
      for (int voxel = 0; voxel < STEP_VOXELS; voxel++)
        if (expected[0][voxel] != model_acc_out[voxel]) begin
          failed++;
          $display("FAIL testbench sum of the model contributions differs from acc_out at %0d", voxel);
          break;
        end
      read_everything(1'b0);
    end else begin
      $display("FAIL no +step= directory given");
      failed++;
    end

    // reading the accumulating bank is a hazard the checker must see
    if ($test$plusargs("read_accumulating_bank")) begin
      announce(1'b0, 1'b1);
      fork
        run_voxels(0, 1'b0, 1'b1);
        begin
          repeat (40) @(negedge clk);
          for (int voxel = 0; voxel < 64; voxel++) begin
            rd_en = 1'b1;
            rd_bank = 1'b1;
            rd_addr = 14'(voxel + 28);
            @(negedge clk);
          end
          rd_en = 1'b0;
        end
      join
      settle();
    end

    // an address sequence that steps back is a hazard the checker must see
    if ($test$plusargs("rewind_address")) begin
      announce(1'b0, 1'b1);
      fork
        run_voxels(0, 1'b0, 1'b1);
        begin
          repeat (300) @(negedge clk);
          dut.next_address = dut.next_address - 14'd2;
        end
      join
      settle();
    end

    check(hazards == 0, $sformatf("%0d reads inside a write window", hazards));
    check(read_errors == 0, $sformatf("%0d wrong read words", read_errors));
    check(read_latency_errors == 0, $sformatf("%0d reads at the wrong latency", read_latency_errors));
    check(done_pulses == 6 + ($test$plusargs("read_accumulating_bank") ? 1 : 0) +
                         ($test$plusargs("rewind_address") ? 1 : 0),
          $sformatf("%0d step_done pulses", done_pulses));

    $display("acc_tree: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "acc_tree failed");
    $finish;
  end

endmodule
