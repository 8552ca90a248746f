// Memory test fault bench

`timescale 1ns/1ps

module memory_faults_tb;

  localparam real CLK_PERIOD_NS = 11.43;
  localparam real CFG_PERIOD_NS = 50.0;
  localparam real RESET_MINIMUM_NS = 200.0;
  localparam int ACK_TIMEOUT_EDGES = 40;
  localparam logic [7:0] ADDRESS_TEST_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_TEST_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_TEST_ADDRESS = 8'h0A;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cell_ready;
  logic        pkt_valid;
  logic [7:0]  pkt_data;
  logic        pkt_sync;
  logic        pkt_error;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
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
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  string group = "";
  int seed = 1;
  int cases_run = 0;
  int cases_failed = 0;
  longint cycle = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL memory faults %s: %s at %0.1f ns", group, reason, $realtime);
    $fatal(1, "%s", reason);
  endtask

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #7.3;
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 2000000) begin
      fail("watchdog expired");
    end
  end

  // Register port host
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] value);
    int edges;
    @(posedge cfg_clk);
    #2.0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges = edges + 1;
      if (edges > ACK_TIMEOUT_EDGES) begin
        fail($sformatf("no cfg_ack for address %02h", address));
      end
    end while (cfg_ack !== 1'b1);
    value = cfg_rdata;
    @(posedge cfg_clk);
    #2.0;
    cfg_req = 1'b0;
    do begin
      @(negedge cfg_clk);
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    cfg_access(1'b0, address, 16'h0000, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    cfg_access(1'b1, address, value, ignored);
  endtask

  // Macro shapes
  function automatic int macro_words(input int macro);
    if (macro < 9) begin
      return 2048;
    end
    if (macro < 11) begin
      return 1024;
    end
    return macro == 11 ? 256 : 512;
  endfunction

  function automatic int macro_bits(input int macro);
    if (macro < 9 || macro == 11) begin
      return 64;
    end
    return macro == 12 ? 32 : 16;
  endfunction

  // Reference: March C- over both backgrounds on an array with the same fault, from all zeros
  // Returns the address of the first read that differs from the expected word, or -1.
  function automatic int first_failing_address(input int macro);
    logic [63:0] cells [2048];
    logic [63:0] mask;
    logic [63:0] expected;
    logic [63:0] word;
    logic [63:0] kept;
    int words;
    int bits;
    int address;
    int target;
    int victim;
    bit write;
    words = macro_words(macro);
    bits = macro_bits(macro);
    mask = bits == 64 ? '1 : (64'h1 << bits) - 64'h1;
    for (int index = 0; index < 2048; index++) begin
      cells[index] = '0;
    end
    for (int step = 0; step < 20 * words; step++) begin
      macro_pins_pkg::march_step(step, words, bits, address, write, expected);
      if (!sram_faults_pkg::active(macro)) begin
        if (write) begin
          cells[address] = expected;
        end
        continue;
      end
      if (write) begin
        target = sram_faults_pkg::write_target(address);
        if (target >= 0) begin
          kept = sram_faults_pkg::kept_word(target, cells[target], expected) & mask;
          victim = sram_faults_pkg::coupled_word(target, cells[target], kept);
          cells[target] = kept;
          if (victim >= 0) begin
            cells[victim][sram_faults_pkg::bit_index] = ~cells[victim][sram_faults_pkg::bit_index];
          end
        end
        target = sram_faults_pkg::second_target(address);
        if (target >= 0) begin
          cells[target] = sram_faults_pkg::kept_word(target, cells[target], expected) & mask;
        end
      end else begin
        target = sram_faults_pkg::read_source(address);
        word = target >= 0 ? cells[target] : '0;
        victim = sram_faults_pkg::read_second(address);
        if (victim >= 0) begin
          word = word & cells[victim];
        end
        word = sram_faults_pkg::read_word(address, word) & mask;
        if (word != expected) begin
          return address;
        end
      end
    end
    return -1;
  endfunction

  // Run a test of one macro, or of all with tested at -1, with the fault in force and compare the outcome with
  // the reference
  task automatic fault_case(input int tested, input string what);
    logic [15:0] status;
    logic [15:0] address;
    logic [15:0] expected_status;
    int expected_address;
    int polls;
    longint start_cycle;
    int failing;
    string scope;
    failing = tested >= 0 ? tested : sram_faults_pkg::macro;
    scope = tested >= 0 ? $sformatf("macro %0d", tested) : "every macro";
    expected_address = first_failing_address(failing);
    expected_status = expected_address >= 0 ? 16'h0006 | 16'(failing << 4) : 16'h0002;
    start_cycle = cycle;
    write_register(ADDRESS_TEST_CONTROL, tested >= 0 ? 16'h0003 | 16'(tested << 2) : 16'h0001);
    polls = 0;
    do begin
      repeat (tested >= 0 ? 2000 : 20000) @(posedge clk);
      read_register(ADDRESS_TEST_STATUS, status);
      polls = polls + 1;
      if (polls > 30) begin
        fail($sformatf("%s: no DONE after %0d cycles", what, cycle - start_cycle));
      end
    end while (status[1] !== 1'b1);
    read_register(ADDRESS_TEST_ADDRESS, address);
    cases_run = cases_run + 1;
    if (status !== expected_status || (expected_address >= 0 && address !== 16'(expected_address))
        || (expected_address < 0 && address !== 16'h0000)) begin
      cases_failed = cases_failed + 1;
      $display("memory faults: MISS %s, %s tested: TEST_STATUS %04h TEST_ADDRESS %0d, expected %04h and %0d",
               what, scope, status, address, expected_status, expected_address < 0 ? 0 : expected_address);
    end else begin
      $display("memory faults: pass %s, %s tested: TEST_STATUS %04h TEST_ADDRESS %0d (%0d cycles)", what, scope,
               status, address, cycle - start_cycle);
    end
  endtask

  function automatic int draw(input int low, input int high);
    return low + int'($unsigned($random(seed)) % (high - low + 1));
  endfunction

  // Place a fault at random and run it
  task automatic random_fault(input int macro, input sram_faults_pkg::fault_kind kind);
    int words;
    words = macro_words(macro);
    sram_faults_pkg::macro = macro;
    sram_faults_pkg::kind = kind;
    sram_faults_pkg::address = draw(0, words - 1);
    sram_faults_pkg::other = draw(0, words - 2);
    if (sram_faults_pkg::other >= sram_faults_pkg::address) begin
      sram_faults_pkg::other = sram_faults_pkg::other + 1;
    end
    sram_faults_pkg::bit_index = draw(0, macro_bits(macro) - 1);
    fault_case(macro, sram_faults_pkg::describe());
  endtask

  task automatic placed_fault(input int macro, input sram_faults_pkg::fault_kind kind, input int address,
                              input int bit_index);
    sram_faults_pkg::macro = macro;
    sram_faults_pkg::kind = kind;
    sram_faults_pkg::address = address;
    sram_faults_pkg::other = address == 0 ? 1 : 0;
    sram_faults_pkg::bit_index = bit_index;
    fault_case(macro, sram_faults_pkg::describe());
  endtask

  // Every kind of fault on one macro of a shape
  task automatic shape_faults(input int macro);
    random_fault(macro, sram_faults_pkg::STUCK_AT_0);
    random_fault(macro, sram_faults_pkg::STUCK_AT_1);
    random_fault(macro, sram_faults_pkg::NO_RISE);
    random_fault(macro, sram_faults_pkg::NO_FALL);
    random_fault(macro, sram_faults_pkg::ADDRESS_ALIAS);
    random_fault(macro, sram_faults_pkg::COUPLING_INVERT);
  endtask

  initial begin
    logic [15:0] value;
    void'($value$plusargs("group=%s", group));
    void'($value$plusargs("seed=%d", seed));
    $display("memory faults: group %s, seed %0d", group, seed);

    // Reset both domains
    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    case (group)
      "line": begin
        shape_faults(4);
      end
      "symbol": begin
        shape_faults(10);
        random_fault(9, sram_faults_pkg::COUPLING_INVERT);
      end
      "survivor": begin
        shape_faults(11);
        random_fault(11, sram_faults_pkg::ADDRESS_NONE);
        random_fault(11, sram_faults_pkg::ADDRESS_MULTIPLE);

        // Bits that only the whole-word capture register sees
        placed_fault(11, sram_faults_pkg::STUCK_AT_1, 77, 37);
        placed_fault(11, sram_faults_pkg::STUCK_AT_0, 200, 63);

        // A fault on another macro leaves the test of macro 11 clean
        sram_faults_pkg::macro = 13;
        sram_faults_pkg::kind = sram_faults_pkg::STUCK_AT_1;
        sram_faults_pkg::address = 5;
        fault_case(11, "STUCK_AT_1 at macro 13 while macro 11 is tested");
      end
      "branch": begin
        shape_faults(12);
      end
      "whole": begin

        // The whole test goes on past a failure and reports the failing macro
        sram_faults_pkg::macro = 9;
        sram_faults_pkg::kind = sram_faults_pkg::COUPLING_INVERT;
        sram_faults_pkg::address = 700;
        sram_faults_pkg::other = 12;
        sram_faults_pkg::bit_index = 11;
        fault_case(-1, $sformatf("%s in a test of all macros", sram_faults_pkg::describe()));
      end
      "codeword": begin
        shape_faults(13);

        // Both halves of the word, of which the data path registers only one
        placed_fault(13, sram_faults_pkg::STUCK_AT_1, 300, 0);
        placed_fault(13, sram_faults_pkg::STUCK_AT_1, 301, 7);
        placed_fault(13, sram_faults_pkg::STUCK_AT_0, 302, 8);
        placed_fault(13, sram_faults_pkg::NO_RISE, 511, 15);
      end
      default: fail($sformatf("unknown group '%s'", group));
    endcase

    // Check that every case ran and matched
    read_register(ADDRESS_TEST_CONTROL, value);
    $display("memory faults: group %s, %0d cases, %0d missed, %0d cycles", group, cases_run, cases_failed, cycle);
    if (cases_run == 0 || cases_failed != 0) begin
      fail($sformatf("%0d of %0d fault cases missed", cases_failed, cases_run));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
