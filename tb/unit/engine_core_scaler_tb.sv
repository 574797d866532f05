`timescale 1ns / 1ps

module engine_core_scaler_tb;

  localparam int READ_LATENCY = 8;
  localparam int PACE_CREDITS = 8;
  localparam int LEAST_SPACING = 100;
  localparam int TILE_WORDS = 8192;
  localparam logic [24:0] VOLUME_BASE = 25'h1400000;
  localparam int COMPARE_WORDS = TILE_WORDS;

  `include "volume_compare.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic run_clear = 1'b0;
  logic [3:0] tiles_x = 4'd2;
  logic [3:0] tiles_y = 4'd1;
  logic [17:0] out_mul;
  logic [5:0] out_shift;
  logic start = 1'b0;
  logic bank = 1'b0;
  logic [9:0] burst_spacing = '0;
  logic done, idle;
  logic rd_en, rd_bank, rd_valid;
  logic [13:0] rd_addr;
  logic [31:0] rd_data;
  logic burst_push, word_push, word_pop;
  logic [24:0] burst_address;
  logic [31:0] word_data;
  logic wb_valid, wb_ready;
  logic [32:0] wb_word;
  logic wb_ack_valid = 1'b0;
  logic writeback_idle, sdram_error;

  output_scaler #(.PACE_CREDITS(PACE_CREDITS)) u_scaler (
    .clk(clk), .rst_n(rst_n), .run_clear(run_clear), .halt(1'b0), .tiles_x(tiles_x), .tiles_y(tiles_y),
    .out_mul(out_mul), .out_shift(out_shift), .start(start), .bank(bank),
    .burst_spacing(burst_spacing), .done(done), .idle(idle),
    .rd_en(rd_en), .rd_bank(rd_bank), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
    .burst_push(burst_push), .burst_address(burst_address), .word_push(word_push), .word_data(word_data),
    .word_pop(word_pop));

  writeback u_writeback (
    .clk(clk), .rst_n(rst_n), .run_clear(run_clear), .halt(1'b0), .burst_push(burst_push),
    .burst_address(burst_address), .word_push(word_push), .word_data(word_data), .word_pop(word_pop),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_word(wb_word), .wb_ack_valid(wb_ack_valid),
    .wb_ack_err(1'b0), .idle(writeback_idle), .sdram_error(sdram_error));

  // accumulator banks behind a fixed read latency
  logic [31:0] banks [2][16384];
  logic [READ_LATENCY-1:0] read_valid;
  logic [31:0] read_data [READ_LATENCY];

  always_ff @(posedge clk) begin
    read_valid <= {read_valid[READ_LATENCY-2:0], rd_en};
    read_data[0] <= banks[rd_bank][rd_addr];
    for (int stage = 1; stage < READ_LATENCY; stage++) read_data[stage] <= read_data[stage - 1];
  end

  assign rd_valid = read_valid[READ_LATENCY-1];
  assign rd_data = read_data[READ_LATENCY-1];

  // reference scaling; +floor drops the rounding, to show that the compare can fail
  bit floor_only = 1'b0;

  function automatic logic [15:0] scaled(logic [31:0] acc, logic [17:0] multiplier, logic [5:0] shift);
    longint product = longint'($signed(acc)) * longint'(multiplier);
    longint rounded = floor_only ? product >>> shift : (product + (64'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 32767) return 16'h7fff;
    if (rounded < -32768) return 16'h8000;
    return 16'(rounded);
  endfunction

  // stream capture and acks
  int stream_state = 0;
  logic [24:0] stream_address;
  logic [31:0] written [int];
  int format_errors = 0;
  int acks_due = 0;

  bit hold_ready = 1'b0;

  always @(posedge clk) wb_ready <= $urandom_range(99) < 70 && !hold_ready;

  always @(posedge clk) begin
    wb_ack_valid <= 1'b0;
    if (acks_due > 0 && $urandom_range(3) == 0) begin
      wb_ack_valid <= 1'b1;
      acks_due--;
    end
    if (wb_valid && wb_ready) begin
      if (stream_state == 0) begin
        if (!wb_word[32]) format_errors++;
        stream_address = wb_word[24:0];
        stream_state = 1;
      end else begin
        if (wb_word[32]) format_errors++;
        written[int'(stream_address) + stream_state - 1] = wb_word[31:0];
        stream_state = stream_state == 8 ? 0 : stream_state + 1;
        if (stream_state == 0) acks_due++;
      end
    end
  end

  // burst push times of the current tile
  longint cycle = 0;
  longint pushes[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (burst_push) pushes.push_back(cycle);
  end

  // no more bursts than the credits banked and due: j - i <= PACE_CREDITS + (t_j - t_i) / spacing
  function automatic int pace_violations(input logic [9:0] spacing);
    int count = 0;
    for (int j = 0; j < pushes.size(); j++)
      for (int i = 0; i < j; i++)
        if (j - i > PACE_CREDITS + int'((pushes[j] - pushes[i]) / longint'(spacing))) count++;
    return count;
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // one tile (tx 1, ty 0, tz 0 of a 64 x 32 plane) from the given bank and scale; the tile before
  // it is read out at first_spacing, and with hold set the write-back stream stops for that many
  // cycles after the 100th burst
  task automatic scale_tile(input logic [17:0] multiplier, input logic [5:0] shift, input logic which,
                            input logic [9:0] spacing, input int hold, input string name,
                            input logic [9:0] first_spacing = spacing);
    int missing = 0;
    int paced_at;
    longint began;
    words_t tile_words, tile_expected;
    written.delete();
    out_mul = multiplier;
    out_shift = shift;
    bank = which;
    burst_spacing = first_spacing;
    @(posedge clk) run_clear <= 1'b1;
    @(posedge clk) run_clear <= 1'b0;
    repeat (4) @(posedge clk);

    // the first tile after a clear sits at tx 0; read it out and discard, then the one at tx 1
    for (int tile = 0; tile < 2; tile++) begin
      if (tile == 1) begin
        written.delete();
        burst_spacing = spacing;
      end
      pushes.delete();
      @(posedge clk) start <= 1'b1;
      began = cycle;
      @(posedge clk) start <= 1'b0;
      if (tile == 1 && hold > 0) begin
        wait (pushes.size() == 100);
        hold_ready = 1'b1;
        repeat (hold) @(posedge clk);
        hold_ready = 1'b0;
      end
      wait (done);
      wait (idle && writeback_idle && acks_due == 0);
      @(posedge clk);
    end

    for (int kz = 0; kz < 16; kz++)
      for (int cy = 0; cy < 32; cy++)
        for (int pair = 0; pair < 16; pair++) begin
          int index = kz * 512 + cy * 16 + pair;
          int address = int'(VOLUME_BASE) + kz * 32 * 32 + cy * 32 + 16 + pair;
          tile_expected[index] = {scaled(banks[which][(cy * 32 + 2 * pair + 1) * 16 + kz], multiplier, shift),
                                  scaled(banks[which][(cy * 32 + 2 * pair) * 16 + kz], multiplier, shift)};
          if (written.exists(address)) tile_words[index] = written[address];
          else begin
            tile_words[index] = ~tile_expected[index];
            missing++;
          end
        end
    check(missing == 0 && written.size() == TILE_WORDS, {name, ": every word of the tile written once"});
    check(volume_mismatches(tile_words, tile_expected, TILE_WORDS) == 0, {name, ": scaled words"});

    // A zero spacing drains at full speed only after a paced tile of the same run. Every other
    // spacing is raised to the least one, so that no step carries more bursts than the bus limit
    // allows at any view count.
    if (spacing == 10'd0 && first_spacing != 10'd0) begin
      $display("  last burst %0d cycles after start, full-speed drain", pushes[$] - began);
      check(pushes.size() == 1024 && pushes[$] - began <= 1024 * 20, {name, ": full-speed drain"});
    end else begin
      paced_at = int'(spacing) > LEAST_SPACING ? int'(spacing) : LEAST_SPACING;
      check(pushes.size() == 1024 && pace_violations(10'(paced_at)) == 0,
            $sformatf("%s: bursts within the pacing credits at %0d cycles", name, paced_at));
      $display("  last burst %0d cycles after start, %0d at the spacing", pushes[$] - began, 1024 * paced_at);
      check(pushes[$] - began <= 1024 * longint'(paced_at), {name, ": tile within 1024 spacings"});
    end
  endtask

  initial begin
    int saturated = 0;
    floor_only = $test$plusargs("floor");

    // extremes first, then random accumulators
    for (int which = 0; which < 2; which++)
      for (int address = 0; address < 16384; address++) begin
        case (address % 97)
          0: banks[which][address] = 32'h7fffffff;
          1: banks[which][address] = 32'h80000000;
          2: banks[which][address] = 32'hffffffff;
          3: banks[which][address] = 32'h00000001;
          4: banks[which][address] = 32'h00000000;
          default: banks[which][address] = $urandom;
        endcase
      end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    scale_tile(18'd1, 6'd1, 1'b0, 10'd0, 0, "out_mul 1, out_shift 1, tiles of one step");
    scale_tile(18'h3ffff, 6'd48, 1'b1, 10'd16, 0, "largest out_mul, out_shift 48, three steps a tile");
    scale_tile(18'h3ffff, 6'd20, 1'b0, 10'd48, 0, "largest out_mul, out_shift 20, saturating");
    scale_tile(18'd253137, 6'd26, 1'b1, 10'd0, 0, "smoke case scale");
    scale_tile(18'd253137, 6'd26, 1'b0, 10'd96, 0, "eight steps a tile");
    scale_tile(18'd253137, 6'd26, 1'b1, 10'd112, 0, "nine steps a tile");
    scale_tile(18'($urandom), 6'(1 + $urandom_range(47)), 1'b0, 10'd576, 0, "random scale, full-size spacing");
    scale_tile(18'd253137, 6'd26, 1'b1, 10'd576, 10 * 576, "full-size spacing, stream held for ten spacings");
    scale_tile(18'd253137, 6'd26, 1'b0, 10'd0, 0, "drain after a paced tile", 10'd112);
    check(format_errors == 0, "write-back stream format");

    for (int address = 0; address < 16384; address++)
      if (scaled(banks[0][address], 18'h3ffff, 6'd20) inside {16'h7fff, 16'h8000}) saturated++;
    check(saturated > 1000, "saturation exercised");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "output scaler test failed");
    $finish;
  end

endmodule
