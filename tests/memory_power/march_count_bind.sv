// March step count on every macro

module march_count_bind;
  bind RM_IHPSG13_1P_2048x64_c2_bm_bist march_count #(.WORDS(2048)) count (.clock(A_CLK), .enable(A_MEN),
    .write(A_WEN), .read(A_REN), .bist_clock(A_BIST_CLK), .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN),
    .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN), .bist_address(11'(A_BIST_ADDR)));
  bind RM_IHPSG13_1P_1024x16_c2_bm_bist march_count #(.WORDS(1024)) count (.clock(A_CLK), .enable(A_MEN),
    .write(A_WEN), .read(A_REN), .bist_clock(A_BIST_CLK), .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN),
    .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN), .bist_address(11'(A_BIST_ADDR)));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist march_count #(.WORDS(256)) count (.clock(A_CLK), .enable(A_MEN),
    .write(A_WEN), .read(A_REN), .bist_clock(A_BIST_CLK), .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN),
    .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN), .bist_address(11'(A_BIST_ADDR)));
  bind RM_IHPSG13_1P_512x32_c2_bm_bist march_count #(.WORDS(512)) count (.clock(A_CLK), .enable(A_MEN),
    .write(A_WEN), .read(A_REN), .bist_clock(A_BIST_CLK), .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN),
    .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN), .bist_address(11'(A_BIST_ADDR)));
  bind RM_IHPSG13_1P_512x16_c2_bm_bist march_count #(.WORDS(512)) count (.clock(A_CLK), .enable(A_MEN),
    .write(A_WEN), .read(A_REN), .bist_clock(A_BIST_CLK), .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN),
    .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN), .bist_address(11'(A_BIST_ADDR)));
endmodule
