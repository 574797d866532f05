module output_scaler #(
  parameter int BUFFER_WORDS = 32,
  parameter int PACE_CREDITS = 8,
  parameter int LEAST_SPACING = 100
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run_clear,
  input  logic halt,
  input  logic [3:0] tiles_x,
  input  logic [3:0] tiles_y,
  input  logic [17:0] out_mul,
  input  logic [5:0] out_shift,

  // one finished tile, in run order
  input  logic start,
  input  logic bank,
  input  logic [9:0] burst_spacing,
  output logic done,
  output logic idle,

  // accumulator read port
  output logic rd_en,
  output logic rd_bank,
  output logic [13:0] rd_addr,
  input  logic rd_valid,
  input  logic [31:0] rd_data,

  // write-back buffer
  output logic burst_push,
  output logic [24:0] burst_address,
  output logic word_push,
  output logic [31:0] word_data,
  input  logic word_pop,

  // volume checksum
  output logic [31:0] volume_crc,
  output logic [31:0] volume_words
);

  localparam logic [24:0] VOLUME_BASE = 25'h1400000;

  // volume strides in words
  logic [24:0] row_words;
  logic [24:0] plane_words;

  always_ff @(posedge clk) begin
    row_words <= {17'd0, tiles_x, 4'd0};
    plane_words <= ({12'd0, tiles_y, 9'd0} & {25{tiles_x[0]}}) + ({11'd0, tiles_y, 10'd0} & {25{tiles_x[1]}}) +
                   ({10'd0, tiles_y, 11'd0} & {25{tiles_x[2]}}) + ({9'd0, tiles_y, 12'd0} & {25{tiles_x[3]}});
  end

  // tile origin, tiles in run order with tx fastest
  logic [24:0] tile_base, tile_row_base, tile_plane_base;
  logic [2:0] tile_x, tile_y;

  // bursts of the tile: kz outer, then cy, then the two halves of the row
  logic reading;
  logic [9:0] burst;
  logic [3:0] burst_read;
  logic in_burst;
  logic [24:0] row_address, plane_address;
  logic [7:0] reserved;
  logic [14:0] returned;
  logic [4:0] in_flight;

  assign rd_bank = bank;

  // A credit falls due every burst_spacing cycles and each burst spends one. Up to PACE_CREDITS
  // are banked, so that bursts held back by a full write-back path are made up later and do not
  // delay the rest of the tile.
  logic [9:0] pace_timer;
  logic [3:0] credits;
  logic credit_due, credit_add, credit_spend;
  logic paced;

  // The spacing never falls below LEAST_SPACING while window reads can share the bus, because a
  // step can then carry no more write-back bursts than the specification's bus limit leaves room
  // for. The sequencer sends a zero spacing both for the drain after the last step and for tiles
  // of one or two steps, so a zero means full speed only after a tile of the run has started
  // with a spacing.
  logic run_paced;
  logic full_speed;
  logic [9:0] spacing;

  assign full_speed = burst_spacing == '0 && run_paced;
  assign spacing = burst_spacing > 10'(LEAST_SPACING) ? burst_spacing : 10'(LEAST_SPACING);

  assign credit_due = pace_timer == '0;
  assign credit_spend = burst_push && credits != '0;
  assign credit_add = credit_due && (credits != 4'(PACE_CREDITS) || credit_spend);
  assign paced = full_speed || credits != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_timer <= '0;
      credits <= '0;
      run_paced <= 1'b0;
    end else if (run_clear) begin
      pace_timer <= '0;
      credits <= '0;
      run_paced <= 1'b0;
    end else begin
      if (start && burst_spacing != '0) run_paced <= 1'b1;
      if (!credit_due) pace_timer <= pace_timer - 10'd1;
      else if (!full_speed) pace_timer <= spacing - 10'd1;
      case ({credit_add, credit_spend})
        2'b10: credits <= credits + 4'd1;
        2'b01: credits <= credits - 4'd1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_base <= VOLUME_BASE;
      tile_row_base <= VOLUME_BASE;
      tile_plane_base <= VOLUME_BASE;
      tile_x <= '0;
      tile_y <= '0;
      reading <= 1'b0;
      in_burst <= 1'b0;
      burst <= '0;
      burst_read <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      burst_push <= 1'b0;
      burst_address <= '0;
      row_address <= '0;
      plane_address <= '0;
    end else if (run_clear) begin
      tile_base <= VOLUME_BASE;
      tile_row_base <= VOLUME_BASE;
      tile_plane_base <= VOLUME_BASE;
      tile_x <= '0;
      tile_y <= '0;
      reading <= 1'b0;
      in_burst <= 1'b0;
      rd_en <= 1'b0;
      burst_push <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      burst_push <= 1'b0;

      if (start) begin
        reading <= 1'b1;
        burst <= '0;
        in_burst <= 1'b0;
        row_address <= tile_base;
        plane_address <= tile_base;
      end else if (reading) begin
        if (!in_burst) begin
          if (halt) reading <= 1'b0;
          else if (reserved <= 8'(BUFFER_WORDS - 8) && paced) begin
            in_burst <= 1'b1;
            burst_read <= '0;
            burst_push <= 1'b1;
            burst_address <= row_address + {21'd0, burst[0], 3'd0};
          end
        end else begin
          rd_en <= 1'b1;
          rd_addr <= {burst[5:1], burst[0], burst_read, burst[9:6]};
          burst_read <= burst_read + 4'd1;
          if (burst_read == 4'd15) begin
            in_burst <= 1'b0;
            burst <= burst + 10'd1;
            if (burst[0]) begin
              if (burst[5:1] != 5'd31) row_address <= row_address + row_words;
              else begin
                row_address <= plane_address + plane_words;
                plane_address <= plane_address + plane_words;
              end
            end
            if (burst == 10'd1023) begin
              reading <= 1'b0;

              // next tile origin
              if (tile_x != 3'(tiles_x - 4'd1)) begin
                tile_x <= tile_x + 3'd1;
                tile_base <= tile_base + 25'd16;
              end else begin
                tile_x <= '0;
                if (tile_y != 3'(tiles_y - 4'd1)) begin
                  tile_y <= tile_y + 3'd1;
                  tile_row_base <= tile_row_base + {row_words[19:0], 5'd0};
                  tile_base <= tile_row_base + {row_words[19:0], 5'd0};
                end else begin
                  tile_y <= '0;
                  tile_plane_base <= tile_plane_base + {plane_words[20:0], 4'd0};
                  tile_row_base <= tile_plane_base + {plane_words[20:0], 4'd0};
                  tile_base <= tile_plane_base + {plane_words[20:0], 4'd0};
                end
              end
            end
          end
        end
      end
    end
  end

  // buffer space reserved for bursts being read; a word taken is released a cycle late, which
  // keeps the write-back handshake off this counter and only ever underestimates the space
  logic word_popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_popped <= 1'b0;
      reserved <= '0;
    end else if (run_clear) begin
      word_popped <= 1'b0;
      reserved <= '0;
    end else begin
      word_popped <= word_pop;
      case ({burst_push, word_popped})
        2'b10: reserved <= reserved + 8'd8;
        2'b11: reserved <= reserved + 8'd7;
        2'b01: reserved <= reserved - 8'd1;
        default: ;
      endcase
    end
  end

  // reads returned; the bank is free once the last one is back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
      done <= 1'b0;
    end else if (run_clear) begin
      returned <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) returned <= '0;
      else if (rd_valid) begin
        returned <= returned + 15'd1;
        if (returned == 15'd16383) done <= 1'b1;
      end
    end
  end

  // scale: two unsigned 16 x 18 products, the sign of the upper half subtracted afterwards
  logic valid_1, valid_2, valid_3, valid_4, valid_5, valid_6;
  logic [33:0] low_1, high_1;
  logic negative_1;
  logic [17:0] multiplier_1;
  logic signed [34:0] high_2;
  logic [33:0] low_2;
  logic signed [51:0] product_3;
  logic signed [51:0] rounded_4;
  logic signed [51:0] coarse_5;
  logic signed [51:0] shifted_6;
  logic [47:0] round_bit;

  always_ff @(posedge clk)
    round_bit <= 48'd1 << (out_shift - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_1 <= rd_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    low_1 <= rd_data[15:0] * out_mul;
    high_1 <= rd_data[31:16] * out_mul;
    negative_1 <= rd_data[31];
    multiplier_1 <= out_mul;

    high_2 <= $signed({1'b0, high_1}) - (negative_1 ? $signed({1'b0, multiplier_1, 16'd0}) : 35'sd0);
    low_2 <= low_1;

    product_3 <= $signed({high_2, 16'd0}) + $signed({18'd0, low_2});

    rounded_4 <= product_3 + $signed({4'd0, round_bit});

    coarse_5 <= rounded_4 >>> {out_shift[5:3], 3'd0};

    shifted_6 <= coarse_5 >>> out_shift[2:0];
  end

  // saturate to int16
  logic [15:0] voxel;

  always_comb begin
    if (shifted_6[51:15] == '0 || shifted_6[51:15] == '1) voxel = shifted_6[15:0];
    else if (shifted_6[51]) voxel = 16'h8000;
    else voxel = 16'h7fff;
  end

  // pack two voxels, even i in the low half
  logic odd;
  logic [15:0] even_voxel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
      word_push <= 1'b0;
      even_voxel <= '0;
      word_data <= '0;
    end else if (run_clear) begin
      odd <= 1'b0;
      word_push <= 1'b0;
    end else begin
      word_push <= 1'b0;
      if (valid_6) begin
        odd <= !odd;
        if (!odd) even_voxel <= voxel;
        else begin
          word_push <= 1'b1;
          word_data <= {voxel, even_voxel};
        end
      end
    end
  end

  // volume checksum over the words handed on, fed from word_data
  logic [31:0] crc_state, crc_next;

  crc32_word u_crc (.crc(crc_state), .data(word_data), .next(crc_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= '1;
      volume_words <= '0;
    end else if (run_clear) begin
      crc_state <= '1;
      volume_words <= '0;
    end else if (word_push) begin
      crc_state <= crc_next;
      volume_words <= volume_words + 32'd1;
    end
  end

  assign volume_crc = ~crc_state;

  // nothing read, in the pipeline or waiting to be packed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_flight <= '0;
    else in_flight <= in_flight + {4'd0, rd_en} - {4'd0, rd_valid};
  end

  assign idle = !reading && !rd_en && in_flight == '0 && !valid_1 && !valid_2 && !valid_3 && !valid_4 &&
                !valid_5 && !valid_6 && !word_push;

endmodule
