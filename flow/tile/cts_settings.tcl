# Tile clock tree, routing and finishing settings, by stage of the flow
set dont_use {sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn*}
set hold_cells {sg13g2_dlygate*}
set port_buffer sg13g2_buf_2

# Clock tree
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.15
set gate_drive_buffer ""
set early_branch_pins {}
set early_branch_leads {}

# Repair. Sign-off has read inner paths of the tile up to 0.18 ns slower than the
# finishing stage, so the ECO on the extracted wires repairs setup to 0.2 ns.
set setup_margin 0.0
set hold_margin 0.08
set eco_setup_margin 0.2
# Power recovery in the ECO keeps the 0.100 ns floor plus the largest gap between the
# router's setup slack and sign-off's at any endpoint of release 1.3 (0.342 ns at this
# level, runs/power_recovery_guard.rst)
set recover_power_margin 0.44
set design_margin 20
set long_net_slew_margin ""
# Clock pins: 150 ps at the typical corner reads about 1.36 times slower at the slow
# corner, which the ECO's session times, so its limit of 0.18 ns keeps about 13% in hand
set clock_leaf_slew_limit 0.18

# Routing. The stage stops at global route below -0.4 ns of setup slack, which is more
# than extraction has given back so far.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route_setup_floor -0.4
set global_route_hold_floor 0.0
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set block_masters {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Finishing: the tile is handed to the top as a block with its own views. Scan enable
# and test mode are left free while the views are written, so that they carry the arcs
# of both modes and the top's case analysis chooses between them.
set write_views 1
set views_all_modes 1
