module acc_tree
  import engine_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            step_start,
  input  logic                            step_first,
  input  logic                            step_bank,

  input  logic                            in_valid,
  input  logic signed [CONTRIB_WIDTH-1:0] contrib [LANES],
  output logic                            step_done,

  input  logic                            rd_en,
  input  logic                            rd_bank,
  input  logic [ACC_ADDR_WIDTH-1:0]       rd_addr,
  output logic                            rd_valid,
  output logic [ACC_WIDTH-1:0]            rd_data
);

  // each bank is 32 EBRs of 512 words (EBR = address[13:9]), four EBRs to a group. address and write
  // data reach a group through its own register, loaded only when that group is addressed, because
  // synthesis merges plain copies of one register. EBR outputs are cleared when not read, so the
  // read data is gathered with OR trees
  localparam int BANKS = 2;
  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = 4;
  localparam int WORD_BITS = 9;
  localparam int SUM_WIDTH = CONTRIB_WIDTH + 3;

  // step parameters, applied at the first voxel of the step
  logic pending_first, pending_bank;
  logic [ACC_ADDR_WIDTH-1:0] next_address;
  logic step_begins;

  assign step_begins = in_valid && next_address == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_address <= '0;
    else if (in_valid)
      next_address <= next_address + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      pending_first <= step_first;
      pending_bank <= step_bank;
    end
  end

  // input stage
  logic                            valid_0, first_0, bank_0;
  logic [ACC_ADDR_WIDTH-1:0]       address_0;
  logic signed [CONTRIB_WIDTH-1:0] contrib_0 [LANES];
  logic                            read_0, read_bank_0;
  logic [ACC_ADDR_WIDTH-1:0]       read_address_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      read_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      read_0 <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (step_begins) begin
      first_0 <= step_start ? step_first : pending_first;
      bank_0 <= step_start ? step_bank : pending_bank;
    end
    address_0 <= next_address;
    for (int lane = 0; lane < LANES; lane++) contrib_0[lane] <= contrib[lane];
    read_bank_0 <= rd_bank;
    read_address_0 <= rd_addr;
  end

  // adder tree
  logic signed [CONTRIB_WIDTH:0]   sum_1 [4];
  logic signed [CONTRIB_WIDTH+1:0] sum_2 [2];
  logic signed [SUM_WIDTH-1:0]     sum [3:6];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++)
      sum_1[index] <= (CONTRIB_WIDTH+1)'(contrib_0[2*index]) + (CONTRIB_WIDTH+1)'(contrib_0[2*index+1]);
    for (int index = 0; index < 2; index++)
      sum_2[index] <= (CONTRIB_WIDTH+2)'(sum_1[2*index]) + (CONTRIB_WIDTH+2)'(sum_1[2*index+1]);
    sum[3] <= SUM_WIDTH'(sum_2[0]) + SUM_WIDTH'(sum_2[1]);
    for (int stage = 4; stage <= 6; stage++)
      sum[stage] <= sum[stage-1];
  end

  // accumulate control along the loop
  logic                      valid [1:6];
  logic                      first [1:6];
  logic                      bank [1:6];
  logic [ACC_ADDR_WIDTH-1:0] address [1:6];
  logic                      read_valid [1:6];
  logic                      read_bank [1:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++)
        valid[stage] <= 1'b0;
      for (int stage = 1; stage <= 6; stage++)
        read_valid[stage] <= 1'b0;
    end else begin
      valid[1] <= valid_0;
      read_valid[1] <= read_0;
      for (int stage = 2; stage <= 6; stage++)
        valid[stage] <= valid[stage-1];
      for (int stage = 2; stage <= 6; stage++)
        read_valid[stage] <= read_valid[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    first[1] <= first_0;
    bank[1] <= bank_0;
    address[1] <= address_0;
    read_bank[1] <= read_bank_0;
    for (int stage = 2; stage <= 6; stage++) begin
      first[stage] <= first[stage-1];
      bank[stage] <= bank[stage-1];
      address[stage] <= address[stage-1];
      read_bank[stage] <= read_bank[stage-1];
    end
  end

  // bank read port, the accumulating step first, the output scaler otherwise
  logic                      port_valid_1 [BANKS];
  logic [ACC_ADDR_WIDTH-1:0] port_address_1 [BANKS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < BANKS; index++) begin
      port_valid_1[index] <= (valid_0 && bank_0 == index[0]) || (read_0 && read_bank_0 == index[0]);
      port_address_1[index] <= (valid_0 && bank_0 == index[0]) ? address_0 : read_address_0;
    end
  end

  // write root
  logic                      write_valid_7, write_bank_7;
  logic [ACC_ADDR_WIDTH-1:0] write_address_7;
  logic [ACC_WIDTH-1:0]      write_data_7;
  logic [BANKS-1:0][ACC_WIDTH-1:0] bank_data_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_7 <= 1'b0;
      step_done <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      write_valid_7 <= valid[6];
      step_done <= write_valid_7 && write_address_7 == '1;
      rd_valid <= read_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    write_bank_7 <= bank[6];
    write_address_7 <= address[6];
    write_data_7 <= (first[6] ? '0 : bank_data_6[bank[6]]) + ACC_WIDTH'(sum[6]);
    rd_data <= bank_data_6[read_bank[6]];
  end

  // banks
  for (genvar bank_index = 0; bank_index < BANKS; bank_index++) begin : accumulator_bank
    logic [GROUPS-1:0][ACC_WIDTH-1:0] group_data_4;
    logic [1:0][ACC_WIDTH-1:0]        half_data_5;

    for (genvar group = 0; group < GROUPS; group++) begin : block_group
      logic                  read_hit, write_hit;
      logic [WORD_BITS-1:0]  read_word_2, write_word_8;
      logic [GROUP_SIZE-1:0] read_select_2, write_select_8;
      logic [ACC_WIDTH-1:0]  write_data_8;
      logic [GROUP_SIZE-1:0][ACC_WIDTH-1:0] block_data_3;

      assign read_hit = port_valid_1[bank_index] && port_address_1[bank_index][13:11] == 3'(group);
      assign write_hit = write_valid_7 && write_bank_7 == 1'(bank_index) && write_address_7[13:11] == 3'(group);

      // group registers
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_select_2 <= '0;
          write_select_8 <= '0;
        end else begin
          read_select_2 <= read_hit ? GROUP_SIZE'(1) << port_address_1[bank_index][10:9] : '0;
          write_select_8 <= write_hit ? GROUP_SIZE'(1) << write_address_7[10:9] : '0;
        end
      end

      always_ff @(posedge clk) begin
        if (read_hit)
          read_word_2 <= port_address_1[bank_index][WORD_BITS-1:0];
        if (write_hit) begin
          write_word_8 <= write_address_7[WORD_BITS-1:0];
          write_data_8 <= write_data_7;
        end
      end

      // blocks, output cleared when not read
      for (genvar block = 0; block < GROUP_SIZE; block++) begin : block_ram
        (* no_rw_check *) logic [ACC_WIDTH-1:0] memory [512];
        logic [ACC_WIDTH-1:0] read_data;

        always_ff @(posedge clk)
          if (write_select_8[block])
            memory[write_word_8] <= write_data_8;

        always_ff @(posedge clk)
          if (read_select_2[block])
            read_data <= memory[read_word_2];
          else
            read_data <= '0;

        assign block_data_3[block] = read_data;
      end

      always_ff @(posedge clk)
        group_data_4[group] <= block_data_3[0] | block_data_3[1] | block_data_3[2] | block_data_3[3];
    end

    // gather
    always_ff @(posedge clk) begin
      half_data_5[0] <= group_data_4[0] | group_data_4[1] | group_data_4[2] | group_data_4[3];
      half_data_5[1] <= group_data_4[4] | group_data_4[5] | group_data_4[6] | group_data_4[7];
      bank_data_6[bank_index] <= half_data_5[0] | half_data_5[1];
    end
  end

endmodule
