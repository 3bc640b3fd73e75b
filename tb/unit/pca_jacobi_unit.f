// Sources of the pca_jacobi unit testbench, relative to the repository root
rtl/pca_angle_pkg.sv
rtl/pca_jacobi_pkg.sv
tb/unit/pca_jacobi_unit_tb.sv
-y rtl
+libext+.sv
