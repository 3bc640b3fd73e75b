# Tile layout settings, by stage of the flow
set design pca_tile
set macro_lefs {}
set macro_libs {slow {} typ {} fast {}}
set sdc_func constraints/pca_tile_func.sdc
set sdc_shift constraints/pca_tile_shift.sdc

# Floorplan: the outline frozen at RTL freeze, and the band of cell area that it
# holds. The floorplan stops with an error outside the band instead of resizing, since
# the top's columns and the tile's hand-off views are built on this outline.
set die_width 1152.48
set die_height 464.94
set utilization 0.58
set utilization_tolerance 0.005
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin_x 0.96
set core_margin_y 3.78

# Pins
set pin_layer_vertical Metal4
set north_pins {acc_col* acc_row* acc_ctrl* rot_cs_*}
set south_pins {rot_x* rot_y* rot_valid rot_pair* rot_dir out_*}
set centre_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
set centre_span 120

# Power grid: Metal1 rails, Metal4 and Metal5 straps, supply pins on Metal5
set rail_width 0.44
set strap_m4 {width 1.84 pitch 38.4 offset 9.6}
set strap_m5 {width 1.84 pitch 37.8 offset 9.45}

# Placement
set routing_layers Metal2-Metal5
set setup_margin 0.1
set place_density 0.66
set scan_case_ports {scan_en test_mode}
set register_clones 0

# Spare cells: clusters spread across the core
set spare_clusters 11
set spare_ring_clusters 0

# Scan
set scan_chains 2
set scan_band 40.0
set sync_first_stage {*stage1*}
