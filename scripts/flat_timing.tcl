# Flat timing across the hierarchy at one corner and mode: both levels' final netlists,
# the top's parasitics and each tile copy's own, with the top's constraints of that mode
source $::env(FLOW_DIR)/top/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Cells and SRAMs only: the tile is read as its netlist, not as its view
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach lib [dict get $macro_libs $corner] {
  if {![string match *pca_tile* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design

# Parasitics go in ahead of the constraints, because the port budgets take their reference
# register from the propagated clock arrivals. The top's parasitics are read once more
# afterwards, since a port load set after them is not timed until they are read again.
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == pca_tile"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

set out $::env(OUT)
set summary [open $out w]
puts $summary "# $design $mode $corner, [llength $tiles] tiles, $::env(TOP_NETLIST)"
close $summary
report_worst_slack -max -digits 4 >> $out
report_tns -max -digits 4 >> $out
report_worst_slack -min -digits 4 >> $out
report_tns -min -digits 4 >> $out

set paths [file rootname $out].rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -digits 3 >> $paths

if {$mode ne "shift"} {
  exit
}

# Mean clock arrival at the top's own registers, as sign-off takes it at the top, where
# the tiles and SRAMs are macros. The flat mean over the tiles' registers too is kept for
# comparison, and so is the register that the port budgets count from.
set tile_names [lmap tile $tiles { get_full_name $tile }]
proc in_tile {name} {
  foreach tile $::tile_names {
    if {[string match $tile/* $name]} {
      return 1
    }
  }
  return 0
}

set latencies [::clock_arrival::latencies [list $pixel_sram $bank_sram]]
set summary [open $out a]
foreach clock {clk ring_clk} {
  set top_times {}
  set all_times {}
  dict for {pin corners} [dict get $latencies $clock] {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend all_times $time
    if {![in_tile [get_full_name $pin]]} {
      lappend top_times $time
    }
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set flat_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  puts $summary [format "mean %s %.4f registers %d flat %.4f registers %d" $clock \
    $mean($clock) [llength $top_times] $flat_mean [llength $all_times]]
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set reference $::clock_arrival::chosen($key)
    set time [sta::time_sta_ui [lindex [dict values [dict get $latencies $clock $reference]] 0]]
    puts $summary [format "reference %s %.4f %s" $clock [expr {$time - $mean($clock)}] [get_full_name $reference]]
  }
}

# Window of scan enable and test mode: at every pin that they reach, the path launched by
# the pin's own clock, its arrival after that clock's mean and its slack. Both ports carry
# an input delay on each clock, so each endpoint gets paths of both clocks and edges, and
# a pin without a path of its own clock is counted as unmatched.
set side [dict get {slow max fast min} $corner]
foreach signal {scan_en test_mode} {
  array unset latest
  array unset least
  array unset where
  array unset count
  array unset matched
  set reached {}
  set others {}
  set take_path {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    dict set reached $name 1
    set clock [get_name [get_property $end endpoint_clock]]
    if {[get_name [get_property $end startpoint_clock]] ne $clock} {
      dict lappend others $name $pin
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    set level [expr {[in_tile $name] ? "tile" : "top"}]
    set kind [expr {[string match *slgcp* $cell] ? "gate" : "register"}]
    set group ${level}_${kind}_[lindex [split $name /] end]
    set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $mean($clock)}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![info exists count($group)]} {
      set count($group) 0
      set latest($group) $arrival
      set least($group) $slack
      set where($group) $name
    }
    if {![info exists matched($name)]} {
      set matched($name) 1
      incr count($group)
    }
    if {$side eq "max"} {
      set latest($group) [expr {max($latest($group), $arrival)}]
    } else {
      set latest($group) [expr {min($latest($group), $arrival)}]
    }
    if {$slack < $least($group)} {
      set least($group) $slack
      set where($group) $name
    }
  }
  foreach end [find_timing_paths -from [get_ports $signal] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 8] {
    eval $take_path
  }
  # An endpoint whose eight paths all came from the other clock (reconverging logic
  # gives up to eight of one clock, its edges counted) is asked again for more of them
  dict for {name found} $others {
    if {![info exists matched($name)] && [llength $found] >= 8} {
      foreach end [find_timing_paths -from [get_ports $signal] -to [lindex $found 0] -path_delay $side \
          -group_path_count 64 -endpoint_path_count 64] {
        eval $take_path
      }
    }
  }
  foreach group [lsort [array names count]] {
    puts $summary [format "window %s %s %s %d %.4f %.4f %s" $signal $group $side $count($group) \
      $latest($group) $least($group) $where($group)]
  }
  puts $summary [format "unmatched %s %d of %d" $signal \
    [expr {[dict size $reached] - [array size matched]}] [dict size $reached]]
  # Spare flip-flops are off the chains with their scan enable tied low, so they are
  # counted apart; any other enable that scan_en misses is a fault
  if {$signal eq "scan_en"} {
    set enables [get_pins -hierarchical */SCE]
    set missed {}
    set tied 0
    foreach pin $enables {
      if {[dict exists $reached [get_full_name $pin]]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[string match spare_* [get_property $cell name]] && [llength $driver] == 1
          && [string match sg13g2_tielo [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr tied
      } else {
        lappend missed [get_full_name $pin]
      }
    }
    puts $summary [format "tied scan_en %d spare" $tied]
    puts $summary [format "unreached scan_en %d of %d %s" [llength $missed] [llength $enables] [lindex $missed 0]]
  }
}
close $summary
