# Slew at every pin of the clock networks of one routed level, in one mode at one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
set mode $::env(MODE)

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "# $design $mode $corner $::env(DEF) $::env(SPEF)"
# The constraints set no slew limit on clock paths, and sign-off holds every pin to the
# Liberty limits. The tree is built to the clock leaf limit at the slow corner, so every
# pin of it is held to that limit there, and to the same bound at the faster corners.
puts $out "limit $clock_leaf_slew_limit"

# Sinks found by cell and clock, apart from the timer's clock network, so that a pin
# that the network walk misses shows up as a sink without a slew
set sinks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    dict set sinks [get_full_name $pin] register
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK || lib_pin_name == B_CLK"] {
  dict set sinks [get_full_name $pin] sram
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pca_tile"] -filter "lib_pin_name == clk"] {
  dict set sinks [get_full_name $pin] tile
}
dict for {name kind} $sinks {
  puts $out "sink $kind $name"
}

# Clock source ports
set count 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "pin [get_full_name $source] port [get_property $source slew_max_rise] [get_property $source slew_max_fall]"
    incr count
  }
}

# Every cell pin on a clock network: buffers, inverters, gates and multiplexers, both
# sides, and the clock pins of registers, SRAMs and tiles
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $out "pin [get_full_name $pin] $master [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  incr count
}

puts $out "end $count"
close $out
