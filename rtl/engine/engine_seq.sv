module engine_seq (
  input  logic clk,
  input  logic rst_n,

  // command and status
  input  logic cmd_start,
  input  logic [24:0] cmd_base,
  input  logic [1:0] cmd_run,
  output logic busy,
  output logic done_pulse,
  output logic [1:0] done_error,
  output logic [31:0] cnt_steps,
  output logic [31:0] cnt_run_cycles,
  output logic [31:0] cnt_stall_cycles,

  // run constants from the scan header
  output logic run_clear,
  output logic [24:0] run_base,
  output logic [1:0] run_number,
  output logic [3:0] tiles_x,
  output logic [3:0] tiles_y,
  output logic [8:0] nu,
  output logic [8:0] nv,
  output logic [8:0] n_views,
  output logic [17:0] r6,
  output logic signed [31:0] u0,
  output logic signed [31:0] v0,
  output logic [17:0] out_mul,
  output logic [5:0] out_shift,

  // fetch engine
  output logic load_header,
  output logic load_terms,
  input  logic load_done,
  input  logic shift_error,
  input  logic header_valid,
  input  logic [5:0] header_index,
  input  logic [31:0] header_data,
  output logic fetch_start,
  output logic [5:0] fetch_group,
  output logic signed [9:0] fetch_x2,
  output logic signed [9:0] fetch_y2,
  output logic signed [9:0] fetch_z2,
  output logic fetch_half,
  output logic half_free,
  input  logic fetch_done,
  input  logic [1:0] fetch_status,
  input  logic fetch_idle,
  input  logic sdram_error,
  output logic halt,

  // lanes and accumulator tree
  input  logic lanes_idle,
  output logic step_start,
  output logic step_first,
  output logic step_bank,
  input  logic step_done,

  // output scaler and write-back
  output logic scale_start,
  output logic scale_bank,
  output logic [9:0] scale_spacing,
  input  logic scale_done,
  input  logic drain_idle
);

  localparam logic [31:0] MAGIC = 32'h46444B31;

  // a write-back burst is eight words of two voxels
  localparam int TILE_BURSTS = engine_pkg::STEP_VOXELS / 16;
  localparam int STEP_CYCLES = engine_pkg::TILE_COLUMNS * engine_pkg::COLUMN_CYCLES;

  typedef enum logic [2:0] {S_IDLE, S_HEADER, S_TERMS, S_RUN, S_FINISH} state_t;
  typedef enum logic [1:0] {F_NEED, F_BUSY, F_READY} fetch_state_t;

  state_t state;
  fetch_state_t fetch_state;
  logic [1:0] error_code;
  logic header_bad;
  logic stopped;

  // tile counts
  logic [8:0] nx, ny, nz;
  logic [4:0] tiles_z;
  logic [5:0] last_group;
  logic [2:0] last_tx, last_ty;
  logic [3:0] last_tz;

  assign tiles_x = nx[8:5];
  assign tiles_y = ny[8:5];
  assign tiles_z = nz[8:4];

  // last indices, constant through a run
  always_ff @(posedge clk) begin
    last_group <= 6'(((n_views + 9'd7) >> 3) - 9'd1);
    last_tx <= 3'(tiles_x - 4'd1);
    last_ty <= 3'(tiles_y - 4'd1);
    last_tz <= 4'(tiles_z - 5'd1);
  end

  // step cursor, fetched and then started
  logic [5:0] cur_group;
  logic [2:0] cur_tx, cur_ty;
  logic [3:0] cur_tz;
  logic [10:0] cur_tile;
  logic cur_half;
  logic cursor_end;
  logic cursor_last;

  assign cursor_last = cur_group == last_group && cur_tx == last_tx && cur_ty == last_ty && cur_tz == last_tz;

  // completion side
  logic [1:0] steps_in_flight;
  logic [5:0] done_group;
  logic [10:0] tiles_accumulated;
  logic [10:0] tiles_scaled;
  logic scale_active;
  logic steps_begun;
  logic [2:0] holdoff;
  logic bank_free;

  // Window fetches start at least one step apart. Without the gap the first two fetches of a run
  // follow each other within a step, and the bus would carry two windows' reads in one step.
  logic [14:0] fetch_gap;

  logic can_start;

  // a cycle late, which the holdoff after every start covers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) bank_free <= 1'b0;
    else bank_free <= cur_group != 6'd0 || cur_tile < 11'd2 || tiles_scaled + 11'd1 >= cur_tile;
  end
  assign can_start = state == S_RUN && fetch_state == F_READY && !stopped && lanes_idle &&
                     holdoff == 3'd0 && bank_free;

  assign fetch_group = cur_group;
  assign fetch_x2 = 10'($signed({1'b0, cur_tx, 6'b0}) - $signed({1'b0, nx}) + 10'sd1);
  assign fetch_y2 = 10'($signed({1'b0, cur_ty, 6'b0}) - $signed({1'b0, ny}) + 10'sd1);
  assign fetch_z2 = 10'($signed({1'b0, cur_tz, 5'b0}) - $signed({1'b0, nz}) + 10'sd1);
  assign fetch_half = cur_half;
  assign half_free = steps_in_flight <= 2'd1;
  assign busy = state != S_IDLE;

  // the axis must project onto the detector; checked from the stored words, which are in place
  // bursts before the header load ends
  logic axis_on_detector;

  always_ff @(posedge clk)
    axis_on_detector <= u0 >= 0 && u0 < $signed({11'd0, nu, 12'd0}) && v0 >= 0 && v0 < $signed({11'd0, nv, 12'd0});

  // header words as they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_bad <= 1'b0;
      nx <= '0;
      ny <= '0;
      nz <= '0;
      nu <= '0;
      nv <= '0;
      n_views <= '0;
      r6 <= '0;
      u0 <= '0;
      v0 <= '0;
      out_mul <= '0;
      out_shift <= '0;
    end else if (run_clear) begin
      header_bad <= 1'b0;
    end else if (header_valid) begin
      case (header_index)
        6'd0: if (header_data != MAGIC) header_bad <= 1'b1;
        6'd1, 6'd2: begin
          if (header_data[4:0] != 5'd0 || header_data < 32'd32 || header_data > 32'd256) header_bad <= 1'b1;
          if (header_index == 6'd1) nx <= header_data[8:0];
          else ny <= header_data[8:0];
        end
        6'd3: begin
          if (header_data[3:0] != 4'd0 || header_data < 32'd32 || header_data > 32'd256) header_bad <= 1'b1;
          nz <= header_data[8:0];
        end
        6'd4, 6'd5: begin
          if (header_data < 32'd2 || header_data > 32'd256) header_bad <= 1'b1;
          if (header_index == 6'd4 && header_data[0]) header_bad <= 1'b1;
          if (header_index == 6'd4) nu <= header_data[8:0];
          else nv <= header_data[8:0];
        end
        6'd6: begin
          if (header_data < 32'd1 || header_data > 32'd300) header_bad <= 1'b1;
          n_views <= header_data[8:0];
        end
        6'd7: begin
          if (header_data[31:18] != '0) header_bad <= 1'b1;
          r6 <= header_data[17:0];
        end
        6'd8: u0 <= header_data;
        6'd9: v0 <= header_data;
        6'd10: begin
          if (header_data[31:18] != '0) header_bad <= 1'b1;
          out_mul <= header_data[17:0];
        end
        6'd11: begin
          if (header_data < 32'd1 || header_data > 32'd48) header_bad <= 1'b1;
          out_shift <= header_data[5:0];
        end
        default: ;
      endcase
    end
  end

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      fetch_state <= F_NEED;
      error_code <= 2'd0;
      stopped <= 1'b0;
      halt <= 1'b0;
      run_clear <= 1'b0;
      run_base <= '0;
      run_number <= '0;
      load_header <= 1'b0;
      load_terms <= 1'b0;
      fetch_start <= 1'b0;
      step_start <= 1'b0;
      step_first <= 1'b0;
      step_bank <= 1'b0;
      cur_half <= 1'b0;
      done_pulse <= 1'b0;
      done_error <= 2'd0;
      cur_group <= '0;
      cur_tx <= '0;
      cur_ty <= '0;
      cur_tz <= '0;
      cur_tile <= '0;
      cursor_end <= 1'b0;
      steps_in_flight <= '0;
      done_group <= '0;
      tiles_accumulated <= '0;
      tiles_scaled <= '0;
      scale_active <= 1'b0;
      scale_start <= 1'b0;
      steps_begun <= 1'b0;
      holdoff <= '0;
      fetch_gap <= '0;
      cnt_steps <= '0;
      cnt_run_cycles <= '0;
      cnt_stall_cycles <= '0;
    end else begin
      run_clear <= 1'b0;
      load_header <= run_clear;
      load_terms <= 1'b0;
      fetch_start <= 1'b0;
      step_start <= 1'b0;
      scale_start <= 1'b0;
      done_pulse <= 1'b0;
      if (holdoff != 3'd0) holdoff <= holdoff - 3'd1;
      if (fetch_gap != '0) fetch_gap <= fetch_gap - 15'd1;

      if (busy) cnt_run_cycles <= cnt_run_cycles + 32'd1;

      // sdram error stops everything at once
      if (busy && sdram_error && !halt) begin
        halt <= 1'b1;
        stopped <= 1'b1;
        if (error_code == 2'd0) error_code <= 2'd3;
      end

      case (state)
        S_IDLE: if (cmd_start) begin
          state <= S_HEADER;
          run_clear <= 1'b1;
          run_base <= cmd_base;
          run_number <= cmd_run;
          error_code <= 2'd0;
          stopped <= 1'b0;
          halt <= 1'b0;
          fetch_state <= F_NEED;
          cur_group <= '0;
          cur_tx <= '0;
          cur_ty <= '0;
          cur_tz <= '0;
          cur_tile <= '0;
          cursor_end <= 1'b0;
          steps_in_flight <= '0;
          done_group <= '0;
          tiles_accumulated <= '0;
          tiles_scaled <= '0;
          scale_active <= 1'b0;
          steps_begun <= 1'b0;
          cur_half <= 1'b0;
          cnt_steps <= '0;
          cnt_run_cycles <= '0;
          cnt_stall_cycles <= '0;
        end

        S_HEADER: begin
          if (halt || (busy && sdram_error)) state <= S_FINISH;
          else if (load_done) begin
            if (header_bad || !axis_on_detector) begin
              error_code <= 2'd2;
              stopped <= 1'b1;
              state <= S_FINISH;
            end else begin
              load_terms <= 1'b1;
              state <= S_TERMS;
            end
          end
        end

        S_TERMS: begin
          if (halt || (busy && sdram_error)) state <= S_FINISH;
          else if (load_done) begin
            if (shift_error) begin
              error_code <= 2'd2;
              stopped <= 1'b1;
              state <= S_FINISH;
            end else begin
              state <= S_RUN;
            end
          end
        end

        S_RUN: begin
          // fetch of the step under the cursor
          if (fetch_state == F_NEED && !stopped && !cursor_end && !halt && fetch_gap == '0) begin
            fetch_start <= 1'b1;
            fetch_state <= F_BUSY;
            fetch_gap <= 15'(STEP_CYCLES - 1);
          end
          if (fetch_done && fetch_state == F_BUSY) begin
            if (fetch_status == 2'd0) fetch_state <= F_READY;
            else begin
              fetch_state <= F_NEED;
              stopped <= 1'b1;
              if (error_code == 2'd0) error_code <= fetch_status;
            end
          end

          // start it once the lanes are free
          if (can_start) begin
            step_start <= 1'b1;
            step_first <= cur_group == 6'd0;
            step_bank <= cur_tile[0];
            holdoff <= 3'd4;
            steps_begun <= 1'b1;
            fetch_state <= F_NEED;
          end

          if (steps_begun && !stopped && !cursor_end && lanes_idle && !step_start && holdoff == 3'd0 &&
              !can_start)
            cnt_stall_cycles <= cnt_stall_cycles + 32'd1;

          if ((stopped || cursor_end) && (fetch_state != F_BUSY || halt)) state <= S_FINISH;
        end

        S_FINISH: begin
          if (steps_in_flight == 2'd0 && !scale_start && drain_idle &&
              (halt || (!scale_active && tiles_scaled == tiles_accumulated && fetch_idle))) begin
            state <= S_IDLE;
            done_pulse <= 1'b1;
            done_error <= error_code;
          end
        end

        default: state <= S_IDLE;
      endcase

      // cursor advance on a start, tx fastest
      if (can_start) begin
        cur_half <= !cur_half;
        if (cursor_last) cursor_end <= 1'b1;
        if (cur_group != last_group) cur_group <= cur_group + 6'd1;
        else begin
          cur_group <= '0;
          cur_tile <= cur_tile + 11'd1;
          if (cur_tx != last_tx) cur_tx <= cur_tx + 3'd1;
          else begin
            cur_tx <= '0;
            if (cur_ty != last_ty) cur_ty <= cur_ty + 3'd1;
            else begin
              cur_ty <= '0;
              cur_tz <= cur_tz + 4'd1;
            end
          end
        end
      end

      // steps in flight and finished tiles
      case ({step_start, step_done})
        2'b10: steps_in_flight <= steps_in_flight + 2'd1;
        2'b01: steps_in_flight <= steps_in_flight - 2'd1;
        default: ;
      endcase
      if (step_done) begin
        cnt_steps <= cnt_steps + 32'd1;
        if (done_group != last_group) done_group <= done_group + 6'd1;
        else begin
          done_group <= '0;
          tiles_accumulated <= tiles_accumulated + 11'd1;
        end
      end

      // read-out of finished tiles, one at a time
      if (state != S_IDLE && !halt && !scale_active && tiles_scaled != tiles_accumulated) begin
        scale_start <= 1'b1;
        scale_active <= 1'b1;
      end
      if (scale_done && scale_active) begin
        scale_active <= 1'b0;
        tiles_scaled <= tiles_scaled + 11'd1;
      end
    end
  end

  assign scale_bank = tiles_scaled[0];

  // The bursts of a finished tile are spread over all but two steps of the next tile, which
  // frees its bank about two steps before the tile after that starts. Tiles of one or two steps
  // leave nothing to spread over, and once the last step has started or the run has stopped no
  // window read is left, so these drain at full speed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scale_spacing <= '0;
    else if (cursor_end || stopped || last_group < 6'd2) scale_spacing <= '0;
    else scale_spacing <= 10'(last_group - 6'd1) * 10'(STEP_CYCLES / TILE_BURSTS);
  end

endmodule
