// Reset synchronizer with hold

module reset_sync_hold (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic hold,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  // A synchronous hold also asserts the output at the next edge and releases it at the edge after
  // hold falls, so the logic behind it leaves the hold as it leaves a reset.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage & ~hold;
    end
  end

  // Bypass in test so that scan controls the reset pin
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
