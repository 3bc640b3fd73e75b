# Setup slack of every register, macro pin and output port of one level at one corner,
# for the pipeline slack table. The routed database is timed with its parasitics and
# propagated clocks, the placed one with estimated wires and ideal clocks.
source $::env(FLOW_DIR)/load.tcl

read_def $::env(DEF)
set ::clock_tree_built [expr {$::env(SPEF) ne ""}]
read_sdc $sdc_func
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set stage routed
} else {
  estimate_parasitics -placement
  set stage placed
}

set out [open $::env(OUT) w]
puts $out "# $design $corner $stage $::env(DEF)"

# Data pins of the flip-flops; scan inputs are held off in function mode
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    puts $out "[get_full_name $pin] [get_property $pin slack_max]"
  }
}

# Inputs of the SRAMs and the hardened tiles
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_* || ref_name == pca_tile"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    puts $out "[get_full_name $pin] [get_property $pin slack_max]"
  }
}

foreach port [all_outputs] {
  puts $out "[get_full_name $port] [get_property $port slack_max]"
}
close $out
