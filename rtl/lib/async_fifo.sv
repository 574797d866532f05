module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit OUTPUT_QUEUE = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic                  wr_open,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_count,
  output logic                  rd_open
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  // up to this depth the store is lut ram, above it ebr
  localparam int LUT_RAM_MAX_LOG2 = 5;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] gray);
    logic [PTR-1:0] value;
    value[PTR-1] = gray[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  logic wr_side_rst_n, rd_side_rst_n;

  xing_reset u_reset (
    .a_clk(wr_clk), .a_rst_n(wr_rst_n), .b_clk(rd_clk), .b_rst_n(rd_rst_n),
    .a_side_rst_n(wr_side_rst_n), .b_side_rst_n(rd_side_rst_n),
    .a_open(wr_open), .b_open(rd_open));

  logic [PTR-1:0] rd_bin, rd_gray;

  // write side
  logic [PTR-1:0] wr_bin, wr_gray, rd_gray_at_wr, rd_bin_at_wr;
  logic [PTR-1:0] wr_used_next, wr_free_q;
  logic           wr_push, wr_not_full;

  // fill state registered from an upper bound of its next value that counts a push in every
  // cycle, so the producer's push logic is not on the path. the bound can reach DEPTH + 1 when the
  // fifo is full, which the top bit catches, and one place of capacity is lost near full. the read
  // pointer is decoded from gray into a register first, so a pop shows as free space a cycle later
  // and the bound stays an upper bound
  assign wr_used_next = wr_bin + PTR'(1) - rd_bin_at_wr;
  assign wr_ready     = wr_open && wr_not_full;
  assign wr_push      = wr_valid && wr_ready;
  assign wr_free      = wr_free_q;

  always_ff @(posedge wr_clk) begin
    if (!wr_side_rst_n) begin
      wr_not_full <= 1'b1;
      wr_free_q   <= PTR'(DEPTH);
    end else begin
      wr_not_full <= !wr_used_next[PTR-1];
      wr_free_q   <= wr_used_next[PTR-1] ? '0 : PTR'(DEPTH) - wr_used_next;
    end
  end

`ifdef PLANT_BINARY_POINTER
  // planted fault: the dma write crossing (32 bits, 512 deep, no output queue) sends its write
  // pointer in binary, which reads back right in simulation and only the gray check can see
  localparam bit BINARY_POINTER = WIDTH == 32 && DEPTH_LOG2 == 9 && !OUTPUT_QUEUE;
`endif

  // the gray pointer is a plain register bank feeding its synchronizer, so its bits skew only by routing
  always_ff @(posedge wr_clk) begin
    if (!wr_side_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
`ifdef PLANT_BINARY_POINTER
      wr_gray <= BINARY_POINTER ? wr_bin + 1'b1 : to_gray(wr_bin + 1'b1);
`else
      wr_gray <= to_gray(wr_bin + 1'b1);
`endif
    end
  end

  sync_bits #(.WIDTH(PTR), .SYNC_RESET(1'b1)) u_rd_gray (.clk(wr_clk), .rst_n(wr_side_rst_n), .d(rd_gray), .q(rd_gray_at_wr));

  always_ff @(posedge wr_clk) begin
    if (!wr_side_rst_n) rd_bin_at_wr <= '0;
    else                rd_bin_at_wr <= from_gray(rd_gray_at_wr);
  end

  // read side
  logic [PTR-1:0] wr_gray_at_rd, wr_bin_at_rd;
  logic           ram_valid, ram_taken, room, fetch;
  logic [WIDTH-1:0] ram_q;

  sync_bits #(.WIDTH(PTR), .SYNC_RESET(1'b1)) u_wr_gray (.clk(rd_clk), .rst_n(rd_side_rst_n), .d(wr_gray), .q(wr_gray_at_rd));

  always_ff @(posedge rd_clk) begin
    if (!rd_side_rst_n) wr_bin_at_rd <= '0;
`ifdef PLANT_BINARY_POINTER
    else                wr_bin_at_rd <= BINARY_POINTER ? wr_gray_at_rd : from_gray(wr_gray_at_rd);
`else
    else                wr_bin_at_rd <= from_gray(wr_gray_at_rd);
`endif
  end

  assign fetch = rd_open && (wr_bin_at_rd != rd_bin) && room;

  always_ff @(posedge rd_clk) begin
    if (!rd_side_rst_n) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      ram_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (fetch)          ram_valid <= 1'b1;
      else if (ram_taken) ram_valid <= 1'b0;
    end
  end

  if (!OUTPUT_QUEUE) begin : g_direct_output
    assign room      = !ram_valid || rd_ready;
    assign ram_taken = rd_ready;
    assign rd_valid  = ram_valid;
    assign rd_data   = ram_q;
    assign rd_count  = (wr_bin_at_rd - rd_bin) + PTR'(ram_valid);
  end else begin : g_output_queue
    // the store's output goes through registers before the reader, and the fetch is decided from
    // registers alone. three places keep one word per cycle with the fetch a cycle ahead of the pop
    logic [WIDTH-1:0] queue [3];
    logic [1:0]       queue_count, queue_tail;
    logic             pop;

    assign pop        = rd_ready && (queue_count != 2'd0);
    assign queue_tail = queue_count - 2'(pop);
    assign room       = (3'(queue_count) + 3'(ram_valid)) <= 3'd2;
    assign ram_taken  = 1'b1;

    always_ff @(posedge rd_clk) begin
      if (!rd_side_rst_n) queue_count <= '0;
      else                queue_count <= queue_tail + 2'(ram_valid);
    end

    always_ff @(posedge rd_clk) begin
      for (int i = 0; i < 3; i++) begin
        if (ram_valid && queue_tail == 2'(i)) queue[i] <= ram_q;
        else if (pop && i < 2)                queue[i] <= queue[i+1];
      end
    end

    assign rd_valid = queue_count != 2'd0;
    assign rd_data  = queue[0];
    assign rd_count = (wr_bin_at_rd - rd_bin) + PTR'(ram_valid) + PTR'(queue_count);
  end

`ifndef SYNTHESIS
  // gray check: at most one pointer bit changes per edge of the pointer's own clock. the pointer
  // seen at the previous edge is forgotten while either side is in reset, because the
  // asynchronous clear may move any number of bits. kept out of the rtl line coverage
  /* verilator coverage_off */
  logic           check_rst_n, wr_gray_known, rd_gray_known;
  logic [PTR-1:0] wr_gray_seen, rd_gray_seen, wr_gray_step, rd_gray_step;

  assign check_rst_n  = wr_side_rst_n && rd_side_rst_n;
  assign wr_gray_step = wr_gray ^ wr_gray_seen;
  assign rd_gray_step = rd_gray ^ rd_gray_seen;

  always @(posedge wr_clk or negedge check_rst_n) begin
    if (!check_rst_n) begin
      wr_gray_known <= 1'b0;
    end else begin
      if (wr_gray_known && (wr_gray_step & (wr_gray_step - 1'b1)) != '0)
        $error("async_fifo %m: write gray pointer %b to %b changes more than one bit", wr_gray_seen, wr_gray);
      wr_gray_known <= 1'b1;
      wr_gray_seen  <= wr_gray;
    end
  end

  always @(posedge rd_clk or negedge check_rst_n) begin
    if (!check_rst_n) begin
      rd_gray_known <= 1'b0;
    end else begin
      if (rd_gray_known && (rd_gray_step & (rd_gray_step - 1'b1)) != '0)
        $error("async_fifo %m: read gray pointer %b to %b changes more than one bit", rd_gray_seen, rd_gray);
      rd_gray_known <= 1'b1;
      rd_gray_seen  <= rd_gray;
    end
  end
  /* verilator coverage_on */
`endif

  // store
  if (DEPTH_LOG2 <= LUT_RAM_MAX_LOG2) begin : g_lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_push) store[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) ram_q <= store[rd_bin[DEPTH_LOG2-1:0]];
    end
  end else begin : g_block_ram
    (* ram_style = "block" *) logic [WIDTH-1:0] store [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_push) store[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (fetch) ram_q <= store[rd_bin[DEPTH_LOG2-1:0]];
    end
  end

endmodule
