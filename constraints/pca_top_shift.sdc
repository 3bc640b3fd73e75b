# pca_top, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable and test mode are not held here. They switch between shift and capture,
# so their paths to the scan enables, clock gates and reset multiplexers are timed at the
# shift rate, together with the shift and capture paths that they select.

# Port drivers and loads
set_load 0.020 [all_outputs]
# The top's timing views are written without the driver, because its delay would be
# counted into every arc of the view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Stream ports at a quarter of the shift period
# The top two bits of each pixel lane load nothing and take the plain clock, as in
# function mode
set samples {pix_tvalid pix_tuser res_tready}
set lane_tops {}
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit % 16 < 14} {
    lappend samples "pix_tdata\[$bit\]"
  } else {
    lappend lane_tops "pix_tdata\[$bit\]"
  }
}
set_input_delay {*}$core -max 10.0 [get_ports $samples]
set_input_delay {*}$core -min 0.0 [get_ports $samples]
set_input_delay -clock clk -max 10.0 [get_ports $lane_tops]
set_input_delay -clock clk -min 0.0 [get_ports $lane_tops]
set_output_delay {*}$core -max 10.0 [get_ports {pix_tready res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_tready res_tdata* res_tvalid res_tlast}]

# Configuration ring, west edge
set_input_delay {*}$ring -max 18.0 [get_ports {ring_sdi ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_sdi ring_shift ring_capture ring_update}]
set_output_delay {*}$ring -max 18.0 [get_ports ring_sdo]
set_output_delay {*}$ring -min 0.0 [get_ports ring_sdo]

# Scan ports, west edge, at a quarter of the shift period
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 10.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 10.0 $core_chain_ends
set_output_delay {*}$core -min 0.0 $core_chain_ends
set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$core -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -max 10.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# Resets reach every register directly in test mode and are asserted asynchronously,
# so only a bound on their spread is needed and hold has no meaning. The tester drives
# them at the shift rate, so the bound is a quarter of the shift period, as for the
# scan ports.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Resets: hold is not checked on an asynchronous assertion
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration fetch and status push cross between the clocks through request and
# acknowledge synchronizers, and the held data are stable while the handshake is open,
# so only a bound of one core period is needed, whatever the clocks' phase. The bound
# starts at the registers. Scan enable and test mode carry an input delay on each clock,
# and the one on the other clock than the register's is timed at the shift period.
set_max_delay 7.5 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay 7.5 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
# Crossings: the clocks are unrelated, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings: the same, from the ring to the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
