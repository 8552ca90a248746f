// Timed gate-level bench

`timescale 1ns/1ps

module gls_tb;

  // Clocks and port budgets of the constraints, in ns
  localparam real MAIN_PERIOD = 11.43;
  localparam real PORT_PERIOD = 50.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CELL_BUDGET = 4.6;
  localparam real PACKET_BUDGET = 5.7;
  localparam real PORT_BUDGET = 22.0;
  localparam real TEST_BUDGET = 3.43;
  localparam real SHIFT_BUDGET = 12.0;
  localparam real RESET_LENGTH = 200.0;

  // cfg_clk starts at an offset that keeps its edges away from clk's
  localparam real PORT_PHASE = 7.3;

  // The canary's data changes this long before its clock edge, inside the setup limit of its own SDF
  localparam real CANARY_EDGE = 3.0;
  localparam real CANARY_LEAD = 0.1;

  localparam int MAX_CELLS = 8192;
  localparam int MAX_BYTES = 2048;
  localparam int MAX_CHAINS = 8;
  localparam int MAX_STREAM = 4096;
  localparam int PATTERN_BITS = 160;
  localparam int MAX_ERRORS = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cell_valid = 1'b0;
  wire         cell_ready;
  logic [5:0]  cell_i = '0;
  logic [5:0]  cell_q = '0;
  logic [3:0]  cell_csi = '0;
  logic        cell_first = 1'b0;
  logic        cell_frame = 1'b0;
  wire         pkt_valid;
  logic        pkt_ready = 1'b0;
  wire  [7:0]  pkt_data;
  wire         pkt_sync;
  wire         pkt_error;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  // Timing canary
  // A kit flip-flop outside the design whose data changes inside its setup window once, at a known time.
  // The run script passes only when the simulator reports exactly that violation, which shows that it
  // applied the timing checks.
  logic canary_clock = 1'b0;
  logic canary_data = 1'b0;
  wire  canary_q;
  sg13g2_dfrbpq_1 timing_canary (.CLK(canary_clock), .D(canary_data), .RESET_B(1'b1), .Q(canary_q));

  initial begin
    #(CANARY_EDGE - CANARY_LEAD) canary_data = 1'b1;
    #(CANARY_LEAD) canary_clock = 1'b1;
  end

  // Settings
  string test_name;
  string corner;
  string case_dir;
  string windows_file;
  int    windows;
  real   clk_arrival;
  real   cfg_clk_arrival;
  bit    shift_mode;

  // Delay from each reset's assertion to its outputs going low, from the interface specification
  real   reset_to_cell_ready;
  real   reset_to_packet_valid;
  real   main_reset_to_ack;
  real   port_reset_to_ack;

  int errors = 0;

  task automatic error(input string text);
    errors++;
    $display("gls: ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS) begin
      $display("GLS FAIL: %0d errors, stopped", errors);
      $fatal(1, "too many errors");
    end
  endtask

  task automatic give_up(input string text);
    $display("gls: ERROR at %0.3f ns: %s", $realtime, text);
    $display("GLS FAIL: %s", text);
    $fatal(1, "%s", text);
  endtask

  // Delay after the clock's arrival at which an input changes: the latest that the budget allows at the
  // slow and typical corners, to exercise setup, and the earliest at the fast corner, to exercise hold
  function automatic real launch(input real budget);
    return corner == "fast" ? 0.0 : budget;
  endfunction

  // Clocks as the registers see them
  logic clk_at_registers = 1'b0;
  logic cfg_clk_at_registers = 1'b0;

  always @(clk) begin
    clk_at_registers <= #(clk_arrival) clk;
  end

  always @(cfg_clk) begin
    cfg_clk_at_registers <= #(cfg_clk_arrival) cfg_clk;
  end

  // Reset windows
  // A window runs from a reset's assertion to the clock edge at which the synchronizers of a domain release
  // it, which the reset monitor reports. The outputs of that domain are not judged inside it. In scan test the
  // synchronizers are bypassed and the window ends at the release itself. The main clock's outputs are exempt
  // only in windows of rst_n, since cfg_rst_n leaves them alone. The run script judges the timing checks
  // against the assertions and releases written here.
  realtime main_window_until = 0.0;
  realtime port_window_until = 0.0;

  function automatic bit main_outputs_judged();
    return rst_n === 1'b1 && $realtime >= main_window_until;
  endfunction

  function automatic bit port_outputs_judged();
    return rst_n === 1'b1 && cfg_rst_n === 1'b1 && $realtime >= port_window_until;
  endfunction

  // In scan shift every output shows a flip-flop of a chain, so its value is judged once the chains have
  // been filled from scan_in
  bit chains_filled = 1'b0;

  function automatic bit values_judged(input bit judged);
    return judged && (!shift_mode || chains_filled);
  endfunction

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  task automatic record_reset(input string event_name, input string reset_name);
    $fdisplay(windows, "%s %s %0d", event_name, reset_name, picoseconds($realtime));
    $fflush(windows);
    $display("gls: %s %s at %0.3f ns", reset_name, event_name == "assert" ? "asserted" : "released", $realtime);
  endtask

  always @(negedge rst_n) begin
    main_window_until = 1.0e12;
    port_window_until = 1.0e12;
    record_reset("assert", "rst_n");
  end

  always @(negedge cfg_rst_n) begin
    port_window_until = 1.0e12;
    record_reset("assert", "cfg_rst_n");
  end

  always @(posedge rst_n) begin
    record_reset("release", "rst_n");
    if (shift_mode) begin
      main_window_until = $realtime;
      port_window_until = $realtime;
    end
  end

  always @(posedge cfg_rst_n) begin
    record_reset("release", "cfg_rst_n");
    if (shift_mode) begin
      port_window_until = $realtime;
    end
  end

  // The reset monitor calls this at the edge at which the last synchronizer of a domain releases it
  function automatic void domain_released(input string domain, input realtime edge_time);
    if (domain == "clk" && rst_n === 1'b1 && main_window_until > edge_time) begin
      main_window_until = edge_time;
      $display("gls: the synchronizers release clk at its edge of %0.3f ns", edge_time);
    end else if (domain == "cfg_clk" && rst_n === 1'b1 && cfg_rst_n === 1'b1 && port_window_until > edge_time) begin
      port_window_until = edge_time;
      $display("gls: the synchronizers release cfg_clk at its edge of %0.3f ns", edge_time);
    end
  endfunction

  // Outputs that a reset pulls low
  // Each must be low within its delay from the assertion and stay low while the reset is asserted.
  realtime cell_ready_fell_at = -1.0;
  realtime pkt_valid_fell_at = -1.0;
  realtime cfg_ack_fell_at = -1.0;

  always @(negedge cell_ready) begin
    cell_ready_fell_at = $realtime;
  end

  always @(negedge pkt_valid) begin
    pkt_valid_fell_at = $realtime;
  end

  always @(negedge cfg_ack) begin
    cfg_ack_fell_at = $realtime;
  end

  task automatic hold_low(input string output_name, input string reset_name, input real budget);
    realtime asserted;
    realtime fell_at;
    logic level_at_assertion;
    logic value;
    asserted = $realtime;
    level_at_assertion = output_level(output_name);
    #(budget);
    if (reset_level(reset_name) !== 1'b0) begin
      return;
    end
    value = output_level(output_name);
    if (value !== 1'b0) begin
      error($sformatf("%s is %b %0.3f ns after %s fell, allowed %0.2f ns", output_name, value,
                      $realtime - asserted, reset_name, budget));
    end else if (level_at_assertion === 1'b1) begin
      fell_at = output_name == "cell_ready" ? cell_ready_fell_at : output_name == "pkt_valid" ? pkt_valid_fell_at
                                                                                             : cfg_ack_fell_at;
      $display("gls: %s fell %0.3f ns after %s fell, allowed %0.2f ns", output_name, fell_at - asserted, reset_name,
               budget);
    end
    while (reset_level(reset_name) === 1'b0) begin
      @(cell_ready or pkt_valid or cfg_ack or rst_n or cfg_rst_n);
      if (reset_level(reset_name) === 1'b0 && output_level(output_name) !== 1'b0) begin
        error($sformatf("%s is %b while %s is asserted", output_name, output_level(output_name), reset_name));
      end
    end
  endtask

  function automatic logic output_level(input string name);
    case (name)
      "cell_ready": return cell_ready;
      "pkt_valid": return pkt_valid;
      default: return cfg_ack;
    endcase
  endfunction

  function automatic logic reset_level(input string name);
    return name == "rst_n" ? rst_n : cfg_rst_n;
  endfunction

  always @(negedge rst_n) begin
    if (!shift_mode) begin
      fork
        hold_low("cell_ready", "rst_n", reset_to_cell_ready);
        hold_low("pkt_valid", "rst_n", reset_to_packet_valid);
        hold_low("cfg_ack", "rst_n", main_reset_to_ack);
      join_none
    end
  end

  always @(negedge cfg_rst_n) begin
    if (!shift_mode) begin
      fork
        hold_low("cfg_ack", "cfg_rst_n", port_reset_to_ack);
      join_none
    end
  end

  // Output sampling
  // A receiver clocked at the registers' mean clock arrival takes each output at the end of its budget
  // before the edge, and the output must not move again until that edge reaches the registers.
  real cell_ready_budget;
  real packet_budget;
  real port_budget;
  real scan_budget;

  logic        cell_ready_seen;
  logic        pkt_valid_seen;
  logic [7:0]  pkt_data_seen;
  logic        pkt_sync_seen;
  logic        pkt_error_seen;
  logic        cfg_ack_seen;
  logic [15:0] cfg_rdata_seen;
  logic [7:0]  scan_out_seen;

  realtime cell_ready_sampled_at = -1.0;
  realtime packet_sampled_at = -1.0;
  realtime port_sampled_at = -1.0;
  realtime scan_sampled_at = -1.0;
  realtime cell_ready_moved_at = -1.0;
  realtime packet_moved_at = -1.0;
  realtime port_moved_at = -1.0;
  realtime scan_moved_at = -1.0;
  int      held_checks = 0;

  always @(cell_ready) begin
    cell_ready_moved_at = $realtime;
  end

  always @(pkt_valid or pkt_data or pkt_sync or pkt_error) begin
    packet_moved_at = $realtime;
  end

  always @(cfg_ack or cfg_rdata) begin
    port_moved_at = $realtime;
  end

  always @(scan_out) begin
    scan_moved_at = $realtime;
  end

  // Outputs that moved between their sample and the edge broke their budget
  task automatic check_held(input string name, input realtime sampled_at, input realtime moved_at, input bit judged);
    if (judged && sampled_at >= 0.0 && moved_at > sampled_at && moved_at < $realtime) begin
      error($sformatf("%s moved %0.3f ns before the clock reached the registers, inside its %0.2f ns budget",
                      name, $realtime - moved_at, $realtime - sampled_at));
    end
    held_checks++;
  endtask

  task automatic check_known(input string name, input logic [15:0] value, input bit judged);
    if (judged && $isunknown(value)) begin
      error($sformatf("%s is unknown (%b)", name, value));
    end
  endtask

  always @(posedge clk_at_registers) begin
    check_held("cell_ready", cell_ready_sampled_at, cell_ready_moved_at, main_outputs_judged());
    check_held("the packet outputs", packet_sampled_at, packet_moved_at, main_outputs_judged());
    if (shift_mode) begin
      check_held("scan_out", scan_sampled_at, scan_moved_at, main_outputs_judged());
    end
    fork
      begin
        #((shift_mode ? SHIFT_PERIOD : MAIN_PERIOD) - cell_ready_budget);
        cell_ready_seen = cell_ready;
        cell_ready_sampled_at = $realtime;
        check_known("cell_ready", 16'(cell_ready), values_judged(main_outputs_judged()));
      end
      begin
        #((shift_mode ? SHIFT_PERIOD : MAIN_PERIOD) - packet_budget);
        pkt_valid_seen = pkt_valid;
        pkt_data_seen = pkt_data;
        pkt_sync_seen = pkt_sync;
        pkt_error_seen = pkt_error;
        packet_sampled_at = $realtime;
        check_known("pkt_valid", 16'(pkt_valid), values_judged(main_outputs_judged()));
        check_known("pkt_data, pkt_sync, pkt_error", {6'd0, pkt_data, pkt_sync, pkt_error},
                    values_judged(main_outputs_judged()));
      end
      begin
        #((shift_mode ? SHIFT_PERIOD : MAIN_PERIOD) - scan_budget);
        scan_out_seen = scan_out;
        scan_sampled_at = $realtime;
        check_known("scan_out", 16'(scan_out), shift_mode && values_judged(main_outputs_judged()));
      end
    join_none
  end

  always @(posedge cfg_clk_at_registers) begin
    check_held("cfg_ack and cfg_rdata", port_sampled_at, port_moved_at, port_outputs_judged());
    fork
      begin
        #((shift_mode ? SHIFT_PERIOD : PORT_PERIOD) - port_budget);
        cfg_ack_seen = cfg_ack;
        cfg_rdata_seen = cfg_rdata;
        port_sampled_at = $realtime;
        check_known("cfg_ack", 16'(cfg_ack), values_judged(port_outputs_judged()));
        check_known("cfg_rdata", cfg_rdata, values_judged(port_outputs_judged()));
      end
    join_none
  end

  // Case from the reference model
  logic [17:0] cells [MAX_CELLS];
  logic [7:0]  packet_bytes [MAX_BYTES];
  int          cell_count;
  int          packet_count;
  logic [15:0] traffic_config;

  task automatic read_case();
    int handle;
    int value;
    string key;
    handle = $fopen({case_dir, "/gls.cfg"}, "r");
    if (handle == 0) begin
      give_up({"cannot read ", case_dir, "/gls.cfg"});
    end
    cell_count = 0;
    packet_count = 0;
    while ($fscanf(handle, "%s %d", key, value) == 2) begin
      case (key)
        "config": traffic_config = 16'(value);
        "cells": cell_count = value;
        "packets": packet_count = value;
        default: ;
      endcase
    end
    $fclose(handle);
    if (cell_count < 1 || cell_count > MAX_CELLS || packet_count < 2 || packet_count * 188 > MAX_BYTES) begin
      give_up($sformatf("case with %0d cells and %0d packets is outside the bench's range", cell_count, packet_count));
    end
    $readmemh({case_dir, "/gls.cells"}, cells, 0, cell_count - 1);
    $readmemh({case_dir, "/gls.packets"}, packet_bytes, 0, packet_count * 188 - 1);
    if ($isunknown(cells[cell_count - 1]) || $isunknown(packet_bytes[packet_count * 188 - 1])) begin
      give_up("the case files are shorter than gls.cfg says");
    end
    $display("gls: case of %0d cells and %0d packets, CONFIG 0x%04h", cell_count, packet_count, traffic_config);
  endtask

  // Cell stream
  bit sending = 1'b0;
  bit cell_shown = 1'b0;
  int cells_taken = 0;

  always @(posedge clk_at_registers) begin
    if (!shift_mode) begin
      logic [17:0] word;
      if (cell_shown && cell_ready_seen === 1'b1) begin
        cells_taken++;
        if (cells_taken % 384 == 0) begin
          $display("gls: symbol %0d of %0d taken", cells_taken / 384, cell_count / 384);
        end
      end
      cell_shown = sending && cells_taken < cell_count;
      word = cell_shown ? cells[cells_taken] : '0;
      cell_valid <= #(launch(CELL_BUDGET)) cell_shown;
      cell_frame <= #(launch(CELL_BUDGET)) word[17];
      cell_first <= #(launch(CELL_BUDGET)) word[16];
      cell_i <= #(launch(CELL_BUDGET)) word[15:10];
      cell_q <= #(launch(CELL_BUDGET)) word[9:4];
      cell_csi <= #(launch(CELL_BUDGET)) word[3:0];
    end
  end

  // Packet stream
  // pkt_ready follows a pseudo-random pattern, low about one cycle in four, unless the sequence holds it low.
  bit          hold_packets = 1'b0;
  bit          ready_shown = 1'b0;
  int          bytes_taken = 0;
  logic [15:0] ready_pattern = 16'hACE1;
  logic [7:0]  stalled_byte;
  bit          stalled = 1'b0;

  always @(posedge clk_at_registers) begin
    if (!shift_mode) begin
      if (ready_shown && pkt_valid_seen === 1'b1) begin
        take_byte();
      end
      if (rst_n !== 1'b1) begin
        stalled = 1'b0;
      end
      if (stalled && main_outputs_judged() && (pkt_valid_seen !== 1'b1 || pkt_data_seen !== stalled_byte)) begin
        error("the block dropped or changed a packet byte that was not taken");
        stalled = 1'b0;
      end
      if (!ready_shown && pkt_valid_seen === 1'b1 && !stalled) begin
        stalled = 1'b1;
        stalled_byte = pkt_data_seen;
      end else if (ready_shown) begin
        stalled = 1'b0;
      end
      ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
      ready_shown = !hold_packets && ready_pattern[1:0] != 2'b00;
      pkt_ready <= #(launch(PACKET_BUDGET)) ready_shown;
    end
  end

  task automatic take_byte();
    int position;
    position = bytes_taken % 188;
    if (bytes_taken >= packet_count * 188) begin
      error($sformatf("byte 0x%02h delivered beyond the model's %0d packets", pkt_data_seen, packet_count));
      return;
    end
    if (pkt_data_seen !== packet_bytes[bytes_taken] || pkt_sync_seen !== (position == 0) || pkt_error_seen !== 1'b0) begin
      error($sformatf("packet %0d byte %0d is 0x%02h sync %b error %b, the model gives 0x%02h sync %b error 0",
                      bytes_taken / 188, position, pkt_data_seen, pkt_sync_seen, pkt_error_seen,
                      packet_bytes[bytes_taken], position == 0));
    end
    bytes_taken++;
    if (bytes_taken % 188 == 0) begin
      $display("gls: packet %0d of %0d delivered and compared", bytes_taken / 188, packet_count);
    end
  endtask

  // Register port host
  // Requests change at the launch delay after cfg_clk reaches the registers, and cfg_ack is judged as the
  // sample before each edge shows it.
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONFIG = 8'h01;
  localparam logic [7:0] ACS_UNITS = 8'h03;
  localparam logic [7:0] PACKETS = 8'h04;
  localparam logic [7:0] ERRORED = 8'h05;

  task automatic port_edge();
    @(posedge cfg_clk_at_registers);
  endtask

  task automatic request(input logic write, input logic [7:0] address, input logic [15:0] data);
    cfg_req <= #(launch(PORT_BUDGET)) 1'b1;
    cfg_write <= #(launch(PORT_BUDGET)) write;
    cfg_addr <= #(launch(PORT_BUDGET)) address;
    cfg_wdata <= #(launch(PORT_BUDGET)) data;
  endtask

  task automatic drop_request();
    cfg_req <= #(launch(PORT_BUDGET)) 1'b0;
  endtask

  // Wait for cfg_ack, giving the number of edges after the first one waited on
  task automatic wait_ack(input logic level, input int limit, output int edges);
    edges = 0;
    do begin
      port_edge();
      edges++;
      if (edges > limit) begin
        error($sformatf("cfg_ack not %b %0d cfg_clk edges on", level, limit));
        return;
      end
    end while (cfg_ack_seen !== level);
  endtask

  // One whole transfer, with cfg_ack timed against the edge that samples the request
  task automatic transfer(input logic write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] value);
    int edges;
    port_edge();
    request(write, address, data);
    port_edge();
    wait_ack(1'b1, 8, edges);
    if (edges - 1 < 3 || edges - 1 > 4) begin
      error($sformatf("cfg_ack rose %0d edges after the request was sampled, expected 3 or 4", edges - 1));
    end
    value = cfg_rdata_seen;
    drop_request();
    port_edge();
    wait_ack(1'b0, 8, edges);
    if (edges - 1 < 3 || edges - 1 > 4) begin
      error($sformatf("cfg_ack fell %0d edges after the request was sampled low, expected 3 or 4", edges - 1));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    transfer(1'b0, address, 16'd0, value);
    if (value !== expected) begin
      error($sformatf("%s reads 0x%04h, expected 0x%04h", name, value, expected));
    end else begin
      $display("gls: %s reads 0x%04h", name, value);
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    transfer(1'b1, address, data, value);
  endtask

  // Wait for the acknowledge of a request that was held through a reset, counting cfg_clk edges after the
  // release, and finish the handshake
  task automatic finish_held_request(input string reset_name, input int earliest, input int latest,
                                     output logic [15:0] value);
    int edges;
    edges = 0;
    do begin
      port_edge();
      edges++;
      if (edges > latest) begin
        error($sformatf("no cfg_ack %0d cfg_clk edges after %s rose with the request held", latest, reset_name));
        drop_request();
        return;
      end
    end while (cfg_ack_seen !== 1'b1);
    if (edges - 1 < earliest) begin
      error($sformatf("cfg_ack came %0d cfg_clk edges after %s rose, expected %0d at the earliest", edges - 1,
                      reset_name, earliest));
    end
    $display("gls: held request acknowledged %0d cfg_clk edges after %s rose", edges - 1, reset_name);
    value = cfg_rdata_seen;
    drop_request();
    port_edge();
    wait_ack(1'b0, 8, edges);
  endtask

  // Assert resets for the minimum length
  // The release falls midway between cfg_clk edges at the registers, so that the edges count without doubt.
  task automatic pulse_resets(input bit main, input bit port);
    port_edge();
    #(PORT_PERIOD / 2.0 - 0.731);
    if (main) rst_n = 1'b0;
    if (port) cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (main) rst_n = 1'b1;
    if (port) cfg_rst_n = 1'b1;
  endtask

  // Functional run
  task automatic run_traffic();
    logic [15:0] value;
    int edges;
    int bytes_at_stall;
    realtime give_up_at;
    shift_mode = 1'b0;
    cell_ready_budget = CELL_BUDGET;
    packet_budget = PACKET_BUDGET;
    port_budget = PORT_BUDGET;
    scan_budget = TEST_BUDGET;
    read_case();

    // Start both clocks with both resets asserted from power-up, a write already requested
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      forever #(MAIN_PERIOD / 2.0) clk = ~clk;
      begin
        #(PORT_PHASE);
        forever #(PORT_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = CONFIG;
    cfg_wdata = traffic_config;

    // Release both together after the minimum length, midway between cfg_clk edges, and take the write at
    // the fourth edge: cfg_ack then rises at edge 7, or up to two edges later if synchronizers resolve late
    #(PORT_PHASE + cfg_clk_arrival + 4.0 * PORT_PERIOD + PORT_PERIOD / 2.0);
    $display("gls: both resets released after %0.1f ns, CONFIG write held", $realtime);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    finish_held_request("both resets", 7, 9, value);
    expect_read(CONFIG, traffic_config, "CONFIG after the write held through both resets");
    expect_read(ID, 16'hF5EC, "ID");
    transfer(1'b0, ACS_UNITS, 16'd0, value);
    if (value !== 16'd32 && value !== 16'd16) begin
      error($sformatf("ACS_UNITS reads 0x%04h, expected 16 or 32", value));
    end
    $display("gls: ACS_UNITS reads %0d", value);

    // Send the symbols
    sending = 1'b1;
    $display("gls: sending %0d symbols", cell_count / 384);
    wait (cells_taken >= 3 * 384);

    // cfg_rst_n alone in traffic, with a read of CONFIG acknowledged and its request held through the reset
    port_edge();
    request(1'b0, CONFIG, 16'd0);
    port_edge();
    wait_ack(1'b1, 8, edges);
    $display("gls: cfg_rst_n alone, with cfg_ack high and traffic running");
    pulse_resets(1'b0, 1'b1);
    finish_held_request("cfg_rst_n", 7, 9, value);
    if (value !== traffic_config) begin
      error($sformatf("CONFIG reads 0x%04h after cfg_rst_n alone, expected it untouched at 0x%04h", value,
                      traffic_config));
    end else begin
      $display("gls: CONFIG reads 0x%04h in the first transfer after cfg_rst_n, untouched", value);
    end

    // Take every symbol, the first packet and part of the second, then stall the packet stream
    give_up_at = $realtime + 2.0e6;
    while (bytes_taken < 188 + 100 && $realtime < give_up_at) begin
      @(posedge clk_at_registers);
    end
    if (bytes_taken < 188 + 100) begin
      give_up($sformatf("only %0d bytes delivered after 2 ms", bytes_taken));
    end
    if (cells_taken != cell_count) begin
      error($sformatf("%0d of %0d cells taken when the second packet was delivered", cells_taken, cell_count));
    end
    hold_packets = 1'b1;
    sending = 1'b0;
    repeat (2) @(posedge clk_at_registers);
    bytes_at_stall = bytes_taken;
    expect_read(PACKETS, 16'd1, "PACKETS");
    expect_read(ERRORED, 16'd0, "ERRORED");
    if (pkt_valid_seen !== 1'b1) begin
      error("pkt_valid is low with the second packet part delivered and pkt_ready held low");
    end

    // rst_n alone while a packet byte waits and a read of CONFIG is acknowledged. The request stays high, so
    // the read is made again after the reset and returns the reset value.
    port_edge();
    request(1'b0, CONFIG, 16'd0);
    port_edge();
    wait_ack(1'b1, 8, edges);
    $display("gls: rst_n alone, with pkt_valid and cfg_ack high, %0d bytes taken", bytes_taken);
    pulse_resets(1'b1, 1'b0);
    finish_held_request("rst_n", 3, 9, value);
    if (value !== 16'h0000) begin
      error($sformatf("CONFIG reads 0x%04h in the first transfer after rst_n, expected 0x0000", value));
    end else begin
      $display("gls: CONFIG reads 0x0000 in the first transfer after rst_n");
    end
    hold_packets = 1'b0;
    repeat (20) @(posedge clk_at_registers);
    if (cell_ready_seen !== 1'b1) begin
      error("cell_ready is low 20 cycles after rst_n, with a symbol buffer half free");
    end
    if (pkt_valid_seen !== 1'b0) begin
      error("pkt_valid is high after rst_n cut the packet");
    end

    // Both resets together while a write of CONFIG is acknowledged and held: it is made again after them
    port_edge();
    request(1'b1, CONFIG, traffic_config);
    port_edge();
    wait_ack(1'b1, 8, edges);
    $display("gls: both resets together, with a CONFIG write acknowledged and held");
    pulse_resets(1'b1, 1'b1);
    finish_held_request("both resets", 7, 9, value);
    expect_read(CONFIG, traffic_config, "CONFIG after the write held through both resets");
    expect_read(PACKETS, 16'd0, "PACKETS after rst_n");
    repeat (4) port_edge();

    if (bytes_taken != bytes_at_stall) begin
      error($sformatf("%0d bytes taken after the packet stream was stalled and cut", bytes_taken - bytes_at_stall));
    end
    $display("gls: %0d cells sent, %0d bytes compared with the model, %0d output budget checks", cells_taken,
             bytes_taken, held_checks);
  endtask

  // Scan shift run
  int  chains = 0;
  int  length [MAX_CHAINS];
  bit  invert [MAX_CHAINS];
  int  longest = 0;
  int  fill_bits;
  int  stream_bits;
  bit  stream [MAX_CHAINS][MAX_STREAM];

  task automatic read_chains();
    int value;
    string key;
    if (!$value$plusargs("scan_chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      give_up("no chain count given (+scan_chains=N)");
    end
    for (int chain = 0; chain < chains; chain++) begin
      key = $sformatf("scan_length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(key, value) || value < 1) begin
        give_up($sformatf("no length given for chain %0d", chain));
      end
      length[chain] = value;
      key = $sformatf("scan_invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(key, value));
      invert[chain] = value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    fill_bits = longest + 4;
    stream_bits = fill_bits + PATTERN_BITS;
    if (stream_bits + longest > MAX_STREAM) begin
      give_up($sformatf("a chain of %0d flip-flops is longer than the bench holds", longest));
    end
  endtask

  // Each chain gets ones to fill it, then a zero marker and a pseudo-random pattern
  task automatic build_streams();
    logic [15:0] lfsr;
    for (int chain = 0; chain < chains; chain++) begin
      lfsr = 16'hB400 ^ 16'(chain * 16'h1357 + 1);
      for (int position = 0; position < fill_bits; position++) begin
        stream[chain][position] = 1'b1;
      end
      stream[chain][fill_bits] = 1'b0;
      for (int position = fill_bits + 1; position < stream_bits; position++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[chain][position] = lfsr[0];
      end
    end
  endtask

  task automatic run_scan();
    int shifts;
    int failed_chains;
    int first_error [MAX_CHAINS];
    shift_mode = 1'b1;
    cell_ready_budget = SHIFT_BUDGET;
    packet_budget = SHIFT_BUDGET;
    port_budget = SHIFT_BUDGET;
    scan_budget = SHIFT_BUDGET;
    read_chains();
    build_streams();
    shifts = stream_bits + longest;
    for (int chain = 0; chain < chains; chain++) begin
      $display("gls: chain %0d, %0d flip-flops%s", chain, length[chain], invert[chain] ? ", inverting" : "");
      first_error[chain] = -1;
    end

    // Clear every flip-flop through the bypassed synchronizers with the clocks stopped, then shift with both
    // clocks in phase
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int chain = 0; chain < chains; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    #(PORT_PERIOD);
    $display("gls: %0d shifts at %0.1f ns, clk and cfg_clk in phase", shifts, SHIFT_PERIOD);
    fork
      forever begin
        clk = 1'b1;
        cfg_clk = 1'b1;
        #(SHIFT_PERIOD / 2.0);
        clk = 1'b0;
        cfg_clk = 1'b0;
        #(SHIFT_PERIOD / 2.0);
      end
    join_none

    // Bit k enters at edge k, and the sample before edge k shows the bit that entered one chain length earlier
    for (int shift = 0; shift < shifts; shift++) begin
      @(posedge clk_at_registers);
      if (shift > 0) begin
        for (int chain = 0; chain < chains; chain++) begin
          int entered;
          logic expected;
          entered = shift - length[chain];
          if (entered >= 0 && entered < stream_bits && first_error[chain] < 0) begin
            expected = stream[chain][entered] ^ invert[chain];
            if (scan_out_seen[chain] !== expected) begin
              first_error[chain] = shift;
              error($sformatf("scan_out[%0d] is %b before edge %0d, expected %b (bit %0d in)", chain,
                              scan_out_seen[chain], shift, expected, entered));
            end
          end
        end
      end
      for (int chain = 0; chain < MAX_CHAINS; chain++) begin
        scan_in[chain] <= #(launch(SHIFT_BUDGET)) chain < chains && shift + 1 < stream_bits ? stream[chain][shift + 1] : 1'b0;
      end
      if (shift == longest + 1) begin
        chains_filled = 1'b1;
      end
      if ((shift + 1) % 500 == 0) begin
        $display("gls: %0d of %0d shifts", shift + 1, shifts);
      end
    end
    failed_chains = 0;
    for (int chain = 0; chain < chains; chain++) begin
      failed_chains += first_error[chain] >= 0;
      $display("gls: chain %0d %s", chain, first_error[chain] >= 0 ? "FAILS" : "passes");
    end
    $display("gls: %0d of %0d chains pass, %0d output budget checks", chains - failed_chains, chains, held_checks);
  endtask

`include "memory_test.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("corner=%s", corner)) corner = "";
    if (!$value$plusargs("clk_arrival=%f", clk_arrival) || !$value$plusargs("cfg_clk_arrival=%f", cfg_clk_arrival)) begin
      give_up("no clock arrivals given (+clk_arrival=NS +cfg_clk_arrival=NS)");
    end
    if (!$value$plusargs("windows=%s", windows_file)) windows_file = "windows.txt";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = ".";

    if (corner != "slow" && corner != "typ" && corner != "fast") begin
      give_up("no corner given (+corner=slow, typ or fast)");
    end
    if (!$value$plusargs("rst_n_to_cell_ready=%f", reset_to_cell_ready)
        || !$value$plusargs("rst_n_to_pkt_valid=%f", reset_to_packet_valid)
        || !$value$plusargs("rst_n_to_cfg_ack=%f", main_reset_to_ack)
        || !$value$plusargs("cfg_rst_n_to_cfg_ack=%f", port_reset_to_ack)) begin
      give_up("no reset-to-output bounds given (+rst_n_to_cell_ready=NS and the others)");
    end
    $display("gls: reset-to-output bounds %0.2f, %0.2f, %0.2f and %0.2f ns", reset_to_cell_ready,
             reset_to_packet_valid, main_reset_to_ack, port_reset_to_ack);

    windows = $fopen(windows_file, "w");
    if (windows == 0) begin
      give_up({"cannot write ", windows_file});
    end
    $fdisplay(windows, "canary %0d", picoseconds(CANARY_EDGE));
    $fdisplay(windows, "period clk %0d", picoseconds(test_name == "scan" ? SHIFT_PERIOD : MAIN_PERIOD));
    $fdisplay(windows, "period cfg_clk %0d", picoseconds(test_name == "scan" ? SHIFT_PERIOD : PORT_PERIOD));
    $display("gls: %s run at the %s corner, clk reaches the registers %0.3f ns after its pin, cfg_clk %0.3f ns",
             test_name, corner, clk_arrival, cfg_clk_arrival);
    $display("gls: inputs change %s", corner == "fast" ? "as the clock reaches the registers" : "at the end of their budgets");

    case (test_name)
      "traffic": run_traffic();
      "scan": run_scan();
      "memory": run_memory();
      default: give_up({"unknown test ", test_name});
    endcase

    // Every window must have ended
    if (main_window_until > $realtime || port_window_until > $realtime) begin
      error("no release edge was reported after the last reset, so outputs went unjudged");
    end

    $fclose(windows);
    if (errors != 0) begin
      $display("GLS FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("GLS PASS: %s at the %s corner", test_name, corner);
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    give_up("the run did not end within 5 ms");
  end

endmodule
