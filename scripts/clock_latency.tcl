# Clock arrival at the registers, the SRAM clock pins and the tiles' clock pins of one
# routed level at one corner, with its parasitics and the tree propagated
source $::env(FLOW_DIR)/load.tcl

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "# $design $corner $::env(DEF)"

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
