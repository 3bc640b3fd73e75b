# Release 1.2 on the routed top of release 1.1, with new cells only: the frame exponent
# in the status (three 5-bit registers, their multiplexers and one gate in front of each
# ring register bit that captures it), and the register that holds the status push
# during a core reset. Every start cell keeps its place and size. The register and net
# names follow the synthesis of the patched RTL, which the result must equal.
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/top/cts_settings.tcl
source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT)
file mkdir $out

read_db $::env(START)
design_settings
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set max_fanout 8

# Timing on the extracted wires
proc report_timing_summary {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/functional.spef
  read_spef $::out/functional.spef
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
# Fillers make room, and the router follows the edits from here on
remove_fillers
global_route -start_incremental

# Lookups, each of which stops the run when the start is not as expected
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc location {inst} {
  list [[$inst getBBox] xMin] [[$inst getBBox] yMin]
}

# Walk back from a net through buffers and inverters to the logic that drives it.
# Returns that net and the number of inversions on the way.
proc logic_root {net} {
  set inversions 0
  while {1} {
    set source [driver $net]
    if {$source eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [master_of $source] -> kind]} {
      return [list $net $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [pin_net [$source getInst] A]
  }
}

# The load enable of a register that synthesis built as D = !(A1 & A2 | B1 & B2) behind
# one inverter, where one pair takes the data and the other holds the register. Returns
# the enable's root net and whether that net is the enable's complement.
proc load_enable {register data_register} {
  lassign [logic_root [pin_net $register D]] mux_net inversions
  set mux [[driver $mux_net] getInst]
  if {$inversions != 1 || [[$mux getMaster] getName] ne "sg13g2_a22oi_1"} {
    error "eco: [$register getName] is not loaded through an a22oi multiplexer"
  }
  set data_net [pin_net $data_register Q]
  foreach {pin partner} {A1 A2 A2 A1 B1 B2 B2 B1} {
    if {[lindex [logic_root [pin_net $mux $pin]] 0] eq $data_net} {
      lassign [logic_root [pin_net $mux $partner]] root root_inversions
      return [list $root [expr {$root_inversions % 2}]]
    }
  }
  error "eco: no pin of [$mux getName] takes [$data_register getName]"
}

# New cells and nets, recorded for the report, the placement and the router
set new_cells {}
set touched_nets {}

proc add_cell {master name near} {
  set lib_master [[ord::get_db] findMaster $master]
  set cell [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  lassign $near x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc join_pin {cell pin net} {
  [$cell findITerm $pin] connect $net
  touch $net
}

# A net that carries the signal of net and can take count more loads: net itself, or a
# new buffer on it. Where net is full, the buffer goes on the net in front of it, through
# buffers and inverters, an inverter where the signal is complemented there.
proc tap {net count name near} {
  if {[load_count $net] + $count <= $::max_fanout} {
    return $net
  }
  set inversions 0
  while {[load_count $net] + 1 > $::max_fanout} {
    set source [driver $net]
    if {$source eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [master_of $source] -> kind]} {
      error "eco: no net in front of [$net getName] has a load to spare"
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [pin_net [$source getInst] A]
  }
  set buffer [add_cell [expr {$inversions % 2 ? "sg13g2_inv_2" : "sg13g2_buf_2"}] $name $near]
  join_pin $buffer A $net
  set branch [add_net ${name}_net]
  join_pin $buffer [expr {$inversions % 2 ? "Y" : "X"}] $branch
  return $branch
}

# Clocks. A register leaf is a net that drives only flip-flop clock pins and reaches its
# clock port through buffers and inverters alone, so no clock gate and no SRAM branch.
proc clock_port_of {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [master_of $source]]} {
      return ""
    }
    set net [pin_net [$source getInst] A]
  }
}

proc register_leaves {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![string match sg13g2_sdf* [master_of $iterm]]} {
        set flops_only 0
      }
    }
    if {$flops_only && [clock_port_of $net] eq $clock} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each new flip-flop goes on the nearest register leaf of its clock with a sink to spare,
# within reach. Those left over share new leaf buffers in their midst, each the same cell
# as the nearest leaf whose parent has a load to spare, under that parent.
set clock_reach 120000
set new_leaves {}

proc hang_on_clock {flops clock name} {
  set leaves [register_leaves $clock]
  set left {}
  foreach flop $flops {
    set here [location $flop]
    set best ""
    foreach leaf $leaves {
      if {[load_count $leaf] >= $::max_fanout} {
        continue
      }
      set far [distance $here [location [[driver $leaf] getInst]]]
      if {$far <= $::clock_reach && ($best eq "" || $far < $best_far)} {
        set best $leaf
        set best_far $far
      }
    }
    if {$best eq ""} {
      lappend left $flop
    } else {
      join_pin $flop CLK $best
    }
  }
  if {[llength $left] == 0} {
    return
  }
  set here [location [lindex $left 0]]
  set buffers [expr {([llength $left] + $::max_fanout - 1) / $::max_fanout}]
  set nearest ""
  foreach leaf $leaves {
    set parent [pin_net [[driver $leaf] getInst] A]
    if {[load_count $parent] + $buffers > $::max_fanout} {
      continue
    }
    set far [distance $here [location [[driver $leaf] getInst]]]
    if {$nearest eq "" || $far < $nearest_far} {
      set nearest $leaf
      set nearest_far $far
    }
  }
  if {$nearest eq ""} {
    error "eco: no register leaf of $clock has a parent with a load to spare"
  }
  set sibling [[driver $nearest] getInst]
  for {set first 0} {$first < [llength $left]} {incr first $::max_fanout} {
    set sinks [lrange $left $first [expr {$first + $::max_fanout - 1}]]
    set x 0
    set y 0
    foreach flop $sinks {
      lassign [location $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set centre [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set index [llength [lsearch -all -glob [lmap cell $::new_leaves {$cell getName}] ${name}_*]]
    set buffer [add_cell [[$sibling getMaster] getName] ${name}_$index $centre]
    join_pin $buffer A [pin_net $sibling A]
    set leaf [add_net ${name}_${index}_net]
    join_pin $buffer X $leaf
    foreach flop $sinks {
      join_pin $flop CLK $leaf
    }
    lappend ::new_leaves $buffer
  }
}

# Scan. The new flip-flops of a group follow, in a row, the start flip-flop nearest to
# them whose output feeds the scan input of the next flip-flop of the same clock.
set chain_changes {}

proc scan_successor {flop} {
  set found {}
  foreach iterm [[pin_net $flop Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc stitch_group {flops clock pattern} {
  set here [location [lindex $flops 0]]
  set best ""
  foreach anchor [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$anchor getName]] || ![string match sg13g2_sdf* [[$anchor getMaster] getName]]
        || [lsearch -exact $flops $anchor] >= 0} {
      continue
    }
    set next [scan_successor $anchor]
    if {[llength $next] != 1 || [clock_port_of [pin_net [lindex $next 0] CLK]] ne $clock} {
      continue
    }
    set far [distance $here [location $anchor]]
    if {$best eq "" || $far < $best_far} {
      set best $anchor
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "eco: no scan link of $clock near [[lindex $flops 0] getName]"
  }
  set next [lindex [scan_successor $best] 0]
  set net [pin_net $best Q]
  set enable [tap [pin_net $next SCE] [llength $flops] "eco_scan_enable_[llength $::chain_changes]" $here]
  foreach flop $flops {
    join_pin $flop SCD $net
    join_pin $flop SCE $enable
    set net [pin_net $flop Q]
  }
  [$next findITerm SCD] disconnect
  join_pin $next SCD $net
  lappend ::chain_changes [list [$best getName] [lmap flop $flops {$flop getName}] [$next getName]]
}

# A register bit's instance and net names, with the brackets escaped as in the rest of
# the database, so that the netlist and the parasitics name the bit alike
proc bit_name {register bit {suffix ""}} {
  return "$register\\\[$bit\\\]$suffix"
}

# A new scan flip-flop with its output net named after its register
proc add_register {name net_name near} {
  set flop [add_cell sg13g2_sdfrbpq_1 $name $near]
  join_pin $flop Q [add_net $net_name]
  return $flop
}

# Multiplexer that loads data when the enable is high; a complemented enable swaps the
# inputs
proc add_load_mux {name register data enable complemented} {
  set mux [add_cell sg13g2_mux2_1 $name [location $register]]
  if {$complemented} {
    join_pin $mux A0 $data
    join_pin $mux A1 [pin_net $register Q]
  } else {
    join_pin $mux A0 [pin_net $register Q]
    join_pin $mux A1 $data
  }
  join_pin $mux S $enable
  set next [add_net ${name}_net]
  join_pin $mux X $next
  join_pin $register D $next
  return $mux
}

# Core side: the push start is held while the core reset is asserted

set push_req [inst {u_config.push_req$_DFF_PP0_}]
lassign [load_enable [inst {u_config.snapshot[0]$_DFFE_PP_}] [inst {u_config.size[0]$_DFFE_PP0P_}]] \
  push_root push_complemented
set push_place [location [[driver $push_root] getInst]]

set out_of_reset [add_register {u_config.out_of_reset$_DFF_PP0_} u_config.out_of_reset $push_place]
set core_tie [add_cell sg13g2_tiehi eco_core_tie $push_place]
set core_high [add_net eco_core_high]
join_pin $core_tie L_HI $core_high
join_pin $out_of_reset D $core_high
join_pin $out_of_reset RESET_B [tap [pin_net $push_req RESET_B] 1 eco_core_reset_0 $push_place]

# The gate takes every load of the old push start. The complement of the start is
# qualified as !start | !out_of_reset.
set push_loads {}
foreach iterm [$push_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend push_loads $iterm
  }
}
set push_start [add_net u_config.push_start]
if {$push_complemented} {
  set push_gate [add_cell sg13g2_nand2b_1 eco_push_start_gate $push_place]
  join_pin $push_gate A_N $push_root
} else {
  set push_gate [add_cell sg13g2_and2_1 eco_push_start_gate $push_place]
  join_pin $push_gate A $push_root
}
join_pin $push_gate B [pin_net $out_of_reset Q]
foreach iterm $push_loads {
  $iterm disconnect
  $iterm connect $push_start
}
touch $push_root
join_pin $push_gate [expr {$push_complemented ? "Y" : "X"}] $push_start

# Core side: the exponent of the last frame, loaded with the frame count
set latency [inst {u_config.frame_rotate_latency[0]$_DFFE_PP0P_}]
lassign [load_enable $latency [inst {u_matrix.u_jacobi.u_rotate_latency.largest[0]$_DFFE_PP0P_}]] \
  frame_end_root frame_end_complemented
set exponent_place [location $latency]
set frame_end [tap $frame_end_root 5 eco_frame_end $exponent_place]
set exponent_reset [tap [pin_net $latency RESET_B] 5 eco_exponent_reset $exponent_place]

set exponent_flops {}
for {set bit 0} {$bit < 5} {incr bit} {
  set source [inst "u_matrix.u_normalizer.shift\[$bit\]\$_DFF_P_"]
  set relay [add_cell sg13g2_buf_4 "eco_exponent_relay_$bit" [location $source]]
  join_pin $relay A [pin_net $source Q]
  set relayed [add_net "eco_exponent_relay_${bit}_net"]
  join_pin $relay X $relayed
  set flop [add_register [bit_name u_config.frame_exponent $bit {$_DFFE_PP0P_}] [bit_name u_config.frame_exponent $bit] \
    $exponent_place]
  join_pin $flop RESET_B $exponent_reset
  add_load_mux "eco_exponent_mux_$bit" $flop $relayed $frame_end $frame_end_complemented
  lappend exponent_flops $flop
}

# Core side: the snapshot's exponent, loaded by the qualified push start
set snapshot_place [location [inst {u_config.snapshot[40]$_DFFE_PP_}]]
set snapshot_load [tap $push_start 5 eco_push_start $snapshot_place]
set snapshot_flops {}
for {set bit 0} {$bit < 5} {incr bit} {
  set index [expr {41 + $bit}]
  set flop [add_register [bit_name u_config.snapshot $index {$_DFFE_PP_}] [bit_name u_config.snapshot $index] \
    $snapshot_place]
  join_pin $flop RESET_B $core_high
  add_load_mux "eco_snapshot_mux_$bit" $flop [pin_net [lindex $exponent_flops $bit] Q] $snapshot_load \
    $push_complemented
  lappend snapshot_flops $flop
}

# Ring side: the holding register's exponent, loaded with the rest of the status
set hold [inst {u_ring.status_hold[40]$_DFFE_PP_}]
lassign [load_enable $hold [inst {u_config.snapshot[40]$_DFFE_PP_}]] status_load_root status_load_complemented
set hold_place [location $hold]
set status_load [tap $status_load_root 5 eco_status_load $hold_place]
set ring_tie [add_cell sg13g2_tiehi eco_ring_tie $hold_place]
set ring_high [add_net eco_ring_high]
join_pin $ring_tie L_HI $ring_high
set hold_flops {}
for {set bit 0} {$bit < 5} {incr bit} {
  set index [expr {41 + $bit}]
  set flop [add_register [bit_name u_ring.status_hold $index {$_DFFE_PP_}] [bit_name u_ring.status_hold $index] \
    $hold_place]
  join_pin $flop RESET_B $ring_high
  add_load_mux "eco_hold_mux_$bit" $flop [pin_net [lindex $snapshot_flops $bit] Q] $status_load \
    $status_load_complemented
  lappend hold_flops $flop
}

# Ring side: bits 52 to 48 of the ring register captured 0 before. A gate in front of
# each adds the holding register's bit while ring_capture is high.
set capture_buffer ""
foreach iterm [[[$block findBTerm ring_capture] getNet] getITerms] {
  if {[master_of $iterm] ne "sg13g2_antennanp"} {
    set capture_buffer [$iterm getInst]
  }
}
set capture_place [location [inst {u_ring.ring_q[48]$_DFFE_PP0P_}]]
set capture [tap [pin_net $capture_buffer X] 5 eco_capture $capture_place]
for {set bit 0} {$bit < 5} {incr bit} {
  set ring_bit [inst "u_ring.ring_q\[[expr {48 + $bit}]\]\$_DFFE_PP0P_"]
  set old_next [pin_net $ring_bit D]
  set gate [add_cell sg13g2_a21o_1 "eco_capture_gate_$bit" [location $ring_bit]]
  join_pin $gate A1 $capture
  join_pin $gate A2 [pin_net [lindex $hold_flops $bit] Q]
  join_pin $gate B1 $old_next
  [$ring_bit findITerm D] disconnect
  join_pin $ring_bit D [add_net "eco_capture_gate_${bit}_net"]
  join_pin $gate X [pin_net $ring_bit D]
}

# Clocks and scan of the new flip-flops
hang_on_clock [concat [list $out_of_reset] $exponent_flops $snapshot_flops] clk eco_clk_leaf
hang_on_clock $hold_flops ring_clk eco_ring_clk_leaf
stitch_group [list $out_of_reset] clk u_config.*
stitch_group $exponent_flops clk u_config.*
stitch_group $snapshot_flops clk u_config.*
stitch_group $hold_flops ring_clk u_ring.*
global_connect

# Placement. Only the new cells move: the start cells are locked while the new ones are
# legalized into the free sites nearest to where they were put.
set start_status {}
foreach cell [$block getInsts] {
  if {[lsearch -exact $new_cells $cell] < 0} {
    lappend start_status $cell [$cell getPlacementStatus] [location $cell]
    $cell setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {cell status place} $start_status {
  $cell setPlacementStatus $status
  if {[location $cell] ne $place} {
    error "eco: start cell [$cell getName] moved from $place to [location $cell]"
  }
}

# Routing of the new and changed nets only
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set top_layer [lindex [split $routing_layers -] end]
detailed_route -output_drc $out/functional_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $out/functional_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement
stage_checks placement power_grid routed route_violations antennas

write_db $out/functional.odb
write_def $out/functional.def

# What the ECO did
set report [open $out/functional_eco.rpt w]
puts $report "cells added: [llength $new_cells]"
set kinds {}
foreach cell $new_cells {
  dict incr kinds [[$cell getMaster] getName]
}
foreach kind [lsort [dict keys $kinds]] {
  puts $report "  $kind [dict get $kinds $kind]"
}
puts $report "new leaf buffers: [lmap cell $new_leaves {$cell getName}]"
puts $report "nets rerouted: [llength $touched_nets]"
foreach net $touched_nets {
  puts $report "  [$net getName]"
}
puts $report "scan links: anchor, new flip-flops, successor"
foreach change $chain_changes {
  puts $report "  $change"
}
foreach cell $new_cells {
  puts $report "cell [$cell getName] [[$cell getMaster] getName] [location $cell]"
}
close $report

report_timing_summary $out/functional_summary.rpt
report_design_area >> $out/functional_summary.rpt
