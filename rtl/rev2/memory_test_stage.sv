// Memory test register stage

module memory_test_stage #(
  parameter int MACROS = 1,
  parameter int ADDRESS_BITS = 11
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [MACROS-1:0]       macro_enable,
  input  logic [MACROS-1:0]       macro_access,
  input  logic                    access_write,
  input  logic [ADDRESS_BITS-1:0] access_address,
  input  logic [1:0]              access_pattern,
  output logic [MACROS-1:0]       test_enable,
  output logic [MACROS-1:0]       test_access,
  output logic                    test_write,
  output logic [ADDRESS_BITS-1:0] test_address,
  output logic [1:0]              test_pattern,
  output logic [MACROS-1:0]       test_capture
);

  logic stage_clock;

  // Follow the hand-over one edge behind the controller
  // These flops have no asynchronous clear. A reset clears the controller's enables and the access
  // flops below at once, and these take the cleared value at the next edge, so A_BIST_EN never
  // changes at an edge that follows an access.
  always_ff @(posedge clk) begin
    test_enable <= macro_enable;
  end

  // Register the accesses and mark each read for capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_access <= '0;
      test_capture <= '0;
    end else begin
      test_access <= macro_access;
      test_capture <= test_access & ~{MACROS{test_write}};
    end
  end

  // Carry address and data while a macro of the group is handed over
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (|macro_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    test_write <= access_write;
    test_address <= access_address;
    test_pattern <= access_pattern;
  end

endmodule
