// Macro pin rule check

module macro_pin_check (
  input logic clk,
  input logic port_enable,
  input logic bist_enable,
  input logic bist_access
);

  logic last_port_enable;
  logic last_bist_enable;
  logic last_bist_access;
  logic seen;

  // Check each edge against the one before
  initial begin
    seen = 1'b0;
  end

  always @(posedge clk) begin
    if (seen && bist_enable !== last_bist_enable) begin
      if (port_enable !== 1'b0 || bist_access !== 1'b0 || last_port_enable !== 1'b0 || last_bist_access !== 1'b0) begin
        $error("macro pins: %m A_BIST_EN changed next to an access");
      end
    end
    if (bist_enable === 1'b1 && port_enable !== 1'b0) begin
      $error("macro pins: %m A_MEN high while A_BIST_EN is high");
    end
    if (bist_enable === 1'b0 && bist_access !== 1'b0) begin
      $error("macro pins: %m A_BIST_MEN high while A_BIST_EN is low");
    end
    last_port_enable <= port_enable;
    last_bist_enable <= bist_enable;
    last_bist_access <= bist_access;
    seen <= 1'b1;
  end

endmodule
