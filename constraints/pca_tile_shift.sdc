# pca_tile, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is not held here. It switches between shift and capture, so its paths to
# the scan enables and clock gates are timed at the shift rate, together with the shift
# and capture paths that it selects.

# Port drivers and loads
set_load 0.020 [all_outputs]
# The tile's timing views are written without the driver, because its delay would be
# counted into every arc of the view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at a quarter of the shift period
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
