# pca_tile, function mode

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Function mode: no shift, so every scan flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Function mode: test mode is off at the top, which drives this port
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_load 0.020 [all_outputs]
# The tile's timing views are written without the driver, because its delay would be
# counted into every arc of the view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge: operands and the cosine and sine bus from the north spine
set north_inputs [get_ports {acc_col* acc_row* acc_ctrl* rot_cs_*}]
set_input_delay {*}$outside -max 5.0 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

# South edge: element pairs from the crossbar, results back to the banks. Their wires
# cross up to 5.5 mm of the top, so the top takes 6.2 ns of the pairs and 6.3 ns of the
# results.
set south_inputs [get_ports {rot_x* rot_y* rot_valid rot_pair* rot_dir}]
set_input_delay {*}$outside -max 6.2 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 6.3 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# Core reset from the top's synchronizer and reset tree
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 1.875 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 1.875 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
