`timescale 1ns / 1ps

module sdram_model #(
  parameter string NAME = "sdram",
  // assumed part figures, 512 Mbit x16 at 125 MHz
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 44.0,
  parameter real T_RC = 66.0,
  parameter real T_RRD = 15.0,
  parameter real T_WR = 15.0,
  parameter real T_RFC = 66.0,
  parameter int T_MRD_CLOCKS = 2,
  parameter real T_POWER_UP = 100000.0,
  parameter real T_REFI = 7812.5,
  parameter int REFRESH_POSTPONE = 8,
  parameter int REFRESH_ROWS = 8192,
  parameter real T_RETENTION = 64.0e6,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.7,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  parameter int EXPECT_CAS_LATENCY = 3,
  parameter int EXPECT_BURST_LENGTH = 8,
  // board: card pins to the part, and read data back to the card pins
  parameter real T_BOARD_IN = 0.0,
  parameter real T_BOARD_OUT = 0.0
) (
  input logic clk_pin,
  input logic cke_pin,
  input logic cs_n_pin,
  input logic ras_n_pin,
  input logic cas_n_pin,
  input logic we_n_pin,
  input logic [1:0] ba_pin,
  input logic [12:0] addr_pin,
  input logic [1:0] dqm_pin,
  inout wire [15:0] dq
);
  import tb_pkg::*;

  // transport delay of the board, an assign delay would swallow clock pulses shorter than it
  logic clk = 0, cke = 0, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0] ba = 0;
  logic [12:0] addr = 0;
  logic [1:0] dqm = 0;
  logic [15:0] dq_in = 0;
  always @(clk_pin) clk <= #(T_BOARD_IN) clk_pin;
  always @(cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, addr_pin, dqm_pin)
    {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm} <= #(T_BOARD_IN)
        {cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, addr_pin, dqm_pin};
  always @(dq) dq_in <= #(T_BOARD_IN) dq;
  initial begin
    #0;
    {clk, cke, cs_n, ras_n, cas_n, we_n} = {clk_pin, cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin};
    {ba, addr, dqm} = {ba_pin, addr_pin, dqm_pin};
  end

  localparam int BANKS = 4;

  typedef enum logic [2:0] {
    CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_BURST_STOP, CMD_PRECHARGE, CMD_REFRESH, CMD_MODE
  } command_t;

  // storage, {bank, row, column}
  logic [15:0] memory [bit [24:0]];

  // bank state
  bit bank_open [BANKS];
  logic [12:0] bank_row [BANKS];
  real activate_time [BANKS];
  real precharge_time [BANKS];
  real idle_time [BANKS];
  real last_write_time [BANKS];

  // mode and init
  int cas_latency = 0;
  int burst_length = 0;
  bit interleaved = 0;
  bit single_write = 0;
  bit mode_set = 0;
  bit powered = 0;
  bit precharged_all = 0;
  int init_refreshes = 0;
  bit init_done = 0;
  real first_edge_time = -1.0;

  // command history
  real last_activate_any = -1.0e9;
  real last_refresh_time = -1.0e9;
  longint edge_count = 0;
  longint mode_edge = -1000;

  // refresh accounting
  bit refresh_clock_running = 0;
  real refresh_origin = 0.0;
  longint refreshes = 0;

  // row retention, from the part's refresh row counter and the rows that ACTIVE opens,
  // tracked from the first completed init on
  real row_restored [BANKS][REFRESH_ROWS];
  int refresh_row = 0;
  bit rows_tracked = 0;
  real oldest_restore_age = 0.0;

  // activity counters
  longint count_activate = 0;
  longint count_read = 0;
  longint count_write = 0;
  longint count_refresh = 0;
  longint count_mode = 0;
  real longest_refresh_gap = 0.0;

  // burst state, indexed by the edge at which a data word is due
  localparam int PIPE = 64;
  bit read_due [PIPE];
  logic [15:0] read_word [PIPE];
  bit write_due [PIPE];
  logic [24:0] write_address [PIPE];
  int write_bank [PIPE];
  bit dqm_high_0 [PIPE];
  bit dqm_high_1 [PIPE];

  // pin drive
  logic [15:0] dq_out = '0;
  bit drive_low = 0;
  bit drive_high = 0;
  assign dq[7:0] = drive_low ? dq_out[7:0] : 8'bz;
  assign dq[15:8] = drive_high ? dq_out[15:8] : 8'bz;

  // setup and hold tracking
  real last_input_change = -1.0e9;
  real last_edge_time = -1.0e9;
  bit last_edge_sampled = 0;
  bit write_due_at_last_edge = 0;
  real clock_period = 8.0;

  function automatic string at_bank(int bank);
    return $sformatf("%s bank %0d", NAME, bank);
  endfunction

  function automatic command_t decode();
    if (cs_n) return CMD_NOP;
    case ({ras_n, cas_n, we_n})
      3'b111: return CMD_NOP;
      3'b011: return CMD_ACTIVE;
      3'b101: return CMD_READ;
      3'b100: return CMD_WRITE;
      3'b110: return CMD_BURST_STOP;
      3'b010: return CMD_PRECHARGE;
      3'b001: return CMD_REFRESH;
      default: return CMD_MODE;
    endcase
  endfunction

  function automatic string command_name(command_t command);
    case (command)
      CMD_ACTIVE: return "ACTIVE";
      CMD_READ: return "READ";
      CMD_WRITE: return "WRITE";
      CMD_BURST_STOP: return "BURST STOP";
      CMD_PRECHARGE: return "PRECHARGE";
      CMD_REFRESH: return "AUTO REFRESH";
      CMD_MODE: return "MODE REGISTER SET";
      default: return "NOP";
    endcase
  endfunction

  function automatic logic [15:0] unwritten(logic [24:0] location);
    return 16'h5A00 ^ location[15:0] ^ {location[24:16], 7'h0};
  endfunction

  function automatic int column_of_beat(int start, int beat);
    int mask = burst_length - 1;
    if (interleaved) return (start & ~mask) | ((start & mask) ^ beat);
    return (start & ~mask) | ((start + beat) & mask);
  endfunction

  function automatic void store_beat(int slot);
    logic [24:0] location = write_address[slot];
    logic [15:0] word = memory.exists(location) ? memory[location] : unwritten(location);
    if (!dqm[0]) word[7:0] = dq_in[7:0];
    if (!dqm[1]) word[15:8] = dq_in[15:8];
    memory[location] = word;
    last_write_time[write_bank[slot]] = $realtime;
  endfunction

  function automatic void restore_row(int bank, int row, string how, real now);
    real age;
    if (!rows_tracked) return;
    age = now - row_restored[bank][row];
    if (age > oldest_restore_age) oldest_restore_age = age;
    if (age > T_RETENTION)
      tb_error($sformatf("%s: row %0d %s %.3f ms after its last restore, retention is %.1f ms",
                         at_bank(bank), row, how, age / 1.0e6, T_RETENTION / 1.0e6));
    row_restored[bank][row] = now;
  endfunction

  function automatic bit all_banks_idle();
    for (int index = 0; index < BANKS; index++) begin
      if (bank_open[index]) return 0;
    end
    return 1;
  endfunction

  function automatic void check_recovery(command_t command, real now);
    string name = command_name(command);
    if (now - last_refresh_time < T_RFC - 0.001)
      tb_error($sformatf("%s: %s %.1f ns after AUTO REFRESH, tRFC is %.1f ns",
                         NAME, name, now - last_refresh_time, T_RFC));
    if (edge_count - mode_edge < T_MRD_CLOCKS)
      tb_error($sformatf("%s: %s %0d clocks after MODE REGISTER SET, tMRD is %0d clocks",
                         NAME, name, edge_count - mode_edge, T_MRD_CLOCKS));
  endfunction

  always @(posedge clk) begin
    command_t command;
    real now, start;
    int slot, bank, column, beats, target, latency, length_code;
    bit auto_precharge, is_write, all;
    logic [24:0] location;
    longint due;
    now = $realtime;
    if (first_edge_time < 0.0) first_edge_time = now;
    else clock_period = now - last_edge_time;
    edge_count++;
    slot = int'(edge_count % PIPE);
    if (!powered && now - first_edge_time >= T_POWER_UP) powered = 1;
    last_edge_time = now;

    command = cke ? decode() : CMD_NOP;
    last_edge_sampled = (!cs_n && cke) || read_due[slot] || write_due[slot];
    write_due_at_last_edge = write_due[slot] || command == CMD_WRITE;
    if (last_edge_sampled && now - last_input_change < T_IS - 0.001)
      tb_error($sformatf("%s: inputs changed %.3f ns before the clock edge, tIS is %.1f ns",
                         NAME, now - last_input_change, T_IS));
    if (!cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111)
      tb_error($sformatf("%s: command with CKE low", NAME));

    // refresh deadline, checked on every edge so that a stopped refresh is seen
    if (refresh_clock_running) begin
      due = longint'($floor((now - refresh_origin) / T_REFI));
      if (due - refreshes > REFRESH_POSTPONE) begin
        tb_error($sformatf("%s: no AUTO REFRESH for %0d intervals of %.1f ns at %.1f us, at most %0d may be postponed",
                           NAME, due - refreshes, T_REFI, now / 1000.0, REFRESH_POSTPONE));
        refresh_origin = now;
        refreshes = 0;
      end
    end

    // write data beat of a burst in progress
    if (write_due[slot] && command != CMD_WRITE) begin
      store_beat(slot);
      write_due[slot] = 0;
    end

    // read data masking, DQM latency two
    dqm_high_0[int'((edge_count + 2) % PIPE)] = dqm[0];
    dqm_high_1[int'((edge_count + 2) % PIPE)] = dqm[1];

    if (command != CMD_NOP) begin
      if (!powered)
        tb_error($sformatf("%s: %s %.1f us after the clock started, before the %.0f us power-up wait",
                           NAME, command_name(command), (now - first_edge_time) / 1000.0, T_POWER_UP / 1000.0));
      check_recovery(command, now);
    end

    case (command)
      CMD_ACTIVE: begin
        bank = ba;
        count_activate++;
        if (!init_done)
          tb_error($sformatf("%s: ACTIVE before the init sequence completed (precharge all %0d, refreshes %0d, mode set %0d)",
                             NAME, precharged_all, init_refreshes, mode_set));
        if (bank_open[bank])
          tb_error($sformatf("%s: ACTIVE row %0d to an open bank (row %0d)", at_bank(bank), addr, bank_row[bank]));
        if (now - activate_time[bank] < T_RC - 0.001)
          tb_error($sformatf("%s: ACTIVE %.1f ns after the previous ACTIVE, tRC is %.1f ns",
                             at_bank(bank), now - activate_time[bank], T_RC));
        if (now < idle_time[bank] - 0.001)
          tb_error($sformatf("%s: ACTIVE %.1f ns after PRECHARGE, tRP is %.1f ns",
                             at_bank(bank), now - precharge_time[bank], T_RP));
        if (now - last_activate_any < T_RRD - 0.001)
          tb_error($sformatf("%s: ACTIVE %.1f ns after an ACTIVE to another bank, tRRD is %.1f ns",
                             at_bank(bank), now - last_activate_any, T_RRD));
        bank_open[bank] = 1;
        bank_row[bank] = addr;
        activate_time[bank] = now;
        last_activate_any = now;
        restore_row(bank, int'(addr), "opened", now);
      end

      CMD_READ, CMD_WRITE: begin
        bank = ba;
        column = int'(addr[9:0]);
        auto_precharge = addr[10];
        is_write = command == CMD_WRITE;
        beats = (is_write && single_write) ? 1 : burst_length;
        if (is_write) count_write++; else count_read++;
        if (!bank_open[bank])
          tb_error($sformatf("%s: %s to a closed bank", at_bank(bank), command_name(command)));
        else if (now - activate_time[bank] < T_RCD - 0.001)
          tb_error($sformatf("%s: %s %.1f ns after ACTIVE, tRCD is %.1f ns",
                             at_bank(bank), command_name(command), now - activate_time[bank], T_RCD));
        if (!init_done)
          tb_error($sformatf("%s: %s before the init sequence completed", NAME, command_name(command)));

        // a new command ends the bursts in progress, a write also the read data still to come
        if (is_write && read_due[slot] && !(dqm_high_0[slot] && dqm_high_1[slot]))
          tb_error($sformatf("%s: WRITE at an edge where read data is on the bus", NAME));
        for (int i = 0; i < PIPE; i++) begin
          write_due[i] = 0;
          if (is_write) read_due[i] = 0;
        end

        for (int beat = 0; beat < beats; beat++) begin
          location = {ba, bank_row[bank], 10'(column_of_beat(column, beat))};
          if (is_write) begin
            target = int'((edge_count + beat) % PIPE);
            write_due[target] = 1;
            write_address[target] = location;
            write_bank[target] = bank;
          end else begin
            target = int'((edge_count + cas_latency + beat) % PIPE);
            read_due[target] = 1;
            read_word[target] = memory.exists(location) ? memory[location] : unwritten(location);
          end
        end

        if (is_write) begin
          store_beat(slot);
          write_due[slot] = 0;
        end

        if (auto_precharge && bank_open[bank]) begin
          if (is_write) start = now + (beats - 1) * clock_period + T_WR;
          else start = now + beats * clock_period;
          if (start < activate_time[bank] + T_RAS) start = activate_time[bank] + T_RAS;
          bank_open[bank] = 0;
          precharge_time[bank] = start;
          idle_time[bank] = start + T_RP;
        end
      end

      CMD_BURST_STOP: begin
        for (int i = 0; i < PIPE; i++) begin
          write_due[i] = 0;
        end
        // a read burst stops CAS latency minus one edges later
        for (int i = cas_latency; i < PIPE; i++) read_due[int'((edge_count + i) % PIPE)] = 0;
      end

      CMD_PRECHARGE: begin
        all = addr[10];
        for (int index = 0; index < BANKS; index++) begin
          if ((all || index == ba) && bank_open[index]) begin
            if (now - activate_time[index] < T_RAS - 0.001)
              tb_error($sformatf("%s: PRECHARGE %.1f ns after ACTIVE, tRAS is %.1f ns",
                                 at_bank(index), now - activate_time[index], T_RAS));
            if (now - last_write_time[index] < T_WR - 0.001)
              tb_error($sformatf("%s: PRECHARGE %.1f ns after the last write data, tWR is %.1f ns",
                                 at_bank(index), now - last_write_time[index], T_WR));
            bank_open[index] = 0;
            // a precharge ends a write burst to its bank
            for (int i = 0; i < PIPE; i++) begin
              if (write_due[i] && write_bank[i] == index) write_due[i] = 0;
            end
            precharge_time[index] = now;
            idle_time[index] = now + T_RP;
          end
        end
        if (all && powered) begin
          precharged_all = 1;
          if (!init_done) init_refreshes = 0;
        end
      end

      CMD_REFRESH: begin
        count_refresh++;
        if (!all_banks_idle())
          tb_error($sformatf("%s: AUTO REFRESH with a bank open", NAME));
        for (int index = 0; index < BANKS; index++) begin
          if (now < idle_time[index] - 0.001)
            tb_error($sformatf("%s: AUTO REFRESH %.1f ns after PRECHARGE, tRP is %.1f ns",
                               at_bank(index), now - precharge_time[index], T_RP));
        end
        if (!precharged_all)
          tb_error($sformatf("%s: AUTO REFRESH before the first PRECHARGE ALL", NAME));
        if (count_refresh > 1 && now - last_refresh_time > longest_refresh_gap)
          longest_refresh_gap = now - last_refresh_time;
        last_refresh_time = now;
        if (!init_done) init_refreshes++;
        for (int index = 0; index < BANKS; index++) restore_row(index, refresh_row, "refreshed", now);
        refresh_row = (refresh_row + 1) % REFRESH_ROWS;
        if (!refresh_clock_running) begin
          refresh_clock_running = 1;
          refresh_origin = now;
          refreshes = 0;
        end
        refreshes++;
        // pulled-in refreshes earn no credit beyond the postponement limit
        begin
          due = longint'($floor((now - refresh_origin) / T_REFI));
          if (refreshes - due > REFRESH_POSTPONE) refreshes = due + REFRESH_POSTPONE;
        end
      end

      CMD_MODE: begin
        latency = int'(addr[6:4]);
        length_code = int'(addr[2:0]);
        count_mode++;
        if (!all_banks_idle())
          tb_error($sformatf("%s: MODE REGISTER SET with a bank open", NAME));
        for (int index = 0; index < BANKS; index++) begin
          if (now < idle_time[index] - 0.001)
            tb_error($sformatf("%s: MODE REGISTER SET %.1f ns after PRECHARGE, tRP is %.1f ns",
                               at_bank(index), now - precharge_time[index], T_RP));
        end
        if (!precharged_all)
          tb_error($sformatf("%s: MODE REGISTER SET before the first PRECHARGE ALL", NAME));
        if (ba != 2'b00 || addr[12:10] != 3'b000 || addr[8:7] != 2'b00)
          tb_error($sformatf("%s: MODE REGISTER SET with reserved bits set (ba %b, addr %b)", NAME, ba, addr));
        if (latency != 2 && latency != 3)
          tb_error($sformatf("%s: CAS latency code %0d is not supported", NAME, latency));
        if (length_code > 3)
          tb_error($sformatf("%s: burst length code %0d is not supported", NAME, length_code));
        cas_latency = latency;
        burst_length = 1 << (length_code & 3);
        interleaved = addr[3];
        single_write = addr[9];
        if (cas_latency != EXPECT_CAS_LATENCY || burst_length != EXPECT_BURST_LENGTH)
          tb_error($sformatf("%s: mode register programs CAS latency %0d and burst length %0d, %0d and %0d expected",
                             NAME, cas_latency, burst_length, EXPECT_CAS_LATENCY, EXPECT_BURST_LENGTH));
        mode_set = 1;
        mode_edge = edge_count;
      end

      default: ;
    endcase

    read_due[slot] = 0;
    if (!init_done && precharged_all && init_refreshes >= 2 && mode_set) begin
      init_done = 1;
      for (int index = 0; index < BANKS; index++)
        for (int row = 0; row < REFRESH_ROWS; row++) row_restored[index][row] = now;
      rows_tracked = 1;
    end
  end

  // read data drive, valid from tAC after the edge before it is due until tOH after the edge
  always @(posedge clk) begin
    int due_slot;
    #(T_OH + T_BOARD_OUT);
    due_slot = int'((edge_count + 1) % PIPE);
    if (!read_due[due_slot]) begin
      drive_low = 0;
      drive_high = 0;
    end else begin
      dq_out = ~dq_out;
    end
    #(T_AC - T_OH);
    due_slot = int'((edge_count + 1) % PIPE);
    drive_low = read_due[due_slot] && !dqm_high_0[due_slot];
    drive_high = read_due[due_slot] && !dqm_high_1[due_slot];
    if (read_due[due_slot]) dq_out = read_word[due_slot];
  end

  // setup and hold of the sampled inputs
  always @(cs_n, ras_n, cas_n, we_n, ba, addr, dqm, cke) begin
    if (last_edge_sampled && $realtime - last_edge_time < T_IH - 0.001)
      tb_error($sformatf("%s: inputs changed %.3f ns after the clock edge, tIH is %.1f ns",
                         NAME, $realtime - last_edge_time, T_IH));
    last_input_change = $realtime;
  end

  always @(dq_in) begin
    if (!drive_low && !drive_high && write_due_at_last_edge && $realtime - last_edge_time < T_IH - 0.001)
      tb_error($sformatf("%s: write data changed %.3f ns after the clock edge, tIH is %.1f ns",
                         NAME, $realtime - last_edge_time, T_IH));
  end

  function automatic void report();
    $display("%s: %0d activates, %0d reads, %0d writes, %0d refreshes (longest gap %.2f us), %0d mode sets, %0d words stored, oldest row restore %.3f ms",
             NAME, count_activate, count_read, count_write, count_refresh, longest_refresh_gap / 1000.0, count_mode,
             memory.num(), oldest_restore_age / 1.0e6);
  endfunction

  function automatic logic [15:0] peek(logic [24:0] location);
    return memory.exists(location) ? memory[location] : unwritten(location);
  endfunction

endmodule
