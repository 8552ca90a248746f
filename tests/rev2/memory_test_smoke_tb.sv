// Memory test smoke testbench

`timescale 1ps/1ps

module memory_test_smoke_tb;

  localparam time CLK_HALF = 5715ps;
  localparam time CFG_HALF = 25000ps;
  localparam time MIN_RESET = 200ns;
  localparam time DRIVE_DELAY = 10ns;

  localparam logic [7:0] ADDRESS_TEST_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_TEST_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_TEST_ADDRESS = 8'h0A;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = 8'h00;
  logic [15:0] cfg_wdata = 16'h0000;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;

  logic        cell_ready;
  logic        pkt_valid;
  logic [7:0]  pkt_data;
  logic        pkt_sync;
  logic        pkt_error;
  logic [7:0]  scan_out;

  int errors = 0;
  int busy_cycles = 0;
  logic [13:0] bist_pins;

  always #CLK_HALF clk = ~clk;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  wellfleet_fec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cell_valid (1'b0),
    .cell_ready (cell_ready),
    .cell_i     (6'd0),
    .cell_q     (6'd0),
    .cell_csi   (4'd0),
    .cell_first (1'b0),
    .cell_frame (1'b0),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (1'b1),
    .pkt_data   (pkt_data),
    .pkt_sync   (pkt_sync),
    .pkt_error  (pkt_error),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Check the pin rules at every macro
  bind sram_2048x64 macro_pin_check u_pin_check (
    .clk         (clk),
    .port_enable (port_enable),
    .bist_enable (bist_enable),
    .bist_access (bist_access)
  );
  bind sram_1024x16 macro_pin_check u_pin_check (
    .clk         (clk),
    .port_enable (port_enable),
    .bist_enable (bist_enable),
    .bist_access (bist_access)
  );
  bind sram_256x64 macro_pin_check u_pin_check (
    .clk         (clk),
    .port_enable (port_enable),
    .bist_enable (bist_enable),
    .bist_access (bist_access)
  );
  bind sram_512x32 macro_pin_check u_pin_check (
    .clk         (clk),
    .port_enable (port_enable),
    .bist_enable (bist_enable),
    .bist_access (bist_access)
  );
  bind sram_512x16 macro_pin_check u_pin_check (
    .clk         (clk),
    .port_enable (port_enable),
    .bist_enable (bist_enable),
    .bist_access (bist_access)
  );

  // Count the test's cycles and watch the ports it holds
  assign bist_pins = {dut.u_east_test_stage.test_enable, dut.u_symbol_test_stage.test_enable,
                      dut.u_line_test_stage.test_enable};

  always @(posedge clk) begin
    if (dut.test_busy === 1'b1) begin
      busy_cycles <= busy_cycles + 1;
      if (cell_ready !== 1'b0 || pkt_valid !== 1'b0) begin
        $error("smoke: cell_ready or pkt_valid high during a test");
        errors++;
      end
    end
    if ($countones(bist_pins) > 1) begin
      $error("smoke: A_BIST_EN high at %0d macros", $countones(bist_pins));
      errors++;
    end
  end

  // Make one register transfer
  task automatic transfer(input logic write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] value);
    @(posedge cfg_clk);
    #DRIVE_DELAY;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    value = cfg_rdata;
    @(posedge cfg_clk);
    #DRIVE_DELAY;
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string label);
    logic [15:0] value;
    transfer(1'b0, address, 16'h0000, value);
    if (value !== expected) begin
      $error("smoke: %s reads 0x%04h, expected 0x%04h", label, value, expected);
      errors++;
    end else begin
      $display("smoke: %s reads 0x%04h", label, value);
    end
  endtask

  // Start a single-macro test and wait for DONE
  task automatic run_macro(input int macro, input bit inject, input int word, input int bit_position);
    logic [15:0] value;
    busy_cycles = 0;
    transfer(1'b1, ADDRESS_TEST_CONTROL, 16'(3 | (macro << 2)), value);
    if (inject) begin
      // Let M0's last writes leave the pipeline to the macro first
      wait (dut.u_memory_test.phase == 3 && dut.u_memory_test.element == 3'd1);
      repeat (8) @(posedge clk);
      inject_fault(macro, word, bit_position);
      $display("smoke: bit %0d of word %0d of macro %0d flipped after M0", bit_position, word, macro);
    end
    value = 16'h0000;
    while (value[1] !== 1'b1) begin
      transfer(1'b0, ADDRESS_TEST_STATUS, 16'h0000, value);
    end
  endtask

  // Flip one stored bit
  task automatic inject_fault(input int macro, input int word, input int bit_position);
    case (macro)
      4: dut.u_time_deint.u_line_ram4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position] =
           ~dut.u_time_deint.u_line_ram4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position];
      9: dut.u_freq_deint.u_symbol_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position] =
           ~dut.u_freq_deint.u_symbol_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position];
      10: dut.u_carrier_order.u_order_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position] =
            ~dut.u_carrier_order.u_order_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position];
      11: dut.u_viterbi.u_survivor_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position] =
            ~dut.u_viterbi.u_survivor_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position];
      12: dut.u_byte_deint.u_branch_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position] =
            ~dut.u_byte_deint.u_branch_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position];
      13: dut.u_rs_decoder.u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position] =
            ~dut.u_rs_decoder.u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][bit_position];
      default: $fatal(1, "smoke: no fault site on macro %0d", macro);
    endcase
  endtask

  task automatic check_length(input int expected);
    if (busy_cycles != expected) begin
      $error("smoke: BUSY lasted %0d cycles, expected %0d", busy_cycles, expected);
      errors++;
    end else begin
      $display("smoke: BUSY lasted %0d cycles", busy_cycles);
    end
  endtask

  initial begin
    #MIN_RESET;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("smoke: resets released");

    // Test macro 11 without a fault, with CONFIG set before it
    begin
      logic [15:0] value;
      transfer(1'b1, 8'h01, 16'h0041, value);
    end
    run_macro(11, 1'b0, 0, 0);
    check_length(5126);
    expect_register(8'h01, 16'h0041, "CONFIG after a test");
    expect_register(ADDRESS_TEST_STATUS, 16'h0002, "TEST_STATUS after a passing test of macro 11");
    expect_register(ADDRESS_TEST_ADDRESS, 16'h0000, "TEST_ADDRESS after a passing test of macro 11");
    expect_register(ADDRESS_TEST_CONTROL, 16'h002E, "TEST_CONTROL");

    // Test macro 11 with bit 37 of word 77 flipped
    run_macro(11, 1'b1, 77, 37);
    check_length(5126);
    expect_register(ADDRESS_TEST_STATUS, 16'h00B6, "TEST_STATUS after a fault in macro 11");
    expect_register(ADDRESS_TEST_ADDRESS, 16'd77, "TEST_ADDRESS after a fault in macro 11");

    // Test macro 13 with bit 9 of word 300 flipped
    run_macro(13, 1'b1, 300, 9);
    check_length(10246);
    expect_register(ADDRESS_TEST_STATUS, 16'h00D6, "TEST_STATUS after a fault in macro 13");
    expect_register(ADDRESS_TEST_ADDRESS, 16'd300, "TEST_ADDRESS after a fault in macro 13");

    // Test macros 9, 10 and 12 with one bit flipped each
    run_macro(9, 1'b1, 1000, 15);
    check_length(20486);
    expect_register(ADDRESS_TEST_STATUS, 16'h0096, "TEST_STATUS after a fault in macro 9");
    expect_register(ADDRESS_TEST_ADDRESS, 16'd1000, "TEST_ADDRESS after a fault in macro 9");
    run_macro(10, 1'b1, 40, 0);
    check_length(20486);
    expect_register(ADDRESS_TEST_STATUS, 16'h00A6, "TEST_STATUS after a fault in macro 10");
    expect_register(ADDRESS_TEST_ADDRESS, 16'd40, "TEST_ADDRESS after a fault in macro 10");
    run_macro(12, 1'b1, 511, 31);
    check_length(10246);
    expect_register(ADDRESS_TEST_STATUS, 16'h00C6, "TEST_STATUS after a fault in macro 12");
    expect_register(ADDRESS_TEST_ADDRESS, 16'd511, "TEST_ADDRESS after a fault in macro 12");

    // Test macro 4 with bit 50 of word 1500 flipped
    run_macro(4, 1'b1, 1500, 50);
    check_length(40966);
    expect_register(ADDRESS_TEST_STATUS, 16'h0046, "TEST_STATUS after a fault in macro 4");
    expect_register(ADDRESS_TEST_ADDRESS, 16'd1500, "TEST_ADDRESS after a fault in macro 4");

    // Test all 14 macros
    begin
      logic [15:0] value;
      busy_cycles = 0;
      transfer(1'b1, ADDRESS_TEST_CONTROL, 16'h0001, value);
      value = 16'h0000;
      while (value[1] !== 1'b1) begin
        transfer(1'b0, ADDRESS_TEST_STATUS, 16'h0000, value);
      end
    end
    check_length(435258);
    expect_register(ADDRESS_TEST_STATUS, 16'h0002, "TEST_STATUS after a whole test");
    expect_register(ADDRESS_TEST_CONTROL, 16'h0000, "TEST_CONTROL after a whole test");

    // Reset the register port in the middle of a test, which goes on to its end
    begin
      logic [15:0] value;
      busy_cycles = 0;
      transfer(1'b1, ADDRESS_TEST_CONTROL, 16'h002F, value);
      repeat (500) @(posedge clk);
      cfg_rst_n = 1'b0;
      $display("smoke: cfg_rst_n asserted during a test");
      #MIN_RESET;
      cfg_rst_n = 1'b1;
      value = 16'h0000;
      while (value[1] !== 1'b1) begin
        transfer(1'b0, ADDRESS_TEST_STATUS, 16'h0000, value);
      end
    end
    check_length(5126);
    expect_register(ADDRESS_TEST_STATUS, 16'h0002, "TEST_STATUS after cfg_rst_n during a test");

    // Reset the clk domain in the middle of a test
    begin
      logic [15:0] value;
      transfer(1'b1, ADDRESS_TEST_CONTROL, 16'h002F, value);
    end
    repeat (1000) @(posedge clk);
    #1ns;
    rst_n = 1'b0;
    $display("smoke: rst_n asserted during a test");
    #MIN_RESET;
    rst_n = 1'b1;
    if (bist_pins !== '0) begin
      $error("smoke: A_BIST_EN still high after rst_n");
      errors++;
    end
    expect_register(ADDRESS_TEST_STATUS, 16'h0000, "TEST_STATUS after rst_n during a test");
    expect_register(ADDRESS_TEST_CONTROL, 16'h0000, "TEST_CONTROL after rst_n during a test");

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $error("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
