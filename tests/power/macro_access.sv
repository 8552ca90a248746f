// SRAM access count

module macro_access (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read,
  input logic bist_clock,
  input logic bist_enable,
  input logic bist_write,
  input logic bist_read
);

  real from_ns;
  real to_ns;
  longint states[8];
  longint bist_states[8];

  // Take each enable as it stood before the current time step, since the macro's clock and the flops that
  // drive its enables change in the same step of a zero-delay run
  logic [5:0] latest;
  logic [5:0] previous;
  realtime changed_at = -1.0;

  always @(enable or write or read or bist_enable or bist_write or bist_read) begin
    if ($realtime != changed_at) begin
      previous = latest;
      changed_at = $realtime;
    end
    latest = {enable, write, read, bist_enable, bist_write, bist_read};
  end

  function automatic logic [5:0] settled();
    return $realtime == changed_at ? previous : latest;
  endfunction

  function automatic bit inside_window();
    return $realtime > from_ns && $realtime <= to_ns;
  endfunction

  initial begin
    if (!$value$plusargs("access_from_ns=%f", from_ns) || !$value$plusargs("access_to_ns=%f", to_ns)) begin
      $fatal(1, "macro access: no +access_from_ns or +access_to_ns");
    end
    latest = {enable, write, read, bist_enable, bist_write, bist_read};
    previous = latest;
  end

  // Count the enable states at rising clock edges
  always @(posedge clock) begin
    if (inside_window()) begin
      logic [5:0] state;
      state = settled();
      if ($isunknown(state[5:3])) begin
        $error("macro access: %m has an unknown enable at a clock edge at %0.3f ns", $realtime);
      end else begin
        states[state[5:3]]++;
      end
    end
  end

  always @(posedge bist_clock) begin
    if (inside_window()) begin
      logic [5:0] state;
      state = settled();
      if ($isunknown(state[2:0])) begin
        $error("macro access: %m has an unknown BIST enable at a clock edge at %0.3f ns", $realtime);
      end else begin
        bist_states[state[2:0]]++;
      end
    end
  end

  // Report the counts by state, enable-write-read from 000 to 111
  final begin
    $display("MACRO ACCESS %m from %0.3f to %0.3f ns clock %0d %0d %0d %0d %0d %0d %0d %0d bist %0d %0d %0d %0d %0d %0d %0d %0d",
             from_ns, to_ns, states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7],
             bist_states[0], bist_states[1], bist_states[2], bist_states[3], bist_states[4], bist_states[5],
             bist_states[6], bist_states[7]);
  end

endmodule
