// Macro pin rules

module macro_pin_rules #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int ADDRESS_BITS = 8
) (
  input logic                    A_CLK,
  input logic                    A_MEN,
  input logic                    A_WEN,
  input logic                    A_REN,
  input logic                    A_BIST_CLK,
  input logic                    A_BIST_EN,
  input logic                    A_BIST_MEN,
  input logic                    A_BIST_WEN,
  input logic                    A_BIST_REN,
  input logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input logic [BITS-1:0]         A_BIST_DIN,
  input logic [BITS-1:0]         A_BIST_BM
);

  int number = -1;
  string path;
  bit seen = 1'b0;
  logic enable_last = 1'b0;
  logic men_last = 1'b0;
  logic bist_men_last = 1'b0;
  int steps = 0;
  bit running = 1'b0;
  bit finished = 1'b0;

  task automatic fail(input string reason);
    macro_pins_pkg::faults_seen = macro_pins_pkg::faults_seen + 1;
    $display("BENCH FAIL macro pins: macro %0d (%s): %s at %0.3f ns", number, path, reason, $realtime);
    $fatal(1, "macro pin rule: %s", reason);
  endtask

  // Name the macro by its instance
  initial begin
    path = $sformatf("%m");
    number = macro_pins_pkg::macro_number(path);
    if (number < 0) begin
      $display("BENCH FAIL macro pins: %s is not a macro of the memory test map", path);
      $fatal(1, "unknown macro %s", path);
    end
    macro_pins_pkg::instances[number] = macro_pins_pkg::instances[number] + 1;
  end

  always @(A_BIST_EN) begin
    macro_pins_pkg::bist_enabled[number] = A_BIST_EN === 1'b1;
  end

  // Test clock and clock are one net
  always @(A_CLK or A_BIST_CLK) begin
    #0.001;
    if (macro_pins_pkg::armed && A_CLK !== A_BIST_CLK) begin
      fail($sformatf("A_BIST_CLK %b differs from A_CLK %b", A_BIST_CLK, A_CLK));
    end
  end

  // Keep the enables known from the reset on
  always @(A_MEN or A_BIST_MEN or A_BIST_EN or macro_pins_pkg::armed) begin
    #0.001;
    if (macro_pins_pkg::armed && $isunknown({A_MEN, A_BIST_MEN, A_BIST_EN})) begin
      fail($sformatf("A_MEN %b, A_BIST_MEN %b, A_BIST_EN %b unknown", A_MEN, A_BIST_MEN, A_BIST_EN));
    end
  end

  // Check every rising edge as the macro samples it
  always @(posedge A_CLK) begin
    if (macro_pins_pkg::armed) begin
      macro_pins_pkg::edges[number] = macro_pins_pkg::edges[number] + 1;
      if ($isunknown({A_MEN, A_BIST_EN, A_BIST_MEN})) begin
        fail($sformatf("A_MEN %b, A_BIST_EN %b, A_BIST_MEN %b unknown", A_MEN, A_BIST_EN, A_BIST_MEN));
      end
      if (seen && A_BIST_EN != enable_last && (A_MEN || A_BIST_MEN || men_last || bist_men_last)) begin
        fail($sformatf("A_BIST_EN changed to %b with A_MEN %b and A_BIST_MEN %b, previous edge %b and %b", A_BIST_EN,
                       A_MEN, A_BIST_MEN, men_last, bist_men_last));
      end
      if (A_BIST_EN && A_MEN) begin
        fail("A_MEN high while A_BIST_EN is high");
      end
      if (!A_BIST_EN && A_BIST_MEN) begin
        fail("A_BIST_MEN high while A_BIST_EN is low");
      end
      if (macro_pins_pkg::test_mode_high && (A_MEN || A_BIST_MEN)) begin
        fail($sformatf("A_MEN %b, A_BIST_MEN %b while test_mode is high", A_MEN, A_BIST_MEN));
      end
      if ((A_MEN && $isunknown({A_WEN, A_REN})) || (A_BIST_MEN && $isunknown({A_BIST_WEN, A_BIST_REN}))) begin
        fail($sformatf("read or write enable unknown with its memory enable high: %b%b %b%b", A_WEN, A_REN, A_BIST_WEN,
                       A_BIST_REN));
      end
      if (A_WEN === 1'b1 && A_REN === 1'b1) begin
        fail("A_WEN and A_REN high together");
      end
      if (A_BIST_WEN === 1'b1 && A_BIST_REN === 1'b1) begin
        fail("A_BIST_WEN and A_BIST_REN high together");
      end
      follow_march();
      seen = 1'b1;
      enable_last = A_BIST_EN;
      men_last = A_MEN;
      bist_men_last = A_BIST_MEN;
    end
  end

  // Follow March C- over both backgrounds, one operation an edge from the first to the last
  task automatic follow_march();
    int address;
    bit write;
    logic [63:0] word;
    if (macro_pins_pkg::main_reset) begin
      if (running && !finished) begin
        macro_pins_pkg::tests_stopped[number] = macro_pins_pkg::tests_stopped[number] + 1;
      end
      running = 1'b0;
      finished = 1'b0;
      steps = 0;
      return;
    end
    if (!A_BIST_EN) begin
      if (running && !finished) begin
        fail($sformatf("test port handed back after %0d of %0d operations", steps, 20 * WORDS));
      end
      running = 1'b0;
      finished = 1'b0;
      steps = 0;
      return;
    end
    if (!A_BIST_MEN) begin
      if (running && !finished) begin
        fail($sformatf("no operation at step %0d of %0d", steps, 20 * WORDS));
      end
      return;
    end
    if (finished) begin
      fail("an operation after the last step of the test");
    end
    running = 1'b1;
    macro_pins_pkg::march_step(steps, WORDS, BITS, address, write, word);
    if (A_BIST_WEN !== write || A_BIST_REN !== !write) begin
      fail($sformatf("step %0d: A_BIST_WEN %b and A_BIST_REN %b, expected a %s", steps, A_BIST_WEN, A_BIST_REN,
                     write ? "write" : "read"));
    end
    if (A_BIST_ADDR !== ADDRESS_BITS'(address)) begin
      fail($sformatf("step %0d: A_BIST_ADDR %0d, expected %0d", steps, A_BIST_ADDR, address));
    end
    if (A_BIST_BM !== {BITS{1'b1}}) begin
      fail($sformatf("step %0d: A_BIST_BM %h, expected all ones", steps, A_BIST_BM));
    end
    if (write && A_BIST_DIN !== BITS'(word)) begin
      fail($sformatf("step %0d: A_BIST_DIN %h at address %0d, expected %h", steps, A_BIST_DIN, address, BITS'(word)));
    end
    steps = steps + 1;
    if (steps == 20 * WORDS) begin
      finished = 1'b1;
      macro_pins_pkg::tests_completed[number] = macro_pins_pkg::tests_completed[number] + 1;
    end
  endtask

endmodule
