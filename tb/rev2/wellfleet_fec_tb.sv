// Wellfleet-FEC revision 2 testbench

`timescale 1ns/1ps

module wellfleet_fec_tb;

  localparam int CELLS_PER_SYMBOL = 384;
  localparam int PACKET_BYTES = 188;
  localparam int BITS_PER_PERIOD = 1632;
  localparam int CELL_CAPACITY = 1 << 19;
  localparam int BYTE_CAPACITY = 1 << 18;
  localparam int MAX_SEGMENTS = 4;
  localparam real CFG_PERIOD_NS = 50.0;
  localparam real RESET_MINIMUM_NS = 200.0;
  localparam real HOST_DELAY_NS = 2.0;
  localparam int PROGRESS_CYCLES = 10000;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ACS_UNITS = 8'h03;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h04;
  localparam logic [7:0] ADDRESS_ERRORED = 8'h05;
  localparam logic [7:0] ADDRESS_CORRECTED = 8'h06;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h07;
  localparam logic [7:0] ADDRESS_TEST_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_TEST_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_TEST_ADDRESS = 8'h0A;
  localparam logic [7:0] ADDRESS_FIRST_UNMAPPED = 8'h0B;
  localparam logic [15:0] ID_VALUE = 16'hF5EC;

  // Design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cell_valid = 1'b0;
  logic        cell_ready;
  logic [5:0]  cell_i = '0;
  logic [5:0]  cell_q = '0;
  logic [3:0]  cell_csi = '0;
  logic        cell_first = 1'b0;
  logic        cell_frame = 1'b0;
  logic        pkt_valid;
  logic        pkt_ready = 1'b0;
  logic [7:0]  pkt_data;
  logic        pkt_sync;
  logic        pkt_error;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
  string test_name = "";
  real period_ns = 11.43;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  bit finishing = 1'b0;
  bit armed = 1'b0;

  // Fail the run at once
  task automatic fail(input string reason);
    if (!finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL %s: %s at cycle %0d (%0.1f ns)", test_name, reason, cycle, $realtime);
      $fatal(1, "%s", reason);
    end
  endtask

  task automatic note(input string text);
    if (!finishing) begin
      $display("[%0d] %s", cycle, text);
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 11.43;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start cfg_clk off the clk grid, since the two are asynchronous
  initial begin
    #7.3;
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // Count cycles, watchdog, progress
  int packets_good = 0;
  int packets_errored = 0;
  int packets_delivered = 0;
  int symbols_sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    end
    if (cycle % PROGRESS_CYCLES == 0 && cycle != 0) begin
      note($sformatf("progress: %0d symbols sent, %0d packets (%0d correct, %0d errored)",
                     symbols_sent, packets_delivered, packets_good, packets_errored));
    end
  end

  // Check outputs held low in reset
  always @(cell_ready or pkt_valid or cfg_ack or rst_n or cfg_rst_n) begin
    #0.01;
    if (!armed) begin
      // nothing is judged before the first reset has acted
    end else if (!rst_n && cell_ready) begin
      fail("cell_ready high while rst_n is asserted");
    end else if (!rst_n && pkt_valid) begin
      fail("pkt_valid high while rst_n is asserted");
    end else if ((!rst_n || !cfg_rst_n) && cfg_ack) begin
      fail("cfg_ack high while a reset is asserted");
    end
  end

  // Cell source

  logic [18:0] cell_store [0:CELL_CAPACITY-1];
  int source_next = 0;
  int source_end = 0;
  bit source_back_to_back = 1'b0;
  int source_gap_limit = 0;
  int source_gap = 0;
  bit in_burst = 1'b0;
  int burst_position = 0;
  int bursts_done = 0;
  real burst_start_ns = 0.0;
  real burst_end_ns = 0.0;
  longint burst_start_cycle = 0;
  int stray_percent = 0;
  int cut_percent = 0;
  bit stray_due = 1'b0;
  bit stray_shown = 1'b0;
  int cut_at = 0;
  int strays_sent = 0;
  int cuts_made = 0;

  // A memory test cuts the data path off as rst_n does, so the source and checker follow it
  bit source_held = 1'b0;
  bit output_held = 1'b0;
  bit output_cut = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || source_held) begin

      // Drop the symbol in flight and stop
      source_next = source_next - burst_position;
      source_end = source_next;
      in_burst = 1'b0;
      burst_position = 0;
      stray_due = 1'b0;
      stray_shown = 1'b0;
      cell_valid <= 1'b0;
    end else begin

      // Account a transfer
      if (cell_valid && cell_ready && stray_shown) begin
        stray_shown = 1'b0;
        strays_sent = strays_sent + 1;
      end else if (cell_valid && cell_ready) begin
        if (burst_position == 0) begin
          if (!cell_first) begin
            fail($sformatf("source sent cell %0d without cell_first at a symbol start", source_next));
          end
          in_burst = 1'b1;
          burst_start_ns = $realtime;
          burst_start_cycle = cycle;
        end
        burst_position = burst_position + 1;
        source_next = source_next + 1;

        // Cut the burst short and send the symbol again from its first cell
        if (burst_position == 1) begin
          cut_at = $urandom_range(99, 0) < cut_percent ? $urandom_range(CELLS_PER_SYMBOL - 1, 1) : 0;
        end
        if (burst_position == cut_at) begin
          source_next = source_next - burst_position;
          burst_position = 0;
          cut_at = 0;
          cuts_made = cuts_made + 1;
        end
        if (burst_position == CELLS_PER_SYMBOL) begin
          in_burst = 1'b0;
          burst_position = 0;
          burst_end_ns = $realtime;
          bursts_done = bursts_done + 1;
          symbols_sent = symbols_sent + 1;
          source_gap = source_back_to_back ? 0 : $urandom_range(source_gap_limit, 0);
          stray_due = source_next < source_end && $urandom_range(99, 0) < stray_percent;
        end
      end else if (in_burst) begin
        assert (cell_ready)
          else fail($sformatf("cell_ready fell inside a burst at cell %0d of the symbol", burst_position));
      end

      // Present the next cell, or now and then a stray one between bursts
      if (!in_burst && source_gap > 0) begin
        source_gap = source_gap - 1;
      end
      if (stray_due) begin
        stray_due = 1'b0;
        stray_shown = 1'b1;
        cell_valid <= 1'b1;
        {cell_frame, cell_first, cell_i, cell_q, cell_csi} <= {1'($urandom), 1'b0, 16'($urandom)};
      end else if (stray_shown) begin
        // hold the stray cell until it is taken
      end else if (source_next < source_end && (in_burst || source_gap == 0)) begin
        cell_valid <= 1'b1;
        {cell_frame, cell_first, cell_i, cell_q, cell_csi} <= cell_store[source_next][17:0];
      end else begin
        cell_valid <= 1'b0;
        {cell_frame, cell_first, cell_i, cell_q, cell_csi} <= 18'($urandom);
      end
    end
  end

  // Send symbols from the store, from a symbol boundary
  task automatic send_symbols(input int first_cell, input int count, input bit back_to_back, input int gap_limit);
    @(negedge clk);
    source_back_to_back = back_to_back;
    source_gap_limit = gap_limit;
    source_gap = 0;
    source_next = first_cell;
    source_end = first_cell + count * CELLS_PER_SYMBOL;
  endtask

  function automatic bit source_done();
    return source_next >= source_end && !in_burst;
  endfunction

  // Packet checker

  logic [8:0] packet_store [0:BYTE_CAPACITY-1];
  int segment_first [MAX_SEGMENTS];
  int segment_end [MAX_SEGMENTS];
  int segment_count = 0;
  bit segment_switch_allowed = 1'b0;
  int current_segment = 0;
  bit aligned = 1'b0;
  int expected_next = 0;
  int slots_skipped = 0;
  int packet_position = 0;
  bit packet_flagged = 1'b0;
  logic [7:0] received [PACKET_BYTES];
  bit held_pending = 1'b0;
  logic [7:0] held_data = '0;
  logic held_sync = 1'b0;
  logic held_error = 1'b0;
  int ready_mode = 0;
  longint release_cycle = -1;
  int ready_hold = 0;
  bit ready_level = 1'b1;
  int stall_seed = 1;
  int long_stall_min = 0;
  int long_stall_max = 0;
  int flow_max = 0;
  int long_stalls = 0;
  longint sync_cycles [$];
  longint stall_cycles = 0;
  longint input_held_cycles = 0;
  int stall_run = 0;
  int longest_stall = 0;
  longint last_packet_cycle = 0;

  // Count pass holds
  // Byte 185 is held for a few cycles, so the packet's last byte waits in the block after the decoder has sent it.
  localparam int MIDDLE_POSITION = 94;
  localparam int END_POSITION = 185;
  localparam int END_HOLD_CYCLES = 8;
  localparam int FOLLOW_CYCLES = 4;
  int counts_first_packet = 0;
  int counts_released = 0;
  longint end_hold_until = -1;
  longint last_byte_cycle = -1;
  int packets_followed = 0;

  // Draw from low to high with the stall seed
  function automatic int draw(input int low, input int high);
    return low + int'($unsigned($random(stall_seed)) % (high - low + 1));
  endfunction

  function automatic bit packet_matches(input int packet);
    for (int index = 0; index < PACKET_BYTES; index++) begin
      if (packet_store[packet * PACKET_BYTES + index][7:0] != received[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int first_difference(input int packet);
    for (int index = 0; index < PACKET_BYTES; index++) begin
      if (packet_store[packet * PACKET_BYTES + index][7:0] != received[index]) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Find a packet of a segment, or -1
  function automatic int find_packet(input int segment);
    for (int packet = segment_first[segment]; packet < segment_end[segment]; packet++) begin
      if (packet_matches(packet)) begin
        return packet;
      end
    end
    return -1;
  endfunction

  // Judge a whole packet
  task automatic judge_packet();
    int found;
    int position;
    packets_delivered = packets_delivered + 1;
    last_packet_cycle = cycle;
    if (packet_flagged) begin
      packets_errored = packets_errored + 1;
      if (aligned) begin
        slots_skipped = slots_skipped + 1;
      end
      return;
    end
    if (aligned) begin
      position = expected_next + slots_skipped;
      if (position < segment_end[current_segment] && packet_matches(position)) begin
        expected_next = position + 1;
        slots_skipped = 0;
        packets_good = packets_good + 1;
        return;
      end
      if (segment_switch_allowed && current_segment + 1 < segment_count) begin
        found = find_packet(current_segment + 1);
        if (found >= 0) begin
          note($sformatf("packets switch to stream %0d at its packet %0d", current_segment + 1,
                         found - segment_first[current_segment + 1]));
          current_segment = current_segment + 1;
          expected_next = found + 1;
          slots_skipped = 0;
          packets_good = packets_good + 1;
          return;
        end
      end
      if (position >= segment_end[current_segment]) begin
        fail($sformatf("packet %0d delivered beyond the %0d expected packets of stream %0d",
                       packets_delivered, segment_end[current_segment] - segment_first[current_segment],
                       current_segment));
      end
      fail($sformatf("packet %0d differs from expected packet %0d at byte %0d (got %02h, expected %02h)",
                     packets_delivered, position - segment_first[current_segment], first_difference(position),
                     received[first_difference(position)],
                     packet_store[position * PACKET_BYTES + first_difference(position)][7:0]));
    end
    for (int segment = current_segment; segment < segment_count; segment++) begin
      found = find_packet(segment);
      if (found >= 0) begin
        note($sformatf("first correct packet is packet %0d of stream %0d", found - segment_first[segment], segment));
        current_segment = segment;
        aligned = 1'b1;
        expected_next = found + 1;
        slots_skipped = 0;
        packets_good = packets_good + 1;
        return;
      end
    end
    fail($sformatf("correct packet %0d matches no expected packet (first bytes %02h %02h %02h %02h)",
                   packets_delivered, received[0], received[1], received[2], received[3]));
  endtask

  always @(posedge clk) begin
    if (!rst_n || output_cut) begin
      packet_position = 0;
      held_pending = 1'b0;
      aligned = 1'b0;
      slots_skipped = 0;
    end else begin

      // Check the stream held while stalled
      if (held_pending && !output_held) begin
        if (!pkt_valid) begin
          fail("pkt_valid fell while pkt_ready was low");
        end
        if (pkt_data != held_data || pkt_sync != held_sync || pkt_error != held_error) begin
          fail("pkt_data, pkt_sync or pkt_error changed while pkt_ready was low");
        end
      end
      held_pending = pkt_valid && !pkt_ready;
      if (held_pending) begin
        stall_cycles = stall_cycles + 1;
        stall_run = stall_run + 1;
        longest_stall = stall_run > longest_stall ? stall_run : longest_stall;
        long_stalls = long_stalls + (stall_run == long_stall_min ? 1 : 0);
      end else begin
        stall_run = 0;
      end
      if (cell_valid && !cell_ready && !in_burst) begin
        input_held_cycles = input_held_cycles + 1;
      end
      held_data = pkt_data;
      held_sync = pkt_sync;
      held_error = pkt_error;

      // Take a byte
      if (pkt_valid && pkt_ready) begin
        if (pkt_sync !== (packet_position == 0)) begin
          fail($sformatf("pkt_sync is %b on byte %0d of a packet", pkt_sync, packet_position));
        end
        if (packet_position == 0) begin
          packet_flagged = pkt_error;
          sync_cycles.push_back(cycle);
          if (ready_mode == 4 && packets_delivered > counts_first_packet
              && cycle - last_byte_cycle <= FOLLOW_CYCLES) begin
            packets_followed = packets_followed + 1;
          end
        end else if (pkt_error !== packet_flagged) begin
          fail($sformatf("pkt_error changed to %b on byte %0d of a packet", pkt_error, packet_position));
        end
        received[packet_position] = pkt_data;
        packet_position = packet_position + 1;
        if (packet_position == PACKET_BYTES) begin
          packet_position = 0;
          last_byte_cycle = cycle;
          judge_packet();
        end
      end
    end

    // Drive pkt_ready
    if (ready_mode == 0) begin
      pkt_ready <= 1'b1;
    end else if (ready_mode == 2) begin
      pkt_ready <= packet_position != PACKET_BYTES - 1 || cycle + 1 == release_cycle;
    end else if (ready_mode == 4) begin
      if (packet_position != END_POSITION) begin
        end_hold_until = -1;
      end else if (end_hold_until < 0) begin
        end_hold_until = cycle + END_HOLD_CYCLES;
      end
      pkt_ready <= !((packet_position == MIDDLE_POSITION && counts_released <= packets_delivered - counts_first_packet)
                     || (packet_position == END_POSITION && cycle < end_hold_until));
    end else if (ready_mode == 3) begin

      // Alternate a short flow window with a long stall
      // The lengths come from the bench's own seed, so the run repeats exactly whatever the simulator's seed.
      if (ready_hold == 0) begin
        ready_level = !ready_level;
        ready_hold = ready_level ? draw(1, flow_max) : draw(long_stall_min, long_stall_max);
      end
      ready_hold = ready_hold - 1;
      pkt_ready <= ready_level;
    end else begin
      if (ready_hold == 0) begin
        ready_level = $urandom_range(99, 0) < 55;
        if (ready_level) begin
          ready_hold = $urandom_range(40, 1);
        end else if ($urandom_range(39, 0) == 0) begin
          ready_hold = $urandom_range(3000, 800);
        end else begin
          ready_hold = $urandom_range(60, 1);
        end
      end
      ready_hold = ready_hold - 1;
      pkt_ready <= ready_level;
    end
  end

  // Register port

  bit req_last = 1'b0;
  bit ack_last = 1'b0;
  logic [15:0] rdata_last = '0;
  logic [7:0] addr_last = '0;
  logic write_last = 1'b0;
  logic [15:0] wdata_last = '0;
  bit reset_since_edge = 1'b0;
  int port_edges = 0;
  int quiet_edges = 0;
  int request_edge = -1;
  int release_edge = -1;
  bit request_early = 1'b0;
  bit request_released = 1'b0;
  logic transfer_write = 1'b0;

  always @(negedge rst_n or negedge cfg_rst_n) begin
    reset_since_edge = 1'b1;
  end

  // Check the acknowledge side of the handshake
  always @(posedge cfg_clk) begin
    port_edges = port_edges + 1;
    quiet_edges = !rst_n || !cfg_rst_n || reset_since_edge ? 0 : quiet_edges + 1;

    // Time cfg_ack against the edges that sample cfg_req, away from resets
    // A request raised while cfg_ack is still high is taken at the first edge after cfg_ack falls, so
    // its count starts there.
    if (armed && quiet_edges > 6) begin
      if (cfg_req && !req_last) begin
        request_early = cfg_ack;
        request_edge = cfg_ack ? -1 : port_edges;
      end
      if (!cfg_req && req_last) begin
        release_edge = port_edges;
      end
      if (cfg_ack && !ack_last && request_edge > 0) begin
        if (port_edges - request_edge - 1 < 3 || port_edges - request_edge - 1 > 4) begin
          fail($sformatf("cfg_ack rose %0d cfg_clk edges after cfg_req was sampled, expected 3 or 4",
                         port_edges - request_edge - 1));
        end
        request_edge = -1;
      end
      if (!cfg_ack && ack_last && release_edge > 0) begin
        if (port_edges - release_edge - 1 < 3 || port_edges - release_edge - 1 > 4) begin
          fail($sformatf("cfg_ack fell %0d cfg_clk edges after cfg_req was sampled low, expected 3 or 4",
                         port_edges - release_edge - 1));
        end
        release_edge = -1;
        if (request_early && cfg_req) begin
          request_edge = port_edges;
        end
        request_early = 1'b0;
      end
    end else begin
      request_edge = -1;
      release_edge = -1;
      request_early = 1'b0;
    end

    if (armed && rst_n && cfg_rst_n && !reset_since_edge) begin
      if (cfg_req && req_last && (cfg_addr != addr_last || cfg_write != write_last || cfg_wdata != wdata_last)) begin
        fail("host changed cfg_addr, cfg_write or cfg_wdata while cfg_req was high");
      end
      if (cfg_ack && !ack_last && !req_last) begin
        fail("cfg_ack rose with cfg_req low");
      end
      if (!cfg_ack && ack_last && req_last && cfg_req && !request_released) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_ack && ack_last && !transfer_write && cfg_rdata !== rdata_last) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    reset_since_edge = !rst_n || !cfg_rst_n;
    if (cfg_ack && !ack_last) begin
      request_released = 1'b0;
    end else if (cfg_ack && !cfg_req) begin
      request_released = 1'b1;
    end
    if (cfg_req) begin
      transfer_write = cfg_write;
    end
    req_last = cfg_req;
    ack_last = cfg_ack;
    rdata_last = cfg_rdata;
    addr_last = cfg_addr;
    write_last = cfg_write;
    wdata_last = cfg_wdata;
  end

  // Time cfg_ack against the release of cfg_rst_n
  // The port leaves reset at the second cfg_clk edge after the pin rises (third if late), or at once in test
  // mode, and takes a request that is already high two edges later. cfg_ack follows 3 or 4 edges after that.
  real port_release_ns = 0.0;
  real port_edge_ns = -1.0;
  int release_edges = -1;
  bit release_held = 1'b0;
  bit release_bypassed = 1'b0;
  int releases_timed = 0;
  int releases_held = 0;

  // Skip a release that falls on an edge, which may count as before or after it
  always @(posedge cfg_rst_n) begin
    port_release_ns = $realtime;
    release_edges = $realtime - port_edge_ns < 0.01 ? -1 : 0;
    release_held = cfg_req && rst_n;
    release_bypassed = test_mode;
  end

  always @(posedge cfg_clk) begin
    port_edge_ns = $realtime;
    if (!armed || !cfg_rst_n || release_edges < 0 || $realtime - port_release_ns < 0.01) begin
      release_edges = -1;
    end else begin
      release_edges = release_edges + 1;
      release_held = release_held && cfg_req && rst_n;

      // Judge cfg_ack as the previous edge left it
      if (cfg_ack) begin
        if (release_edges - 1 < (release_bypassed ? 5 : 7)) begin
          fail($sformatf("cfg_ack rose %0d cfg_clk edges after cfg_rst_n rose%s, expected %0d at the earliest",
                         release_edges - 1, release_bypassed ? string'(" in test mode") : string'(""),
                         release_bypassed ? 5 : 7));
        end
        releases_timed = releases_timed + 1;
        releases_held = releases_held + (release_held ? 1 : 0);
        release_edges = -1;
      end else if (release_held && release_edges - 1 >= (release_bypassed ? 6 : 9)) begin
        fail($sformatf("no cfg_ack %0d cfg_clk edges after cfg_rst_n rose with the request held%s",
                       release_edges - 1, release_bypassed ? string'(" in test mode") : string'("")));
      end
    end
  end

  // Step the host to just after the next cfg_clk edge
  task automatic host_edge();
    @(posedge cfg_clk);
    #(HOST_DELAY_NS);
  endtask

  // Sample the port as the next cfg_clk edge will see it
  task automatic host_sample(output logic ack, output logic [15:0] rdata);
    @(negedge cfg_clk);
    ack = cfg_ack;
    rdata = cfg_rdata;
  endtask

  // Drive the request side with junk while idle
  task automatic idle_port();
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = 16'($urandom);
  endtask

  // One four-phase transfer
  task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] value);
    host_edge();
    finish_transfer(write, address, data, value);
  endtask

  // Raise the request just after an edge and run the handshake to its end
  task automatic finish_transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                                 output logic [15:0] value);
    int waited;
    logic ack;
    logic [15:0] rdata;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      host_sample(ack, rdata);
      waited = waited + 1;
      if (waited > 40) begin
        fail($sformatf("no cfg_ack for %s of address %02h", write ? string'("a write") : string'("a read"), address));
      end
    end while (!ack);
    value = rdata;
    if (write && rdata !== 16'h0000) begin
      fail($sformatf("cfg_rdata is %04h on a write to address %02h, expected 0", rdata, address));
    end
    host_edge();
    idle_port();
    waited = 0;
    do begin
      host_sample(ack, rdata);
      waited = waited + 1;
      if (waited > 40) begin
        fail($sformatf("cfg_ack stayed high after the transfer to address %02h", address));
      end
    end while (ack);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [15:0] value);
    register_access(1'b0, address, 16'($urandom), value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
    end
  endtask

  function automatic logic [15:0] config_word(input int modulation, input int rate, input int interleave);
    return 16'(modulation | (rate << 2) | (interleave << 5));
  endfunction

  // Write CONFIG and wait until it is applied
  task automatic configure(input logic [15:0] value);
    logic [15:0] status;
    int polls;
    register_write(ADDRESS_CONFIG, value);
    expect_register(ADDRESS_CONFIG, value & 16'h007F, "CONFIG after a write");
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      polls = polls + 1;
      if (polls > 100) begin
        fail("CONFIG stayed pending with the input idle");
      end
    end while (status[0]);
  endtask

  // Vectors

  int case_modulation = 0;
  int case_rate = 0;
  int case_interleave = 0;
  int case_symbols = 0;
  int case_errored = -1;
  int case_corrected = -1;
  int case_delivered = -1;

  // Folder of the case files, from the project's root
  string case_dir = "tests/cases/";

  // Read a case's settings
  task automatic load_settings(input string name);
    int file;
    int count;
    string key;
    int value;
    file = $fopen({case_dir, name, ".cfg"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s%s.cfg", case_dir, name));
    end
    case_errored = -1;
    case_corrected = -1;
    case_delivered = -1;
    case_symbols = -1;
    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d\n", key, value);
      if (count == 2) begin
        case (key)
          "modulation": case_modulation = value;
          "rate": case_rate = value;
          "interleave": case_interleave = value;
          "symbols": case_symbols = value;
          "errored": case_errored = value;
          "corrected": case_corrected = value;
          "delivered": case_delivered = value;
          default: ;
        endcase
      end else if (count <= 0) begin
        break;
      end
    end
    $fclose(file);
    if (case_symbols <= 0) begin
      fail($sformatf("%s%s.cfg gives no symbol count", case_dir, name));
    end
  endtask

  // Load a case's cells at a symbol boundary and return their count
  task automatic load_cells(input string name, input int first_cell, output int count);
    for (int index = first_cell; index < CELL_CAPACITY; index++) begin
      cell_store[index] = '1;
    end
    $readmemh({case_dir, name, ".cells"}, cell_store, first_cell);
    count = 0;
    while (first_cell + count < CELL_CAPACITY && cell_store[first_cell + count] !== '1) begin
      count = count + 1;
    end
    if (count != case_symbols * CELLS_PER_SYMBOL) begin
      fail($sformatf("%s%s.cells holds %0d cells, not %0d symbols", case_dir, name, count, case_symbols));
    end
  endtask

  // Load a case's packets as a new segment
  task automatic load_packets(input string name);
    int first_byte;
    int count;
    first_byte = segment_count == 0 ? 0 : segment_end[segment_count - 1] * PACKET_BYTES;
    for (int index = first_byte; index < BYTE_CAPACITY; index++) begin
      packet_store[index] = '1;
    end
    $readmemh({case_dir, name, ".packets"}, packet_store, first_byte);
    count = 0;
    while (first_byte + count < BYTE_CAPACITY && packet_store[first_byte + count] !== '1) begin
      count = count + 1;
    end
    if (count == 0 || count % PACKET_BYTES != 0) begin
      fail($sformatf("%s%s.packets holds %0d bytes, not whole packets", case_dir, name, count));
    end
    segment_first[segment_count] = first_byte / PACKET_BYTES;
    segment_end[segment_count] = (first_byte + count) / PACKET_BYTES;
    segment_count = segment_count + 1;
  endtask

  // Common steps

  // Wait for a count of clk cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until enough correct packets have left, or the output goes quiet
  task automatic wait_packets(input int wanted, input int quiet_cycles);
    forever begin
      @(negedge clk);
      if (packets_good >= wanted) begin
        break;
      end
      if (source_done() && cycle - last_packet_cycle > quiet_cycles && cycle - burst_start_cycle > quiet_cycles) begin
        break;
      end
    end
  endtask

  // Wait until a count of packets has left
  task automatic wait_delivered(input int wanted);
    while (packets_delivered < wanted) begin
      @(negedge clk);
      if (source_done() && cycle - last_packet_cycle > 60000 && cycle - burst_start_cycle > 60000) begin
        fail($sformatf("output quiet after %0d of %0d packets", packets_delivered, wanted));
      end
    end
  endtask

  // Compare the packet counters with the checker
  int count_delivered_base = 0;
  int count_errored_base = 0;

  task automatic check_counters(input string what);
    expect_register(ADDRESS_PACKETS, 16'(packets_delivered - count_delivered_base), {what, ": PACKETS"});
    expect_register(ADDRESS_ERRORED, 16'(packets_errored - count_errored_base), {what, ": ERRORED"});
  endtask

  // Release both resets after the starting reset
  task automatic start_up();
    idle_port();

    // Assert with an edge, since flops may start in any state
    #1.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    armed = 1'b1;
    #57.0;
    cfg_rst_n = 1'b1;
    #13.0;
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Pass the run
  task automatic pass();
    @(negedge clk);
    $display("[%0d] all checks passed", cycle);
    finishing = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  // Decode one case from its vectors to its end
  task automatic run_case(input string name, input int ready_pattern);
    int cells;
    logic [15:0] corrected;
    logic [15:0] status;
    load_settings(name);
    load_cells(name, 0, cells);
    load_packets(name);
    if (case_delivered <= 0 || case_errored < 0 || case_corrected < 0) begin
      fail($sformatf("%s%s.cfg lacks the delivered, errored or corrected figure", case_dir, name));
    end
    note($sformatf("case %s: modulation %0d, rate %0d, interleave %0d, %0d symbols, %0d packets expected", name,
                   case_modulation, case_rate, case_interleave, cells / CELLS_PER_SYMBOL, case_delivered));
    configure(config_word(case_modulation, case_rate, case_interleave));
    register_read(ADDRESS_STATUS, status);
    if (status[1] !== (case_interleave != 0) || status[2] !== 1'b0) begin
      fail($sformatf("STATUS %04h before the first symbol", status));
    end
    ready_mode = ready_pattern;
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);

    // Wait for every packet, then a while longer for any surplus
    wait_delivered(case_delivered);
    if (ready_pattern != 0) begin
      note($sformatf("pkt_ready stalled %0d cycles, longest stall %0d; cell_valid waited %0d cycles between bursts",
                     stall_cycles, longest_stall, input_held_cycles));
    end
    ready_mode = 0;
    wait_cycles(8000);
    note($sformatf("%0d packets delivered, %0d correct in order, %0d errored", packets_delivered, packets_good,
                   packets_errored));
    if (packets_delivered != case_delivered) begin
      fail($sformatf("%0d packets delivered, expected %0d", packets_delivered, case_delivered));
    end
    if (packets_errored != case_errored) begin
      fail($sformatf("%0d errored packets, expected %0d", packets_errored, case_errored));
    end
    if (packets_good != case_delivered - case_errored) begin
      fail($sformatf("%0d correct packets, expected %0d", packets_good, case_delivered - case_errored));
    end

    // Check the counters against the figures
    register_read(ADDRESS_STATUS, status);
    if (status[2:0] !== 3'b100 || status[6] !== 1'b0) begin
      fail($sformatf("STATUS %04h after the stream, expected byte lock and no fill, pending or burst", status));
    end
    check_counters(name);
    register_read(ADDRESS_CORRECTED, corrected);
    if (corrected != 16'(case_corrected)) begin
      fail($sformatf("CORRECTED reads %0d, expected %0d", corrected, case_corrected));
    end

    // Rewrite the same CONFIG, which restarts the chain and leaves the counters
    configure(config_word(case_modulation, case_rate, case_interleave));
    register_read(ADDRESS_STATUS, status);
    if (status[2] !== 1'b0 || status[1] !== (case_interleave != 0)) begin
      fail($sformatf("STATUS %04h after CONFIG was written again, expected a restart", status));
    end
    check_counters({name, " after a restart"});
    expect_register(ADDRESS_CORRECTED, corrected, "CORRECTED after a restart");
  endtask

  // Bytes corrected in each packet that the model delivers, in delivery order
  localparam int COUNT_CAPACITY = 1024;
  logic [7:0] count_store [0:COUNT_CAPACITY-1];
  int case_counts = 0;

  task automatic load_counts(input string name);
    int sum;
    for (int index = 0; index < COUNT_CAPACITY; index++) begin
      count_store[index] = '1;
    end
    $readmemh({case_dir, name, ".counts"}, count_store);
    case_counts = 0;
    sum = 0;
    while (case_counts < COUNT_CAPACITY && count_store[case_counts] !== '1) begin
      sum = sum + int'(count_store[case_counts]);
      case_counts = case_counts + 1;
    end
    if (case_counts != case_delivered || sum != case_corrected) begin
      fail($sformatf("%s%s.counts gives %0d packets and %0d bytes, the .cfg %0d and %0d", case_dir, name, case_counts,
                     sum, case_delivered, case_corrected));
    end
  endtask

  // Decode a case again and read CORRECTED in the middle of every packet
  // Each packet is held there for one and a half of the earlier run's packet periods, so the decoder works ahead and
  // the next packet's corrections are waiting while a packet's last byte is held in the block.
  task automatic run_counts(input string name);
    int cells;
    int delivered_start;
    int errored_start;
    int good_start;
    int running;
    int hold_cycles;
    longint hold_start;
    logic [15:0] value;

    // Time the holds from the earlier run
    if (sync_cycles.size() < 2) begin
      fail("no packet period to time the count pass's holds from");
    end
    hold_cycles = int'(1.5 * real'(sync_cycles[sync_cycles.size() - 1] - sync_cycles[0]) / (sync_cycles.size() - 1));

    // Restart the case as a new stream with cleared counters
    load_settings(name);
    load_counts(name);
    load_cells(name, 0, cells);
    load_packets(name);
    current_segment = segment_count - 1;
    aligned = 1'b0;
    configure(config_word(case_modulation, case_rate, case_interleave));
    register_write(ADDRESS_CLEAR, 16'h0001);
    count_delivered_base = packets_delivered;
    count_errored_base = packets_errored;
    expect_register(ADDRESS_CORRECTED, 16'h0000, "CORRECTED before the count pass");
    delivered_start = packets_delivered;
    errored_start = packets_errored;
    good_start = packets_good;
    counts_first_packet = packets_delivered;
    counts_released = 0;
    packets_followed = 0;
    note($sformatf("count pass of %s: each packet held %0d cycles at byte %0d and %0d cycles at byte %0d", name,
                   hold_cycles, MIDDLE_POSITION, END_HOLD_CYCLES, END_POSITION));
    ready_mode = 4;
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);

    // Read CORRECTED at every packet's middle byte
    running = 0;
    for (int packet = 0; packet < case_delivered; packet++) begin
      while (!(packets_delivered - delivered_start == packet && packet_position == MIDDLE_POSITION)) begin
        @(negedge clk);
        if (source_done() && cycle - last_packet_cycle > 60000 && cycle - burst_start_cycle > 60000) begin
          fail($sformatf("output quiet after %0d of %0d packets of the count pass", packets_delivered - delivered_start,
                         case_delivered));
        end
      end
      hold_start = cycle;
      register_read(ADDRESS_CORRECTED, value);
      if (value !== 16'(running)) begin
        fail($sformatf("CORRECTED reads %0d in packet %0d of the count pass, expected %0d", value, packet, running));
      end
      running = running + int'(count_store[packet]);
      while (cycle < hold_start + hold_cycles) begin
        @(negedge clk);
      end
      counts_released = packet + 1;
    end

    // Check the whole pass
    wait_delivered(delivered_start + case_delivered);
    ready_mode = 0;
    wait_cycles(8000);
    if (packets_delivered - delivered_start != case_delivered || packets_errored - errored_start != case_errored
        || packets_good - good_start != case_delivered - case_errored) begin
      fail($sformatf("count pass: %0d packets delivered, %0d correct, %0d errored, expected %0d, %0d and %0d",
                     packets_delivered - delivered_start, packets_good - good_start, packets_errored - errored_start,
                     case_delivered, case_delivered - case_errored, case_errored));
    end
    check_counters("count pass");
    expect_register(ADDRESS_CORRECTED, 16'(case_corrected), "CORRECTED after the count pass");

    // Check that the decoder worked ahead
    if (packets_followed < (case_delivered - 1) / 2) begin
      fail($sformatf("count pass: only %0d of %0d packets followed the one before within %0d cycles", packets_followed,
                     case_delivered - 1, FOLLOW_CYCLES));
    end
    note($sformatf("count pass: %0d CORRECTED reads matched the model's counts, %0d of %0d packets followed at once",
                   case_delivered, packets_followed, case_delivered - 1));
  endtask

  // Registers without traffic
  task automatic check_idle_registers();
    logic [15:0] value;
    logic [15:0] again;
    logic [15:0] kept;
    logic [15:0] acs;

    // Check reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONFIG, 16'h0000, "CONFIG after reset");
    expect_register(ADDRESS_STATUS, 16'h0000, "STATUS after reset");
    expect_register(ADDRESS_PACKETS, 16'h0000, "PACKETS after reset");
    expect_register(ADDRESS_ERRORED, 16'h0000, "ERRORED after reset");
    expect_register(ADDRESS_CORRECTED, 16'h0000, "CORRECTED after reset");
    expect_register(ADDRESS_CLEAR, 16'h0000, "CLEAR");
    register_read(ADDRESS_ACS_UNITS, acs);
    if (acs != 16'd16 && acs != 16'd32) begin
      fail($sformatf("ACS_UNITS reads %0d, expected 16 or 32", acs));
    end
    note($sformatf("ID %04h, ACS_UNITS %0d", ID_VALUE, acs));

    // Read every address twice
    for (int address = 0; address < 8; address++) begin
      register_read(8'(address), value);
      register_read(8'(address), again);
      if (value !== again) begin
        fail($sformatf("register %02h reads %04h then %04h", address, value, again));
      end
    end

    // Write every valid setting
    for (int modulation = 0; modulation < 3; modulation++) begin
      for (int rate = 0; rate < 5; rate++) begin
        for (int interleave = 0; interleave < 4; interleave++) begin
          configure(config_word(modulation, rate, interleave));
          expect_register(ADDRESS_STATUS, interleave != 0 ? 16'h0002 : 16'h0000, "STATUS after CONFIG");
        end
      end
    end
    note("every valid CONFIG setting written and read back");

    // Drop bits outside the fields
    configure(16'hFF80 | config_word(2, 3, 1));
    expect_register(ADDRESS_CONFIG, config_word(2, 3, 1), "CONFIG bits outside the fields");

    // Ignore reserved codes
    kept = config_word(1, 3, 2);
    configure(kept);
    for (int rate = 0; rate < 8; rate++) begin
      for (int interleave = 0; interleave < 4; interleave++) begin
        register_write(ADDRESS_CONFIG, config_word(3, rate, interleave));
        expect_register(ADDRESS_CONFIG, kept, "CONFIG after a write with modulation 3");
      end
    end
    for (int modulation = 0; modulation < 3; modulation++) begin
      for (int rate = 5; rate < 8; rate++) begin
        register_write(ADDRESS_CONFIG, config_word(modulation, rate, rate - 5));
        expect_register(ADDRESS_CONFIG, kept, "CONFIG after a write with a reserved rate");
      end
    end
    expect_register(ADDRESS_STATUS, 16'h0002, "STATUS after reserved writes");
    note("reserved CONFIG codes ignored");

    // Ignore writes to read-only registers
    for (int address = 0; address < 8; address++) begin
      if (address != ADDRESS_CONFIG && address != ADDRESS_CLEAR) begin
        register_read(8'(address), value);
        register_write(8'(address), 16'hFFFF);
        expect_register(8'(address), value, "read-only register after a write");
        register_write(8'(address), 16'h0000);
        expect_register(8'(address), value, "read-only register after a write");
      end
    end
    register_write(ADDRESS_CLEAR, 16'hFFFF);
    expect_register(ADDRESS_CLEAR, 16'h0000, "CLEAR after a write");

    // Read zero at unmapped addresses and ignore writes there
    // Revision 2 maps 0x08 to 0x0A to the memory test, which check_test_registers covers.
    check_test_registers();
    for (int address = ADDRESS_FIRST_UNMAPPED; address < 256; address++) begin
      register_write(8'(address), 16'($urandom) | 16'h0001);
      expect_register(8'(address), 16'h0000, "unmapped address");
    end
    expect_register(ADDRESS_CONFIG, kept, "CONFIG after writes to unmapped addresses");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after writes to unmapped addresses");
    expect_register(ADDRESS_ACS_UNITS, acs, "ACS_UNITS after writes to unmapped addresses");
    note("unmapped addresses read 0 and ignore writes");
    configure(16'h0000);
  endtask

  // Raise a request again one edge after dropping the last one
  // The port holds the request off while cfg_ack is high and takes it at the first cfg_clk edge after cfg_ack
  // falls. Its cfg_ack then rises 3 or 4 edges after that edge, once, with the data of the new request.
  task automatic early_request(input bit first_write, input logic [15:0] first_data, input bit second_write,
                               input logic [15:0] second_data, output logic [15:0] value);
    int waited;
    int fall_edge;
    int rise_edge;
    logic ack;
    logic [15:0] rdata;

    // Run the first transfer up to its release
    host_edge();
    cfg_write = first_write;
    cfg_addr = ADDRESS_CONFIG;
    cfg_wdata = first_data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      host_sample(ack, rdata);
      waited = waited + 1;
      if (waited > 40) begin
        fail("no cfg_ack for the transfer before an early request");
      end
    end while (!ack);
    host_edge();
    idle_port();

    // Raise the next request while cfg_ack is still high
    host_edge();
    if (!cfg_ack) begin
      fail("cfg_ack fell before the early request was raised");
    end
    cfg_write = second_write;
    cfg_addr = ADDRESS_CONFIG;
    cfg_wdata = second_data;
    cfg_req = 1'b1;

    // Count edges from the one that sampled the release
    fall_edge = -1;
    rise_edge = -1;
    for (int index = 1; index <= 40 && rise_edge < 0; index++) begin
      host_edge();
      if (!cfg_ack && fall_edge < 0) begin
        fall_edge = index;
      end else if (cfg_ack && fall_edge >= 0) begin
        rise_edge = index;
        value = cfg_rdata;
      end
    end
    if (fall_edge < 0) begin
      fail("cfg_ack never fell after a release with the next request raised early");
    end
    if (fall_edge < 3 || fall_edge > 4) begin
      fail($sformatf("cfg_ack fell %0d cfg_clk edges after the release, expected 3 or 4", fall_edge));
    end
    if (rise_edge < 0) begin
      fail("no cfg_ack for an early request");
    end
    if (rise_edge - fall_edge - 1 < 3 || rise_edge - fall_edge - 1 > 4) begin
      fail($sformatf("cfg_ack of an early request rose %0d edges after the edge that took it, expected 3 or 4",
                     rise_edge - fall_edge - 1));
    end
    if (second_write && value !== 16'h0000) begin
      fail($sformatf("cfg_rdata is %04h on an early write, expected 0", value));
    end
    note($sformatf("early %s: cfg_ack fell %0d edges after the release and rose %0d edges after the next edge",
                   second_write ? string'("write") : string'("read"), fall_edge, rise_edge - fall_edge - 1));

    // Release it and see one acknowledge only
    host_edge();
    idle_port();
    waited = 0;
    while (cfg_ack) begin
      host_edge();
      waited = waited + 1;
      if (waited > 40) begin
        fail("cfg_ack stayed high after an early request");
      end
    end
    repeat (12) begin
      host_edge();
      if (cfg_ack) begin
        fail("a second cfg_ack for one early request");
      end
    end
  endtask

  task automatic check_early_requests();
    logic [15:0] value;

    // Read after a write
    early_request(1'b1, config_word(2, 4, 3), 1'b0, 16'($urandom), value);
    if (value !== config_word(2, 4, 3)) begin
      fail($sformatf("early read of CONFIG after a write returns %04h, expected %04h", value,
                     config_word(2, 4, 3)));
    end

    // Write after a read
    early_request(1'b0, 16'($urandom), 1'b1, config_word(1, 2, 1), value);
    expect_register(ADDRESS_CONFIG, config_word(1, 2, 1), "CONFIG after an early write");

    // Write after a write
    early_request(1'b1, config_word(0, 1, 2), 1'b1, config_word(2, 0, 0), value);
    expect_register(ADDRESS_CONFIG, config_word(2, 0, 0), "CONFIG after an early write that follows a write");
    configure(16'h0000);
    note("requests raised before cfg_ack fell were taken once, after it fell");
  endtask

  // Wait for a packet to leave, so that counters hold still for a while
  task automatic wait_quiet_moment();
    int seen;
    seen = packets_delivered;
    while (packets_delivered == seen) begin
      @(negedge clk);
      if (source_done() && cycle - last_packet_cycle > 60000) begin
        break;
      end
    end
    wait_cycles(PACKET_BYTES);
  endtask

  // Wait for errored packets
  task automatic wait_errored(input int wanted);
    while (packets_errored < wanted) begin
      @(negedge clk);
      if (source_done() && cycle - last_packet_cycle > 60000) begin
        fail($sformatf("only %0d errored packets, waiting for %0d", packets_errored, wanted));
      end
    end
  endtask

  // Wait for a burst to start
  task automatic wait_burst_start();
    while (!(in_burst && burst_position < 16)) begin
      @(negedge clk);
    end
  endtask

  // One count event placed near the access cycle of a CLEAR write or a PACKETS read
  task automatic meet_trial(input bit clear, input int offset, output bit event_first);
    logic [15:0] value;
    int count_before;
    real sample_ns;
    longint first_cycle;

    // Hold the last byte of the next packet
    ready_mode = 2;
    release_cycle = -1;
    while (!(packet_position == PACKET_BYTES - 1 && pkt_valid)) begin
      @(negedge clk);
      if (source_done() && cycle - last_packet_cycle > 60000) begin
        fail("no packet for the count and access meeting");
      end
    end
    count_before = packets_delivered - count_delivered_base;

    // Find the first clk edge after the edge that samples the request, away from a cfg_clk edge
    do begin
      host_edge();
      sample_ns = $realtime - HOST_DELAY_NS + CFG_PERIOD_NS;
      first_cycle = longint'($floor((sample_ns - period_ns / 2.0) / period_ns)) + 1;
    end while (period_ns / 2.0 + first_cycle * period_ns - sample_ns < 0.2 ||
               sample_ns - (period_ns / 2.0 + (first_cycle - 1) * period_ns) < 0.2);
    release_cycle = first_cycle + offset;

    // Make the transfer while the byte is taken
    finish_transfer(clear, clear ? ADDRESS_CLEAR : ADDRESS_PACKETS, clear ? 16'h0001 : 16'($urandom), value);
    if (packet_position != 0 || packets_delivered - count_delivered_base != count_before + 1) begin
      fail($sformatf("held byte not taken at cycle %0d", release_cycle));
    end
    ready_mode = 0;

    // Judge which came first
    if (clear) begin
      register_read(ADDRESS_PACKETS, value);
      if (value > 1) begin
        fail($sformatf("PACKETS %0d after a CLEAR that met a count event", value));
      end
      event_first = value == 0;
      count_delivered_base = packets_delivered - value;
      count_errored_base = packets_errored;
      expect_register(ADDRESS_ERRORED, 16'h0000, "ERRORED after a CLEAR that met a count event");
    end else begin
      if (value != count_before && value != count_before + 1) begin
        fail($sformatf("PACKETS read %0d during a count event, expected %0d or %0d", value, count_before,
                       count_before + 1));
      end
      event_first = value == count_before + 1;
      expect_register(ADDRESS_PACKETS, 16'(count_before + 1), "PACKETS after a read that met a count event");
    end
  endtask

  // Move a count event across the access cycle of a read and of a CLEAR
  task automatic sweep_meetings();
    bit event_first;
    int switch_at [2];
    string pattern;
    for (int clear = 0; clear < 2; clear++) begin
      pattern = "";
      switch_at[clear] = 99;
      for (int offset = -1; offset <= 4; offset++) begin
        meet_trial(clear[0], offset, event_first);
        pattern = {pattern, event_first ? "E" : "A"};
        if (!event_first && switch_at[clear] == 99) begin
          switch_at[clear] = offset;
        end else if (event_first && switch_at[clear] != 99) begin
          fail($sformatf("%s outcomes not ordered by the event's cycle: %s",
                         clear ? string'("CLEAR") : string'("read"), pattern));
        end
      end
      if (switch_at[clear] == 99 || switch_at[clear] == -1) begin
        fail($sformatf("%s sweep missed the access cycle: %s", clear ? string'("CLEAR") : string'("read"), pattern));
      end
      note($sformatf("count event against a %s at clk edges -1 to 4 (E counted before, A access first): %s",
                     clear ? string'("CLEAR") : string'("PACKETS read"), pattern));
    end

    // An event in the access cycle is after a read but lost to a CLEAR
    if (switch_at[1] != switch_at[0] + 1) begin
      fail($sformatf("an event in the access cycle must follow a read and be lost to a CLEAR (edges %0d and %0d)",
                     switch_at[0], switch_at[1]));
    end
  endtask

  // Registers with traffic
  task automatic check_traffic_registers();
    int cells;
    int burst;
    logic [15:0] value;
    logic [15:0] again;
    logic [15:0] first_write;
    logic [15:0] second_write;

    load_settings("noisy");
    load_cells("noisy", 0, cells);
    load_packets("noisy");
    configure(config_word(case_modulation, case_rate, case_interleave));
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);

    // Check STATUS inside a burst
    wait_burst_start();
    burst = bursts_done;
    register_read(ADDRESS_STATUS, value);
    if (!in_burst || bursts_done != burst || !value[6]) begin
      fail($sformatf("STATUS %04h read inside a burst lacks bit 6", value));
    end

    // Compare counters with delivered packets once one has failed
    wait_errored(1);
    wait_quiet_moment();
    check_counters("counters");
    register_read(ADDRESS_STATUS, value);
    if (!value[2]) begin
      fail($sformatf("STATUS %04h shows no byte lock while packets flow", value));
    end
    register_read(ADDRESS_CORRECTED, value);
    register_read(ADDRESS_CORRECTED, again);
    if (value !== again || value == 0) begin
      fail($sformatf("CORRECTED reads %0d then %0d with corrected packets out", value, again));
    end
    register_read(ADDRESS_PACKETS, value);
    register_read(ADDRESS_PACKETS, again);
    if (value !== again || value == 0) begin
      fail($sformatf("PACKETS reads %0d then %0d", value, again));
    end
    expect_register(ADDRESS_CLEAR, 16'h0000, "CLEAR in traffic");
    check_counters("counters after reading CLEAR");

    // Clear only with bit 0
    register_write(ADDRESS_CLEAR, 16'hFFFE);
    check_counters("CLEAR without bit 0");
    register_write(ADDRESS_CLEAR, 16'h0001);
    count_delivered_base = packets_delivered;
    count_errored_base = packets_errored;
    expect_register(ADDRESS_PACKETS, 16'h0000, "PACKETS after CLEAR");
    expect_register(ADDRESS_ERRORED, 16'h0000, "ERRORED after CLEAR");
    expect_register(ADDRESS_CORRECTED, 16'h0000, "CORRECTED after CLEAR");
    wait_errored(count_errored_base + 1);
    wait_quiet_moment();
    check_counters("counters after CLEAR");
    note($sformatf("counters follow the packets and clear (%0d packets, %0d errored since CLEAR)",
                   packets_delivered - count_delivered_base, packets_errored - count_errored_base));

    // Ignore a reserved CONFIG in traffic without a restart
    register_write(ADDRESS_CONFIG, config_word(2, 7, 0));
    register_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b1) begin
      fail($sformatf("STATUS %04h after a reserved CONFIG in traffic, expected lock and nothing pending", value));
    end
    expect_register(ADDRESS_CONFIG, config_word(case_modulation, case_rate, case_interleave),
                    "CONFIG after a reserved write in traffic");

    sweep_meetings();

    // Replace a pending CONFIG inside a burst
    first_write = config_word(2, 4, 0);
    second_write = config_word(1, 1, 3);
    wait_burst_start();
    burst = bursts_done;
    register_write(ADDRESS_CONFIG, first_write);
    register_write(ADDRESS_CONFIG, second_write);
    register_write(ADDRESS_CONFIG, config_word(3, 0, 0));
    register_read(ADDRESS_CONFIG, value);
    register_read(ADDRESS_STATUS, again);
    if (!in_burst || bursts_done != burst) begin
      fail("the burst ended before the pending checks");
    end
    if (value !== second_write) begin
      fail($sformatf("CONFIG reads %04h while pending, expected %04h", value, second_write));
    end
    if (again[0] !== 1'b1 || again[6] !== 1'b1) begin
      fail($sformatf("STATUS %04h inside a burst with CONFIG pending", again));
    end
    while (bursts_done == burst) begin
      @(negedge clk);
    end
    wait_cycles(4);
    register_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0 || value[1] !== 1'b1) begin
      fail($sformatf("STATUS %04h after the burst, expected the second CONFIG applied and filling", value));
    end
    expect_register(ADDRESS_CONFIG, second_write, "CONFIG after it was applied");
    note("a second CONFIG write replaces a pending one, a reserved one does not");
  endtask

  // Reset kinds
  localparam int RESET_MAIN = 1;
  localparam int RESET_PORT = 2;
  localparam int RESET_BOTH = 3;

  function automatic string reset_name(input int kind);
    if (kind == RESET_MAIN) begin
      return "rst_n";
    end
    return kind == RESET_PORT ? string'("cfg_rst_n") : string'("both resets");
  endfunction

  bit host_abandon = 1'b0;
  bit host_holds_request = 1'b1;
  bit request_at_release = 1'b0;
  real reset_start_ns = 0.0;

  // Assert resets for a length; a host that is reset with the port drops its request
  task automatic apply_reset(input int kind, input real length_ns);
    reset_start_ns = $realtime;
    if (kind & RESET_MAIN) begin
      rst_n = 1'b0;
    end
    if (kind & RESET_PORT) begin
      cfg_rst_n = 1'b0;
      if (!host_holds_request) begin
        host_abandon = 1'b1;
        cfg_req = 1'b0;
      end
    end
    #(length_ns);
    request_at_release = cfg_req;
    if (kind & RESET_MAIN) begin
      rst_n = 1'b1;
    end
    if (kind & RESET_PORT) begin
      cfg_rst_n = 1'b1;
    end
  endtask

  int sweep_before = 0;
  int sweep_acknowledged = 0;
  int sweep_dropped = 0;
  int sweep_old = 0;
  int sweep_new = 0;

  // A reset at one cfg_clk edge of a CONFIG transfer; a negative offset raises the request inside the reset
  task automatic reset_in_transfer(input int kind, input bit write, input int offset, input real phase_ns,
                                   input bit holds);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [15:0] read_value;
    logic [15:0] rdata;
    logic ack;
    bit ack_seen;
    bit ack_before_reset;
    bit reset_started;
    bit sampled_in_reset;
    bit reset_over;
    bit done;
    bit may_be_old;
    bit may_be_new;
    int edges;
    real request_ns;
    real port_sample_ns;
    string where;

    old_value = config_word(1, 3, 0);
    new_value = config_word(2, 4, 3);
    register_write(ADDRESS_CONFIG, old_value);
    expect_register(ADDRESS_CONFIG, old_value, "CONFIG before the reset");
    host_holds_request = holds;
    host_abandon = 1'b0;
    ack_seen = 1'b0;
    ack_before_reset = 1'b0;
    reset_started = 1'b0;
    reset_over = 1'b0;
    done = 1'b0;
    edges = 0;
    read_value = '0;
    where = $sformatf("%s at edge %0d of a %s (host %s the request)", reset_name(kind), offset,
                      write ? string'("write") : string'("read"), holds ? "holds" : "drops");

    // Start the reset and the transfer in the order of the offset
    host_edge();
    if (offset < 0) begin
      fork
        begin
          #(phase_ns);
          reset_started = 1'b1;
          apply_reset(kind, RESET_MINIMUM_NS);
          reset_over = 1'b1;
        end
      join_none
      repeat (-offset) host_edge();
    end
    cfg_write = write;
    cfg_addr = ADDRESS_CONFIG;
    cfg_wdata = new_value;
    cfg_req = 1'b1;
    request_ns = $realtime;
    port_sample_ns = request_ns - HOST_DELAY_NS + CFG_PERIOD_NS;
    if (offset >= 0) begin
      fork
        begin
          repeat (offset) @(posedge cfg_clk);
          #(phase_ns);
          reset_started = 1'b1;
          apply_reset(kind, RESET_MINIMUM_NS);
          reset_over = 1'b1;
        end
      join_none
    end

    // Run the host until the transfer ends or is dropped, and the reset is over
    while (!(reset_over && (done || host_abandon))) begin
      host_sample(ack, rdata);
      sampled_in_reset = reset_started;
      edges = edges + 1;
      if (edges > 80) begin
        fail($sformatf("transfer with %s never ended", where));
      end
      host_edge();
      if (!host_abandon && !done) begin
        if (cfg_req && ack) begin
          ack_seen = 1'b1;
          ack_before_reset = !sampled_in_reset;
          read_value = rdata;
          idle_port();
        end else if (ack_seen && !ack && !cfg_req) begin
          done = 1'b1;
        end
      end
    end

    // Access in the first cycle after the reset ends
    register_read(ADDRESS_CONFIG, value);

    // Judge the outcome against the reset rules
    if (ack_seen && !ack_before_reset && !request_at_release) begin
      fail($sformatf("transfer acknowledged after %s although the request was dropped", where));
    end
    if ((kind & RESET_MAIN) && holds && request_at_release) begin
      if (!ack_seen) begin
        fail($sformatf("request held through %s was never acknowledged", where));
      end
      if (write && value !== new_value) begin
        fail($sformatf("CONFIG %04h after %s, expected the write carried out after the reset (%04h)", value,
                       where, new_value));
      end
      if (!write && (read_value !== 16'h0000 || value !== 16'h0000)) begin
        fail($sformatf("read returned %04h and CONFIG reads %04h after %s, expected the reset value", read_value,
                       value, where));
      end
    end else if (kind & RESET_MAIN) begin
      if (value !== 16'h0000) begin
        fail($sformatf("CONFIG %04h after %s, expected the reset value", value, where));
      end
      if (ack_seen && !write && read_value !== old_value) begin
        fail($sformatf("read returned %04h before %s, expected %04h", read_value, where, old_value));
      end
    end else begin

      // A cfg_rst_n alone leaves CONFIG old or new, by when the access was made
      may_be_old = !write || (!ack_before_reset && reset_start_ns < port_sample_ns + CFG_PERIOD_NS);
      may_be_new = write && (ack_before_reset || reset_start_ns > port_sample_ns || request_at_release);
      if (holds && request_at_release) begin
        if (!ack_seen) begin
          fail($sformatf("request held through %s was never acknowledged", where));
        end
        may_be_old = !write;
        may_be_new = write;
      end
      if (!(value === old_value && may_be_old) && !(value === new_value && may_be_new)) begin
        fail($sformatf("CONFIG %04h after %s (old %04h, new %04h)", value, where, old_value, new_value));
      end
      if (ack_seen && !write && read_value !== old_value) begin
        fail($sformatf("read returned %04h with %s, expected %04h", read_value, where, old_value));
      end
    end
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a reset in a transfer");

    // Tally the outcomes
    sweep_before = sweep_before + (ack_before_reset ? 1 : 0);
    sweep_acknowledged = sweep_acknowledged + (ack_seen && !ack_before_reset ? 1 : 0);
    sweep_dropped = sweep_dropped + (ack_seen ? 0 : 1);
    sweep_old = sweep_old + (value === old_value ? 1 : 0);
    sweep_new = sweep_new + (value === new_value ? 1 : 0);
  endtask

  // Resets at every cfg_clk edge of a transfer, and requests raised inside a reset
  task automatic sweep_transfer_resets();
    real phase;
    for (int kind = 1; kind <= 3; kind++) begin
      for (int holds = 0; holds < 2; holds++) begin
        if (kind == RESET_MAIN && !holds) begin
          continue;
        end
        sweep_before = 0;
        sweep_acknowledged = 0;
        sweep_dropped = 0;
        sweep_old = 0;
        sweep_new = 0;
        for (int write = 0; write < 2; write++) begin
          for (int offset = holds ? -4 : 0; offset < 14; offset++) begin
            phase = 0.37 + ((offset + 4) * 17 + kind * 7 + write * 11) % 45;
            reset_in_transfer(kind, write[0], offset, phase, holds[0]);
          end
        end
        if (sweep_before == 0 || sweep_acknowledged + sweep_dropped == 0) begin
          fail($sformatf("%s sweep missed part of the handshake", reset_name(kind)));
        end
        note($sformatf("%s, host %s the request: acknowledged %0d before, %0d after, %0d never",
                       reset_name(kind), holds ? "holds" : "drops", sweep_before, sweep_acknowledged, sweep_dropped));
        note($sformatf("%s, host %s the request: CONFIG %0d old, %0d new", reset_name(kind),
                       holds ? "holds" : "drops", sweep_old, sweep_new));
      end
    end
    host_holds_request = 1'b0;
    if (releases_held == 0) begin
      fail("no request was held through the release of cfg_rst_n");
    end
    note($sformatf("cfg_ack timed from the release of cfg_rst_n %0d times, %0d with the request held", releases_timed,
                   releases_held));
  endtask

  // Release cfg_rst_n with the synchronizers bypassed and a read waiting
  task automatic release_in_test_mode();
    logic ack;
    logic [15:0] rdata;
    int held_before;
    int waited;
    held_before = releases_held;
    test_mode = 1'b1;
    host_edge();
    cfg_rst_n = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = ADDRESS_ID;
    cfg_wdata = 16'($urandom);
    cfg_req = 1'b1;
    #(RESET_MINIMUM_NS + 13.0);
    cfg_rst_n = 1'b1;
    waited = 0;
    do begin
      host_sample(ack, rdata);
      waited = waited + 1;
      if (waited > 20) begin
        fail("no cfg_ack after cfg_rst_n in test mode");
      end
    end while (!ack);
    if (rdata !== ID_VALUE) begin
      fail($sformatf("ID reads %04h after cfg_rst_n in test mode", rdata));
    end
    host_edge();
    idle_port();
    do begin
      host_sample(ack, rdata);
    end while (ack);
    test_mode = 1'b0;
    if (releases_held != held_before + 1) begin
      fail("the release of cfg_rst_n in test mode was not timed");
    end
    note("cfg_rst_n in test mode: the port leaves reset at the pin and takes the waiting read");
  endtask

  // Resets while packets flow
  task automatic run_resets();
    int cells;
    logic [15:0] setting;
    logic [15:0] value;
    int good;

    sweep_transfer_resets();
    release_in_test_mode();

    load_settings("qpsk_r12_i0");
    load_cells("qpsk_r12_i0", 0, cells);
    load_packets("qpsk_r12_i0");
    setting = config_word(case_modulation, case_rate, case_interleave);
    configure(setting);
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
    wait_packets(2, 60000);
    if (packets_good < 2) begin
      fail("no packets before the traffic resets");
    end

    // Reset the register port alone
    wait_burst_start();
    good = packets_good;
    apply_reset(RESET_PORT, RESET_MINIMUM_NS);
    register_read(ADDRESS_CONFIG, value);
    if (value !== setting) begin
      fail($sformatf("CONFIG %04h after cfg_rst_n alone, expected %04h", value, setting));
    end
    wait_packets(good + 2, 60000);
    if (packets_good < good + 2) begin
      fail("packets stopped after cfg_rst_n alone");
    end
    wait_quiet_moment();
    check_counters("after cfg_rst_n alone");
    note("cfg_rst_n alone in traffic: packets flow on, CONFIG and counters kept");

    // Reset the main domain alone in the middle of a packet
    while (!(packet_position > 20 && packet_position < 150 && pkt_valid)) begin
      @(negedge clk);
    end
    apply_reset(RESET_MAIN, RESET_MINIMUM_NS);
    register_read(ADDRESS_CONFIG, value);
    if (value !== 16'h0000) begin
      fail($sformatf("CONFIG %04h after rst_n, expected the reset value", value));
    end
    count_delivered_base = packets_delivered;
    count_errored_base = packets_errored;
    check_counters("after rst_n");
    expect_register(ADDRESS_CORRECTED, 16'h0000, "CORRECTED after rst_n");
    expect_register(ADDRESS_STATUS, 16'h0000, "STATUS after rst_n");
    configure(setting);
    good = packets_good;
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
    wait_packets(good + 2, 60000);
    if (packets_good < good + 2) begin
      fail("no packets after rst_n and a new CONFIG");
    end
    note("rst_n alone in traffic: the chain decodes again");

    // Reset both together
    wait_burst_start();
    wait_cycles(200);
    apply_reset(RESET_BOTH, RESET_MINIMUM_NS);
    register_read(ADDRESS_CONFIG, value);
    if (value !== 16'h0000) begin
      fail($sformatf("CONFIG %04h after both resets, expected the reset value", value));
    end
    count_delivered_base = packets_delivered;
    count_errored_base = packets_errored;
    check_counters("after both resets");
    expect_register(ADDRESS_STATUS, 16'h0000, "STATUS after both resets");
    configure(setting);
    good = packets_good;
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
    wait_packets(good + 1, 60000);
    if (packets_good < good + 1) begin
      fail("no packets after both resets and a new CONFIG");
    end
    note("both resets in traffic: the chain decodes again");
  endtask

  // Change the mode in mid-burst from one case to the next
  task automatic change_mode(input string name, input int good_before, input int good_after);
    int cells;
    int boundary;
    int segment;
    logic [15:0] setting;
    logic [15:0] value;

    // Decode some packets of the running case
    segment = current_segment;
    while (!(aligned && current_segment == segment && expected_next - segment_first[segment] >= good_before)) begin
      @(negedge clk);
      if (source_done()) begin
        fail($sformatf("stream %0d ended before %0d correct packets", segment, good_before));
      end
    end

    // Follow the next symbol but one with the new case
    load_settings(name);
    setting = config_word(case_modulation, case_rate, case_interleave);
    load_packets(name);
    @(negedge clk);
    boundary = (source_next / CELLS_PER_SYMBOL + 2) * CELLS_PER_SYMBOL;
    if (boundary > source_end) begin
      fail("the running case has too few symbols left for the mode change");
    end
    load_cells(name, boundary, cells);
    source_end = boundary + cells;

    // Write CONFIG inside the last burst of the running case
    while (!(in_burst && source_next >= boundary - CELLS_PER_SYMBOL && burst_position < 16)) begin
      @(negedge clk);
    end
    register_write(ADDRESS_CONFIG, setting);
    register_read(ADDRESS_STATUS, value);
    if (!in_burst || source_next >= boundary || value[0] !== 1'b1 || value[6] !== 1'b1) begin
      fail($sformatf("STATUS %04h inside the burst after the CONFIG write, expected pending and burst", value));
    end
    segment_switch_allowed = 1'b1;
    while (source_next < boundary) begin
      @(negedge clk);
    end
    register_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("STATUS %04h: CONFIG still pending after the burst", value));
    end
    expect_register(ADDRESS_CONFIG, setting, "CONFIG after the mode change");

    // Decode the new case
    while (!(current_segment == segment + 1 && expected_next - segment_first[segment + 1] >= good_after)) begin
      @(negedge clk);
      if (source_done() && cycle - last_packet_cycle > 60000) begin
        fail($sformatf("only %0d correct packets after the change to %s", packets_good, name));
      end
    end
    segment_switch_allowed = 1'b0;
    note($sformatf("change to %s in mid-burst: %0d packets of the new stream in order", name,
                   expected_next - segment_first[segment + 1]));
  endtask

  task automatic run_reconfig();
    int cells;
    load_settings("qpsk_r12_i0");
    load_cells("qpsk_r12_i0", 0, cells);
    load_packets("qpsk_r12_i0");
    configure(config_word(case_modulation, case_rate, case_interleave));
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b0, 24);
    change_mode("64qam_r12_i0", 2, 2);
    change_mode("noisy", 2, 3);
  endtask

  // Throughput and the power window
  task automatic run_sustained();
    int cells;
    logic [15:0] acs;
    logic [15:0] status;
    longint window_start;
    longint window_end;
    longint first_sync;
    longint last_sync;
    int periods;
    int read_burst;
    bit read_inside;
    int peak_burst;
    real peak_from_ns;
    real peak_to_ns;
    real cycles_per_bit;
    real limit;
    int reads_in_bursts;
    int reads_at_peak;

    load_settings("sustained");
    load_cells("sustained", 0, cells);
    load_packets("sustained");
    if (case_modulation != 2 || case_rate != 4 || case_interleave != 3) begin
      fail("the sustained vectors are not 64QAM rate 7/8 at I = 4");
    end
    register_read(ADDRESS_ACS_UNITS, acs);
    configure(config_word(case_modulation, case_rate, case_interleave));
    send_symbols(0, cells / CELLS_PER_SYMBOL, 1'b1, 0);

    // Fill, lock and wait for the first packet
    while (packets_delivered == 0) begin
      @(negedge clk);
      if (source_done()) begin
        fail("the sustained vectors ended before the first packet");
      end
    end
    window_start = cycle;
    window_end = window_start + 50000;
    note($sformatf("first packet out after %0d symbols; window of 50000 cycles opens", symbols_sent));

    // Look for a burst that lands while a read pass and both decoders run
    peak_burst = -1;
    reads_in_bursts = 0;
    reads_at_peak = 0;
    peak_from_ns = 0.0;
    peak_to_ns = 0.0;
    while (cycle < window_end) begin
      read_inside = in_burst;
      read_burst = bursts_done;
      register_read(ADDRESS_STATUS, status);
      if (read_inside && in_burst && bursts_done == read_burst) begin
        if (status[6] !== 1'b1 || status[3] !== 1'b1 || status[1] !== 1'b0) begin
          fail($sformatf("STATUS %04h read inside a burst after the fill, expected bits 6 and 3 and not bit 1",
                         status));
        end
        reads_in_bursts = reads_in_bursts + 1;
        reads_at_peak = reads_at_peak + (status[5:3] == 3'b111 ? 1 : 0);
        if (peak_burst < 0 && status[5:3] == 3'b111) begin
          peak_burst = read_burst;
          peak_from_ns = burst_start_ns;
        end
      end
      if (peak_burst >= 0 && peak_to_ns == 0.0 && bursts_done > peak_burst) begin
        peak_to_ns = burst_end_ns;
      end
    end
    if (source_done()) begin
      fail("the sustained vectors ran out inside the window");
    end

    // Measure the packet period inside the window
    periods = 0;
    first_sync = -1;
    last_sync = -1;
    foreach (sync_cycles[index]) begin
      if (sync_cycles[index] >= window_start && sync_cycles[index] <= window_end) begin
        if (first_sync < 0) begin
          first_sync = sync_cycles[index];
        end else begin
          periods = periods + 1;
        end
        last_sync = sync_cycles[index];
      end
    end
    if (periods < 2) begin
      fail($sformatf("only %0d packet periods inside the window", periods));
    end
    cycles_per_bit = real'(last_sync - first_sync) / (BITS_PER_PERIOD * periods);
    limit = acs >= 32 ? 4.0 : 128.0 / acs;
    $display("FIGURE cycles_per_bit %0.4f", cycles_per_bit);
    $display("FIGURE acs_units %0d", acs);
    if (peak_burst < 0 || peak_to_ns == 0.0) begin
      fail("no burst landed while a read pass and both decoders ran");
    end
    $display("FIGURE peak_from_ns %0.3f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.3f", peak_to_ns);
    note($sformatf("%0d packet periods in the window, %0.4f cycles a bit against %0.1f", periods, cycles_per_bit,
                   limit));
    note($sformatf("%0d STATUS reads inside bursts, %0d of them with both decoders busy", reads_in_bursts,
                   reads_at_peak));
    if (cycles_per_bit > limit) begin
      fail($sformatf("%0.4f cycles a decoded bit, above %0.1f", cycles_per_bit, limit));
    end

    // Check the packets delivered so far against the case
    note($sformatf("%0d packets delivered, %0d correct in order, %0d errored", packets_delivered, packets_good,
                   packets_errored));
    if (packets_errored > case_errored) begin
      fail($sformatf("%0d errored packets, at most %0d expected", packets_errored, case_errored));
    end
    if (packets_good != packets_delivered - packets_errored) begin
      fail($sformatf("%0d correct packets of %0d unflagged", packets_good, packets_delivered - packets_errored));
    end
  endtask

  `include "memory_test_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
      case_dir = {case_dir, "/"};
    end
    start_up();
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
    case (test_name)
      "qpsk_r12_i0", "16qam_r23_i1", "64qam_r34_i2", "noisy": begin
        watchdog_cycles = 600000;
        run_case(test_name, 0);
      end
      "qpsk_r56_i4": begin
        watchdog_cycles = 900000;
        run_case(test_name, 0);
      end
      "16qam_r78_i0": begin
        watchdog_cycles = 600000;
        run_case(test_name, 1);
      end
      "noisy_stalls": begin
        watchdog_cycles = 1200000;
        stall_seed = 5;
        long_stall_min = 15000;
        long_stall_max = 20000;
        flow_max = 3000;
        run_case("noisy", 3);
        if (long_stalls == 0) begin
          fail($sformatf("no stall of %0d cycles held a byte", long_stall_min));
        end
        note($sformatf("%0d stalls of %0d cycles or more held a byte", long_stalls, long_stall_min));
        run_counts("noisy");
      end
      "64qam_r12_i0": begin
        watchdog_cycles = 600000;
        stray_percent = 30;
        cut_percent = 20;
        run_case(test_name, 0);
        if (strays_sent == 0 || cuts_made == 0) begin
          fail("no stray cell or cut burst was sent");
        end
        note($sformatf("%0d stray cells outside bursts, %0d bursts cut short and sent again", strays_sent,
                       cuts_made));
      end
      "sustained": begin
        watchdog_cycles = 900000;
        run_sustained();
      end
      "memory": begin
        watchdog_cycles = 1600000;
        check_idle_registers();
        check_early_requests();
        check_traffic_registers();
        run_memory_tests();
      end
      "single_macros": begin
        watchdog_cycles = 600000;
        check_single_macros();
      end
      "start_meets_packet": begin
        watchdog_cycles = 1200000;
        sweep_start_meets_packet();
      end
      "resets": begin
        watchdog_cycles = 700000;
        run_resets();
      end
      "reconfig": begin
        watchdog_cycles = 600000;
        run_reconfig();
      end
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    pass();
  end

endmodule
