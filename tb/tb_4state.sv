`timescale 1ns / 1ps

module tb_4state;
  reg clk25 = 0;
  reg board_rst_n = 0;
  reg bd_clk = 0;
  reg bd_rxf_n = 1;
  reg bd_txe_n = 1;
  reg bd_rst_n = 1;
  reg [31:0] chip_data = 0;
  reg chip_drive = 0;

  wire [3:0] led;
  wire [3:0] test_point;
  wire [31:0] bd_data;
  wire [3:0] bd_be;
  wire bd_rd_n, bd_wr_n, bd_oe_n, bd_siwu_n;
  wire [1:0] sd_clk;
  wire sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [1:0] sd_ba;
  wire [12:0] sd_addr;
  wire [3:0] sd_dqm;
  wire [31:0] sd_dq;

  always #20 clk25 = ~clk25;
  always #5 bd_clk = ~bd_clk;

  assign bd_data = chip_drive ? chip_data : 32'bz;
  assign bd_be = chip_drive ? 4'hF : 4'bz;

  oropendola_top dut (
    .clk25(clk25), .board_rst_n(board_rst_n), .led(led), .test_point(test_point),
    .bd_clk(bd_clk), .bd_data(bd_data), .bd_be(bd_be), .bd_rxf_n(bd_rxf_n), .bd_txe_n(bd_txe_n),
    .bd_rd_n(bd_rd_n), .bd_wr_n(bd_wr_n), .bd_oe_n(bd_oe_n), .bd_siwu_n(bd_siwu_n), .bd_rst_n(bd_rst_n),
    .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n),
    .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_addr(sd_addr), .sd_dqm(sd_dqm), .sd_dq(sd_dq));

  // every control output, with the buses that must never carry an unknown driven value
  // the delay element and pll phase controls never reach a pin, so they are taken from inside
  wire [43:0] controls = {dut.bd_delay_move, dut.bd_delay_direction, dut.pll_phase_sel, dut.pll_phase_dir,
                          dut.pll_phase_step, led, test_point, bd_rd_n, bd_wr_n, bd_oe_n, bd_siwu_n, sd_clk, sd_cke, sd_cs_n,
                          sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_addr, sd_dqm};

  integer failures = 0;
  reg checking = 0;
  reg [31:0] received [0:63];
  integer received_count = 0;
  reg [31:0] to_card [0:7];
  integer to_card_count = 0;
  integer to_card_next = 0;

  function automatic [8*40-1:0] control_name(input integer index);
    case (index)
      43: control_name = "bd_delay_move";
      42: control_name = "bd_delay_direction";
      41, 40: control_name = "pll_phase_sel";
      39: control_name = "pll_phase_dir";
      38: control_name = "pll_phase_step";
      37, 36, 35, 34: control_name = "led";
      33, 32, 31, 30: control_name = "test_point";
      29: control_name = "bd_rd_n";
      28: control_name = "bd_wr_n";
      27: control_name = "bd_oe_n";
      26: control_name = "bd_siwu_n";
      25, 24: control_name = "sd_clk";
      23: control_name = "sd_cke";
      22: control_name = "sd_cs_n";
      21: control_name = "sd_ras_n";
      20: control_name = "sd_cas_n";
      19: control_name = "sd_we_n";
      18, 17: control_name = "sd_ba";
      3, 2, 1, 0: control_name = "sd_dqm";
      default: control_name = "sd_addr";
    endcase
  endfunction

  // checked on both clock edges from the end of reset on
  always @(posedge bd_clk or negedge bd_clk) begin
    if (checking) begin : check
      integer index;
      for (index = 0; index < 44; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (failures < 10)
            $display("[%0t] ERROR %0s (bit %0d of the control vector) is %b after reset", $time,
                     control_name(index), index, controls[index]);
          failures = failures + 1;
        end
      end
      if (^bd_data === 1'bx && bd_data !== 32'bz && !chip_drive) begin
        if (failures < 10) $display("[%0t] ERROR bd_data is %b while the card drives it", $time, bd_data);
        failures = failures + 1;
      end
      if (^sd_dq === 1'bx && sd_dq !== 32'bz) begin
        if (failures < 10) $display("[%0t] ERROR sd_dq is %b", $time, sd_dq);
        failures = failures + 1;
      end
    end
  end

  // a minimal bridge chip: the host words go out one per edge, the card's words are collected
  always @(posedge bd_clk) begin
    if (!bd_wr_n && !bd_txe_n && received_count < 64) begin
      received[received_count] <= bd_data;
      received_count <= received_count + 1;
    end
    if (!bd_rd_n && !bd_rxf_n) to_card_next = to_card_next + 1;
    #1;
    bd_txe_n <= 1'b0;
    bd_rxf_n <= !(to_card_next < to_card_count);
    chip_data <= to_card[to_card_next];
    chip_drive <= !bd_oe_n;
  end

  integer index;
  integer sync_at;
  integer response_at;
  initial begin
    for (index = 0; index < 8; index = index + 1) to_card[index] = 0;
    #2000;
    board_rst_n = 1;
    #200;
    checking = 1;
    // a planted unknown shows that the check can fail
    if ($test$plusargs("plant_x")) force sd_cs_n = 1'bx;

    // the card's sync frame, answered with its seq, then an ID read
    wait (received_count >= 4);
    sync_at = -1;
    for (index = 0; index + 3 < received_count; index = index + 1)
      if (sync_at < 0 && received[index][31:16] == 16'hF5EC && received[index + 1] == 32'h0FDC5EC5)
        sync_at = index;
    if (sync_at < 0) begin
      $display("ERROR no sync frame from the card, first word %h", received[0]);
      failures = failures + 1;
    end else begin
      to_card[0] = received[sync_at];
      to_card[1] = 32'h0FDC5EC5;
      to_card[2] = 32'hF023A13A;
      to_card[3] = received[sync_at];
      // the CRC words are zlib.crc32 of the little-endian bytes of header and address, and of
      // header and data of the answer
      to_card[4] = 32'h20070001;
      to_card[5] = 32'h00000000;
      to_card[6] = 32'h754CC04B;
      to_card_count = 7;
      response_at = received_count;
      #20000;
      if (received_count < response_at + 3) begin
        $display("ERROR no response to the ID read (%0d words received)", received_count);
        failures = failures + 1;
      end else if (received[response_at] !== 32'h20070001 || received[response_at + 1] !== 32'h46444B31
                   || received[response_at + 2] !== 32'h4ABE530A) begin
        $display("ERROR ID read answered %h %h %h", received[response_at], received[response_at + 1],
                 received[response_at + 2]);
        failures = failures + 1;
      end
    end

    if (failures == 0) $display("PASS four-state reset and register read");
    else $display("FAIL four-state reset and register read, %0d errors", failures);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL four-state run did not finish");
    $finish;
  end
endmodule
