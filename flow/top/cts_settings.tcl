# Top clock tree, routing and finishing settings, by stage of the flow
set dont_use {sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn*}
set hold_cells {sg13g2_dlygate*}
set port_buffer sg13g2_buf_2

# Clock tree. The SRAM clock pins hang on an early branch about 0.7 ns ahead of the
# registers around them, which recovers the read stage and meets the SRAM input hold.
# The tree overshoots the lead that it is asked for by 0.03 to 0.22 ns, so it is asked
# for 0.6 ns. It can also fall short at single SRAMs (0.46 ns at one pixel SRAM, with
# the spare clusters in place), so a leaf below the floor is moved up its branch to a
# net that gives it the target. The floor keeps 0.1 ns over the check's 0.5 ns, for
# the routed wires: the router's estimate gave that SRAM 0.553 ns before routing.
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.3
# A buffer after each clock gate, which the slew repair may size up. The tile's gates
# meet the slew limit without it.
set gate_drive_buffer sg13g2_buf_4
set early_branch_pins {A_CLK B_CLK}
set early_branch_leads {RM_IHPSG13_* 0.6}
set early_branch_floor 0.6
set early_branch_target 0.68
# The move never takes a leaf past 0.85 ns, which keeps 0.05 ns under the 0.9 ns that
# the check before routing allows (one move overshot to 0.975 ns)
set early_branch_ceiling 0.85
# Where the next net up overshoots the ceiling and none gives the floor, the leaf hangs
# on that net behind buffers of this size, one at a time, until its lead is under it
set lead_pad_buffer sg13g2_buf_2

# Repair. The SRAM inputs ask for 0.1 ns of hold margin, which is given everywhere.
set setup_margin 0.0
set hold_margin 0.1
set eco_setup_margin 0.0
# Power recovery in the ECO keeps the 0.100 ns floor plus the largest gap between the
# router's setup slack and sign-off's at any endpoint of release 1.3 (0.569 ns at this
# level, runs/power_recovery_guard.rst)
set recover_power_margin 0.67
# The ECO repairs slew and load with 20% in hand: sign-off's extraction reads the SRAM
# input slews up to 4% above the layout tool's, and the load of a 1.4 mm scan input
# wire 11% above (300.9 fF against 270)
set design_margin 20
# Long nets read slower in sign-off than here, the more so the longer: sign-off read the
# 3.8 mm net from the test_mode port's buffer to three tiles at 3.23 ns against the
# 2.507 ns limit where this session read 1.84 ns. The ECO first repairs slew with 45% of
# each limit in hand, with the options of long_net_repair_options (the back end's hooks),
# which leave limits tighter than the cells' own (the SRAM inputs' 0.6 ns) to the
# repair after it and its usual margin.
set long_net_slew_margin 45
# Clock pins: 150 ps at the typical corner reads about 1.36 times slower at the slow
# corner, which the ECO's session times, so its limit of 0.18 ns keeps about 13% in hand
set clock_leaf_slew_limit 0.18

# Routing, with TopMetal1 above the tiles. The stage stops at global route below
# -0.4 ns of setup slack or -0.05 ns of hold slack. Hold misses that the legalization
# after repair leaves are repaired by the ECO on the extracted wires.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set global_route_setup_floor -0.4
set global_route_hold_floor -0.05
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set block_masters {pca_tile}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Finishing: the top is handed on with its own views too
set write_views 1
set views_all_modes 0
