// Memory test power testbench

`timescale 1ps/1ps

module memory_test_power_tb;

  localparam time CFG_HALF = 25000ps;
  localparam time MIN_RESET = 200ns;
  localparam time DRIVE_DELAY = 10ns;

  localparam logic [7:0] ADDRESS_TEST_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_TEST_STATUS = 8'h09;
  localparam logic [15:0] STATUS_DONE = 16'h0002;

  // Cycles that BUSY lasts for a whole test and for a single macro of each size
  localparam int WHOLE_CYCLES = 435258;

  real period_ns = 11.43;
  time clk_half;
  int macro = -1;
  int busy_cycles;
  int errors;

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

  // Start the clocks at the given period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = time'(period_ns * 500.0);
    forever #clk_half clk = ~clk;
  end

  always #CFG_HALF cfg_clk = ~cfg_clk;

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

  // Count the cycles from the start to DONE, reading the status every 4096 cycles
  task automatic wait_done(input int limit);
    logic [15:0] value;
    value = 16'h0000;
    busy_cycles = 0;
    while (value[1] !== 1'b1 && busy_cycles < limit) begin
      repeat (4096) @(posedge clk);
      busy_cycles += 4096;
      transfer(1'b0, ADDRESS_TEST_STATUS, 16'h0000, value);
    end
    if (value !== STATUS_DONE) begin
      $error("memory power: TEST_STATUS reads 0x%04h after %0d cycles, expected 0x%04h", value, busy_cycles,
             STATUS_DONE);
      errors++;
    end else begin
      $display("memory power: DONE and no failure within %0d cycles", busy_cycles);
    end
  endtask

  initial begin
    logic [15:0] value;
    void'($value$plusargs("macro=%d", macro));
    #MIN_RESET;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // Run the whole test, or one macro's
    if (macro < 0) begin
      $display("memory power: whole test started");
      transfer(1'b1, ADDRESS_TEST_CONTROL, 16'h0001, value);
      wait_done(WHOLE_CYCLES + 8192);
    end else begin
      $display("memory power: test of macro %0d started", macro);
      transfer(1'b1, ADDRESS_TEST_CONTROL, 16'(3 | (macro << 2)), value);
      wait_done(40966 + 8192);
    end
    if (march_windows_pkg::dump_started) begin
      $dumpoff;
    end
    $display("memory power: %0d sample windows", march_windows_pkg::windows);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
