# Clock arrival at the registers, the SRAM clock pins and the tiles' clock pins of one
# routed level at one corner, with its parasitics and the tree propagated
source $::env(FLOW_DIR)/load.tcl

# The router's own database before routing, a DEF after it
if {[info exists ::env(DB)]} {
  set layout $::env(DB)
  read_db $layout
} else {
  set layout $::env(DEF)
  read_def $layout
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# Before routing the wires are estimated from the placement
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "# $design $corner $layout"

foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  puts $out "register [get_full_name $pin] [get_property $pin arrival_max_rise]"
}

foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
  puts $out "sram [get_full_name $pin] [get_property $pin arrival_max_rise]"
}

foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pca_tile"] -filter "lib_pin_name == clk"] {
  puts $out "tile [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $out
