`timescale 1ns / 1ps

module sdram_model_check;
  import tb_pkg::*;

  logic clk = 0;
  logic cke = 1;
  logic cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0] ba = 0;
  logic [12:0] addr = 0;
  logic [1:0] dqm = 0;
  logic [15:0] dq_drive_value = 0;
  logic dq_drive = 0;
  wire [15:0] dq;
  logic [15:0] captured [$];
  string violation;

  assign dq = dq_drive ? dq_drive_value : 16'bz;

  always #4 clk = ~clk;

  sdram_model #(.NAME("part")) part (
    .clk_pin(clk), .cke_pin(cke), .cs_n_pin(cs_n), .ras_n_pin(ras_n), .cas_n_pin(cas_n), .we_n_pin(we_n),
    .ba_pin(ba), .addr_pin(addr), .dqm_pin(dqm), .dq(dq));

  // commands change halfway between sdram clock edges
  task automatic command(input logic [2:0] code, input logic [1:0] bank, input logic [12:0] address);
    @(negedge clk);
    cs_n = 0;
    {ras_n, cas_n, we_n} = code;
    ba = bank;
    addr = address;
  endtask

  task automatic nop(input int count);
    for (int i = 0; i < count; i++) command(3'b111, 0, 0);
  endtask

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001, MODE = 3'b000;

  task automatic initialize();
    @(negedge clk);
    if (violation != "power_up") #100100;
    if (violation == "init_order") begin
      command(PRECHARGE, 0, 13'h400);
      nop(2);
      command(REFRESH, 0, 0);
      nop(8);
      command(ACTIVE, 0, 0);
    end
    command(PRECHARGE, 0, 13'h400);
    nop(2);
    command(REFRESH, 0, 0);
    nop(8);
    command(REFRESH, 0, 0);
    nop(8);
    command(MODE, 0, 13'h033);
    nop(2);
  endtask

  task automatic write_burst(input logic [1:0] bank, input logic [9:0] column, input logic [15:0] first);
    command(WRITE, bank, {3'b000, column});
    dq_drive = 1;
    dq_drive_value = first;
    for (int beat = 1; beat < 8; beat++) begin
      command(3'b111, 0, 0);
      dq_drive_value = first + 16'(beat);
    end
    @(negedge clk);
    dq_drive = 0;
  endtask

  // the read data is sampled 2 ns after the edge at which it is due
  task automatic read_burst(input logic [1:0] bank, input logic [9:0] column);
    command(READ, bank, {3'b000, column});
    command(3'b111, 0, 0);
    for (int beat = 0; beat < 8 + 2; beat++) begin
      @(posedge clk);
      if (beat >= 2) begin
        #2;
        captured.push_back(dq);
      end
    end
  endtask

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  function automatic string expected_message(string name);
    case (name)
      "trcd": return "tRCD";
      "trp": return "tRP";
      "tras": return "tRAS";
      "trc": return "tRC ";
      "trrd": return "tRRD";
      "twr": return "tWR";
      "trfc": return "tRFC";
      "tmrd": return "tMRD";
      "closed_bank": return "closed bank";
      "open_bank": return "open bank";
      "mode_open": return "MODE REGISTER SET with a bank open";
      "refresh_open": return "AUTO REFRESH with a bank open";
      "cas_latency": return "CAS latency 2";
      "refresh_interval": return "no AUTO REFRESH";
      "row_retention": return "after its last restore";
      "setup": return "tIS";
      "power_up": return "power-up wait";
      "init_order": return "before the init sequence completed";
      default: return "?";
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("violation=%s", violation)) violation = "none";
    test_name = {"sdram model, violation ", violation};
    initialize();

    command(ACTIVE, 1, 13'd77);
    nop(2);
    write_burst(1, 10'd16, 16'h1200);
    nop(2);
    read_burst(1, 10'd16);
    foreach (captured[i]) begin
      if (captured[i] !== 16'h1200 + 16'(i))
        tb_error($sformatf("read back %h at beat %0d, %h written", captured[i], i, 16'h1200 + 16'(i)));
    end
    nop(4);
    command(PRECHARGE, 1, 0);
    nop(2);
    command(REFRESH, 0, 0);
    nop(8);

    case (violation)
      "none": ;
      "trcd": begin command(ACTIVE, 2, 5); command(READ, 2, 0); end
      "trp": begin command(ACTIVE, 2, 5); nop(10); command(PRECHARGE, 2, 0); command(ACTIVE, 2, 6); end
      "tras": begin command(ACTIVE, 2, 5); nop(2); command(PRECHARGE, 2, 0); end
      "trc": begin command(ACTIVE, 2, 5); nop(5); command(PRECHARGE, 2, 0); nop(1); command(ACTIVE, 2, 6); end
      "trrd": begin command(ACTIVE, 2, 5); command(ACTIVE, 3, 5); end
      "twr": begin command(ACTIVE, 2, 5); nop(5); command(WRITE, 2, 0); nop(1); command(PRECHARGE, 2, 0); end
      "trfc": begin command(REFRESH, 0, 0); nop(2); command(ACTIVE, 2, 5); end
      "tmrd": begin command(MODE, 0, 13'h033); command(ACTIVE, 2, 5); end
      "closed_bank": command(READ, 3, 0);
      "open_bank": begin command(ACTIVE, 2, 5); nop(8); command(ACTIVE, 2, 6); end
      "mode_open": begin command(ACTIVE, 2, 5); nop(8); command(MODE, 0, 13'h033); end
      "refresh_open": begin command(ACTIVE, 2, 5); nop(8); command(REFRESH, 0, 0); end
      "cas_latency": command(MODE, 0, 13'h023);
      "refresh_interval": #100000;
      "row_retention": begin
        // eight refreshes pulled in allow a pause of up to 16 intervals, so after a whole turn of
        // the row counter a pause of 14 is seen only by the row check
        repeat (8) begin
          command(REFRESH, 0, 0);
          nop(8);
        end
        repeat (8192) begin
          command(REFRESH, 0, 0);
          nop(1);
          #7796;
        end
        #109375;
        command(REFRESH, 0, 0);
        nop(8);
      end
      "power_up", "init_order": ;
      "setup": begin
        @(posedge clk);
        #7.5 cs_n = 0;
        {ras_n, cas_n, we_n} = ACTIVE;
      end
      default: tb_error($sformatf("unknown violation %s", violation));
    endcase
    nop(20);
    @(negedge clk);
    cs_n = 1;
    nop(4);

    part.report();
    if (violation == "none" ? error_count == 0 : contains(first_error, expected_message(violation)))
      $display("PASS sdram model, violation %s %s", violation,
               violation == "none" ? "clean" : $sformatf("caught: %s", first_error));
    else
      $display("FAIL sdram model, violation %s %s", violation,
               violation == "none" ? first_error :
               error_count == 0 ? "not caught" : $sformatf("caught as another error: %s", first_error));
    $finish;
  end

endmodule
