# Top power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 straps are the block's supply pins, where the chip grid drops onto it
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_tm1 width] \
  -pitch [dict get $strap_tm1 pitch] -offset [dict get $strap_tm1 offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width [dict get $strap_sram_m5 width] \
  -pitch [dict get $strap_sram_m5 pitch] -offset [dict get $strap_sram_m5 offset]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles: the TopMetal1 straps drop onto their Metal5 supply pins
define_pdn_grid -name tile -macro -cells {pca_tile}
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
