// Sources of the pca_matrix unit testbench, relative to the repository root
+define+FUNCTIONAL
rtl/pca_slot_table.sv
rtl/pca_angle_pkg.sv
rtl/pca_jacobi_pkg.sv
tb/unit/pca_matrix_tile_model.sv
tb/unit/pca_matrix_unit_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-y rtl
+libext+.sv
