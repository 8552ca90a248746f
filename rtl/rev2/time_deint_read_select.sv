// Delay-line read select

module time_deint_read_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             select_load,
  input  logic [8:0]       select_next,
  input  logic [8:0]       test_select,
  input  logic             capture_enable,
  input  logic [8:0][63:0] read_data,
  output logic [63:0]      captured_data
);

  logic [8:0]       select;
  logic [8:0][63:0] gated_data;
  logic [63:0]      merged_data;
  logic             capture_clock;

  // Hold one macro select for each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else if (select_load) begin
      select <= select_next;
    end
  end

  // Gate each macro at its pins
  // The memory test marks its read in the cycle the word is on the macro output, so it needs no
  // select register of its own.
  always_comb begin
    for (int macro = 0; macro < 9; macro++) begin
      gated_data[macro] = read_data[macro] & {64{select[macro] | test_select[macro]}};
    end
  end

  // Merge the nine gated buses
  always_comb begin
    merged_data = '0;
    for (int macro = 0; macro < 9; macro++) begin
      merged_data = merged_data | gated_data[macro];
    end
  end

  // Capture the merged word
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_data <= merged_data;
  end

endmodule
