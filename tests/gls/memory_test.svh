// Memory test run

  localparam logic [7:0] TEST_CONTROL = 8'h08;
  localparam logic [7:0] TEST_STATUS = 8'h09;
  localparam logic [7:0] TEST_ADDRESS = 8'h0A;
  localparam logic [15:0] STATUS_DONE = 16'h0002;

  // Macro 11 alone, the 256 x 64: 20 operations a word, 2 cycles each way through the test port and 2 of the
  // controller
  localparam int MEMORY_MACRO = 11;
  localparam int MEMORY_CYCLES = 20 * 256 + 4 + 2;
  localparam int MEMORY_POLLS = 500;

  // Take BUSY from the controller's phase register, which is away from idle exactly while BUSY is set. The
  // register port alone cannot give the length to the cycle, since a read's access cycle is known only within
  // the request synchronizer's uncertainty.
`ifdef GLS_MEMORY_TEST
  wire memory_busy = dut.\u_memory_test.phase[0]  | dut.\u_memory_test.phase[1]  | dut.\u_memory_test.phase[2] ;
`else
  wire memory_busy = 1'bx;
`endif

  bit memory_counting = 1'b0;
  bit memory_busy_before = 1'b0;
  int memory_busy_cycles = 0;
  int memory_busy_runs = 0;

  // Count the cycles with BUSY where cell_ready is sampled, when both have settled, and see cell_ready low
  // in each
  task automatic sample_busy();
    if ($isunknown(memory_busy)) begin
      error("the memory test controller's BUSY is unknown");
      return;
    end
    if (memory_busy) begin
      memory_busy_cycles++;
      memory_busy_runs += !memory_busy_before;
      if (cell_ready !== 1'b0) begin
        error($sformatf("cell_ready is %b in cycle %0d of the memory test", cell_ready, memory_busy_cycles));
      end
      if (memory_busy_cycles % 1000 == 0) begin
        $display("gls: memory test cycle %0d", memory_busy_cycles);
      end
    end
    memory_busy_before = memory_busy;
  endtask

  always @(posedge clk_at_registers) begin
    if (memory_counting) begin
      fork
        begin
          #(MAIN_PERIOD - CELL_BUDGET);
          sample_busy();
        end
      join_none
    end
  end

  task automatic run_memory();
    logic [15:0] start_word;
    logic [15:0] status;
    int polls;
    shift_mode = 1'b0;
    cell_ready_budget = CELL_BUDGET;
    packet_budget = PACKET_BUDGET;
    port_budget = PORT_BUDGET;
    scan_budget = TEST_BUDGET;
`ifndef GLS_MEMORY_TEST
    give_up("the memory test run needs the controller's BUSY, defined by GLS_MEMORY_TEST");
`endif

    // Start both clocks with both resets asserted from power-up, and release them together
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      forever #(MAIN_PERIOD / 2.0) clk = ~clk;
      begin
        #(PORT_PHASE);
        forever #(PORT_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
    #(PORT_PHASE + cfg_clk_arrival + 4.0 * PORT_PERIOD + PORT_PERIOD / 2.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("gls: both resets released after %0.1f ns", $realtime);
    repeat (8) port_edge();
    expect_read(ID, 16'hF5EC, "ID");
    expect_read(TEST_STATUS, 16'h0000, "TEST_STATUS after reset");

    // Start a test of macro 11 alone, and poll TEST_STATUS until DONE
    start_word = 16'h0001 | 16'h0002 | 16'(MEMORY_MACRO << 2);
    memory_counting = 1'b1;
    $display("gls: starting the memory test of macro %0d alone with TEST_CONTROL 0x%04h", MEMORY_MACRO, start_word);
    write(TEST_CONTROL, start_word);
    polls = 0;
    do begin
      transfer(1'b0, TEST_STATUS, 16'd0, status);
      polls++;
      if (status[1:0] !== 2'b01 && status[1:0] !== 2'b10) begin
        error($sformatf("TEST_STATUS reads 0x%04h in poll %0d, expected BUSY until DONE", status, polls));
      end
      if (polls >= MEMORY_POLLS) begin
        give_up($sformatf("TEST_STATUS shows no DONE after %0d polls", polls));
      end
    end while (status[1] !== 1'b1);
    $display("gls: TEST_STATUS reads 0x%04h at poll %0d", status, polls);

    // DONE with FAIL clear and no failing macro, and the fields read back
    if (status !== STATUS_DONE) begin
      error($sformatf("TEST_STATUS reads 0x%04h at the end of the test, expected 0x%04h (DONE, FAIL clear)", status,
                      STATUS_DONE));
    end
    expect_read(TEST_ADDRESS, 16'h0000, "TEST_ADDRESS");
    expect_read(TEST_CONTROL, start_word & 16'h003E, "TEST_CONTROL");
    repeat (4) port_edge();
    memory_counting = 1'b0;

    // The test's exact length
    if (memory_busy_runs != 1 || memory_busy_cycles != MEMORY_CYCLES) begin
      error($sformatf("BUSY was high for %0d cycles in %0d runs, expected %0d cycles in one", memory_busy_cycles,
                      memory_busy_runs, MEMORY_CYCLES));
    end else begin
      $display("gls: BUSY was high for %0d cycles, as expected, with cell_ready low in each", memory_busy_cycles);
    end
    $display("gls: %0d output budget checks", held_checks);
  endtask
