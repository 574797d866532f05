`timescale 1ns / 1ps

package tb_pkg;

  int error_count = 0;
  int error_limit = 20;
  string first_error = "";
  string test_name = "";

  function automatic void tb_error(string message);
    if (error_count == 0) first_error = message;
    error_count++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count == error_limit) begin
      $display("FAIL %s: %s", test_name, first_error);
      $finish;
    end
  endfunction

  // a hung link ends the test at once, later transfers would only time out one after another
  function automatic void tb_fatal(string message);
    tb_error(message);
    $display("FAIL %s: %s", test_name, first_error);
    $finish;
  endfunction

  function automatic void tb_note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  typedef logic [31:0] word_array_t [];
  typedef logic [31:0] word_queue_t [$];

  // link framing
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_MEM_WRITE = 4'd3;
  localparam logic [3:0] OP_MEM_READ = 4'd4;
  localparam logic [3:0] OP_LOSS_EVENT = 4'hE;
  localparam logic [3:0] TRAILER_MARKER = 4'hD;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_REFUSED = 4'd1;
  localparam logic [3:0] ST_INCOMPLETE = 4'd2;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] ST_SDRAM_ERROR = 4'd4;
  localparam logic [3:0] ST_BAD_FRAME = 4'd5;
  localparam logic [3:0] ST_NOT_READY = 4'd6;

  localparam logic [31:0] SYNC1 = 32'h0FDC5EC5;
  localparam logic [31:0] SYNC2 = 32'hF023A13A;
  localparam logic [15:0] SYNC0_HIGH = 16'hF5EC;

  // registers
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_VERSION = 32'h01;
  localparam logic [31:0] REG_STATUS = 32'h02;
  localparam logic [31:0] REG_ERROR_CLEAR = 32'h03;
  localparam logic [31:0] REG_COMMIT = 32'h04;
  localparam logic [31:0] REG_START = 32'h05;
  localparam logic [31:0] REG_RELEASE = 32'h06;
  localparam logic [31:0] REG_ENGINE_RESET = 32'h07;
  localparam logic [31:0] REG_SDRAM_RESET = 32'h08;
  localparam logic [31:0] REG_LOSS_COUNT = 32'h10;
  localparam logic [31:0] REG_WINDOW_MISS_COUNT = 32'h11;
  localparam logic [31:0] REG_STEP_COUNT = 32'h12;
  localparam logic [31:0] REG_RUN_CYCLES = 32'h13;
  localparam logic [31:0] REG_STALL_CYCLES = 32'h14;
  localparam logic [31:0] REG_SDRAM_BUSY_CYCLES = 32'h15;
  localparam logic [31:0] REG_SDRAM_TOTAL_CYCLES = 32'h16;
  localparam logic [31:0] REG_RUN_COUNT = 32'h17;
  localparam logic [31:0] REG_BUF0_DROP_LO = 32'h18;
  localparam logic [31:0] REG_BUF0_DROP_HI = 32'h19;
  localparam logic [31:0] REG_BUF1_DROP_LO = 32'h1A;
  localparam logic [31:0] REG_BUF1_DROP_HI = 32'h1B;

  localparam logic [31:0] CARD_ID = 32'h46444B31;
  localparam logic [31:0] CARD_VERSION = 32'h00050000;

  // memory map, 32-bit word addresses
  localparam logic [24:0] SCAN_BUFFER_0 = 25'h0000000;
  localparam logic [24:0] SCAN_BUFFER_1 = 25'h0A00000;
  localparam logic [24:0] VOLUME_BASE = 25'h1400000;
  localparam logic [24:0] UNUSED_BASE = 25'h1C00000;

  // bring-up registers
  localparam logic [31:0] REG_BUILD_ID = 32'h22;
  localparam logic [31:0] REG_SDRAM_PHASE = 32'h23;
  localparam logic [31:0] REG_MEMTEST_BASE = 32'h24;
  localparam logic [31:0] REG_MEMTEST_WORDS = 32'h25;
  localparam logic [31:0] REG_MEMTEST_SEED = 32'h26;
  localparam logic [31:0] REG_MEMTEST_START = 32'h27;
  localparam logic [31:0] REG_MEMTEST_STATUS = 32'h28;
  localparam logic [31:0] REG_MEMTEST_ERRORS = 32'h29;
  localparam logic [31:0] REG_MEMTEST_FAIL_ADDRESS = 32'h2A;
  localparam logic [31:0] REG_MEMTEST_FAIL_DATA = 32'h2B;
  localparam logic [31:0] REG_MEMTEST_FAIL_LINES = 32'h2C;
  localparam logic [31:0] REG_BRIDGE_DELAY = 32'h30;
  localparam logic [31:0] REG_BRIDGE_DELAY_CONFIRM = 32'h31;
  localparam logic [31:0] REG_BRIDGE_DELAY_CONFIRMED = 32'h32;
  localparam logic [31:0] REG_BRIDGE_DELAY_STATE = 32'h33;

  // the value the rtl testbench builds into the card, read back from BUILD_ID
  localparam logic [31:0] TB_BUILD_ID = 32'hB0A4D013;

  // Board model. The SDRAM delays run from the card's pins to the parts and back; the clock trace
  // is kept apart from the command, address and write data traces. The bridge clock reaches the
  // card's registers bridge_clock after the chip's edge, and a data or flag line that the chip
  // changes is noise at the card's input buffers from bridge_early to bridge_late after that edge.
  typedef struct {
    string name;
    real sdram_clock;
    real sdram_command;
    real sdram_data;
    bit sdram_margin;
    int sdram_stuck_line;
    bit sdram_stuck_level;
    int sdram_open_line;
    real bridge_clock;
    real bridge_early;
    real bridge_late;
  } board_t;

  // The nominal board has the figures of the I/O timing section: SDRAM traces of 3 ns out and
  // 1 ns back, which put the read word at the input registers from 29.4 ns to 34.7 ns around
  // the capture edge at 32 ns (phase window 1.56 ns to 6.28 ns); a bridge clock of 4.0 ns (0.5 ns
  // trace and 3.5 ns global network); bridge outputs moving 1.0 ns to 7.0 ns after the chip's
  // edge, with 0.4 to 0.6 ns of trace and the 0.97 ns input buffer. The bridge input window is
  // then DELAYF 76 (hold) up to beyond 127 (setup at 204).
  localparam board_t NOMINAL_BOARD = '{name: "nominal", sdram_clock: 3.0, sdram_command: 3.0, sdram_data: 1.0,
                                       sdram_margin: 0, sdram_stuck_line: -1, sdram_stuck_level: 0,
                                       sdram_open_line: -1, bridge_clock: 4.0, bridge_early: 2.37,
                                       bridge_late: 8.57};

  board_t board = NOMINAL_BOARD;
  event board_changed;

  // setup and hold of the input registers, DELAYF step, bridge clock period, SDRAM part figures
  localparam real IREG_SETUP = 0.317;
  localparam real IREG_HOLD = 0.258;
  localparam real DELAY_STEP = 0.025;
  localparam real BRIDGE_PERIOD = 10.0;

class Transfer;
  logic [3:0] op;
  logic [7:0] tag;
  logic [31:0] address;
  int length;
  logic [31:0] payload [];
  int serial;

  bit done = 0;
  logic [3:0] status = 4'hF;
  logic [31:0] data [$];
  // memory read trailer
  logic [3:0] read_status = 4'hF;
  int good_count = -1;
  bit sdram_error_allowed = 0;
  bit response_lost = 0;
  int sends = 0;
  logic [7:0] tag_at_loss;
  real sent_time;
  real done_time;

  function new(logic [3:0] op, logic [31:0] address, int length);
    this.op = op;
    this.address = address;
    this.length = length;
  endfunction

  function string describe();
    string name;
    case (op)
      1: name = "register write";
      2: name = "register read";
      3: name = "memory write";
      4: name = "memory read";
      default: name = $sformatf("op %0d", op);
    endcase
    return $sformatf("%s tag %0d at 0x%0h length %0d", name, tag, address, length);
  endfunction

  // a memory read admitted with status 0 ends with the status of its trailer
  function logic [3:0] outcome();
    return op == OP_MEM_READ && status == 4'd0 ? read_status : status;
  endfunction
endclass

typedef struct {
  int rx_rate;
  int rx_min;
  int rx_max;
  int tx_rate;
  int tx_min;
  int tx_max;
  int feed_rate;
  int feed_min;
  int feed_max;
  int drain_rate;
  int drain_max;
  int drain_min;
} pacing_t;


`include "host.svh"
`include "bench.svh"

  // frame check, CRC-32 of IEEE 802.3, reflected, word fed least significant bit first
  function automatic logic [31:0] crc32_update(logic [31:0] state, logic [31:0] word);
    logic [31:0] next = state ^ word;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      next = (next >> 1) ^ (next[0] ? 32'hEDB88320 : 32'd0);
    return next;
  endfunction

  function automatic logic [31:0] crc32_words(word_queue_t words);
    logic [31:0] state = '1;
    foreach (words[index]) state = crc32_update(state, words[index]);
    return ~state;
  endfunction

endpackage
