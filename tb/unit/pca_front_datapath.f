// Sources of the ingest, pixel-buffer and accumulation unit bench, paths from the project root
--timescale 1ns/1ps
-Wno-SPECIFYIGN
-DFUNCTIONAL
rtl/pca_pkg.sv
rtl/pca_front_pkg.sv
rtl/pca_slot_table.sv
rtl/pca_sync.sv
rtl/pca_reset_sync.sv
rtl/pca_clock_gate.sv
rtl/pca_sram_1p.sv
rtl/pca_frame.sv
rtl/pca_ingest.sv
rtl/pca_pixbuf.sv
rtl/pca_accum.sv
tb/unit/pca_front_datapath_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
