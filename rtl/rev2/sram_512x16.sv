// Single-port SRAM 512x16

module sram_512x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        test_enable,
  input  logic        test_access,
  input  logic        test_write,
  input  logic [8:0]  test_address,
  input  logic [15:0] test_data
);

  logic port_enable;
  logic bist_enable;
  logic bist_access;

  // Keep both ports idle in scan test
  // test_mode covers shift and capture, so no scan state can reach a macro access.
  assign port_enable = enable & ~test_enable & ~test_mode;
  assign bist_enable = test_enable & ~test_mode;
  assign bist_access = test_access & test_enable & ~test_mode;

  // Share the clock net between both ports; A_DLY stays high as the datasheet asks
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_enable),
    .A_WEN       (port_enable & write),
    .A_REN       (port_enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_access & test_write),
    .A_BIST_REN  (bist_access & ~test_write),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   ({16{1'b1}})
  );

endmodule
