module sdram_part #(
  parameter int CLOCK_PERIOD_NS = 8,
  parameter int INIT_WAIT_CYCLES = 250,
  parameter int ROUND_TRIP = 0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_oe,
  output logic [31:0] dq_out,
  output logic        dq_out_drive
);

  import sdram_tb_pkg::*;

  // part figures in cycles, rounded up
  localparam int CAS_LATENCY = 3;
  localparam int TRCD = (20 + CLOCK_PERIOD_NS - 1) / CLOCK_PERIOD_NS;
  localparam int TRP = (20 + CLOCK_PERIOD_NS - 1) / CLOCK_PERIOD_NS;
  localparam int TRAS = (44 + CLOCK_PERIOD_NS - 1) / CLOCK_PERIOD_NS;
  localparam int TRC = (66 + CLOCK_PERIOD_NS - 1) / CLOCK_PERIOD_NS;
  localparam int TWR = (15 + CLOCK_PERIOD_NS - 1) / CLOCK_PERIOD_NS;
  localparam int TRFC = (66 + CLOCK_PERIOD_NS - 1) / CLOCK_PERIOD_NS;
  localparam int TRRD = (15 + CLOCK_PERIOD_NS - 1) / CLOCK_PERIOD_NS;
  localparam int TMRD = 2;
  localparam longint NEVER = -1000;

  // every row of every bank must be restored within 64 ms
  localparam int ROWS = 8192;
  localparam longint RETENTION_CYCLES = 64_000_000 / longint'(CLOCK_PERIOD_NS);

  int unsigned errors = 0;
  int unsigned row_violations = 0;
  int unsigned inits = 0;
  int unsigned refreshes = 0;
  longint max_refresh_gap = 0;
  longint reads = 0;
  longint writes = 0;

  logic [31:0] mem [int unsigned];

  longint cycle = 0;
  longint cke_rise = 0;
  logic cke_last = 1'b0;
  int init_phase = 0;
  int init_refreshes = 0;

  logic [3:0] bank_active = '0;
  logic [12:0] bank_row [4];
  longint last_act [4];
  longint last_pre [4];
  longint last_read [4];
  longint last_write [4];
  longint last_act_any = NEVER;
  longint last_ref = NEVER;
  longint last_lmr = NEVER;
  longint last_cas = NEVER;
  longint last_ready_ref = NEVER;

  // scheduled read data by pin cycle
  logic [31:0] out_word [16];
  logic [15:0] out_valid = '0;
  logic [3:0] dqm_history [3];

  // row restore times, tracked from the first completed init on
  longint row_restored [4][ROWS];
  logic [12:0] refresh_row = '0;
  logic rows_tracked = 1'b0;
  longint oldest_restore_age = 0;

  // write burst in progress
  int write_left = 0;
  logic drove_previous = 1'b0;
  logic [24:0] write_addr;

  initial begin
    for (int b = 0; b < 4; b++) begin
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_read[b] = NEVER;
      last_write[b] = NEVER;
      bank_row[b] = '0;
    end
  end

  function automatic logic [31:0] peek(logic [24:0] word);
    return mem.exists(int'(word)) ? mem[int'(word)] : fill_word(word);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("sdram part: cycle %0d: %s", cycle, what);
  endtask

  task automatic need(longint since, int cycles, string what);
    if (cycle - since < longint'(cycles)) fail($sformatf("%s: %0d cycles, need %0d", what, cycle - since, cycles));
  endtask

  task automatic restore_row(logic [1:0] b, logic [12:0] row, string how);
    longint age;
    if (!rows_tracked) return;
    age = cycle - row_restored[b][row];
    if (age > oldest_restore_age) oldest_restore_age = age;
    if (age > RETENTION_CYCLES) begin
      row_violations++;
      fail($sformatf("bank %0d row %0d %s %0d cycles after its last restore, retention is %0d",
                     b, row, how, age, RETENTION_CYCLES));
    end
    row_restored[b][row] = cycle;
  endtask

  task automatic close_bank(logic [1:0] b);
    if (bank_active[b]) begin
      need(last_act[b], TRAS, "tRAS");
      need(last_read[b], 8, "precharge inside read burst");
      need(last_write[b] + 7, TWR, "tWR");
      bank_active[b] = 1'b0;
      last_pre[b] = cycle;
    end
  endtask

  always @(posedge clk) begin
    logic [3:0] command;
    logic [3:0] slot;
    logic [24:0] location;
    logic [31:0] value;
    logic data_cycle;
    command = {cs_n, ras_n, cas_n, we_n};
    data_cycle = 1'b0;

    // contention at the pins
    if (dq_out_drive && dq_in_oe) fail("both sides drive dq");
    if (drove_previous && dq_in_oe) fail("fpga drives dq in the cycle after read data");

    // power-up, or the exit from power-down after a controller reset. the power-up wait applies
    // only until the part has been initialised once
    if (cke && !cke_last) begin
      cke_rise = cycle;
      init_phase = 1;
      init_refreshes = 0;
    end
    if (!cke && cke_last) begin
      init_phase = 0;
      write_left = 0;
      out_valid = '0;
    end
    cke_last = cke;

    // write data, one word per cycle from the write command on
    if (write_left > 0 && cke) begin
      data_cycle = 1'b1;
      if (!dq_in_oe) fail("write data cycle without output enable");
      value = peek(write_addr);
      for (int k = 0; k < 4; k++)
        if (!dqm[k]) value[8*k +: 8] = dq_in[8*k +: 8];
      mem[int'(write_addr)] = value;
      write_addr[2:0] = write_addr[2:0] + 3'd1;
      write_left--;
    end

    if (cke && !cs_n && command != 4'b0111) begin
      if (init_phase == 1 && command != 4'b0010) fail("first command after power-up is not precharge all");
      if (init_phase < 3 && command inside {4'b0011, 4'b0101, 4'b0100})
        fail("access before the mode register is loaded");
      need(last_ref, TRFC, "tRFC");
      need(last_lmr, TMRD, "tMRD");

      unique case (command)
        4'b0011: begin
          if (bank_active[ba]) fail("activate of an active bank");
          need(last_pre[ba], TRP, "tRP");
          need(last_act[ba], TRC, "tRC");
          need(last_act_any, TRRD, "tRRD");
          bank_active[ba] = 1'b1;
          bank_row[ba] = addr;
          last_act[ba] = cycle;
          last_act_any = cycle;
          restore_row(ba, addr, "activated");
        end

        4'b0101, 4'b0100: begin
          if (!bank_active[ba]) fail("column access to an idle bank");
          if (addr[10]) fail("auto precharge not expected");
          if (addr[2:0] != 3'b000) fail("burst not aligned");
          need(last_act[ba], TRCD, "tRCD");
          need(last_cas, 8, "burst interrupted");
          last_cas = cycle;
          location = {bank_row[ba], ba, addr[9:0]};
          if (command == 4'b0101) begin
            last_read[ba] = cycle;
            reads++;
            for (int i = 0; i < 8; i++) begin
              slot = 4'(CAS_LATENCY + ROUND_TRIP + i);
              out_word[slot] = peek({location[24:3], 3'(i)});
              out_valid[slot] = 1'b1;
            end
          end else begin
            last_write[ba] = cycle;
            writes++;
            write_addr = location;
            data_cycle = 1'b1;
            if (!dq_in_oe) fail("write command without data");
            value = peek(write_addr);
            for (int k = 0; k < 4; k++)
              if (!dqm[k]) value[8*k +: 8] = dq_in[8*k +: 8];
            mem[int'(write_addr)] = value;
            write_addr[2:0] = 3'd1;
            write_left = 7;
          end
        end

        4'b0010: begin
          if (addr[10]) begin
            for (int b = 0; b < 4; b++) close_bank(2'(b));
            if (init_phase == 1) begin
              if (inits == 0 && cycle - cke_rise < longint'(INIT_WAIT_CYCLES)) fail("power-up wait too short");
              if (inits != 0 && cycle - cke_rise < 2) fail("command less than two cycles after power-down exit");
              init_phase = 2;
            end
          end else begin
            close_bank(ba);
          end
        end

        4'b0001: begin
          if (bank_active != '0) fail("refresh with a bank active");
          for (int b = 0; b < 4; b++) need(last_pre[b], TRP, "tRP before refresh");
          last_ref = cycle;
          refreshes++;
          for (int b = 0; b < 4; b++) restore_row(2'(b), refresh_row, "refreshed");
          refresh_row = refresh_row + 13'd1;
          if (init_phase == 2) init_refreshes++;
          if (init_phase == 3) begin
            if (last_ready_ref != NEVER && cycle - last_ready_ref > max_refresh_gap)
              max_refresh_gap = cycle - last_ready_ref;
            last_ready_ref = cycle;
          end
        end

        4'b0000: begin
          if (bank_active != '0) fail("mode register load with a bank active");
          if (addr != 13'h033 || ba != 2'b00) fail($sformatf("mode word %h", addr));
          if (init_phase != 2 || init_refreshes < 2) fail("mode register load out of order");
          init_phase = 3;
          inits++;
          if (!rows_tracked) begin
            for (int b = 0; b < 4; b++)
              for (int r = 0; r < ROWS; r++) row_restored[b][r] = cycle;
            rows_tracked = 1'b1;
          end
          last_ready_ref = NEVER;
          last_lmr = cycle;
        end

        default: fail($sformatf("unexpected command %b", command));
      endcase
    end

    if (dq_in_oe && !data_cycle) fail("output enable outside write data");

    // read data, masked by dqm two cycles earlier
    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = dqm;
    if (out_valid[1] && dqm_history[1] != '0) fail("dqm asserted during read");
    drove_previous = dq_out_drive;
    dq_out_drive <= out_valid[1];
    dq_out <= out_valid[1] ? out_word[1] : 32'h0;
    for (int i = 0; i < 15; i++) begin
      out_word[i] = out_word[i + 1];
      out_valid[i] = out_valid[i + 1];
    end
    out_valid[15] = 1'b0;
    cycle++;
  end

endmodule
