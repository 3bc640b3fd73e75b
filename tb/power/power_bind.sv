// Power monitors bound into the netlist of pca_top and into the kit's SRAM models

bind pca_top power_phase_monitor u_power_phase (
  .clk          (clk),
  .rst_n        (rst_n),
  .pix_tvalid   (pix_tvalid),
  .pix_tready   (pix_tready),
  .pix_tuser    (pix_tuser),
  .res_tvalid   (res_tvalid),
  .res_tready   (res_tready),
  .res_tlast    (res_tlast),
  .matrix_phase ({\u_matrix.phase[2] , \u_matrix.phase[1] , \u_matrix.phase[0] })
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist power_sram_count #(.PORTS(1)) u_power_sram (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_count #(.PORTS(2)) u_power_sram (
  .clk ({B_CLK, A_CLK}),
  .men ({B_MEN, A_MEN}),
  .wen ({B_WEN, A_WEN}),
  .ren ({B_REN, A_REN})
);
