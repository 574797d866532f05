module sdram_ctrl #(
  parameter int CLOCK_PERIOD_PS = 8000,
  parameter int INIT_WAIT_PS = 100_000_000,
  parameter int INIT_REFRESHES = 16,
  parameter int CAPTURE_DELAY = 5,
  parameter int QUEUE_DEPTH = 4,
  parameter int TRCD_PS = 20_000,
  parameter int TRP_PS = 20_000,
  parameter int TRAS_PS = 44_000,
  parameter int TRC_PS = 66_000,
  parameter int TWR_PS = 15_000,
  parameter int TRFC_PS = 66_000,
  parameter int TRRD_PS = 15_000,
  parameter int TMRD_CYCLES = 2,
  parameter int REFRESH_INTERVAL_PS = 7_812_500,
  parameter int REFRESH_GRACE = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        warm_start,

  output logic [12:0] sd_addr,
  output logic [1:0]  sd_ba,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_o,
  output logic        sd_dq_oe,
  input  logic [31:0] sd_dq_i,

  output logic        init_done,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [2:0]  req_port,
  input  logic [21:0] req_burst,
  input  logic [7:0]  req_mask,

  output logic [2:0]  wd_port,
  output logic [2:0]  wd_index,
  input  logic [31:0] wd_data,
  output logic        wd_done,

  output logic        rd_valid,
  output logic [2:0]  rd_port,
  output logic [2:0]  rd_index,
  output logic [31:0] rd_data,
  output logic        rd_last,

  output logic        busy_cycle,
  output logic        refresh_late
);

  // timing in clock cycles
  localparam int TRCD = (TRCD_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int TRP = (TRP_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int TRAS = (TRAS_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int TRC = (TRC_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int TWR = (TWR_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int TRFC = (TRFC_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int TRRD = (TRRD_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int INIT_WAIT = (INIT_WAIT_PS + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
  localparam int REFRESH_INTERVAL = REFRESH_INTERVAL_PS / CLOCK_PERIOD_PS;

  localparam int CAS_LATENCY = 3;
  localparam int BURST = 8;
  localparam int READ_TO_PRE = BURST;
  localparam int WRITE_TO_PRE = BURST - 1 + TWR;
  // one idle cycle between the last read word and the first write word at the pins, and one more
  // for every cycle that the read data return later than CAS latency and the two i/o registers
  localparam int LATE_RETURN = CAPTURE_DELAY - CAS_LATENCY - 2;
  localparam int READ_TO_WRITE = CAS_LATENCY + LATE_RETURN + BURST + 1;
  localparam int LOOKAHEAD = 3;

  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;

  localparam logic [3:0] CMD_INHIBIT = 4'b1111;
  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRE = 4'b0010;
  localparam logic [3:0] CMD_REF = 4'b0001;
  localparam logic [3:0] CMD_LMR = 4'b0000;

  function automatic int largest(int a, int b);
    return a > b ? a : b;
  endfunction

  localparam int TIMER_MAX = largest(largest(largest(TRC, TRFC), largest(TRAS, TRCD)),
                                     largest(largest(READ_TO_WRITE, WRITE_TO_PRE), largest(TRRD, BURST)));
  localparam int TW = $clog2(TIMER_MAX);
  localparam int WAIT_WIDTH = $clog2(INIT_WAIT + 2);

  // after a reset of this domain alone the part is powered and holds data, so only the spacing
  // of a command cut by the reset is waited out, and refresh stops for microseconds, not 100 us
  localparam int WARM_WAIT = TIMER_MAX + 2;

  typedef logic [TW-1:0] timer_t;

  function automatic timer_t count_down(timer_t value);
    return (value == '0) ? '0 : value - 1'b1;
  endfunction

  // timer compares against constants as small look-up tables rather than carry chains
  function automatic logic at_most(timer_t value, int limit);
    logic [(1 << TW) - 1:0] table_bits;
    for (int v = 0; v < (1 << TW); v++) table_bits[v] = v <= limit;
    return table_bits[value];
  endfunction

  function automatic timer_t hold_off(timer_t value, int cycles);
    timer_t next = count_down(value);
    timer_t load = timer_t'(cycles - 1);
    return (load > next) ? load : next;
  endfunction

  typedef struct packed {
    logic        write;
    logic [2:0]  port;
    logic [7:0]  mask;
    logic [12:0] row;
    logic [1:0]  bank;
    logic [6:0]  column;
  } entry_t;

  typedef enum logic [2:0] {
    S_WAIT, S_PRECHARGE, S_REFRESH, S_MODE, S_RUN
  } state_t;

  state_t state;
  logic [WAIT_WIDTH-1:0] wait_count;
  logic [4:0] refreshes_left;

  // request queue, the head is the only entry that takes a column command
  entry_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;

  // bank state
  logic [3:0] bank_open;
  logic [12:0] bank_row [4];
  timer_t t_act [4];
  timer_t t_cas [4];
  timer_t t_pre [4];
  timer_t t_rrd, t_ccd, t_rtw;

  // refresh
  logic [$clog2(REFRESH_INTERVAL+1)-1:0] refresh_timer;
  logic refresh_due;
  logic [$clog2(REFRESH_GRACE+2)-1:0] refresh_age;

  // commands are chosen from flags registered in two stages, so no command may follow another
  // within two cycles, or the flags would miss it. timers are compared two cycles ahead.
  localparam int AHEAD = 2;

  logic [LOOKAHEAD-1:0] a_valid, a_open, a_row_equal, a_pre_ok, a_act_ok, a_shadowed;
  logic [3:0] a_bank_select [LOOKAHEAD];
  logic a_cas_ok, a_write, a_rrd_ok, a_ccd_ok, a_ccd_far, a_rtw_ok;
  logic a_any_open, a_all_closable, a_all_idle;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      a_valid[i] <= queue_valid[i];
      a_open[i] <= bank_open[queue[i].bank];
      a_row_equal[i] <= bank_row[queue[i].bank] == queue[i].row;
      a_pre_ok[i] <= at_most(t_pre[queue[i].bank], AHEAD);
      a_act_ok[i] <= at_most(t_act[queue[i].bank], AHEAD);
      a_bank_select[i] <= 4'b0001 << queue[i].bank;
      a_shadowed[i] <= 1'b0;
      for (int j = 0; j < i; j++)
        if (queue_valid[j] && queue[j].bank == queue[i].bank) a_shadowed[i] <= 1'b1;
    end
    a_cas_ok <= at_most(t_cas[queue[0].bank], AHEAD);
    a_write <= queue[0].write;
    a_rrd_ok <= at_most(t_rrd, AHEAD);
    a_ccd_ok <= at_most(t_ccd, AHEAD);
    a_ccd_far <= !at_most(t_ccd, 2 * AHEAD);
    a_rtw_ok <= at_most(t_rtw, AHEAD);
    a_any_open <= bank_open != '0;
    a_all_closable <= 1'b1;
    a_all_idle <= 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !at_most(t_pre[b], AHEAD)) a_all_closable <= 1'b0;
      if (bank_open[b] || !at_most(t_act[b], AHEAD)) a_all_idle <= 1'b0;
    end
  end

  // a row command is held back when it would delay the column command of a head that hits its
  // open row, to keep the bursts streaming
  logic [LOOKAHEAD-1:0] s_first_pre, s_first_act;
  logic [3:0] s_pre_bank, s_act_bank, s_head_bank;
  logic s_cas_ready, s_write, s_any_open, s_all_closable, s_all_idle;

  always_ff @(posedge clk) begin
    logic taken, head_hit;
    logic [LOOKAHEAD-1:0] want_pre, want_act;
    head_hit = a_valid[0] && a_open[0] && a_row_equal[0];
    taken = head_hit && !a_ccd_far;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      want_pre[i] = a_valid[i] && !a_shadowed[i] && a_open[i] && !a_row_equal[i] && a_pre_ok[i];
      want_act[i] = a_valid[i] && !a_shadowed[i] && !a_open[i] && a_act_ok[i] && a_rrd_ok;
      s_first_pre[i] <= !taken && want_pre[i];
      s_first_act[i] <= !taken && want_act[i];
      taken = taken || want_pre[i] || want_act[i];
    end
    taken = head_hit && !a_ccd_far;
    s_pre_bank <= '0;
    s_act_bank <= '0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (!taken && want_pre[i]) s_pre_bank <= a_bank_select[i];
      if (!taken && want_act[i]) s_act_bank <= a_bank_select[i];
      taken = taken || want_pre[i] || want_act[i];
    end
    s_cas_ready <= head_hit && a_cas_ok && a_ccd_ok && (!a_write || a_rtw_ok);
    s_write <= a_write;
    s_head_bank <= a_bank_select[0];
    s_any_open <= a_any_open;
    s_all_closable <= a_all_closable;
    s_all_idle <= a_all_idle;
  end

  logic [1:0] cooldown;

  // command choice
  logic [3:0]  cmd;
  logic [12:0] cmd_addr;
  logic [1:0]  cmd_bank;
  logic issue_act, issue_pre, issue_pre_all, issue_ref, issue_cas;
  logic [12:0] target_row;
  logic [3:0] act_bank, pre_bank, cas_bank;

  always_comb begin
    logic run, look;
    run = state == S_RUN && cooldown == '0;
    issue_pre_all = run && refresh_due && s_any_open && s_all_closable;
    issue_ref = run && refresh_due && !s_any_open && s_all_idle;
    issue_cas = run && !refresh_due && s_cas_ready;
    look = run && !refresh_due && !s_cas_ready;
    issue_pre = look && s_first_pre != '0;
    issue_act = look && s_first_act != '0;
    act_bank = look ? s_act_bank : '0;
    pre_bank = look ? s_pre_bank : '0;
    cas_bank = issue_cas ? s_head_bank : '0;

    target_row = '0;
    cmd_bank = '0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (s_first_act[i]) target_row = queue[i].row;
      if (s_first_pre[i] || s_first_act[i]) cmd_bank = queue[i].bank;
    end
    if (s_cas_ready) cmd_bank = queue[0].bank;

    cmd = CMD_NOP;
    cmd_addr = '0;
    unique case (state)
      S_PRECHARGE: if (wait_count == '0) begin
        cmd = CMD_PRE;
        cmd_addr[10] = 1'b1;
      end

      S_REFRESH: if (wait_count == '0) cmd = CMD_REF;

      S_MODE: if (wait_count == '0) begin
        cmd = CMD_LMR;
        cmd_addr = MODE_WORD;
      end

      S_RUN: begin
        if (issue_pre_all) begin
          cmd = CMD_PRE;
          cmd_addr[10] = 1'b1;
        end else if (issue_ref) begin
          cmd = CMD_REF;
        end else if (issue_cas) begin
          cmd = s_write ? CMD_WRITE : CMD_READ;
          cmd_addr = {3'b000, queue[0].column, 3'b000};
        end else if (issue_pre) begin
          cmd = CMD_PRE;
        end else if (issue_act) begin
          cmd = CMD_ACT;
          cmd_addr = target_row;
        end
      end

      default: cmd = CMD_NOP;
    endcase
  end

  // init sequence and refresh timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_WAIT;
      wait_count <= WAIT_WIDTH'(INIT_WAIT - 1);
      refreshes_left <= 5'(INIT_REFRESHES - 1);
      init_done <= 1'b0;
      refresh_timer <= '0;
      refresh_due <= 1'b0;
      refresh_age <= '0;
      refresh_late <= 1'b0;
    end else begin
      if (wait_count != '0) wait_count <= wait_count - 1'b1;

      unique case (state)
        S_WAIT: if (wait_count == '0) begin
          state <= S_PRECHARGE;
        end else if (warm_start && wait_count > WAIT_WIDTH'(WARM_WAIT)) begin
          wait_count <= WAIT_WIDTH'(WARM_WAIT);
        end

        S_PRECHARGE: if (wait_count == '0) begin
          state <= S_REFRESH;
          wait_count <= WAIT_WIDTH'(TRP - 1);
        end

        S_REFRESH: if (wait_count == '0) begin
          wait_count <= WAIT_WIDTH'(TRFC - 1);
          if (refreshes_left == '0) state <= S_MODE;
          else refreshes_left <= refreshes_left - 1'b1;
        end

        S_MODE: if (wait_count == '0) begin
          state <= S_RUN;
          wait_count <= WAIT_WIDTH'(TMRD_CYCLES - 1);
        end

        S_RUN: if (wait_count == '0) init_done <= 1'b1;

        default: state <= S_WAIT;
      endcase

      if (init_done) begin
        refresh_timer <= (refresh_timer == '0) ? ($bits(refresh_timer))'(REFRESH_INTERVAL - 1)
                                               : refresh_timer - 1'b1;
        if (refresh_timer == '0) begin
          refresh_due <= 1'b1;
          if (refresh_due) refresh_late <= 1'b1;
        end else if (issue_ref) begin
          refresh_due <= 1'b0;
        end
        if (!refresh_due) refresh_age <= '0;
        else if (refresh_age <= ($bits(refresh_age))'(REFRESH_GRACE)) refresh_age <= refresh_age + 1'b1;
        else refresh_late <= 1'b1;
      end
    end
  end

  // bank machine
  logic queue_pop, queue_push, queue_space;
  logic [$clog2(QUEUE_DEPTH)-1:0] push_slot;
  assign queue_pop = issue_cas;
  assign queue_space = queue_count < ($bits(queue_count))'(QUEUE_DEPTH);
  assign push_slot = ($bits(push_slot))'(queue_count - queue_pop);

  // a granted request waits one cycle in a register before it enters the queue
  entry_t incoming;
  logic incoming_valid;
  assign req_ready = init_done && (!incoming_valid || queue_space);
  assign queue_push = incoming_valid && queue_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming <= '0;
      incoming_valid <= 1'b0;
    end else if (req_ready) begin
      incoming.write <= req_write;
      incoming.port <= req_port;
      incoming.mask <= req_mask;
      incoming.row <= req_burst[21:9];
      incoming.bank <= req_burst[8:7];
      incoming.column <= req_burst[6:0];
      incoming_valid <= req_valid;
    end
  end

  // timer values that a command loads, computed beside the choice
  timer_t act_after_pre [4];
  timer_t pre_after_read [4];
  timer_t pre_after_write [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_after_pre[b] = hold_off(t_act[b], TRP);
      pre_after_read[b] = hold_off(t_pre[b], READ_TO_PRE);
      pre_after_write[b] = hold_off(t_pre[b], WRITE_TO_PRE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_count <= '0;
      bank_open <= '0;
      cooldown <= '0;
      t_rrd <= '0;
      t_ccd <= '0;
      t_rtw <= '0;
      for (int b = 0; b < 4; b++) begin
        t_act[b] <= '0;
        t_cas[b] <= '0;
        t_pre[b] <= '0;
        bank_row[b] <= '0;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) queue[i] <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop) begin
          queue[i] <= (i + 1 < QUEUE_DEPTH) ? queue[i + 1] : '0;
          queue_valid[i] <= (i + 1 < QUEUE_DEPTH) ? queue_valid[i + 1] : 1'b0;
        end
      end
      if (queue_push) begin
        queue[push_slot] <= incoming;
        queue_valid[push_slot] <= 1'b1;
      end
      queue_count <= queue_count + queue_push - queue_pop;

      cooldown <= cmd != CMD_NOP ? 2'(AHEAD) : (cooldown == '0 ? '0 : cooldown - 1'b1);

      t_rrd <= issue_act ? timer_t'(TRRD - 1) : count_down(t_rrd);
      t_ccd <= issue_cas ? timer_t'(BURST - 1) : count_down(t_ccd);
      t_rtw <= issue_cas && !s_write ? timer_t'(READ_TO_WRITE - 1) : count_down(t_rtw);

      for (int b = 0; b < 4; b++) begin
        if (issue_ref) t_act[b] <= timer_t'(TRFC - 1);
        else if (act_bank[b]) t_act[b] <= timer_t'(TRC - 1);
        else if (pre_bank[b] || issue_pre_all) t_act[b] <= act_after_pre[b];
        else t_act[b] <= count_down(t_act[b]);

        if (act_bank[b]) t_cas[b] <= timer_t'(TRCD - 1);
        else t_cas[b] <= count_down(t_cas[b]);

        if (act_bank[b]) t_pre[b] <= timer_t'(TRAS - 1);
        else if (cas_bank[b]) t_pre[b] <= s_write ? pre_after_write[b] : pre_after_read[b];
        else t_pre[b] <= count_down(t_pre[b]);

        if (act_bank[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b] <= target_row;
        end else if (pre_bank[b] || issue_pre_all) begin
          bank_open[b] <= 1'b0;
        end
      end
    end
  end

  // the command waits one cycle here while the write data are read from the port buffers, so
  // both reach the pins together
  logic [3:0]  cmd_stage;
  logic [12:0] addr_stage;
  logic [1:0]  bank_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_stage <= CMD_INHIBIT;
      addr_stage <= '0;
      bank_stage <= '0;
    end else begin
      cmd_stage <= cmd;
      addr_stage <= cmd_addr;
      bank_stage <= cmd_bank;
    end
  end

  // write data
  logic       write_active;
  logic [2:0] write_count;
  logic [7:0] write_mask;

  assign wd_index = write_count;
  assign wd_done = write_active && write_count == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_count <= '0;
      wd_port <= '0;
      write_mask <= '0;
    end else if (issue_cas && s_write) begin
      write_active <= 1'b1;
      write_count <= '0;
      wd_port <= queue[0].port;
      write_mask <= queue[0].mask;
    end else if (write_active) begin
      write_count <= write_count + 1'b1;
      if (write_count == 3'd7) write_active <= 1'b0;
    end
  end

  // pin registers
  logic [3:0] cmd_q;
  assign {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = cmd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= CMD_INHIBIT;
      sd_cke <= 1'b0;
      sd_addr <= '0;
      sd_ba <= '0;
      sd_dqm <= 4'b1111;
      sd_dq_oe <= 1'b0;
    end else begin
      cmd_q <= cmd_stage;
      sd_cke <= 1'b1;
      sd_addr <= addr_stage;
      sd_ba <= bank_stage;
      sd_dqm <= !init_done ? 4'b1111 : {4{write_active && write_mask[write_count]}};
      sd_dq_oe <= write_active;
    end
  end

  always_ff @(posedge clk) sd_dq_o <= wd_data;

  // read return, first word on sd_dq_i CAPTURE_DELAY cycles after the command is on sd_*
  localparam int READ_STAGES = CAPTURE_DELAY + 2;

  logic [READ_STAGES-1:0] read_pipe;
  logic [2:0] read_pipe_port [READ_STAGES];
  logic       read_active;
  logic [2:0] read_count;
  logic [2:0] read_port;
  logic       read_first;

  assign read_first = read_pipe[READ_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      read_active <= 1'b0;
      read_count <= '0;
      read_port <= '0;
      for (int k = 0; k < READ_STAGES; k++) read_pipe_port[k] <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_STAGES-2:0], issue_cas && !s_write};
      read_pipe_port[0] <= queue[0].port;
      for (int k = 1; k < READ_STAGES; k++) read_pipe_port[k] <= read_pipe_port[k - 1];
      if (read_first) begin
        read_active <= 1'b1;
        read_count <= 3'd1;
        read_port <= read_pipe_port[READ_STAGES-1];
      end else if (read_active) begin
        read_count <= read_count + 1'b1;
        if (read_count == 3'd7) read_active <= 1'b0;
      end
    end
  end

  assign rd_valid = read_first || read_active;
  assign rd_index = read_first ? 3'd0 : read_count;
  assign rd_port = read_first ? read_pipe_port[READ_STAGES-1] : read_port;
  assign rd_data = sd_dq_i;
  assign rd_last = rd_valid && rd_index == 3'd7;

  assign busy_cycle = (cmd_q != CMD_NOP && !sd_cs_n) || sd_dq_oe || rd_valid;

endmodule
