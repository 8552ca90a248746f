// Four-state check of revision 2

`timescale 1ns/1ps

module four_state_rev2_tb;

  localparam real CLK_PERIOD_NS = 11.43;
  localparam real CFG_PERIOD_NS = 50.0;
  localparam real CLK_PHASE_NS = 2.0;
  localparam real CFG_PHASE_NS = 7.3;
  localparam real RESET_START_NS = 31.0;
  localparam real RESET_MINIMUM_NS = 200.0;
  localparam int CELLS_PER_SYMBOL = 384;
  localparam int CELL_CAPACITY = 1 << 19;
  localparam int PACKET_BYTES = 188;
  localparam int PROGRESS_CYCLES = 20000;
  localparam int STATUS_INTERVAL_CYCLES = 2000;
  localparam int ACK_TIMEOUT_EDGES = 20;
  localparam int DRAIN_CYCLES = 5000;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h04;
  localparam logic [7:0] ADDRESS_TEST_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_TEST_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_TEST_ADDRESS = 8'h0A;
  localparam int WHOLE_TEST_CYCLES = 435258;
  localparam logic [15:0] ID_VALUE = 16'hF5EC;

  // Every input starts unknown and stays so until the bench drives it
  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        cell_valid;
  logic        cell_ready;
  logic [5:0]  cell_i;
  logic [5:0]  cell_q;
  logic [3:0]  cell_csi;
  logic        cell_first;
  logic        cell_frame;
  logic        pkt_valid;
  logic        pkt_ready;
  logic [7:0]  pkt_data;
  logic        pkt_sync;
  logic        pkt_error;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  wellfleet_fec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready),
    .cell_i     (cell_i),
    .cell_q     (cell_q),
    .cell_csi   (cell_csi),
    .cell_first (cell_first),
    .cell_frame (cell_frame),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .pkt_data   (pkt_data),
    .pkt_sync   (pkt_sync),
    .pkt_error  (pkt_error),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string case_name = "16qam_r23_i1";
  string cases_dir = "build/eco1/src/tests/cases";
  longint cycle = 0;
  longint max_cycles = 0;
  bit armed = 1'b0;
  bit finishing = 1'b0;
  longint checks = 0;

  task automatic fail(input string reason);
    if (!finishing) begin
      finishing = 1'b1;
      $display("FOUR-STATE FAIL %s: %s at %0.3f ns, clk cycle %0d", case_name, reason, $realtime, cycle);
      $fatal(1, "%s", reason);
    end
  endtask

  task automatic note(input string text);
    if (!finishing) begin
      $display("four-state [%0d] %s", cycle, text);
    end
  endtask

  // Clocks
  // Both start unknown. Every edge of the bench lies on a 5 ps grid, which the output checks below rely on.
  initial begin
    clk = 1'bx;
    #CLK_PHASE_NS;
    forever begin
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    cfg_clk = 1'bx;
    #CFG_PHASE_NS;
    forever begin
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed && max_cycles > 0 && cycle > max_cycles) begin
      fail($sformatf("no end of the case within %0d clk cycles", max_cycles));
    end
  end

  // Name the first unknown output, if any
  // The macros' enables are watched by the macro pin rules, which are bound into every macro.
  function automatic string unknown_output();
    if ($isunknown(cell_ready)) return "cell_ready";
    if ($isunknown(pkt_valid)) return "pkt_valid";
    if ($isunknown(pkt_sync)) return "pkt_sync";
    if ($isunknown(pkt_error)) return "pkt_error";
    if ($isunknown(cfg_ack)) return "cfg_ack";
    if (pkt_valid === 1'b1 && $isunknown(pkt_data)) return "pkt_data";
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) return "cfg_rdata";
    return "";
  endfunction

  function automatic string unknown_value(input string name);
    case (name)
      "cell_ready": return $sformatf("%b", cell_ready);
      "pkt_valid": return $sformatf("%b", pkt_valid);
      "pkt_sync": return $sformatf("%b", pkt_sync);
      "pkt_error": return $sformatf("%b", pkt_error);
      "cfg_ack": return $sformatf("%b", cfg_ack);
      "pkt_data": return $sformatf("%b", pkt_data);
      default: return $sformatf("%h", cfg_rdata);
    endcase
  endfunction

  task automatic check_outputs();
    string name;
    if (armed) begin
      name = unknown_output();
      checks = checks + 1;
      if (name != "") begin
        fail($sformatf("%s is unknown (value %s)", name, unknown_value(name)));
      end
    end
  endtask

  // Check 1 ps after each change and each clock edge
  // Nothing changes off the 5 ps grid, so the time step has settled by then, and a value that passes
  // through X between two events of one step is not taken for a fault.
  always @(cell_ready or pkt_valid or pkt_sync or pkt_error or cfg_ack or pkt_data or cfg_rdata or armed) begin
    #0.001;
    check_outputs();
  end

  always @(clk or cfg_clk) begin
    #0.001;
    check_outputs();
  end

  // Case files
  logic [17:0] cell_store [0:CELL_CAPACITY-1];
  int case_modulation = -1;
  int case_rate = -1;
  int case_interleave = -1;
  int case_symbols = -1;
  int case_delivered = -1;
  int cells_loaded = 0;

  task automatic load_case();
    int file;
    int count;
    string key;
    int value;
    string path;
    path = {cases_dir, "/", case_name, ".cfg"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d\n", key, value);
      if (count == 2) begin
        case (key)
          "modulation": case_modulation = value;
          "rate": case_rate = value;
          "interleave": case_interleave = value;
          "symbols": case_symbols = value;
          "delivered": case_delivered = value;
          default: ;
        endcase
      end
    end
    $fclose(file);
    if (case_modulation < 0 || case_rate < 0 || case_interleave < 0 || case_symbols <= 0 || case_delivered <= 0) begin
      fail($sformatf("%s lacks modulation, rate, interleave, symbols or delivered", path));
    end
    if (case_symbols * CELLS_PER_SYMBOL > CELL_CAPACITY) begin
      fail($sformatf("%s has %0d symbols, more than the bench holds", path, case_symbols));
    end

    // Load cells and confirm the last one arrived
    for (int index = 0; index < CELL_CAPACITY; index++) begin
      cell_store[index] = 'x;
    end
    path = {cases_dir, "/", case_name, ".cells"};
    $readmemh(path, cell_store, 0, case_symbols * CELLS_PER_SYMBOL - 1);
    for (int index = 0; index < case_symbols * CELLS_PER_SYMBOL; index++) begin
      if ($isunknown(cell_store[index])) begin
        fail($sformatf("%s holds %0d cells, expected %0d", path, index, case_symbols * CELLS_PER_SYMBOL));
      end
    end
    cells_loaded = case_symbols * CELLS_PER_SYMBOL;
  endtask

  // Cell source
  // Cell fields are driven unknown whenever cell_valid is low, since the equalizer gives no data then.
  bit source_on = 1'b0;
  int source_next = 0;
  int symbols_sent = 0;

  task automatic show_cell(input int index);
    {cell_frame, cell_first, cell_i, cell_q, cell_csi} <= cell_store[index];
  endtask

  task automatic hide_cell();
    {cell_frame, cell_first, cell_i, cell_q, cell_csi} <= 'x;
  endtask

  always @(posedge clk) begin
    if (armed && source_on) begin
      if (cell_valid === 1'b1 && cell_ready === 1'b1) begin
        source_next = source_next + 1;
        if (source_next % CELLS_PER_SYMBOL == 0) begin
          symbols_sent = symbols_sent + 1;
        end
      end
      if (source_next < cells_loaded) begin
        cell_valid <= 1'b1;
        show_cell(source_next);
      end else begin
        cell_valid <= 1'b0;
        hide_cell();
      end
    end
  end

  // Packet sink
  // The sink stalls about one cycle in eight, from a fixed sequence, to exercise the output's spare register.
  logic [15:0] stall_sequence = 16'hACE1;
  int bytes_taken = 0;
  int packets_taken = 0;
  int packets_errored = 0;
  bit sink_on = 1'b0;

  always @(posedge clk) begin
    if (armed && sink_on) begin
      if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
        if (pkt_sync === 1'b1 && bytes_taken % PACKET_BYTES != 0) begin
          fail($sformatf("pkt_sync on byte %0d of a packet", bytes_taken % PACKET_BYTES));
        end
        if (pkt_sync !== 1'b1 && bytes_taken % PACKET_BYTES == 0) begin
          fail("first byte of a packet without pkt_sync");
        end
        bytes_taken = bytes_taken + 1;
        if (pkt_error === 1'b1 && bytes_taken % PACKET_BYTES == 1) begin
          packets_errored = packets_errored + 1;
        end
        if (bytes_taken % PACKET_BYTES == 0) begin
          packets_taken = packets_taken + 1;
          note($sformatf("packet %0d left, %0d errored so far", packets_taken, packets_errored));
        end
      end
      stall_sequence <= {stall_sequence[14:0], stall_sequence[15] ^ stall_sequence[13] ^ stall_sequence[12]
                         ^ stall_sequence[10]};
      pkt_ready <= stall_sequence[2:0] != 3'b000;
    end
  end

  // Register port host
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] read_data);
    int edges;
    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= write ? data : 16'hxxxx;
    cfg_req <= 1'b1;

    // Wait for the acknowledge and take the read value with it
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges = edges + 1;
      if (edges > ACK_TIMEOUT_EDGES) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk edges for address 0x%02h", ACK_TIMEOUT_EDGES, address));
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_write <= 1'bx;
    cfg_addr <= 8'hxx;
    cfg_wdata <= 16'hxxxx;

    // Wait for the acknowledge to fall
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges = edges + 1;
      if (edges > ACK_TIMEOUT_EDGES) begin
        fail($sformatf("cfg_ack stuck high after address 0x%02h", address));
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    cfg_access(1'b0, address, 16'h0000, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    cfg_access(1'b1, address, value, ignored);
  endtask

  // Progress
  logic [15:0] status = '0;
  longint last_progress = 0;
  bit fill_seen = 1'b0;
  bit fill_done = 1'b0;
  longint fill_done_cycle = 0;

  task automatic show_progress();
    note($sformatf("%0d of %0d symbols sent, filling %0b, %0d of %0d packets, %0d checks", symbols_sent,
                   case_symbols, status[1], packets_taken, case_delivered, checks));
  endtask

  // Main sequence
  initial begin
    logic [15:0] value;
    logic [15:0] config_value;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    load_case();
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = WHOLE_TEST_CYCLES + 100000 + longint'(case_symbols) * 12000;
    end
    note($sformatf("case %s: modulation %0d, rate %0d, interleave code %0d, %0d symbols, %0d packets expected",
                   case_name, case_modulation, case_rate, case_interleave, case_symbols, case_delivered));

    // Assert both resets at their minimum length from an unknown start
    #RESET_START_NS;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    cfg_req = 1'b0;
    cell_valid = 1'b0;
    pkt_ready = 1'b0;
    #0.5;
    armed = 1'b1;
    note("resets asserted, checking outputs for X and Z from now on");
    #(RESET_MINIMUM_NS - 0.5);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    note($sformatf("resets released after %0.1f ns", RESET_MINIMUM_NS));
    sink_on = 1'b1;

    // Identify the block
    read_register(ADDRESS_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%04h, expected 0x%04h", value, ID_VALUE));
    end

    // Test every macro from unknown contents, then run the case on what the test left
    write_register(ADDRESS_TEST_CONTROL, 16'h0001);
    do begin
      repeat (STATUS_INTERVAL_CYCLES * 10) @(posedge clk);
      read_register(ADDRESS_TEST_STATUS, value);
      note($sformatf("memory test: TEST_STATUS 0x%04h", value));
      if (cycle > WHOLE_TEST_CYCLES + 100000) begin
        fail("no end of the whole memory test");
      end
    end while (value !== 16'h0002);
    read_register(ADDRESS_TEST_ADDRESS, value);
    if (value !== 16'h0000) begin
      fail($sformatf("TEST_ADDRESS reads 0x%04h after a passing test", value));
    end
    note($sformatf("whole memory test passed in four states, %0d checks so far", checks));

    // Configure and wait for the value to apply
    config_value = 16'(case_modulation) | (16'(case_rate) << 2) | (16'(case_interleave) << 5);
    write_register(ADDRESS_CONFIG, config_value);
    read_register(ADDRESS_CONFIG, value);
    if (value !== config_value) begin
      fail($sformatf("CONFIG reads 0x%04h after writing 0x%04h", value, config_value));
    end
    do begin
      read_register(ADDRESS_STATUS, status);
    end while (status[0] !== 1'b0);
    note($sformatf("CONFIG 0x%04h applied, STATUS 0x%04h", config_value, status));
    if (case_interleave != 0 && status[1] !== 1'b1) begin
      fail("STATUS shows no fill after a restart with I above 0");
    end
    fill_seen = status[1];
    source_on = 1'b1;

    // Poll STATUS while the case runs
    while (packets_taken < case_delivered) begin
      repeat (STATUS_INTERVAL_CYCLES) @(posedge clk);
      read_register(ADDRESS_STATUS, status);
      if (fill_seen && !fill_done && status[1] === 1'b0) begin
        fill_done = 1'b1;
        fill_done_cycle = cycle;
        note($sformatf("delay lines filled, %0d symbols sent", symbols_sent));
      end
      if (cycle - last_progress >= PROGRESS_CYCLES) begin
        last_progress = cycle;
        show_progress();
      end
    end

    // Keep checking while the output drains
    repeat (DRAIN_CYCLES) @(posedge clk);
    read_register(ADDRESS_PACKETS, value);
    note($sformatf("PACKETS reads %0d", value));
    if (value < 16'(case_delivered)) begin
      fail($sformatf("PACKETS reads %0d, below the %0d packets taken", value, case_delivered));
    end
    if (case_interleave != 0 && !fill_done) begin
      fail("the fill was never seen to end");
    end
    if (packets_taken == 0 || checks == 0) begin
      fail("no packet or no check was seen");
    end
    show_progress();
    $display("FOUR-STATE PASS %s: %0d clk cycles, fill ended at cycle %0d, %0d packets, %0d checks, no X or Z",
             case_name, cycle, fill_done_cycle, packets_taken, checks);
    $finish;
  end

endmodule
