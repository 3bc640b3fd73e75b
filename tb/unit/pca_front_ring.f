// Sources of the ring and configuration unit bench, paths from the project root
--timescale 1ns/1ps
-Wno-SPECIFYIGN
-DFUNCTIONAL
rtl/pca_pkg.sv
rtl/pca_front_pkg.sv
rtl/pca_sync.sv
rtl/pca_reset_sync.sv
rtl/pca_clock_gate.sv
rtl/pca_ring.sv
rtl/pca_config.sv
tb/unit/pca_front_ring_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
