// Memory test runs

  localparam int MACROS = 14;
  localparam int SURVIVOR_MACRO = 11;
  localparam int SURVIVOR_CYCLES = 5126;
  localparam int WHOLE_CYCLES = 435258;
  localparam real EDGE_MARGIN_NS = 0.2;
  localparam int QUIET_CYCLES = 10000;
  localparam int PACKETS_AFTER_TEST = 3;
  localparam logic [15:0] TEST_START_BIT = 16'h0001;
  localparam logic [15:0] TEST_BUSY = 16'h0001;
  localparam logic [15:0] TEST_DONE = 16'h0002;

  function automatic logic [15:0] test_word(input bit start, input bit single, input int macro);
    return 16'(start) | (16'(single) << 1) | (16'(macro & 15) << 2);
  endfunction

  function automatic int macro_words(input int macro);
    if (macro < 9) begin
      return 2048;
    end
    if (macro < 11) begin
      return 1024;
    end
    return macro == 11 ? 256 : 512;
  endfunction

  // Cycles with BUSY for a test of one macro or of all
  function automatic int busy_cycles(input bit single, input int macro);
    int total;
    if (single) begin
      return 20 * macro_words(macro) + 6;
    end
    total = 2;
    for (int index = 0; index < MACROS; index++) begin
      total = total + 20 * macro_words(index) + 4;
    end
    return total;
  endfunction

  // Register port server
  // Every transfer of these runs goes through this one process, because the simulator copies the whole handshake
  // into each place that calls it, and the compile time grows with the copies. A sampling edge of -1 takes the next
  // host edge, and -2 raises the request at once.
  bit server_busy = 1'b0;
  bit server_write = 1'b0;
  logic [7:0] server_address = '0;
  logic [15:0] server_data = '0;
  logic [15:0] server_value = '0;
  real server_edge_ns = -1.0;
  bit server_check = 1'b0;
  logic [15:0] server_expected = '0;
  string server_what = "";

  initial begin
    forever begin
      wait (server_busy);
      if (server_edge_ns > 0.0) begin
        transfer_at(server_edge_ns, server_write, server_address, server_data, server_value);
      end else if (server_edge_ns < -1.5) begin
        finish_transfer(server_write, server_address, server_data, server_value);
      end else begin
        register_access(server_write, server_address, server_data, server_value);
      end
      if (server_check && server_value !== server_expected) begin
        fail($sformatf("%s: register %02h reads %04h, expected %04h", server_what, server_address, server_value,
                       server_expected));
      end
      server_busy = 1'b0;
    end
  end

  task automatic port_transfer(input real edge_ns, input bit write, input logic [7:0] address, input logic [15:0] data,
                               output logic [15:0] value);
    server_edge_ns = edge_ns;
    server_write = write;
    server_address = address;
    server_data = data;
    server_check = 1'b0;
    server_busy = 1'b1;
    wait (!server_busy);
    value = server_value;
  endtask

  // Read a register and fail on another value
  task automatic expect_value(input logic [7:0] address, input logic [15:0] expected, input string what);
    server_edge_ns = -1.0;
    server_write = 1'b0;
    server_address = address;
    server_data = 16'($urandom);
    server_check = 1'b1;
    server_expected = expected;
    server_what = what;
    server_busy = 1'b1;
    wait (!server_busy);
  endtask

  task automatic read_value(input logic [7:0] address, output logic [15:0] value);
    port_transfer(-1.0, 1'b0, address, 16'($urandom), value);
  endtask

  task automatic write_value(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    port_transfer(-1.0, 1'b1, address, data, ignored);
  endtask

  // Write CONFIG and wait until it is applied
  task automatic apply_config(input logic [15:0] setting);
    logic [15:0] status;
    write_value(ADDRESS_CONFIG, setting);
    for (int polls = 0; polls < 100; polls++) begin
      read_value(ADDRESS_STATUS, status);
      if (!status[0]) begin
        break;
      end
    end
    if (status[0]) begin
      fail("CONFIG stayed pending with the input idle");
    end
    expect_value(ADDRESS_CONFIG, setting, "CONFIG after a write");
  endtask

  // Compare the packet counters with the checker
  task automatic compare_counters(input string what);
    logic [15:0] value;
    int counted;
    for (int index = 0; index < 2; index++) begin
      counted = index == 0 ? packets_delivered - count_delivered_base : packets_errored - count_errored_base;
      read_value(index == 0 ? ADDRESS_PACKETS : ADDRESS_ERRORED, value);
      if (value !== 16'(counted)) begin
        fail($sformatf("%s: %s reads %0d, the checker counts %0d", what, index == 0 ? "PACKETS" : "ERRORED", value,
                       counted));
      end
    end
  endtask

  // Edge times
  // clk rises at P/2 + kP and cfg_clk at 7.3 + 50k ns. A cfg_clk edge within EDGE_MARGIN_NS of a clk edge is
  // never used, so the first clk edge after each sampling edge is known and the synchronizer delay, the same
  // for every transfer, drops out of every difference.
  function automatic real clk_edge_after(input real time_ns);
    return period_ns / 2.0 + $ceil((time_ns - period_ns / 2.0) / period_ns) * period_ns;
  endfunction

  function automatic real cfg_edge_after(input real time_ns);
    return 7.3 + $ceil((time_ns - 7.3) / CFG_PERIOD_NS) * CFG_PERIOD_NS;
  endfunction

  function automatic bit edge_clear(input real edge_ns);
    real after_ns;
    after_ns = clk_edge_after(edge_ns);
    return after_ns - edge_ns > EDGE_MARGIN_NS && edge_ns - (after_ns - period_ns) > EDGE_MARGIN_NS;
  endfunction

  function automatic real clear_edge_after(input real time_ns);
    real edge_ns;
    edge_ns = cfg_edge_after(time_ns);
    while (!edge_clear(edge_ns)) begin
      edge_ns = edge_ns + CFG_PERIOD_NS;
    end
    return edge_ns;
  endfunction

  // The first sampling edge that the host can still reach
  function automatic real next_edge();
    return clear_edge_after($realtime + CFG_PERIOD_NS);
  endfunction

  function automatic int offset_of(input real edge_ns, input real from_clk_ns);
    return int'($floor((clk_edge_after(edge_ns) - from_clk_ns) / period_ns + 0.5));
  endfunction

  // The sampling edge whose first clk edge lies an exact count of cycles after a clk edge, or -1
  function automatic real edge_for_offset(input real from_clk_ns, input int offset);
    real target_ns;
    real edge_ns;
    target_ns = from_clk_ns + offset * period_ns;
    edge_ns = cfg_edge_after(target_ns - period_ns + EDGE_MARGIN_NS);
    return edge_ns < target_ns - EDGE_MARGIN_NS ? edge_ns : -1.0;
  endfunction

  // Run a transfer whose request the port samples at a given cfg_clk edge
  task automatic transfer_at(input real edge_ns, input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] value);
    real raise_ns;
    raise_ns = edge_ns - CFG_PERIOD_NS + HOST_DELAY_NS;
    if (raise_ns < $realtime) begin
      fail($sformatf("transfer for the cfg_clk edge at %0.3f ns scheduled too late", edge_ns));
    end
    #(raise_ns - $realtime);
    finish_transfer(write, address, data, value);
  endtask

  // Data path hold
  // The hold is judged from five clk edges after the starting write's sampling edge, when its access has
  // certainly been made, to the last cycle with BUSY.
  real start_clk_ns = 0.0;
  int test_cycles = 0;
  int test_slack = 0;
  real hold_from_ns = 0.0;
  real hold_to_ns = -1.0;
  longint hold_edges = 0;

  always @(posedge clk) begin
    if ($realtime >= hold_from_ns && $realtime <= hold_to_ns && rst_n) begin
      hold_edges = hold_edges + 1;
      if (cell_ready !== 1'b0) begin
        fail("cell_ready high while a memory test runs");
      end
      if (pkt_valid !== 1'b0) begin
        fail("pkt_valid high while a memory test runs");
      end
    end
  end

  task automatic hold_data_path(input real edge_ns, input int cycles);
    fork
      begin
        #(edge_ns - $realtime);
        source_held = 1'b1;
        output_held = 1'b1;
        repeat (5) @(posedge clk);
        output_cut = 1'b1;
      end
    join_none
    hold_from_ns = clk_edge_after(edge_ns) + 5 * period_ns;
    hold_to_ns = clk_edge_after(edge_ns) + (cycles + 2) * period_ns;
  endtask

  // Let the source and checker go on after a test, from an idle source
  task automatic free_data_path();
    source_held = 1'b0;
    output_held = 1'b0;
    output_cut = 1'b0;
  endtask

  // Start a test with the starting write sampled at a given edge
  task automatic start_test_at(input real edge_ns, input logic [15:0] word);
    logic [15:0] ignored;
    start_clk_ns = clk_edge_after(edge_ns);
    test_cycles = busy_cycles(word[1], int'(word[5:2]));
    test_slack = 0;
    hold_data_path(edge_ns, test_cycles);
    port_transfer(edge_ns, 1'b1, ADDRESS_TEST_CONTROL, word, ignored);
  endtask

  task automatic start_test(input logic [15:0] word);
    start_test_at(next_edge(), word);
  endtask

  // Start a test at the first edge from which a read lands a count of cycles after it, or as few cycles short
  // of it as the clocks allow
  // The two clocks' periods let a read land only at some counts after a start: those whose count times 11.43 ns
  // lies within about one clk period of a multiple of 50 ns.
  task automatic start_test_near_offset(input logic [15:0] word, input int offset, output real read_edge_ns,
                                        output int reached);
    real edge_ns;
    for (reached = offset; reached > offset - 8; reached--) begin
      edge_ns = next_edge();
      for (int tries = 0; tries < 100; tries++) begin
        read_edge_ns = edge_for_offset(clk_edge_after(edge_ns), reached);
        if (read_edge_ns > 0.0) begin
          start_test_at(edge_ns, word);
          return;
        end
        edge_ns = clear_edge_after(edge_ns + CFG_PERIOD_NS);
      end
    end
    fail($sformatf("no start lets a read land within 8 cycles short of cycle %0d", offset));
  endtask

  // Start a test with a read landing exactly a count of cycles after it
  task automatic start_test_for_offset(input logic [15:0] word, input int offset, output real read_edge_ns);
    int reached;
    start_test_near_offset(word, offset, read_edge_ns, reached);
    if (reached != offset) begin
      fail($sformatf("no start lets a read land exactly in cycle %0d", offset));
    end
  endtask

  // Judge a TEST_STATUS value read a count of cycles after the start
  // A read lands offset cycles after the starting write's access, so it shows BUSY for offsets 1 to the test's
  // length and DONE from one more. Where the start is known only within test_slack cycles, either may show
  // in between.
  task automatic judge_status(input logic [15:0] status, input int offset, input logic [15:0] finished,
                              input string what);
    if (offset >= 1 && offset <= test_cycles && status !== TEST_BUSY) begin
      fail($sformatf("%s: TEST_STATUS %04h %0d cycles into a test of %0d, expected %04h", what, status, offset,
                     test_cycles, TEST_BUSY));
    end
    if (offset > test_cycles + test_slack && status !== finished) begin
      fail($sformatf("%s: TEST_STATUS %04h %0d cycles after a start, expected %04h after %0d cycles", what, status,
                     offset, finished, test_cycles));
    end
    if (offset > test_cycles && status !== finished && status !== TEST_BUSY) begin
      fail($sformatf("%s: TEST_STATUS %04h at the end of a test", what, status));
    end
  endtask

  // Poll TEST_STATUS until DONE, judging each read by its cycle
  task automatic wait_test_end(input logic [15:0] finished, input string what);
    logic [15:0] status;
    real edge_ns;
    int offset;
    int polls;
    polls = 0;
    do begin
      edge_ns = next_edge();
      offset = offset_of(edge_ns, start_clk_ns);
      if (offset < test_cycles - 200) begin
        edge_ns = clear_edge_after(start_clk_ns + (test_cycles - 200) * period_ns);
        offset = offset_of(edge_ns, start_clk_ns);
      end
      port_transfer(edge_ns, 1'b0, ADDRESS_TEST_STATUS, 16'($urandom), status);
      judge_status(status, offset, finished, what);
      polls = polls + 1;
      if (polls > 40) begin
        fail($sformatf("%s: no DONE %0d cycles after the start", what, offset));
      end
    end while (status[1] !== 1'b1);
    wait_cycles(4);
    free_data_path();
  endtask

  // Read the test registers and compare them
  task automatic expect_test_registers(input logic [15:0] control, input logic [15:0] status,
                                       input logic [15:0] address, input string what);
    expect_value(ADDRESS_TEST_CONTROL, control, {what, ": TEST_CONTROL"});
    expect_value(ADDRESS_TEST_STATUS, status, {what, ": TEST_STATUS"});
    expect_value(ADDRESS_TEST_ADDRESS, address, {what, ": TEST_ADDRESS"});
  endtask

  // Registers without a test
  task automatic check_test_registers();
    logic [15:0] value;
    expect_test_registers(16'h0000, 16'h0000, 16'h0000, "test registers after reset");

    // Store the fields without START
    write_value(ADDRESS_TEST_CONTROL, test_word(1'b0, 1'b1, 5));
    expect_test_registers(test_word(1'b0, 1'b1, 5), 16'h0000, 16'h0000, "fields written without START");
    write_value(ADDRESS_TEST_CONTROL, 16'hFFC0 | test_word(1'b0, 1'b1, 3));
    expect_value(ADDRESS_TEST_CONTROL, test_word(1'b0, 1'b1, 3), "TEST_CONTROL bits outside the fields");
    write_value(ADDRESS_TEST_CONTROL, test_word(1'b0, 1'b0, 15));
    expect_value(ADDRESS_TEST_CONTROL, test_word(1'b0, 1'b0, 15), "MACRO 15 with SINGLE clear");

    // Ignore a reserved MACRO with SINGLE, with and without START
    for (int macro = 14; macro < 16; macro++) begin
      write_value(ADDRESS_TEST_CONTROL, test_word(1'b0, 1'b1, macro));
      write_value(ADDRESS_TEST_CONTROL, test_word(1'b1, 1'b1, macro));
      expect_test_registers(test_word(1'b0, 1'b0, 15), 16'h0000, 16'h0000,
                            $sformatf("writes of reserved MACRO %0d", macro));
    end

    // Ignore writes to the read-only test registers
    write_value(ADDRESS_TEST_STATUS, 16'hFFFF);
    write_value(ADDRESS_TEST_ADDRESS, 16'hFFFF);
    expect_test_registers(test_word(1'b0, 1'b0, 15), 16'h0000, 16'h0000, "writes to TEST_STATUS and TEST_ADDRESS");
    read_value(ADDRESS_TEST_CONTROL, value);
    expect_value(ADDRESS_TEST_CONTROL, value, "TEST_CONTROL read twice");
    write_value(ADDRESS_TEST_CONTROL, 16'h0000);
    expect_value(ADDRESS_TEST_CONTROL, 16'h0000, "TEST_CONTROL cleared");
    note("test registers: reset values, fields, reserved MACRO and read-only registers");
  endtask

  // Two tests of macro 11: the last BUSY cycle and the first DONE cycle, with accesses during each
  task automatic check_survivor_length();
    logic [15:0] word;
    logic [15:0] value;
    logic [15:0] packets;
    logic [15:0] errored;
    logic [15:0] corrected;
    logic [15:0] acs;
    real read_edge_ns;
    word = test_word(1'b1, 1'b1, SURVIVOR_MACRO);
    read_value(ADDRESS_PACKETS, packets);
    read_value(ADDRESS_ERRORED, errored);
    read_value(ADDRESS_CORRECTED, corrected);
    read_value(ADDRESS_ACS_UNITS, acs);

    // Read every register during the first test
    start_test_for_offset(word, SURVIVOR_CYCLES, read_edge_ns);
    expect_test_registers(word & ~TEST_START_BIT, TEST_BUSY, 16'h0000, "during a test of macro 11");
    expect_value(ADDRESS_ID, ID_VALUE, "ID during a test");
    expect_value(ADDRESS_CONFIG, 16'h0000, "CONFIG during a test");
    expect_value(ADDRESS_STATUS, 16'h0000, "STATUS during a test at I = 0");
    expect_value(ADDRESS_ACS_UNITS, acs, "ACS_UNITS during a test");
    expect_value(ADDRESS_PACKETS, packets, "PACKETS during a test");
    expect_value(ADDRESS_ERRORED, errored, "ERRORED during a test");
    expect_value(ADDRESS_CORRECTED, corrected, "CORRECTED during a test");
    expect_value(ADDRESS_CLEAR, 16'h0000, "CLEAR during a test");
    for (int address = ADDRESS_FIRST_UNMAPPED; address < ADDRESS_FIRST_UNMAPPED + 4; address++) begin
      expect_value(8'(address), 16'h0000, "unmapped address during a test");
    end

    // See BUSY in the last cycle of the test
    port_transfer(read_edge_ns, 1'b0, ADDRESS_TEST_STATUS, 16'($urandom), value);
    if (value !== TEST_BUSY) begin
      fail($sformatf("TEST_STATUS %04h in cycle %0d of a test of macro 11, expected %04h", value, SURVIVOR_CYCLES,
                     TEST_BUSY));
    end
    wait_test_end(TEST_DONE, "first test of macro 11");
    expect_test_registers(word & ~TEST_START_BIT, TEST_DONE, 16'h0000, "after a test of macro 11");
    note($sformatf("macro 11: BUSY in cycle %0d of the test, %0d held cycles checked", SURVIVOR_CYCLES, hold_edges));

    // Start again during the second test, and write CONFIG and CLEAR
    start_test_for_offset(word, SURVIVOR_CYCLES + 1, read_edge_ns);
    write_value(ADDRESS_TEST_CONTROL, test_word(1'b1, 1'b1, 9));
    write_value(ADDRESS_TEST_CONTROL, test_word(1'b0, 1'b0, 3));
    write_value(ADDRESS_TEST_CONTROL, test_word(1'b1, 1'b0, 0));
    expect_test_registers(word & ~TEST_START_BIT, TEST_BUSY, 16'h0000, "after starts during a test");
    write_value(ADDRESS_CONFIG, config_word(0, 0, 1));
    read_value(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0 || value[6:2] !== 5'b00000) begin
      fail($sformatf("STATUS %04h after a CONFIG write during a test, expected it applied and the units held",
                     value));
    end
    expect_value(ADDRESS_CONFIG, config_word(0, 0, 1), "CONFIG written during a test");
    write_value(ADDRESS_CLEAR, 16'h0001);
    count_delivered_base = packets_delivered;
    count_errored_base = packets_errored;
    compare_counters("after CLEAR during a test");
    expect_value(ADDRESS_CORRECTED, 16'h0000, "CORRECTED after CLEAR during a test");

    // See DONE in the first cycle after it
    port_transfer(read_edge_ns, 1'b0, ADDRESS_TEST_STATUS, 16'($urandom), value);
    if (value !== TEST_DONE) begin
      fail($sformatf("TEST_STATUS %04h %0d cycles after a start that others followed, expected %04h", value,
                     SURVIVOR_CYCLES + 1, TEST_DONE));
    end
    free_data_path();
    expect_test_registers(word & ~TEST_START_BIT, TEST_DONE, 16'h0000, "after starts during a test");

    // Fill again with the configuration written during the test
    read_value(ADDRESS_STATUS, value);
    if (value[1:0] !== 2'b10) begin
      fail($sformatf("STATUS %04h after a test with I = 1 written during it, expected the fill", value));
    end
    note($sformatf("macro 11: DONE from cycle %0d, starts during the test ignored, CONFIG applied", SURVIVOR_CYCLES + 1));

    // A start in the test's last cycle is ignored
    start_test_for_offset(word, SURVIVOR_CYCLES, read_edge_ns);
    port_transfer(read_edge_ns, 1'b1, ADDRESS_TEST_CONTROL, test_word(1'b1, 1'b1, 13), value);
    wait_test_end(TEST_DONE, "start in the last cycle of a test");
    expect_test_registers(word & ~TEST_START_BIT, TEST_DONE, 16'h0000, "after a start in the last cycle of a test");

    // A start in the first cycle after it runs a test of its own
    start_test_for_offset(word, SURVIVOR_CYCLES + 1, read_edge_ns);
    start_test_at(read_edge_ns, test_word(1'b1, 1'b1, 13));
    wait_test_end(TEST_DONE, "test started in the first cycle after another");
    expect_test_registers(test_word(1'b0, 1'b1, 13), TEST_DONE, 16'h0000, "after a test started in the first cycle after another");
    note($sformatf("macro 11: a start in cycle %0d ignored, one in cycle %0d tests macro 13 in %0d cycles", SURVIVOR_CYCLES,
                   SURVIVOR_CYCLES + 1, busy_cycles(1'b1, 13)));
  endtask

  // Traffic when a test starts: a burst in progress and the last byte of a packet held
  task automatic check_test_in_traffic();
    int cells;
    int waited;
    int good;
    logic [15:0] value;
    longint quiet_from;

    load_settings("16qam_r78_i0");
    load_cells("16qam_r78_i0", 0, cells);
    load_packets("16qam_r78_i0");
    apply_config(config_word(case_modulation, case_rate, case_interleave));
    ready_mode = 2;
    release_cycle = -1;
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
    waited = 0;
    while (!(pkt_valid && !pkt_ready && packet_position == PACKET_BYTES - 1 && in_burst && burst_position > 8
             && burst_position < CELLS_PER_SYMBOL - 64)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 400000) begin
        fail("no moment with a burst in progress and a packet held in delivery");
      end
    end
    note($sformatf("test starts at cell %0d of a burst with byte %0d of packet %0d held", burst_position,
                   packet_position + 1, packets_delivered + 1));

    // Start the test and write the next case's CONFIG during it
    // The next case has I = 1, so the delay lines that the test wrote must fill again before any packet.
    start_test(test_word(1'b1, 1'b1, SURVIVOR_MACRO));
    ready_mode = 0;
    load_settings("16qam_r23_i1");
    write_value(ADDRESS_CONFIG, config_word(case_modulation, case_rate, case_interleave));
    wait_test_end(TEST_DONE, "test in traffic");
    expect_value(ADDRESS_CONFIG, config_word(case_modulation, case_rate, case_interleave),
                    "CONFIG written during a test in traffic");
    read_value(ADDRESS_STATUS, value);
    if (value[1:0] !== 2'b10) begin
      fail($sformatf("STATUS %04h after a test with I = 1 written during it, expected the fill and nothing pending",
                     value));
    end

    // No packet from the test's data
    quiet_from = cycle;
    while (cycle - quiet_from < QUIET_CYCLES) begin
      @(negedge clk);
      if (pkt_valid) begin
        fail("pkt_valid rose after a test with no cells sent since");
      end
    end
    compare_counters("after a test in traffic");

    // Deliver the next case with the configuration written during the test
    count_errored_base = packets_errored;
    good = packets_good;
    load_packets("16qam_r23_i1");
    load_cells("16qam_r23_i1", 0, cells);
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
    wait_delivered(packets_delivered + PACKETS_AFTER_TEST);
    if (packets_errored != count_errored_base) begin
      fail($sformatf("%0d errored packets after a test in traffic", packets_errored - count_errored_base));
    end
    if (!aligned || current_segment != segment_count - 1 || packets_good - good != PACKETS_AFTER_TEST) begin
      fail($sformatf("%0d correct packets of the new case after a test in traffic, expected %0d", packets_good - good,
                     PACKETS_AFTER_TEST));
    end
    wait_quiet_moment();
    compare_counters("after delivery resumed");
    note($sformatf("test in traffic: burst and packet cut, no packet for %0d cycles, then %0d packets of %s in order",
                   QUIET_CYCLES, PACKETS_AFTER_TEST, "16qam_r23_i1 after the fill"));
  endtask

  // A reset during a test of macro 11, with a request held through its release
  task automatic reset_during_test(input int kind, input bit start_again);
    logic [15:0] word;
    logic [15:0] value;
    logic [15:0] setting;
    real release_ns;
    string what;
    word = test_word(1'b1, 1'b1, SURVIVOR_MACRO);
    what = $sformatf("%s during a test with a %s held", reset_name(kind),
                     start_again ? string'("start") : string'("TEST_STATUS read"));
    read_value(ADDRESS_CONFIG, setting);
    start_test(word);
    wait_cycles(1500);

    // Assert the reset and raise the request inside it
    if (kind & RESET_MAIN) begin
      hold_to_ns = $realtime;
    end
    fork
      apply_reset(kind, RESET_MINIMUM_NS);
    join_none
    #(RESET_MINIMUM_NS / 2.0);
    if (kind & RESET_MAIN) begin
      free_data_path();
    end
    host_edge();
    release_ns = reset_start_ns + RESET_MINIMUM_NS;
    port_transfer(-2.0, start_again, start_again ? ADDRESS_TEST_CONTROL : ADDRESS_TEST_STATUS,
                    start_again ? word : 16'($urandom), value);

    if (kind & RESET_MAIN) begin

      // The test stopped; a held start begins a new one
      count_delivered_base = packets_delivered;
      count_errored_base = packets_errored;
      if (!start_again && value !== 16'h0000) begin
        fail($sformatf("%s: TEST_STATUS read %04h, expected 0000 after the reset", what, value));
      end
      if (!start_again) begin
        expect_test_registers(16'h0000, 16'h0000, 16'h0000, what);
        expect_value(ADDRESS_CONFIG, 16'h0000, {what, ": CONFIG"});
        compare_counters(what);
      end else begin

        // The new test started between the release and the acknowledge
        start_clk_ns = clk_edge_after(release_ns);
        test_slack = offset_of($realtime, start_clk_ns);
        source_held = 1'b1;
        output_held = 1'b1;
        output_cut = 1'b1;
        hold_from_ns = $realtime;
        hold_to_ns = start_clk_ns + test_cycles * period_ns;
        expect_value(ADDRESS_TEST_STATUS, TEST_BUSY, {what, ": TEST_STATUS"});
        wait_test_end(TEST_DONE, what);
        expect_test_registers(word & ~TEST_START_BIT, TEST_DONE, 16'h0000, what);
      end
    end else begin

      // The test goes on to its end; a held start is ignored
      if (!start_again && value !== TEST_BUSY) begin
        fail($sformatf("%s: TEST_STATUS read %04h, expected the test still busy", what, value));
      end
      expect_value(ADDRESS_CONFIG, setting, {what, ": CONFIG"});
      wait_test_end(TEST_DONE, what);
      expect_test_registers(word & ~TEST_START_BIT, TEST_DONE, 16'h0000, what);
    end
    note($sformatf("%s: outcome as specified", what));
  endtask

  // The data path after rst_n stopped a test: every macro back on its functional port
  task automatic check_decode_after_reset();
    int cells;
    int good;
    load_settings("16qam_r78_i0");
    load_cells("16qam_r78_i0", 0, cells);
    load_packets("16qam_r78_i0");
    apply_config(config_word(case_modulation, case_rate, case_interleave));
    good = packets_good;
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
    wait_delivered(packets_delivered + PACKETS_AFTER_TEST);
    if (packets_errored != count_errored_base || !aligned || current_segment != segment_count - 1
        || packets_good - good != PACKETS_AFTER_TEST) begin
      fail("the case after rst_n stopped a test did not decode in order");
    end
    wait_quiet_moment();
    compare_counters("decode after rst_n stopped a test");
    note($sformatf("after rst_n stopped a test: %0d packets of 16qam_r78_i0 in order", PACKETS_AFTER_TEST));
  endtask

  // The whole test, read in its last cycle
  task automatic check_whole_test();
    logic [15:0] word;
    logic [15:0] value;
    real read_edge_ns;
    word = test_word(1'b1, 1'b0, 13);
    if (busy_cycles(1'b0, 0) != WHOLE_CYCLES) begin
      fail("the whole test's length does not add up");
    end
    start_test_for_offset(word, WHOLE_CYCLES, read_edge_ns);
    note($sformatf("whole test started, %0d cycles with BUSY expected", WHOLE_CYCLES));
    for (int step = 1; step <= 20; step++) begin
      wait_cycles(WHOLE_CYCLES / 21);
      read_value(ADDRESS_TEST_STATUS, value);
      if (value !== TEST_BUSY) begin
        fail($sformatf("TEST_STATUS %04h during the whole test", value));
      end
    end
    expect_test_registers(word & ~TEST_START_BIT, TEST_BUSY, 16'h0000, "whole test near its end");
    port_transfer(read_edge_ns, 1'b0, ADDRESS_TEST_STATUS, 16'($urandom), value);
    if (value !== TEST_BUSY) begin
      fail($sformatf("TEST_STATUS %04h in cycle %0d of the whole test, expected %04h", value, WHOLE_CYCLES,
                     TEST_BUSY));
    end
    wait_test_end(TEST_DONE, "whole test");
    expect_test_registers(word & ~TEST_START_BIT, TEST_DONE, 16'h0000, "after the whole test");
    note($sformatf("whole test: BUSY in cycle %0d, DONE after it, no failure on 14 macros", WHOLE_CYCLES));
  endtask

  // A test of each macro alone, read in its last cycle
  task automatic check_single_macros();
    logic [15:0] word;
    logic [15:0] value;
    real read_edge_ns;
    int reached;
    for (int macro = 0; macro < MACROS; macro++) begin
      word = test_word(1'b1, 1'b1, macro);
      start_test_near_offset(word, busy_cycles(1'b1, macro), read_edge_ns, reached);
      port_transfer(read_edge_ns, 1'b0, ADDRESS_TEST_STATUS, 16'($urandom), value);
      judge_status(value, reached, TEST_DONE, $sformatf("test of macro %0d", macro));
      wait_test_end(TEST_DONE, $sformatf("test of macro %0d", macro));
      expect_test_registers(word & ~TEST_START_BIT, TEST_DONE, 16'h0000, $sformatf("after a test of macro %0d", macro));
      note($sformatf("macro %0d alone: BUSY in cycle %0d of %0d, DONE after it, no failure", macro, reached,
                     busy_cycles(1'b1, macro)));
    end
  endtask

  // A test's start against the last byte of a packet, released at clk edges around the starting write's access
  // The byte is taken while pkt_valid is still high, up to the access cycle, and then counted. One cycle later
  // pkt_valid is low and the packet is cut off. Each trial needs a packet, so this run is not one of the twelve.
  task automatic sweep_start_meets_packet();
    int cells;
    int delivered;
    real edge_ns;
    string pattern;
    int first_cut;
    load_settings("16qam_r78_i0");
    load_cells("16qam_r78_i0", 0, cells);
    load_packets("16qam_r78_i0");
    apply_config(config_word(case_modulation, case_rate, case_interleave));
    pattern = "";
    first_cut = 99;
    for (int offset = -1; offset <= 6; offset++) begin

      // Hold the last byte of the first packet
      ready_mode = 2;
      release_cycle = -1;
      send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
      while (!(pkt_valid && packet_position == PACKET_BYTES - 1)) begin
        @(negedge clk);
        if (source_done() && cycle - last_packet_cycle > 200000) begin
          fail("no packet for the start and packet meeting");
        end
      end
      delivered = packets_delivered;

      // Release it an offset of cycles after the first clk edge that follows the starting write's sampling edge
      edge_ns = next_edge();
      release_cycle = longint'($floor((edge_ns - period_ns / 2.0) / period_ns)) + 1 + offset;
      start_test_at(edge_ns, test_word(1'b1, 1'b1, SURVIVOR_MACRO));
      ready_mode = 0;
      wait_test_end(TEST_DONE, $sformatf("test started against a byte released at offset %0d", offset));
      compare_counters($sformatf("start against a byte released at offset %0d", offset));
      if (packets_delivered == delivered + 1) begin
        pattern = {pattern, "E"};
        if (first_cut != 99) begin
          fail($sformatf("byte taken after the packet was cut at a lower offset: %s", pattern));
        end
      end else begin
        pattern = {pattern, "A"};
        first_cut = first_cut == 99 ? offset : first_cut;
      end
    end
    if (first_cut == 99 || first_cut == -1) begin
      fail($sformatf("the sweep missed the starting write's access: %s", pattern));
    end
    note($sformatf("last byte released at offsets -1 to 6 (E taken and counted, A cut off): %s", pattern));
  endtask

  task automatic run_memory_tests();

    // Start from both resets
    apply_reset(RESET_BOTH, RESET_MINIMUM_NS);
    count_delivered_base = packets_delivered;
    count_errored_base = packets_errored;
    wait_cycles(8);
    expect_test_registers(16'h0000, 16'h0000, 16'h0000, "test registers after both resets");

    check_survivor_length();
    check_test_in_traffic();
    reset_during_test(RESET_MAIN, 1'b0);
    check_decode_after_reset();
    reset_during_test(RESET_MAIN, 1'b1);
    reset_during_test(RESET_PORT, 1'b0);
    reset_during_test(RESET_PORT, 1'b1);
    reset_during_test(RESET_BOTH, 1'b0);
    reset_during_test(RESET_BOTH, 1'b1);
    check_whole_test();
  endtask
