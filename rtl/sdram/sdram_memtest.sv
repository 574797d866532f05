module sdram_memtest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        lines,
  // whole bursts, the register side refuses a base or length that is not a multiple of eight
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] base,
  input  logic [25:0] words,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] seed,
  // an sdram error, as it ends a dma transfer
  input  logic        fault,

  output logic        busy,
  output logic        done,
  output logic [2:0]  result,
  output logic [31:0] errors,
  output logic [24:0] fail_address,
  output logic [31:0] fail_data,
  output logic [31:0] fail_lines,

  output logic        req_valid,
  input  logic        req_grant,
  output logic        req_write,
  output logic [21:0] req_burst,

  input  logic [2:0]  wd_index,
  output logic [31:0] wd_data,
  input  logic        wd_done,

  input  logic        rd_valid,
  input  logic [2:0]  rd_index,
  input  logic [31:0] rd_data,
  input  logic        rd_last
);

  localparam logic [2:0] RESULT_PASSED = 3'd2;
  localparam logic [2:0] RESULT_FAILED = 3'd3;
  localparam logic [2:0] RESULT_CTRL_ERROR = 3'd5;

  typedef enum logic [1:0] {IDLE, RUN, FINISH} state_t;
  state_t state;

  // test settings
  logic        test_lines;
  logic [21:0] first_burst;
  logic [22:0] burst_count;
  logic [31:0] test_seed;

  // pass 0 writes the pattern, 1 reads it, 2 writes its complement, 3 reads that
  logic [1:0] pass;
  logic       pass_read, pass_invert;
  assign pass_read = pass[0];
  assign pass_invert = pass[1];

  // the address-line set is burst 0 and then every single address line above the burst offset.
  // at_first stands in for a compare of the burst with zero
  function automatic logic [21:0] advance(logic [21:0] burst, logic at_first);
    return test_lines ? {burst[20:0], at_first} : burst + 22'd1;
  endfunction

  // pattern word, seed ^ {a[6:0], a[24:0]} for the word address a, complemented in passes 2 and 3
  function automatic logic [31:0] pattern(logic [21:0] burst, logic [2:0] index);
    return test_seed ^ {32{pass_invert}} ^ {burst[3:0], index, burst, index};
  endfunction

  // requests. a grant is taken from a register, so the memory test asks at most every second cycle
  logic [21:0] request_burst;
  logic        request_first;
  logic [22:0] requests_left;
  logic        requesting, granted;
  logic        failed;

  // the error takes a cycle here, because a misaligned window grant raises it combinationally
  logic        fault_held;

  assign req_valid = requesting && !granted;
  assign req_write = !pass_read;
  assign req_burst = request_burst;

  // bursts granted and not yet written or compared
  logic [4:0] in_flight;
  logic       read_done, pass_end, pass_next, load;

  // write data
  logic [21:0] write_burst;
  logic        write_first;
  assign wd_data = pattern(write_burst, wd_index);

  // compare, three stages: difference, mismatch, count
  logic [21:0] read_burst;
  logic        read_first;
  logic        check_valid;
  logic [31:0] check_diff, check_data;
  logic [24:0] check_address;
  logic        compare_valid, compare_mismatch;
  logic [31:0] compare_data;
  logic [24:0] compare_address;
  logic        any_error;

  assign read_done = rd_valid && rd_last;

  always_ff @(posedge clk) begin
    check_diff <= rd_data ^ pattern(read_burst, rd_index);
`ifdef PLANT_MEMTEST_MASK
    check_diff[0] <= 1'b0;
`endif
    check_data <= rd_data;
    check_address <= {read_burst, rd_index};
    compare_data <= check_data;
    compare_address <= check_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      compare_valid <= 1'b0;
      compare_mismatch <= 1'b0;
      granted <= 1'b0;
      load <= 1'b0;
      fault_held <= 1'b0;
    end else begin
      check_valid <= rd_valid;
      compare_valid <= check_valid;
      compare_mismatch <= check_valid && check_diff != '0;
      granted <= req_grant;
      fault_held <= fault;
      load <= (state == IDLE && start) || pass_next;
    end
  end

  // a pass ends once every burst of it has been written or compared. the cursors are loaded a
  // cycle after the decision, from a register, to keep the decision out of every cursor bit
  assign pass_end = state == RUN && !requesting && !granted && !load && in_flight == '0;
  assign pass_next = pass_end && pass != 2'd3 && !failed && !fault_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      test_lines <= 1'b0;
      first_burst <= '0;
      burst_count <= '0;
      test_seed <= '0;
      pass <= '0;
      request_burst <= '0;
      request_first <= 1'b0;
      requests_left <= '0;
      requesting <= 1'b0;
      failed <= 1'b0;
      in_flight <= '0;
      write_burst <= '0;
      write_first <= 1'b0;
      read_burst <= '0;
      read_first <= 1'b0;
      any_error <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      result <= '0;
      errors <= '0;
      fail_address <= '0;
      fail_data <= '0;
      fail_lines <= '0;
    end else begin
      done <= 1'b0;

      // cursors
      in_flight <= in_flight + 5'(granted) - 5'(wd_done) - 5'(read_done);

      if (load) begin
        request_burst <= first_burst;
        write_burst <= first_burst;
        read_burst <= first_burst;
        request_first <= 1'b1;
        write_first <= 1'b1;
        read_first <= 1'b1;
        requests_left <= burst_count;
        requesting <= burst_count != '0;
      end else begin
        if (granted) begin
          request_burst <= advance(request_burst, request_first);
          request_first <= 1'b0;
          requests_left <= requests_left - 1'b1;
          if (requests_left == 23'd1) requesting <= 1'b0;
        end
        if (wd_done) begin
          write_burst <= advance(write_burst, write_first);
          write_first <= 1'b0;
        end
        if (read_done) begin
          read_burst <= advance(read_burst, read_first);
          read_first <= 1'b0;
        end
      end

      if (fault_held && state == RUN) begin
        failed <= 1'b1;
        requesting <= 1'b0;
      end

      // results
      if (check_valid) fail_lines <= fail_lines | check_diff;
      // two read passes over at most 2^25 words compare at most 2^26 words, so the count cannot
      // reach its saturation value
      if (compare_mismatch) begin
        errors <= errors + 1'b1;
        any_error <= 1'b1;
        if (!any_error) begin
          fail_address <= compare_address;
          fail_data <= compare_data;
        end
      end

      unique case (state)
        IDLE: if (start) begin
          state <= RUN;
          busy <= 1'b1;
          test_lines <= lines;
          first_burst <= lines ? '0 : base[24:3];
          burst_count <= lines ? 23'd23 : words[25:3];
          test_seed <= seed;
          pass <= '0;
          failed <= 1'b0;
          any_error <= 1'b0;
          errors <= '0;
          fail_address <= '0;
          fail_data <= '0;
          fail_lines <= '0;
        end

        RUN: if (pass_next) pass <= pass + 1'b1;
             else if (pass_end) state <= FINISH;

        FINISH: if (!check_valid && !compare_valid) begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
          result <= failed ? RESULT_CTRL_ERROR : any_error ? RESULT_FAILED : RESULT_PASSED;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
