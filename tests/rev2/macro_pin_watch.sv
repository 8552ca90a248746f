// Macro pin rules across the block

module macro_pin_watch (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);

  int edges_in_reset = 0;
  longint cycles_checked = 0;
  int most_enabled = 0;

  task automatic fail(input string reason);
    macro_pins_pkg::faults_seen = macro_pins_pkg::faults_seen + 1;
    $display("BENCH FAIL macro pins: %s at %0.3f ns", reason, $realtime);
    $fatal(1, "macro pin rule: %s", reason);
  endtask

  always @(test_mode) begin
    macro_pins_pkg::test_mode_high = test_mode !== 1'b0;
  end

  // A test stops at rst_n
  always @(rst_n) begin
    macro_pins_pkg::main_reset = rst_n === 1'b0;
  end

  // Count edges in reset; the rules apply from the second
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges_in_reset = edges_in_reset + 1;
      if (edges_in_reset >= 2) begin
        macro_pins_pkg::armed = 1'b1;
      end
    end else if (rst_n === 1'b1) begin
      edges_in_reset = 0;
    end
  end

  // Check between edges, where the pins hold what the next edge samples
  always @(negedge clk) begin
    if (macro_pins_pkg::armed) begin
      cycles_checked = cycles_checked + 1;
      if ($countones(macro_pins_pkg::bist_enabled) > 1) begin
        fail($sformatf("A_BIST_EN high at macros %b", macro_pins_pkg::bist_enabled));
      end
      if (edges_in_reset >= 2 && macro_pins_pkg::bist_enabled != '0) begin
        fail($sformatf("A_BIST_EN high at macros %b after the second edge in reset", macro_pins_pkg::bist_enabled));
      end
      most_enabled = $countones(macro_pins_pkg::bist_enabled) > most_enabled ? $countones(macro_pins_pkg::bist_enabled)
                                                                             : most_enabled;
    end
  end

  // Every macro of the map is watched once
  initial begin
    #1.0;
    for (int number = 0; number < macro_pins_pkg::MACROS; number++) begin
      if (macro_pins_pkg::instances[number] != 1) begin
        fail($sformatf("macro %0d has %0d instances", number, macro_pins_pkg::instances[number]));
      end
    end
  end

  // Report what the rules saw
  final begin
    string completed;
    completed = "";
    for (int number = 0; number < macro_pins_pkg::MACROS; number++) begin
      completed = {completed, $sformatf(" %0d", macro_pins_pkg::tests_completed[number])};
    end
    $display("macro pins: %0d cycles and %0d macro edges checked, tests completed by macro 0 to 13:%s", cycles_checked,
             total_edges(), completed);
  end

  function automatic longint total_edges();
    longint total;
    total = 0;
    for (int number = 0; number < macro_pins_pkg::MACROS; number++) begin
      total = total + macro_pins_pkg::edges[number];
    end
    return total;
  endfunction

endmodule
