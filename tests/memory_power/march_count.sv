// March step count at one macro

package march_windows_pkg;
  bit dump_started;
  int windows;
endpackage

module march_count #(
  parameter int WORDS = 256
) (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic        bist_clock,
  input logic        bist_select,
  input logic        bist_enable,
  input logic        bist_write,
  input logic        bist_read,
  input logic [10:0] bist_address
);

  localparam int STEPS = 12;

  // Sample each step from its SAMPLE_START-th operation, for up to SAMPLE_CYCLES cycles
  int sample_start = 16;
  int sample_cycles = 256;
  string dump_name;
  bit dumping;

  int reads[STEPS];
  int writes[STEPS];
  realtime first_ns[STEPS];
  realtime last_ns[STEPS];
  int misses;
  int port_accesses;
  int stray;

  // Expected position in March C-: background, element, address and the second operation of a word
  int step;
  int address;
  bit second;
  int done_in_step;
  int sample_end;

  // Take each pin as it stood before the current time step, since the macro's clock and the flops that
  // drive its pins change in the same step of a zero-delay run
  logic [17:0] latest;
  logic [17:0] previous;
  realtime changed_at = -1.0;

  always @(enable or write or read or bist_select or bist_enable or bist_write or bist_read or bist_address) begin
    if ($realtime != changed_at) begin
      previous = latest;
      changed_at = $realtime;
    end
    latest = {enable, write, read, bist_select, bist_enable, bist_write, bist_read, bist_address};
  end

  function automatic logic [17:0] settled();
    return $realtime == changed_at ? previous : latest;
  endfunction

  function automatic int element_cycles(input int number);
    int element = number % 6;
    return (element == 0 || element == 5) ? WORDS : 2 * WORDS;
  endfunction

  initial begin
    void'($value$plusargs("sample_start=%d", sample_start));
    void'($value$plusargs("sample_cycles=%d", sample_cycles));
    if (!$value$plusargs("dump=%s", dump_name)) begin
      $fatal(1, "march count: no +dump given");
    end
    latest = {enable, write, read, bist_select, bist_enable, bist_write, bist_read, bist_address};
    previous = latest;
    for (int k = 0; k < STEPS; k++) begin
      first_ns[k] = -1.0;
      last_ns[k] = -1.0;
    end

    // Give the read register a random word, as a macro that is not read keeps one, so that its output is
    // not unknown while another macro is tested
    for (int k = 0; k < $bits(i_SRAM_1P_behavioral_bm_bist.dr_r); k += 32) begin
      i_SRAM_1P_behavioral_bm_bist.dr_r = (i_SRAM_1P_behavioral_bm_bist.dr_r << 32) | $urandom;
    end
  end

  // Functional accesses, which a memory test must not make
  always @(posedge clock) begin
    logic [17:0] state;
    state = settled();
    if (state[14] === 1'b0 && state[17] === 1'b1 && (state[16] === 1'b1 || state[15] === 1'b1)) begin
      port_accesses++;
    end
  end

  // Follow March C- at each BIST access
  always @(posedge bist_clock) begin
    logic [17:0] state;
    bit is_write;
    bit expect_write;
    int element;
    state = settled();
    if ($isunknown(state[14:11])) begin
      $error("march count: %m has an unknown BIST pin at %0.3f ns", $realtime);
      misses++;
    end else if (state[14] && state[13] && (state[12] || state[11])) begin
      is_write = state[12];
      if (state[12] && state[11]) begin
        $error("march count: %m is written and read at one edge at %0.3f ns", $realtime);
        misses++;
      end
      if (step >= STEPS) begin
        stray++;
        if (stray == 1) $error("march count: %m accessed after its test at %0.3f ns", $realtime);
      end else begin
        element = step % 6;
        expect_write = element == 0 || (element != 5 && second);
        if (is_write != expect_write || int'(state[10:0]) != address) begin
          misses++;
          if (misses <= 4) begin
            $error("march count: %m at %0.3f ns: %s of word %0d, expected %s of word %0d in step %0d",
                   $realtime, is_write ? "write" : "read", state[10:0], expect_write ? "write" : "read", address, step);
          end
        end
        if (is_write) writes[step]++;
        else reads[step]++;
        if (first_ns[step] < 0) first_ns[step] = $realtime;
        last_ns[step] = $realtime;
        done_in_step++;

        // Advance to the next operation
        if (element == 0 || element == 5 || second) begin
          second = 0;
          if ((element == 3 || element == 4) ? address == 0 : address == WORDS - 1) begin
            step++;
            done_in_step = 0;
            address = (step % 6 == 3 || step % 6 == 4) ? WORDS - 1 : 0;
          end else begin
            address += (element == 3 || element == 4) ? -1 : 1;
          end
        end else begin
          second = 1;
        end

        // Open or close the step's sample a nanosecond after this edge, when no net changes
        if (!dumping && done_in_step == sample_start) begin
          sample_end = sample_start + ((element_cycles(step) - 2 * sample_start < sample_cycles)
                                       ? element_cycles(step) - 2 * sample_start : sample_cycles);
          #1ns;
          if (!march_windows_pkg::dump_started) begin
            $dumpfile(dump_name);
            $dumpvars(1, memory_test_power_tb.dut);
            march_windows_pkg::dump_started = 1;
          end else begin
            $dumpon;
          end
          dumping = 1;
          march_windows_pkg::windows++;
          $display("MARCH WINDOW %m step %0d from %0.3f", step, $realtime);
        end else if (dumping && done_in_step == sample_end) begin
          #1ns;
          $dumpoff;
          dumping = 0;
          $display("MARCH WINDOW %m step %0d to %0.3f cycles %0d", step, $realtime, sample_end - sample_start);
        end
      end
    end
  end

  // Report each step as reads, writes, first and last access
  final begin
    for (int k = 0; k < STEPS; k++) begin
      $display("MARCH STEP %m step %0d words %0d reads %0d writes %0d first %0.3f last %0.3f", k, WORDS, reads[k],
               writes[k], first_ns[k], last_ns[k]);
    end
    $display("MARCH MACRO %m steps %0d misses %0d stray %0d port_accesses %0d", step, misses, stray, port_accesses);
  end

endmodule
