// SRAM access count on every macro

module macro_access_bind;
  bind RM_IHPSG13_1P_2048x64_c2_bm_bist macro_access access (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN),
    .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN));
  bind RM_IHPSG13_1P_1024x16_c2_bm_bist macro_access access (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN),
    .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_access access (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN),
    .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN));
  bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_access access (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN),
    .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN));
  bind RM_IHPSG13_1P_512x16_c2_bm_bist macro_access access (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN),
    .bist_clock(A_BIST_CLK), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN), .bist_read(A_BIST_REN));
endmodule
