package link_pkg;

  // transfer opcodes
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ  = 4'd2;
  localparam logic [3:0] OP_MEM_WRITE = 4'd3;
  localparam logic [3:0] OP_MEM_READ  = 4'd4;
  localparam logic [3:0] OP_EVENT     = 4'hE;

  // marker of the word that ends every admitted memory read
  localparam logic [3:0] TRAILER_MARKER = 4'hD;

  // response status
  localparam logic [3:0] STATUS_OK           = 4'd0;
  localparam logic [3:0] STATUS_REFUSED      = 4'd1;
  localparam logic [3:0] STATUS_INCOMPLETE   = 4'd2;
  localparam logic [3:0] STATUS_BAD_ADDRESS  = 4'd3;
  localparam logic [3:0] STATUS_SDRAM_ERROR  = 4'd4;
  localparam logic [3:0] STATUS_BAD_FRAME    = 4'd5;
  localparam logic [3:0] STATUS_NOT_READY    = 4'd6;
  localparam logic [3:0] STATUS_LINK_TIMEOUT = 4'd7;
  localparam logic [3:0] STATUS_ORDER_ERROR  = 4'd8;

  // sync frame
  localparam logic [15:0] SYNC0_HIGH = 16'hF5EC;
  localparam logic [31:0] SYNC1      = 32'h0FDC5EC5;
  localparam logic [31:0] SYNC2      = 32'hF023A13A;

  // registers
  localparam logic [31:0] ID_VALUE      = 32'h46444B31;
  localparam logic [31:0] VERSION_VALUE = 32'h00050000;

  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_VERSION           = 8'h01;
  localparam logic [7:0] REG_STATUS            = 8'h02;
  localparam logic [7:0] REG_ERROR_CLEAR       = 8'h03;
  localparam logic [7:0] REG_COMMIT            = 8'h04;
  localparam logic [7:0] REG_START             = 8'h05;
  localparam logic [7:0] REG_RELEASE           = 8'h06;
  localparam logic [7:0] REG_ENGINE_RESET      = 8'h07;
  localparam logic [7:0] REG_SDRAM_RESET       = 8'h08;
  localparam logic [7:0] REG_CONTROL           = 8'h09;
  localparam logic [7:0] REG_LOSS_COUNT        = 8'h10;
  localparam logic [7:0] REG_WINDOW_MISS_COUNT = 8'h11;
  localparam logic [7:0] REG_STEP_COUNT        = 8'h12;
  localparam logic [7:0] REG_RUN_CYCLES        = 8'h13;
  localparam logic [7:0] REG_STALL_CYCLES      = 8'h14;
  localparam logic [7:0] REG_SDRAM_BUSY_CYCLES = 8'h15;
  localparam logic [7:0] REG_SDRAM_TOTAL_CYCLES = 8'h16;
  localparam logic [7:0] REG_RUN_COUNT         = 8'h17;
  localparam logic [7:0] REG_BUF0_DROP_LO      = 8'h18;
  localparam logic [7:0] REG_BUF0_DROP_HI      = 8'h19;
  localparam logic [7:0] REG_BUF1_DROP_LO      = 8'h1A;
  localparam logic [7:0] REG_BUF1_DROP_HI      = 8'h1B;
  localparam logic [7:0] REG_VOLUME_CRC        = 8'h1C;
  localparam logic [7:0] REG_VOLUME_WORDS      = 8'h1D;
  localparam logic [7:0] REG_VOLUME_RUN        = 8'h1E;
  localparam logic [7:0] REG_FRAME_ERROR_COUNT = 8'h1F;
  localparam logic [7:0] REG_LINK_TIMEOUT_COUNT = 8'h20;
  localparam logic [7:0] REG_ENGINE_TIMEOUT_COUNT = 8'h21;
  localparam logic [7:0] REG_BUILD_ID          = 8'h22;
  localparam logic [7:0] REG_SDRAM_PHASE       = 8'h23;
  localparam logic [7:0] REG_MEMTEST_BASE      = 8'h24;
  localparam logic [7:0] REG_MEMTEST_WORDS     = 8'h25;
  localparam logic [7:0] REG_MEMTEST_SEED      = 8'h26;
  localparam logic [7:0] REG_MEMTEST_START     = 8'h27;
  localparam logic [7:0] REG_MEMTEST_STATUS    = 8'h28;
  localparam logic [7:0] REG_MEMTEST_ERRORS    = 8'h29;
  localparam logic [7:0] REG_MEMTEST_FAIL_ADDRESS = 8'h2A;
  localparam logic [7:0] REG_MEMTEST_FAIL_DATA = 8'h2B;
  localparam logic [7:0] REG_MEMTEST_FAIL_LINES = 8'h2C;

  // bridge delay registers, answered in the bridge domain by the parser
  localparam logic [7:0] REG_BRIDGE_DELAY      = 8'h30;
  localparam logic [7:0] REG_BRIDGE_DELAY_CONFIRM = 8'h31;
  localparam logic [7:0] REG_BRIDGE_DELAY_CONFIRMED = 8'h32;
  localparam logic [7:0] REG_BRIDGE_DELAY_STATE = 8'h33;

  // MEMTEST_STATUS result
  localparam logic [2:0] MEMTEST_NONE        = 3'd0;
  localparam logic [2:0] MEMTEST_RUNNING     = 3'd1;
  localparam logic [2:0] MEMTEST_RESET       = 3'd4;
  localparam int BIT_MEMTEST_LINES = 4;

  // MEMTEST_START data
  localparam int BIT_ADDRESS_LINES = 0;

  // BRIDGE_DELAY_STATE
  localparam int BIT_DELAY_TRIAL        = 0;
  localparam int BIT_DELAY_SEARCH_TRIAL = 1;
  localparam int BIT_DELAY_MOVING       = 2;
  localparam int BIT_DELAY_SEARCH_LOW   = 8;   // 7 bits
  localparam int BIT_DELAY_SEARCH_HIGH  = 16;  // 7 bits
  localparam int BIT_DELAY_LOW_OPEN     = 24;
  localparam int BIT_DELAY_HIGH_OPEN    = 25;
  localparam int BIT_DELAY_SEARCH_FOUND = 26;
  localparam int BIT_DELAY_SEARCHED     = 31;

  // bridge input delay and sdram clock phase
  localparam logic [6:0] DELAY_BUILD_VALUE = 7'd108;
  localparam int DELAY_MARGIN_STEPS = 40;

  // CONTROL bits
  localparam int BIT_STREAM = 0;

  // status bits
  localparam int BIT_BUF0_STATE    = 0;   // 2 bits
  localparam int BIT_BUF0_INCOMPLETE = 2;
  localparam int BIT_BUF1_STATE    = 3;   // 2 bits
  localparam int BIT_BUF1_INCOMPLETE = 5;
  localparam int BIT_VOLUME_STATE  = 6;   // 2 bits
  localparam int BIT_START_PENDING = 8;
  localparam int BIT_PENDING_BUFFER = 9;
  localparam int BIT_RUN_ACTIVE    = 10;
  localparam int BIT_ENGINE_BUSY   = 11;
  localparam int BIT_CORE_READY    = 12;
  localparam int BIT_SDRAM_READY   = 13;
  localparam int BIT_CLOCK_PRESENT = 14;
  localparam int BIT_LAST_ERROR    = 15;  // 2 bits
  localparam int BIT_RUN_ERROR     = 17;
  localparam int BIT_LINK_LOSS     = 18;
  localparam int BIT_SDRAM_ERROR   = 19;
  localparam int BIT_WINDOW_MISS   = 20;
  localparam int BIT_ACTIVE_BUFFER = 21;
  localparam int BIT_LAST_RUN      = 22;  // 2 bits
  localparam int BIT_WINDOW_ERROR  = 24;
  localparam int BIT_GEOMETRY_ERROR = 25;
  localparam int BIT_LINK_TIMEOUT  = 26;
  localparam int BIT_ENGINE_TIMEOUT = 27;
  localparam int BIT_FRAME_ERROR   = 28;
  localparam int BIT_ORDER_ERROR   = 29;
  localparam int BIT_DELAY_REVERT  = 30;
  localparam int BIT_BRINGUP_BUSY  = 31;
  localparam logic [31:0] STICKY_MASK = (32'd1 << BIT_RUN_ERROR) | (32'd1 << BIT_LINK_LOSS)
                                      | (32'd1 << BIT_SDRAM_ERROR) | (32'd1 << BIT_WINDOW_MISS)
                                      | (32'd1 << BIT_WINDOW_ERROR) | (32'd1 << BIT_GEOMETRY_ERROR)
                                      | (32'd1 << BIT_LINK_TIMEOUT) | (32'd1 << BIT_ENGINE_TIMEOUT)
                                      | (32'd1 << BIT_FRAME_ERROR) | (32'd1 << BIT_ORDER_ERROR)
                                      | (32'd1 << BIT_DELAY_REVERT);

  // ownership states
  localparam logic [1:0] BUFFER_HOST      = 2'd0;
  localparam logic [1:0] BUFFER_COMMITTED = 2'd1;
  localparam logic [1:0] BUFFER_ACTIVE    = 2'd2;
  localparam logic [1:0] VOLUME_FREE      = 2'd0;
  localparam logic [1:0] VOLUME_ENGINE    = 2'd1;
  localparam logic [1:0] VOLUME_HOST      = 2'd2;

  // memory map in 32-bit words
  localparam logic [31:0] BUFFER1_BASE = 32'h0A00000;
  localparam logic [31:0] VOLUME_BASE  = 32'h1400000;
  localparam logic [31:0] MEMORY_END   = 32'h1C00000;

  // bridge to ctrl messages
  localparam logic [2:0] MSG_REG_WRITE   = 3'd0;
  localparam logic [2:0] MSG_REG_READ    = 3'd1;
  localparam logic [2:0] MSG_CHECK_WRITE = 3'd2;
  localparam logic [2:0] MSG_CHECK_READ  = 3'd3;
  localparam logic [2:0] MSG_MEM_DONE    = 3'd4;
  localparam logic [2:0] MSG_LOSS_REPORT = 3'd5;
  localparam logic [2:0] MSG_SYNCED      = 3'd6;
  localparam logic [2:0] MSG_LINK_BOUND  = 3'd7;

  // MSG_SYNCED data: the seq of the host's sync frame, or with SYNC_SENT that of a sync frame the
  // card sends after a bad frame
  localparam int SYNC_SENT = 16;

  // memory transfer results carried by MSG_MEM_DONE
  localparam logic [1:0] RESULT_OK          = 2'd0;
  localparam logic [1:0] RESULT_DROPPED     = 2'd1;
  localparam logic [1:0] RESULT_ERROR       = 2'd2;
  localparam logic [1:0] RESULT_NOT_STARTED = 2'd3;

  typedef struct packed {
    logic [2:0]  kind;
    logic [31:0] address;
    logic [31:0] data;
  } link_request_t;

  // MSG_LINK_BOUND data: the first bound of a transfer, or the second, which asks for an sdram reset
  localparam int BOUND_SDRAM_RESET = 0;

  typedef struct packed {
    logic [3:0]  status;
    logic [31:0] data;
  } link_response_t;

  // the last transfer taken before a loss, and what became of it. frame marks a loss raised by
  // the request's own CRC word
  typedef struct packed {
    logic       named;
    logic       not_executed;
    logic       not_delivered;
    logic       frame;
    logic [7:0] tag;
  } loss_info_t;

  // search_armed is clear only when the loss reported was a failed request check, so that an
  // ordinary frame error with a long payload behind it never starts the delay search
  typedef struct packed {
    logic        search_armed;
    logic        loss;
    loss_info_t  info;
    logic [15:0] sequence_number;
  } link_startup_t;

endpackage
