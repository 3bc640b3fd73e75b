# Port delays of release 1.0 (b392987), from the tile's function mode constraints as they
# stood, for the selftest of scripts/tile_port_budget.py
set outside [at_mean_arrival clk]

# North edge: operands and the cosine and sine bus from the north spine
set north_inputs [get_ports {acc_col* acc_row* acc_ctrl* rot_cs_*}]
set_input_delay {*}$outside -max 5.0 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

# South edge: element pairs from the crossbar, results back to the banks
set south_inputs [get_ports {rot_x* rot_y* rot_valid rot_pair* rot_dir}]
set_input_delay {*}$outside -max 5.0 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 5.0 [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# Core reset from the top's synchronizer and reset tree
set_input_delay {*}$outside -max 3.75 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 1.875 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 1.875 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
