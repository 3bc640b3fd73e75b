# Top layout settings, by stage of the flow
set design pca_top
# Both SRAMs take the kit's views. The flow platform's copy of the pixel SRAM's Liberty
# gives its outputs a capacitance limit a thousand times too small.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set pixel_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set bank_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set tile_views $::env(TILE_VIEWS)
set macro_lefs [list $sram_dir/lef/$pixel_sram.lef $sram_dir/lef/$bank_sram.lef $tile_views/pca_tile.lef]
set macro_libs {}
foreach {corner sram_corner} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
  dict set macro_libs $corner [list \
    $sram_dir/lib/${pixel_sram}_$sram_corner.lib \
    $sram_dir/lib/${bank_sram}_$sram_corner.lib \
    $tile_views/pca_tile_$corner.lib]
}
set sdc_func constraints/pca_top_func.sdc
set sdc_shift constraints/pca_top_shift.sdc

# Floorplan: the outline, the tile's size and the west edge of each tile column, frozen
# at RTL freeze, in um. The floorplan stops with an error where the tile's LEF or the
# column stack below no longer fits them.
set die_width 5609.76
set die_height 1402.38
set tile_width 1152.48
set tile_height 464.94
set column_x {49.92 1232.40 3224.88 4407.36}

# The column stack from south to north, in um. The spines and the centre column are
# sized in the floorplan document, from the global route and from the top's cell area.
set edge_halo 20.0
set pin_channel 50.0
set south_spine 170.0
set north_spine 115.0
set centre_width 840.0
set tile_channel 30.0
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin_x 4.8
set core_margin_y 7.56

# Keep-outs: rows are cut this far around every macro
set sram_halo 10.0
# Pin and capture registers stand in this depth of rows in front of their SRAM's pins
set pin_register_depth 30.0
set tile_halo 4.8

# Pins
set north_pins {clk rst_n pix_*}
set south_pins {res_*}
set west_pins {ring_* scan_* test_mode}

# Power grid: Metal1 rails and TopMetal1 straps over all, Metal5 straps across the
# SRAMs' Metal4 supply pins, TopMetal1 dropped onto the tiles' Metal5 pins
set rail_width 0.44
set strap_tm1 {width 2.2 pitch 49.2 offset 12.0}
set strap_sram_m5 {width 2.0 pitch 30.0 offset 5.0}

# Placement
set routing_layers Metal2-TopMetal1
set setup_margin 0.1
set place_density 0.60
set scan_case_ports {scan_en test_mode}
# Scan controls that get a port buffer too: test_mode runs the die's length to the tiles
set buffered_case_ports {scan_en test_mode}

# Register clones: a register whose data loads lie over this span apart, in the columns
# of more than one tile, and whose path has less than a quarter of the period to spare
# on the first placement, gets one copy for each tile column
set register_clones 1
set clone_blocks {pca_tile}
set clone_masters sg13g2_sdf*
set clone_min_span 1000.0
set clone_margin 15.0
set clone_slack 1.875
set clone_excluded_pins {RESET_B CLK SCE SCD rst_n clk scan_* test_mode}

# Spare cells: clusters spread over the rows in proportion to the logic, and three
# beside the ring node, the only place that ring_clk reaches
set spare_clusters 35
set spare_ring_clusters 3

# Scan
set scan_band 60.0
set sync_first_stage {*stage1*}
