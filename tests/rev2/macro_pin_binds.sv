// Macro pin rule binds

bind wellfleet_fec macro_pin_watch u_macro_pin_watch (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode)
);

bind RM_IHPSG13_1P_2048x64_c2_bm_bist macro_pin_rules #(.WORDS(2048), .BITS(64), .ADDRESS_BITS(11)) u_pin_rules (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
);

bind RM_IHPSG13_1P_1024x16_c2_bm_bist macro_pin_rules #(.WORDS(1024), .BITS(16), .ADDRESS_BITS(10)) u_pin_rules (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_pin_rules #(.WORDS(256), .BITS(64), .ADDRESS_BITS(8)) u_pin_rules (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_pin_rules #(.WORDS(512), .BITS(32), .ADDRESS_BITS(9)) u_pin_rules (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
);

bind RM_IHPSG13_1P_512x16_c2_bm_bist macro_pin_rules #(.WORDS(512), .BITS(16), .ADDRESS_BITS(9)) u_pin_rules (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
);
