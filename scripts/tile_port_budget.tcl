# Worst setup path at every pin of every tile on the routed top, for the port budget check
source $::env(FLOW_DIR)/load.tcl

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "# $design $corner $::env(DEF) $::env(SPEF)"
puts $out "period [get_property [get_clocks clk] period]"

# Why a pin has no timed path, in the timer's terms
proc untimed_reason {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq "0" || $value eq "1"} {
    return "constant $value"
  }
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    return "unconnected"
  }
  if {[get_property $pin direction] eq "input" && [get_property $pin arrival_max_rise] eq "-INF"} {
    return "no arrival from a clocked start point"
  }
  return "no constrained path"
}

foreach tile [get_cells -filter "ref_name == pca_tile"] {
  set name [get_full_name $tile]
  set clock_pin [get_pins -of_objects $tile -filter "lib_pin_name == clk"]
  puts $out "tile $name [get_property $clock_pin arrival_max_rise] [get_property $clock_pin slew_max_rise]"

  foreach pin [get_pins -of_objects $tile -filter "lib_pin_name != clk"] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]

    # An input ends its path at the pin. An output starts it there, so the arrival
    # at the pin is the start's.
    if {$direction eq "input"} {
      set ends [find_timing_paths -to $pin -path_delay max]
    } else {
      set ends [find_timing_paths -through $pin -path_delay max]
    }
    if {[llength $ends] == 0} {
      puts $out "untimed $name $port $direction [untimed_reason $pin]"
      continue
    }

    set path_end [lindex $ends 0]
    set path [$path_end path]
    set start [$path start_path]
    if {$direction eq "input"} {
      set arrival [$path_end data_arrival_time]
    } else {
      set arrival [$start arrival]
    }
    puts $out [format "path %s %s %s %.4f %.4f %s %s" $name $port $direction \
      [sta::time_sta_ui $arrival] [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [$start pin]] [get_full_name [$path pin]]]
  }
}
close $out
