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

# Long wires to and from the tiles
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  error "no location for [get_full_name $pin]"
}

# The worst path to each endpoint of a group, as: path GROUP START END UM NS SLACK. The
# start is the launching register's output or the tile's output pin. The length is the
# Manhattan distance from there to the end pin, and the delay is the wire and logic between.
proc write_paths {out group paths} {
  foreach path_end $paths {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path pin]
    lassign [pin_location $start] start_x start_y
    lassign [pin_location $end] end_x end_y
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    puts $out [format "path %s %s %s %.1f %.3f %.3f" $group [get_full_name $start] \
      [get_full_name $end] $length [sta::time_sta_ui $delay] [sta::time_sta_ui [$path_end slack]]]
  }
}

if {[llength [get_cells -quiet -filter "ref_name == pca_tile" *]] > 0} {
  set tiles [get_cells -filter "ref_name == pca_tile" *]
  set operand_pins {}
  set result_pins {}
  set row_pins {}
  foreach pin [get_pins -of_objects $tiles] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^rot_[xy]} $port]} {
      lappend operand_pins $pin
    } elseif {[regexp {^out_data} $port]} {
      lappend result_pins $pin
    } elseif {[regexp {^acc_row} $port]} {
      lappend row_pins $pin
    }
  }
  set count 100000
  write_paths $out rot_xy [find_timing_paths -to $operand_pins -path_delay max \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  write_paths $out out_data [find_timing_paths -through $result_pins -path_delay max \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
  write_paths $out acc_row [find_timing_paths -to $row_pins -path_delay max \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
}
close $out
