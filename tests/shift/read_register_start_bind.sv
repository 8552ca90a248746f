// Random read register start on every macro

module read_register_start_bind;
  bind RM_IHPSG13_1P_2048x64_c2_bm_bist read_register_start start ();
  bind RM_IHPSG13_1P_1024x16_c2_bm_bist read_register_start start ();
  bind RM_IHPSG13_1P_256x64_c2_bm_bist read_register_start start ();
  bind RM_IHPSG13_1P_512x32_c2_bm_bist read_register_start start ();
  bind RM_IHPSG13_1P_512x16_c2_bm_bist read_register_start start ();
endmodule
