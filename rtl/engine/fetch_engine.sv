module fetch_engine (
  input  logic clk,
  input  logic rst_n,

  // run constants
  input  logic run_clear,
  input  logic busy,
  input  logic halt,
  input  logic [24:0] run_base,
  input  logic [1:0] run_number,
  input  logic [8:0] nu,
  input  logic [8:0] nv,
  input  logic [8:0] n_views,
  input  logic [17:0] r6,
  input  logic signed [31:0] u0,
  input  logic signed [31:0] v0,

  // header and term table
  input  logic load_header,
  input  logic load_terms,
  output logic load_done,
  output logic shift_error,
  output logic header_valid,
  output logic [5:0] header_index,
  output logic [31:0] header_data,

  // windows of the next step
  input  logic fetch_start,
  input  logic [5:0] fetch_group,
  input  logic signed [9:0] fetch_x2,
  input  logic signed [9:0] fetch_y2,
  input  logic signed [9:0] fetch_z2,
  input  logic fetch_half,
  input  logic half_free,
  output logic fetch_done,
  output logic [1:0] fetch_status,
  output logic fetch_idle,
  output logic sdram_error,

  // lane parameters of the fetched step, and a copy of the run constants for each lane
  output logic [7:0] lane_view_valid,
  output logic signed [22:0] lane_cos [8],
  output logic signed [22:0] lane_sin [8],
  output logic [19:0] lane_u_origin [8],
  output logic [19:0] lane_v_origin [8],
  output logic signed [9:0] lane_u_org [8],
  output logic signed [9:0] lane_v_org [8],
  output logic signed [9:0] lane_x2 [8],
  output logic signed [9:0] lane_y2 [8],
  output logic signed [9:0] lane_z2 [8],
  output logic [7:0] lane_half,
  output logic [17:0] lane_r6 [8],
  output logic [8:0] lane_nu [8],
  output logic [8:0] lane_nv [8],

  // window write bus
  output logic [7:0] win_we,
  output logic win_half,
  output logic [3:0] win_rowpair,
  output logic win_vpar,
  output logic [4:0] win_colpair,
  output logic [31:0] win_data,

  // window read port
  output logic wreq_valid,
  input  logic wreq_ready,
  output logic [24:0] wreq_addr,
  output logic [15:0] wreq_tag,
  input  logic wrsp_valid,
  input  logic [31:0] wrsp_data,
  input  logic [15:0] wrsp_tag,
  input  logic wrsp_err
);

  // tag layout: run[15:14], table[13], then lane[12:10] half[9] row[8:4] burst[3:0] for windows
  // or the burst index from the buffer base in [7:0] for the header and term table

  // term table
  logic term_write;
  logic [8:0] term_write_view;
  logic signed [22:0] term_write_cos, term_write_sin;
  logic [19:0] term_write_u_origin, term_write_v_origin;
  logic term_read;
  logic [8:0] term_read_view;
  logic signed [22:0] term_read_cos, term_read_sin;
  logic [19:0] term_read_u_origin, term_read_v_origin;
  logic origin_valid, check_valid;

  term_store u_terms (
    .clk(clk),
    .write_enable(term_write),
    .write_view(term_write_view),
    .write_cos(term_write_cos),
    .write_sin(term_write_sin),
    .write_u_origin(term_write_u_origin),
    .write_v_origin(term_write_v_origin),
    .read_enable(term_read),
    .read_view(term_read_view),
    .read_cos(term_read_cos),
    .read_sin(term_read_sin),
    .read_u_origin(term_read_u_origin),
    .read_v_origin(term_read_v_origin)
  );

  // window bounds, one lane at a time
  logic bound_valid;
  logic [2:0] bound_lane;
  logic bound_view_valid;
  logic signed [22:0] bound_cos, bound_sin;
  logic [19:0] bound_u_origin, bound_v_origin;
  logic signed [23:0] bound_u_org, bound_v_org;
  logic [1:0] bound_status;
  logic bound_done;
  logic [5:0] group;
  logic half;
  logic signed [9:0] x2_base, y2_base, z2_base;

  window_bound u_bound (
    .clk(clk),
    .rst_n(rst_n),
    .abort(run_clear || halt),
    .start(fetch_start),
    .group(fetch_group),
    .x2_base(fetch_x2),
    .y2_base(fetch_y2),
    .z2_base(fetch_z2),
    .n_views(n_views),
    .r6(r6),
    .term_read(term_read),
    .term_view(term_read_view),
    .term_cos(term_read_cos),
    .term_sin(term_read_sin),
    .term_u_origin(term_read_u_origin),
    .term_v_origin(term_read_v_origin),
    .result_valid(bound_valid),
    .result_lane(bound_lane),
    .result_view_valid(bound_view_valid),
    .result_cos(bound_cos),
    .result_sin(bound_sin),
    .result_u_origin(bound_u_origin),
    .result_v_origin(bound_v_origin),
    .result_u_org(bound_u_org),
    .result_v_org(bound_v_org),
    .result_status(bound_status),
    .done(bound_done)
  );

  // fetch plan per lane, in two stages
  logic [8:0] nu_last, nv_last;
  logic plan_valid, plan_late_valid;
  logic [2:0] plan_lane;
  logic plan_view_valid;
  logic [1:0] plan_status;
  logic signed [9:0] plan_u_org, plan_v_org;
  logic signed [22:0] plan_cos, plan_sin;
  logic [19:0] plan_u_origin, plan_v_origin;
  logic plan_rows_ok, plan_columns_ok;
  logic [4:0] plan_row_first;
  logic [7:0] plan_row_index;
  logic [3:0] plan_burst_first;
  logic [8:0] plan_view_next;
  logic signed [23:0] plan_row_top;
  logic signed [23:0] plan_column_end;

  always_ff @(posedge clk) begin
    nu_last <= nu - 9'd1;
    nv_last <= nv - 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_late_valid <= 1'b0;
    end else begin
      plan_valid <= bound_valid && !run_clear && !halt;
      plan_late_valid <= plan_valid && !run_clear && !halt;
    end
  end

  always_ff @(posedge clk) begin
    if (bound_valid) begin
      plan_lane <= bound_lane;
      plan_view_valid <= bound_view_valid;
      plan_status <= bound_status;
      plan_u_org <= bound_u_org[9:0];
      plan_v_org <= bound_v_org[9:0];
      plan_cos <= bound_cos;
      plan_sin <= bound_sin;
      plan_u_origin <= bound_u_origin;
      plan_v_origin <= bound_v_origin;
      plan_view_next <= {group, bound_lane} + 9'd1;
      plan_rows_ok <= bound_v_org <= $signed({15'd0, nv_last}) && bound_v_org >= -24'sd31;
      plan_columns_ok <= bound_u_org <= $signed({15'd0, nu_last}) && bound_u_org >= -24'sd63;
      plan_row_first <= bound_v_org < 0 ? 5'(-bound_v_org) : 5'd0;
      plan_row_index <= bound_v_org < 0 ? 8'd0 : bound_v_org[7:0];
      plan_burst_first <= bound_u_org < 0 ? 4'd0 : bound_u_org[7:4];
      plan_row_top <= $signed({15'd0, nv_last}) - bound_v_org;
      plan_column_end <= bound_u_org + 24'sd63;
    end
  end

  logic [2:0] late_lane;
  logic late_view_valid;
  logic [1:0] late_status;
  logic signed [9:0] late_u_org, late_v_org;
  logic signed [22:0] late_cos, late_sin;
  logic [19:0] late_u_origin, late_v_origin;
  logic late_empty;
  logic [4:0] late_row_first, late_row_last;
  logic [3:0] late_burst_first, late_burst_last;
  logic [7:0] late_row_index;
  logic [24:0] late_view_base;

  always_ff @(posedge clk) begin
    if (plan_valid) begin
      late_lane <= plan_lane;
      late_view_valid <= plan_view_valid;
      late_status <= plan_status;
      late_u_org <= plan_u_org;
      late_v_org <= plan_v_org;
      late_cos <= plan_cos;
      late_sin <= plan_sin;
      late_u_origin <= plan_u_origin;
      late_v_origin <= plan_v_origin;
      late_empty <= !plan_view_valid || !plan_rows_ok || !plan_columns_ok;
      late_row_first <= plan_row_first;
      late_row_last <= plan_row_top > 24'sd31 ? 5'd31 : plan_row_top[4:0];
      late_burst_first <= plan_burst_first;
      late_burst_last <= plan_column_end > $signed({15'd0, nu_last}) ? nu_last[7:4] : plan_column_end[7:4];
      late_row_index <= plan_row_index;
      late_view_base <= run_base + {1'b0, plan_view_next, 15'd0};
    end
  end

  logic [7:0] lane_planned;
  logic [7:0] lane_empty;
  logic [7:0] lane_error;
  logic [4:0] lane_row_first [8];
  logic [4:0] lane_row_last [8];
  logic [3:0] lane_burst_first [8];
  logic [3:0] lane_burst_last [8];
  logic [24:0] lane_row_address [8];
  logic signed [9:0] lane_word_origin [8];
  logic [1:0] step_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_planned <= '0;
      lane_empty <= '0;
      lane_error <= '0;
      lane_view_valid <= '0;
      step_status <= 2'd0;
      group <= '0;
      half <= 1'b0;
      x2_base <= '0;
      y2_base <= '0;
      z2_base <= '0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_cos[lane] <= '0;
        lane_sin[lane] <= '0;
        lane_u_origin[lane] <= '0;
        lane_v_origin[lane] <= '0;
        lane_u_org[lane] <= '0;
        lane_v_org[lane] <= '0;
      end
    end else if (fetch_start || run_clear) begin
      lane_planned <= '0;
      step_status <= 2'd0;
      group <= fetch_group;
      half <= fetch_half;
      x2_base <= fetch_x2;
      y2_base <= fetch_y2;
      z2_base <= fetch_z2;
    end else if (plan_late_valid) begin
      lane_planned[late_lane] <= 1'b1;
      lane_empty[late_lane] <= late_empty;
      lane_error[late_lane] <= late_status != 2'd0;
      lane_view_valid[late_lane] <= late_view_valid;
      lane_cos[late_lane] <= late_cos;
      lane_sin[late_lane] <= late_sin;
      lane_u_origin[late_lane] <= late_u_origin;
      lane_v_origin[late_lane] <= late_v_origin;
      lane_u_org[late_lane] <= late_u_org;
      lane_v_org[late_lane] <= late_v_org;
      if (late_status == 2'd2) step_status <= 2'd2;
      else if (late_status == 2'd1 && step_status == 2'd0) step_status <= 2'd1;
    end
  end

  // Every lane gets its own copy of the shared values, loaded with its plan. Synthesis merges
  // identical logic fed from one shared register across the lanes, which then spans the die;
  // copies loaded under distinct enables stay apart. The run constants do not change in a run, so
  // reloading them while the lane works on the previous step is harmless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_half <= '0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_x2[lane] <= '0;
        lane_y2[lane] <= '0;
        lane_z2[lane] <= '0;
        lane_r6[lane] <= '0;
        lane_nu[lane] <= '0;
        lane_nv[lane] <= '0;
      end
    end else if (plan_late_valid) begin
      lane_half[late_lane] <= half;
      lane_x2[late_lane] <= x2_base;
      lane_y2[late_lane] <= y2_base;
      lane_z2[late_lane] <= z2_base;
      lane_r6[late_lane] <= r6;
      lane_nu[late_lane] <= nu;
      lane_nv[late_lane] <= nv;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_late_valid) begin
      lane_row_first[late_lane] <= late_row_first;
      lane_row_last[late_lane] <= late_row_last;
      lane_burst_first[late_lane] <= late_burst_first;
      lane_burst_last[late_lane] <= late_burst_last;
      lane_row_address[late_lane] <= late_view_base + {10'd0, late_row_index, 7'd0};
      lane_word_origin[late_lane] <= {late_u_org[9], late_u_org[9:1]};
    end
  end

  // request generator
  typedef enum logic [1:0] {G_IDLE, G_TABLE, G_WINDOW} gen_mode_t;
  gen_mode_t gen_mode;
  logic [7:0] table_burst;
  logic [7:0] table_last;
  logic [2:0] gen_lane;
  logic gen_loaded;
  logic [4:0] gen_row;
  logic [3:0] gen_burst;
  logic [24:0] gen_row_address;
  logic gen_finished;
  logic [11:0] outstanding;
  logic request_accepted;
  logic burst_arrived;
  logic bound_finished;
  logic load_active;
  logic fetch_active;

  assign request_accepted = wreq_valid && wreq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_mode <= G_IDLE;
      gen_finished <= 1'b1;
      table_burst <= '0;
      table_last <= '0;
      gen_lane <= '0;
      gen_loaded <= 1'b0;
      gen_row <= '0;
      gen_burst <= '0;
      gen_row_address <= '0;
      wreq_valid <= 1'b0;
      wreq_addr <= '0;
      wreq_tag <= '0;
    end else if (run_clear || halt) begin
      gen_mode <= G_IDLE;
      gen_finished <= 1'b1;
      wreq_valid <= 1'b0;
    end else begin
      if (request_accepted) wreq_valid <= 1'b0;

      if (load_header || load_terms) begin
        gen_mode <= G_TABLE;
        gen_finished <= 1'b0;
        table_burst <= load_header ? 8'd0 : 8'd32;
        table_last <= load_header ? 8'd7 : 8'(8'd31 + ((n_views + 9'd1) >> 1));
      end else if (fetch_start) begin
        gen_mode <= G_WINDOW;
        gen_finished <= 1'b0;
        gen_lane <= '0;
        gen_loaded <= 1'b0;
      end else if (!wreq_valid || wreq_ready) begin
        case (gen_mode)
          G_TABLE: begin
            wreq_valid <= 1'b1;
            wreq_addr <= run_base + {14'd0, table_burst, 3'd0};
            wreq_tag <= {run_number, 1'b1, 5'd0, table_burst};
            table_burst <= table_burst + 8'd1;
            if (table_burst == table_last) begin
              gen_mode <= G_IDLE;
              gen_finished <= 1'b1;
            end
          end

          G_WINDOW: begin
            if (!gen_loaded) begin
              if (lane_planned[gen_lane] && half_free) begin
                if (lane_error[gen_lane]) begin
                  gen_mode <= G_IDLE;
                  gen_finished <= 1'b1;
                end else if (lane_empty[gen_lane]) begin
                  gen_lane <= gen_lane + 3'd1;
                  if (gen_lane == 3'd7) begin
                    gen_mode <= G_IDLE;
                    gen_finished <= 1'b1;
                  end
                end else begin
                  gen_loaded <= 1'b1;
                  gen_row <= lane_row_first[gen_lane];
                  gen_burst <= lane_burst_first[gen_lane];
                  gen_row_address <= lane_row_address[gen_lane];
                end
              end
            end else begin
              wreq_valid <= 1'b1;
              wreq_addr <= gen_row_address + {18'd0, gen_burst, 3'd0};
              wreq_tag <= {run_number, 1'b0, gen_lane, half, gen_row, gen_burst};
              if (gen_burst != lane_burst_last[gen_lane]) gen_burst <= gen_burst + 4'd1;
              else begin
                gen_burst <= lane_burst_first[gen_lane];
                gen_row_address <= gen_row_address + 25'd128;
                gen_row <= gen_row + 5'd1;
                if (gen_row == lane_row_last[gen_lane]) begin
                  gen_loaded <= 1'b0;
                  gen_lane <= gen_lane + 3'd1;
                  if (gen_lane == 3'd7) begin
                    gen_mode <= G_IDLE;
                    gen_finished <= 1'b1;
                  end
                end
              end
            end
          end

          default: ;
        endcase
      end
    end
  end

  // outstanding bursts and completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) outstanding <= '0;
    else if (run_clear || halt) outstanding <= '0;
    else outstanding <= outstanding + {11'd0, request_accepted} - {11'd0, burst_arrived};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      fetch_active <= 1'b0;
      bound_finished <= 1'b0;
      load_done <= 1'b0;
      fetch_done <= 1'b0;
      fetch_status <= 2'd0;
    end else if (run_clear || halt) begin
      load_active <= 1'b0;
      fetch_active <= 1'b0;
      bound_finished <= 1'b0;
      load_done <= 1'b0;
      fetch_done <= 1'b0;
      fetch_status <= 2'd0;
    end else begin
      load_done <= 1'b0;
      fetch_done <= 1'b0;
      if (load_header || load_terms) load_active <= 1'b1;
      else if (load_active && gen_finished && !wreq_valid && outstanding == 12'd0 && !origin_valid &&
               !check_valid) begin
        load_active <= 1'b0;
        load_done <= 1'b1;
      end
      if (fetch_start) begin
        fetch_active <= 1'b1;
        bound_finished <= 1'b0;
      end else begin
        if (bound_done) bound_finished <= 1'b1;
        if (fetch_active && bound_finished && gen_finished && !wreq_valid && outstanding == 12'd0 &&
            !plan_valid && !plan_late_valid) begin
          fetch_active <= 1'b0;
          fetch_done <= 1'b1;
          fetch_status <= step_status;
        end
      end
    end
  end

  assign fetch_idle = outstanding == 12'd0 && !wreq_valid;

  // response routing, stage 1: word index within the burst
  logic valid_1, error_1;
  logic [31:0] data_1;
  logic [15:0] tag_1;
  logic [15:0] previous_tag;
  logic [2:0] previous_index;
  logic [2:0] index_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      previous_index <= 3'd7;
      previous_tag <= '0;
    end else begin
      valid_1 <= wrsp_valid;
      if (wrsp_valid) begin
        previous_tag <= wrsp_tag;
        previous_index <= wrsp_tag == previous_tag && previous_index != 3'd7 ? previous_index + 3'd1 : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    data_1 <= wrsp_data;
    tag_1 <= wrsp_tag;
    error_1 <= wrsp_err;
    index_1 <= wrsp_tag == previous_tag && previous_index != 3'd7 ? previous_index + 3'd1 : 3'd0;
  end

  // stage 2: run check and the lane's word origin
  logic valid_2, error_2, table_2;
  logic [31:0] data_2;
  logic [12:0] field_2;
  logic [2:0] index_2;
  logic signed [9:0] origin_2;

  // an error word counts whatever its tag, because a controller reset answers with a single
  // word tagged zero in place of the bursts it lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      error_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 && !error_1 && busy && tag_1[15:14] == run_number && !run_clear;
      error_2 <= valid_1 && error_1 && busy && !run_clear;
    end
  end

  always_ff @(posedge clk) begin
    data_2 <= data_1;
    table_2 <= tag_1[13];
    field_2 <= tag_1[12:0];
    index_2 <= index_1;
    origin_2 <= lane_word_origin[tag_1[12:10]];
  end

  assign burst_arrived = valid_2 && index_2 == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sdram_error <= 1'b0;
    else sdram_error <= error_2 && !run_clear;
  end

  // stage 3: header words, term table, window bus
  logic [10:0] table_word;
  logic [10:0] term_word;
  logic term_valid;
  logic [6:0] window_word;
  logic signed [9:0] window_column;
  logic window_keep;

  assign table_word = {field_2[7:0], index_2};
  assign term_word = table_word - 11'h100;
  assign term_valid = valid_2 && table_2 && table_word >= 11'h100;
  assign window_word = {field_2[3:0], index_2};
  assign window_column = $signed({3'd0, window_word}) - origin_2;
  assign window_keep = window_column >= 0 && window_column <= 10'sd31 && {2'd0, window_word} <= (nu - 9'd1) >> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      win_we <= '0;
    end else begin
      header_valid <= valid_2 && table_2 && table_word < 11'd64;
      win_we <= '0;
      if (valid_2 && !table_2 && window_keep) win_we[field_2[12:10]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    header_index <= table_word[5:0];
    header_data <= data_2;
    win_half <= field_2[9];
    win_rowpair <= field_2[8:5];
    win_vpar <= field_2[4];
    win_colpair <= window_column[4:0];
  end

  // term words of a view (c, s, du, dv). The shifted axis is formed from the full 32-bit du and dv
  // words, because a check on the stored 20 bits would pass a shift that wraps into range.
  logic signed [22:0] held_cos, held_sin;
  logic signed [32:0] u_shifted, v_shifted;
  logic [8:0] origin_view;
  logic origin_used;
  logic check_used;
  logic u_inside, v_inside;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      case (term_word[1:0])
        2'd0: held_cos <= data_2[22:0];
        2'd1: held_sin <= data_2[22:0];
        2'd2: u_shifted <= 33'(u0) + 33'($signed(data_2));
        default: begin
          v_shifted <= 33'(v0) + 33'($signed(data_2));
          origin_view <= term_word[10:2];
          origin_used <= term_word[10:2] < n_views;
        end
      endcase
    end

    term_write_view <= origin_view;
    term_write_cos <= held_cos;
    term_write_sin <= held_sin;
    term_write_u_origin <= u_shifted[19:0];
    term_write_v_origin <= v_shifted[19:0];
    u_inside <= u_shifted[32:20] == '0 && {1'b0, u_shifted[19:12]} < nu;
    v_inside <= v_shifted[32:20] == '0 && {1'b0, v_shifted[19:12]} < nv;
    check_used <= origin_used;
  end

  // views at or beyond n_views are loaded with the last burst but never checked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_valid <= 1'b0;
      check_valid <= 1'b0;
      term_write <= 1'b0;
      shift_error <= 1'b0;
    end else begin
      origin_valid <= term_valid && term_word[1:0] == 2'd3;
      check_valid <= origin_valid;
      term_write <= origin_valid;
      if (run_clear) shift_error <= 1'b0;
      else if (check_valid && check_used && !(u_inside && v_inside)) shift_error <= 1'b1;
    end
  end

  // loaded only for window words, so synthesis keeps it apart from the header copy of the same word
  always_ff @(posedge clk)
    if (valid_2 && !table_2) win_data <= data_2;

endmodule
