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
  // board: card pins to the part, and read data back to the card pins; set_delays gives others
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

  // board faults: a DQ line of this part stuck at a level, and an open address line (A0 to A12,
  // then BA0 and BA1 as 13 and 14) that the part reads as 0
  int stuck_line = -1;
  bit stuck_level = 0;
  int open_address_line = -1;

  // In a margin sweep a setup or hold violation of the inputs is counted instead of failing the
  // test. The command of a violated edge is dropped and the part is lost: its rules are no longer
  // judged, reads return noise and writes store noise, until a clean MODE REGISTER SET.
  bit margin = 0;
  bit lost = 0;
  longint violations = 0;
  longint lost_errors = 0;
  logic [31:0] noise = 32'h6C078965;

  // board traces, the clock apart from the command, address and data lines
  wire clk;
  wire [21:0] command_lines;
  wire [15:0] data_lines;
  board_delay #(.WIDTH(1), .LATE(T_BOARD_IN)) clock_trace (.d(clk_pin), .q(clk));
  board_delay #(.WIDTH(22), .LATE(T_BOARD_IN)) command_traces (
    .d({cke_pin, cs_n_pin, ras_n_pin, cas_n_pin, we_n_pin, ba_pin, addr_pin, dqm_pin}), .q(command_lines));
  board_delay #(.WIDTH(16), .LATE(T_BOARD_IN)) data_traces (.d(dq), .q(data_lines));

  wire cke = command_lines[21];
  wire cs_n = command_lines[20];
  wire ras_n = command_lines[19];
  wire cas_n = command_lines[18];
  wire we_n = command_lines[17];
  wire [1:0] ba = open_bank_line(command_lines[16:15]);
  wire [12:0] addr = open_row_line(command_lines[14:2]);
  wire [1:0] dqm = command_lines[1:0];
  wire [15:0] dq_in = stuck(data_lines);

  function automatic void set_delays(real clock, real command, real data);
    clock_trace.late = clock;
    command_traces.late = command;
    data_traces.late = command;
    read_traces.late = data;
  endfunction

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

  // pin drive, the read word as the part drives it and as it reaches the card's pins
  logic [15:0] word_out = '0;
  bit drive_low_out = 0;
  bit drive_high_out = 0;
  wire [15:0] dq_out;
  wire drive_low;
  wire drive_high;
  board_delay #(.WIDTH(18), .LATE(T_BOARD_OUT)) read_traces (
    .d({drive_high_out, drive_low_out, word_out}), .q({drive_high, drive_low, dq_out}));
  assign dq[7:0] = drive_low ? dq_out[7:0] : 8'bz;
  assign dq[15:8] = drive_high ? dq_out[15:8] : 8'bz;

  // setup and hold tracking
  real last_input_change = -1.0e9;
  real last_edge_time = -1.0e9;
  bit last_edge_sampled = 0;
  bit write_due_at_last_edge = 0;
  real clock_period = 8.0;

  function automatic logic [15:0] stuck(logic [15:0] word);
    if (stuck_line >= 0) word[stuck_line] = stuck_level;
    return word;
  endfunction

  function automatic logic [12:0] open_row_line(logic [12:0] lines);
    if (open_address_line >= 0 && open_address_line < 13) lines[open_address_line] = 1'b0;
    return lines;
  endfunction

  function automatic logic [1:0] open_bank_line(logic [1:0] lines);
    if (open_address_line >= 13) lines[open_address_line - 13] = 1'b0;
    return lines;
  endfunction

  function automatic logic [15:0] noise_word();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise[15:0];
  endfunction

  // a rule of the part, not judged while it is lost
  function automatic void rule_error(string message);
    if (lost) lost_errors++;
    else tb_error(message);
  endfunction

  function automatic void timing_error(string message);
    if (!margin) begin
      tb_error(message);
      return;
    end
    if (!lost) tb_note({message, ", the part is lost until its next init"});
    violations++;
    lost = 1;
  endfunction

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
    logic [15:0] data = lost ? noise_word() : dq_in;
    if (!dqm[0]) word[7:0] = data[7:0];
    if (!dqm[1]) word[15:8] = data[15:8];
    memory[location] = word;
    last_write_time[write_bank[slot]] = $realtime;
  endfunction

  function automatic void restore_row(int bank, int row, string how, real now);
    real age;
    if (!rows_tracked) return;
    age = now - row_restored[bank][row];
    if (age > oldest_restore_age) oldest_restore_age = age;
    if (age > T_RETENTION)
      rule_error($sformatf("%s: row %0d %s %.3f ms after its last restore, retention is %.1f ms",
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
      rule_error($sformatf("%s: %s %.1f ns after AUTO REFRESH, tRFC is %.1f ns",
                           NAME, name, now - last_refresh_time, T_RFC));
    if (edge_count - mode_edge < T_MRD_CLOCKS)
      rule_error($sformatf("%s: %s %0d clocks after MODE REGISTER SET, tMRD is %0d clocks",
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
    if (last_edge_sampled && now - last_input_change < T_IS - 0.001) begin
      timing_error($sformatf("%s: inputs changed %.3f ns before the clock edge, tIS is %.1f ns",
                             NAME, now - last_input_change, T_IS));
      if (margin) command = CMD_NOP;
    end
    if (!cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111)
      rule_error($sformatf("%s: command with CKE low", NAME));

    // refresh deadline, checked on every edge so that a stopped refresh is seen
    if (refresh_clock_running && !lost) begin
      due = longint'($floor((now - refresh_origin) / T_REFI));
      if (due - refreshes > REFRESH_POSTPONE) begin
        rule_error($sformatf("%s: no AUTO REFRESH for %0d intervals of %.1f ns at %.1f us, at most %0d may be postponed",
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
        rule_error($sformatf("%s: %s %.1f us after the clock started, before the %.0f us power-up wait",
                             NAME, command_name(command), (now - first_edge_time) / 1000.0, T_POWER_UP / 1000.0));
      check_recovery(command, now);
    end

    case (command)
      CMD_ACTIVE: begin
        bank = ba;
        count_activate++;
        if (!init_done)
          rule_error($sformatf("%s: ACTIVE before the init sequence completed (precharge all %0d, refreshes %0d, mode set %0d)",
                               NAME, precharged_all, init_refreshes, mode_set));
        if (bank_open[bank])
          rule_error($sformatf("%s: ACTIVE row %0d to an open bank (row %0d)", at_bank(bank), addr, bank_row[bank]));
        if (now - activate_time[bank] < T_RC - 0.001)
          rule_error($sformatf("%s: ACTIVE %.1f ns after the previous ACTIVE, tRC is %.1f ns",
                               at_bank(bank), now - activate_time[bank], T_RC));
        if (now < idle_time[bank] - 0.001)
          rule_error($sformatf("%s: ACTIVE %.1f ns after PRECHARGE, tRP is %.1f ns",
                               at_bank(bank), now - precharge_time[bank], T_RP));
        if (now - last_activate_any < T_RRD - 0.001)
          rule_error($sformatf("%s: ACTIVE %.1f ns after an ACTIVE to another bank, tRRD is %.1f ns",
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
          rule_error($sformatf("%s: %s to a closed bank", at_bank(bank), command_name(command)));
        else if (now - activate_time[bank] < T_RCD - 0.001)
          rule_error($sformatf("%s: %s %.1f ns after ACTIVE, tRCD is %.1f ns",
                               at_bank(bank), command_name(command), now - activate_time[bank], T_RCD));
        if (!init_done)
          rule_error($sformatf("%s: %s before the init sequence completed", NAME, command_name(command)));

        // a new command ends the bursts in progress, a write also the read data still to come
        if (is_write && read_due[slot] && !(dqm_high_0[slot] && dqm_high_1[slot]))
          rule_error($sformatf("%s: WRITE at an edge where read data is on the bus", NAME));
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
            read_word[target] = lost ? noise_word() : memory.exists(location) ? memory[location] : unwritten(location);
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
              rule_error($sformatf("%s: PRECHARGE %.1f ns after ACTIVE, tRAS is %.1f ns",
                                   at_bank(index), now - activate_time[index], T_RAS));
            if (now - last_write_time[index] < T_WR - 0.001)
              rule_error($sformatf("%s: PRECHARGE %.1f ns after the last write data, tWR is %.1f ns",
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
          rule_error($sformatf("%s: AUTO REFRESH with a bank open", NAME));
        for (int index = 0; index < BANKS; index++) begin
          if (now < idle_time[index] - 0.001)
            rule_error($sformatf("%s: AUTO REFRESH %.1f ns after PRECHARGE, tRP is %.1f ns",
                                 at_bank(index), now - precharge_time[index], T_RP));
        end
        if (!precharged_all)
          rule_error($sformatf("%s: AUTO REFRESH before the first PRECHARGE ALL", NAME));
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
          rule_error($sformatf("%s: MODE REGISTER SET with a bank open", NAME));
        for (int index = 0; index < BANKS; index++) begin
          if (now < idle_time[index] - 0.001)
            rule_error($sformatf("%s: MODE REGISTER SET %.1f ns after PRECHARGE, tRP is %.1f ns",
                                 at_bank(index), now - precharge_time[index], T_RP));
        end
        if (!precharged_all)
          rule_error($sformatf("%s: MODE REGISTER SET before the first PRECHARGE ALL", NAME));
        if (ba != 2'b00 || addr[12:10] != 3'b000 || addr[8:7] != 2'b00)
          rule_error($sformatf("%s: MODE REGISTER SET with reserved bits set (ba %b, addr %b)", NAME, ba, addr));
        if (latency != 2 && latency != 3)
          rule_error($sformatf("%s: CAS latency code %0d is not supported", NAME, latency));
        if (length_code > 3)
          rule_error($sformatf("%s: burst length code %0d is not supported", NAME, length_code));
        cas_latency = latency;
        burst_length = 1 << (length_code & 3);
        interleaved = addr[3];
        single_write = addr[9];
        if (cas_latency != EXPECT_CAS_LATENCY || burst_length != EXPECT_BURST_LENGTH)
          rule_error($sformatf("%s: mode register programs CAS latency %0d and burst length %0d, %0d and %0d expected",
                               NAME, cas_latency, burst_length, EXPECT_CAS_LATENCY, EXPECT_BURST_LENGTH));
        mode_set = 1;
        mode_edge = edge_count;
        if (lost) begin
          lost = 0;
          refresh_origin = now;
          refreshes = 0;
          for (int index = 0; index < BANKS; index++)
            for (int row = 0; row < REFRESH_ROWS; row++) row_restored[index][row] = now;
          tb_note($sformatf("%s: clean MODE REGISTER SET, the part is judged again", NAME));
        end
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

  // read data drive, valid from tAC after the edge before it is due until tOH after the edge,
  // and noise in between
  always @(posedge clk) begin
    int due_slot;
    #(T_OH);
    due_slot = int'((edge_count + 1) % PIPE);
    if (!read_due[due_slot]) begin
      drive_low_out = 0;
      drive_high_out = 0;
    end else begin
      word_out = stuck(noise_word());
    end
    #(T_AC - T_OH);
    due_slot = int'((edge_count + 1) % PIPE);
    drive_low_out = read_due[due_slot] && !dqm_high_0[due_slot];
    drive_high_out = read_due[due_slot] && !dqm_high_1[due_slot];
    if (read_due[due_slot]) word_out = stuck(read_word[due_slot]);
  end

  // setup and hold of the sampled inputs
  always @(cs_n, ras_n, cas_n, we_n, ba, addr, dqm, cke) begin
    if (last_edge_sampled && $realtime - last_edge_time < T_IH - 0.001)
      timing_error($sformatf("%s: inputs changed %.3f ns after the clock edge, tIH is %.1f ns",
                         NAME, $realtime - last_edge_time, T_IH));
    last_input_change = $realtime;
  end

  always @(dq_in) begin
    if (!drive_low && !drive_high && write_due_at_last_edge && $realtime - last_edge_time < T_IH - 0.001)
      timing_error($sformatf("%s: write data changed %.3f ns after the clock edge, tIH is %.1f ns",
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

// A transport delay for a board trace: every change of d reaches q late ns later, however close
// the changes come. A delayed nonblocking assignment will not do, because Verilator drops one that
// is still pending when the next is made. With noisy set, the bits that change are noise from
// early ns after the change until late.
module board_delay #(
  parameter int WIDTH = 1,
  parameter real LATE = 0.0
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  real early = 0.0;
  real late = LATE;
  bit noisy = 0;

  realtime due [$];
  logic [WIDTH-1:0] values [$];
  logic [WIDTH-1:0] settled;
  logic [31:0] noise;
  event queued;

  initial begin : seed
    string name;
    name = $sformatf("%m");
    noise = 32'h811C9DC5;
    foreach (name[index]) noise = (noise ^ name[index]) * 32'h01000193;
  end

  function automatic logic [WIDTH-1:0] noise_word();
    logic [WIDTH-1:0] word;
    for (int index = 0; index < WIDTH; index++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      word[index] = noise[16];
    end
    return word;
  endfunction

  // kept in time order, since a change can come before the last one has settled
  function automatic void enqueue(realtime at, logic [WIDTH-1:0] value);
    int position = due.size();
    while (position > 0 && due[position - 1] > at) position--;
    due.insert(position, at);
    values.insert(position, value);
  endfunction

  always @(d) begin
    if (noisy) enqueue($realtime + early, (settled & ~(d ^ settled)) | (noise_word() & (d ^ settled)));
    enqueue($realtime + late, d);
    settled = d;
    ->queued;
  end

  initial begin
    q = d;
    settled = d;
    forever begin
      while (due.size() == 0) @(queued);
      if (due[0] > $realtime) #(due[0] - $realtime);
      q = values.pop_front();
      void'(due.pop_front());
    end
  end

endmodule
