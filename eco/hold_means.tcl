# Release 1.3 on the spare base of the top, with metal and via changes only: the
# hold_means field in the ring node, the configuration logic and ingest, built from the
# spare cells that stand in the base. No cell is added, moved, resized or removed, and
# the fill stays as it is. Registers keep their spare instance names, and their output
# nets take the names of the synthesized registers, which the result must equal.
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/top/cts_settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source [file dirname [info script]]/spare_lib.tcl
set out $::env(OUT)
file mkdir $out

read_db $::env(START)
design_settings
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# Spares. A spare is free while its output has no net; the nearest free one of a kind
# is taken, a flip-flop only from a cluster on the clock that it needs.
set used {}
set spares {}
foreach cell [$block getInsts] {
  if {[string match spare_* [$cell getName]]} {
    lappend spares $cell
  }
}

proc spare_clock {flop} {
  clock_port_of [pin_net $flop CLK]
}

proc take {master near {clock ""}} {
  set best ""
  foreach cell $::spares {
    if {[[$cell getMaster] getName] ne $master || [lsearch -exact $::used $cell] >= 0} {
      continue
    }
    set output_free 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_free 0
      }
    }
    if {!$output_free || ($clock ne "" && [spare_clock $cell] ne $clock)} {
      continue
    }
    set far [distance $near [location $cell]]
    if {$best eq "" || $far < $best_far} {
      set best $cell
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master [expr {$clock eq "" ? "" : "on $clock "}]left"
  }
  # The base holds its spares untouchable for the repairs; a used one is logic again
  $best setDoNotTouch 0
  lappend ::used $best
  return $best
}

# A spare's input leaves its tie for the net given
proc wire {cell pin net} {
  cut_pin $cell $pin
  join_pin $cell $pin $net
}

# A gate from the spares, its output on a new net
proc gate {master name near inputs {output_name ""}} {
  set cell [take $master $near]
  foreach {pin net} $inputs {
    wire $cell $pin $net
  }
  if {$output_name eq ""} {
    set output_name eco_hold_${name}
  }
  set output [add_net $output_name]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# A net that carries the signal of net and can take count more loads: net itself, or
# the nearest net of the same sense with room in the buffer tree that net belongs to,
# never a port's own net, which takes no logic without a buffer, or a spare buffer on
# a net of that tree with one load to spare
proc room {net count near} {
  if {[load_count $net] + $count <= $::max_fanout && [llength [$net getBTerms]] == 0} {
    return $net
  }
  set root $net
  set parity 0
  while {1} {
    set source [driver $root]
    if {$source eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [master_of $source] -> kind]} {
      break
    }
    set parity [expr {$parity ^ ($kind eq "inv")}]
    set root [pin_net [$source getInst] A]
  }
  set tree {}
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current level]
    if {$level == $parity} {
      lappend tree $current
    }
    foreach iterm [loads $current] {
      if {[regexp {^sg13g2_(buf|inv)_\d+$} [master_of $iterm] -> kind]} {
        lappend queue [pin_net [$iterm getInst] [expr {$kind eq "inv" ? "Y" : "X"}]] \
          [expr {$level ^ ($kind eq "inv")}]
      }
    }
  }
  foreach need [list $count 1] {
    set best ""
    foreach candidate $tree {
      if {[load_count $candidate] + $need > $::max_fanout || [llength [$candidate getBTerms]] > 0} {
        continue
      }
      set source [driver $candidate]
      set far [expr {$source eq "" ? 0 : [distance $near [location [$source getInst]]]}]
      if {$best eq "" || $far < $best_far} {
        set best $candidate
        set best_far $far
      }
    }
    if {$best ne "" && $need == $count} {
      return $best
    }
    if {$best ne ""} {
      return [gate sg13g2_buf_4 "relay_[llength $::touched_nets]" $near [list A $best]]
    }
  }
  error "eco: no net of the tree of [$net getName] has a load to spare"
}

# A register from a spare flip-flop of its clock, with its load multiplexer from the
# spares: D = enable ? data : Q, or with the inputs swapped for a complemented enable
proc register {name clock near data enable {complemented 0} {reset ""}} {
  set flop [take sg13g2_sdfrbpq_1 $near $clock]
  set q [add_net $name]
  [$flop findITerm Q] connect $q
  if {$complemented} {
    set inputs [list A0 $data A1 $q S $enable]
  } else {
    set inputs [list A0 $q A1 $data S $enable]
  }
  set next [gate sg13g2_mux2_1 "[$flop getName]_next" [location $flop] $inputs]
  wire $flop D $next
  if {$reset ne ""} {
    wire $flop RESET_B [room $reset 1 [location $flop]]
  }
  lappend ::registers $flop $name
  return $q
}
set registers {}

# Ring node: bit 6 of the pending update and of the configuration holding register,
# loaded like bit 5, whose next state is H & Q | U & ring_q | P & pending

set pending_5 [inst {u_ring.pending_config[5]$_DFFE_PP_}]
set ring_5 [inst {u_ring.ring_q[5]$_DFFE_PP0P_}]
set ring_6 [inst {u_ring.ring_q[6]$_DFFE_PP0P_}]
set ring_place [location $pending_5]
lassign [load_enable $pending_5 $ring_5] pending_load pending_complemented
set pending_6 [register [bit_name u_ring.pending_config 6] ring_clk $ring_place [pin_net $ring_6 Q] \
  [room $pending_load 1 $ring_place] $pending_complemented]

set hold_5 [inst {u_ring.config_hold[5]$_DFFE_PP_}]
set outer [[driver [pin_net $hold_5 D]] getInst]
if {[[$outer getMaster] getName] ne "sg13g2_nand2_1"} {
  error "eco: [$hold_5 getName] is not loaded through a nand2"
}
set keep_select ""
set load_mux ""
foreach pin {A B} {
  set inner [[driver [pin_net $outer $pin]] getInst]
  switch [[$inner getMaster] getName] {
    sg13g2_nand2_1 {
      foreach {mine other} {A B B A} {
        if {[pin_net $inner $mine] eq [pin_net $hold_5 Q]} {
          set keep_select [pin_net $inner $other]
        }
      }
    }
    sg13g2_a22oi_1 {
      set load_mux $inner
    }
  }
}
if {$keep_select eq "" || $load_mux eq ""} {
  error "eco: the load of [$hold_5 getName] is not as expected"
}
foreach {pin partner} {A1 A2 A2 A1 B1 B2 B2 B1} {
  if {[pin_net $load_mux $pin] eq [pin_net $ring_5 Q]} {
    set update_select [pin_net $load_mux $partner]
  }
  if {[pin_net $load_mux $pin] eq [pin_net $pending_5 Q]} {
    set pending_select [pin_net $load_mux $partner]
  }
}

set hold_6 [take sg13g2_sdfrbpq_1 [location $hold_5] ring_clk]
set hold_6_q [add_net [bit_name u_ring.config_hold 6]]
[$hold_6 findITerm Q] connect $hold_6_q
set here [location $hold_6]
set kept [gate sg13g2_and2_1 config_keep $here [list A [room $keep_select 1 $here] B $hold_6_q]]
set not_pending [gate sg13g2_a21oi_1 config_pending $here \
  [list A1 [room $pending_select 1 $here] A2 $pending_6 B1 $kept]]
set not_update [gate sg13g2_nand2_1 config_update $here [list A [room $update_select 1 $here] B [pin_net $ring_6 Q]]]
wire $hold_6 D [gate sg13g2_nand2_1 config_next $here [list A $not_update B $not_pending]]
lappend registers $hold_6 [bit_name u_ring.config_hold 6]

# Ring node: bit 46 of the status holding register, loaded with the rest of the status,
# and bit 6 of the ring register, which captures it. Bit 6 captured 0 before, so the
# capture only adds the holding bit to the old next state.
set status_40 [inst {u_ring.status_hold[40]$_DFFE_PP_}]
lassign [load_enable $status_40 [inst {u_config.snapshot[40]$_DFFE_PP_}]] status_load status_complemented
set status_place [location $status_40]

# Core: bit 6 of the fetched word, loaded like bit 5
set fetched_5 [inst {u_config.fetched[5]$_DFFE_PP_}]
set fetched_place [location $fetched_5]
lassign [load_enable $fetched_5 $hold_5] fetch_load fetch_complemented
set fetched_6 [register [bit_name u_config.fetched 6] clk $fetched_place $hold_6_q \
  [room $fetch_load 1 $fetched_place] $fetch_complemented]

# Core: hold_means in force, taken at every apply, as enable is; cleared by the core reset
set enable [inst {u_config.enable$_DFF_PP0_}]
lassign [load_enable $enable [inst {u_config.fetched[4]$_DFFE_PP_}]] apply apply_complemented
set hold_means [register u_config.hold_means clk [location $enable] $fetched_6 \
  [room $apply 1 [location $enable]] $apply_complemented [pin_net $enable RESET_B]]

# Core: the snapshot's bit 46, loaded by the push start, and the holding register's copy
set push_start [$block findNet u_config.push_start]
if {$push_start eq "NULL"} {
  error "eco: no net u_config.push_start"
}
set snapshot_40 [inst {u_config.snapshot[40]$_DFFE_PP_}]
set snapshot_46 [register [bit_name u_config.snapshot 46] clk [location $snapshot_40] $hold_means \
  [room $push_start 1 [location $snapshot_40]]]
set status_46 [register [bit_name u_ring.status_hold 46] ring_clk $status_place $snapshot_46 \
  [room $status_load 1 $status_place] $status_complemented]

set capture_gate [inst eco_capture_gate_0]
set capture [pin_net $capture_gate A1]
set old_next [pin_net $ring_6 D]
set here [location $ring_6]
set capture_n [gate sg13g2_a21oi_1 capture $here [list A1 [room $capture 1 $here] A2 $status_46 B1 $old_next]]
set capture_next [gate sg13g2_inv_1 capture_next $here [list A $capture_n]]
cut_pin $ring_6 D
join_pin $ring_6 D $capture_next

# Core: a change of hold_means starts a push, under the same conditions as any other
# change: push_start | (hold_means ^ snapshot & out_of_reset & !push_req & !push_release
# & !push_ack_sync). The old start moves to a net of its own and the new one takes its
# name and loads.
set push_gate [[driver $push_start] getInst]
set here [location $push_gate]
set changed [gate sg13g2_xor2_1 push_changed $here [list A $hold_means B $snapshot_46]]
set idle [gate sg13g2_nor2_1 push_idle $here [list \
  A [room [pin_net [inst {u_config.push_req$_DFF_PP0_}] Q] 1 $here] \
  B [room [pin_net [inst {u_config.push_release$_DFF_PP0_}] Q] 1 $here]]]
set unchanged [gate sg13g2_inv_1 push_unchanged $here [list A $changed]]
set changed_free [gate sg13g2_nor2_1 push_changed_free $here [list \
  A [room [pin_net [inst {u_config.u_push_sync.q$_DFF_PP0_}] Q] 1 $here] B $unchanged]]
set change_start [gate sg13g2_and2_1 push_change $here [list A $idle B $changed_free]]
set old_start [add_net eco_hold_push_old]
foreach iterm [$push_gate getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $old_start
  }
}
set out_of_reset [room [pin_net [inst {u_config.out_of_reset$_DFF_PP0_}] Q] 1 $here]
set start_n [gate sg13g2_a21oi_1 push_start_n $here [list A1 $change_start A2 $out_of_reset B1 $old_start]]
set inverter [take sg13g2_inv_1 $here]
wire $inverter A $start_n
[$inverter findITerm Y] connect $push_start
touch $push_start

# Ingest: the frame's copy of hold_means, taken at the frame start like the frame size
set frame_size [inst {u_ingest.frame_size[0]$_DFFE_PP0P_}]
lassign [load_enable $frame_size [inst {u_config.size[0]$_DFFE_PP0P_}]] frame_start frame_complemented
set frame_hold [register u_ingest.frame_hold_means clk [location $frame_size] \
  [room $hold_means 1 [location $frame_size]] [room $frame_start 1 [location $frame_size]] \
  $frame_complemented [pin_net $frame_size RESET_B]]

# Ingest: every use of mean_loading whose cone ends only at the means' inputs takes
# mean_loading & !frame_hold_means instead. The rotation enable, the load's step count
# and the scan path keep mean_loading.
set loading [inst {u_ingest.mean_loading$_DFFE_PP0P_}]
set loading_q [pin_net $loading Q]

proc sequential {cell} {
  set master [$cell getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|s?lgcp|dl)} [$master getName]]}
}

proc means_only {cell} {
  set seen {}
  set queue [list $cell]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [loads $net] {
        set next [$load getInst]
        if {[sequential $next]} {
          if {![string match {u_ingest.means*} [$next getName]] || [[$load getMTerm] getName] ne "D"} {
            return 0
          }
        } else {
          lappend queue $next
        }
      }
    }
  }
  return 1
}

set moves {}
set queue [list $loading_q 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue net parity]
  foreach iterm [loads $net] {
    set cell [$iterm getInst]
    if {[sequential $cell]} {
      continue
    }
    if {[means_only $cell]} {
      lappend moves $iterm $parity
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$cell getMaster] getName] -> kind]} {
      lappend queue [pin_net $cell [expr {$kind eq "inv" ? "Y" : "X"}]] [expr {$parity ^ ($kind eq "inv")}]
    }
  }
}
set moved [dict create 0 {} 1 {}]
foreach {iterm parity} $moves {
  dict lappend moved $parity $iterm
  touch [$iterm getNet]
  $iterm disconnect
}
set here [location $loading]
set holding_n [gate sg13g2_inv_1 frame_hold_n $here [list A $frame_hold]]
set update_n [gate sg13g2_nand2_1 mean_update_n $here [list A $loading_q B $holding_n] u_ingest.mean_update_n]
set update [gate sg13g2_inv_1 mean_update $here [list A $update_n] u_ingest.mean_update]
foreach {parity net} [list 0 $update 1 $update_n] {
  set pins [dict get $moved $parity]
  if {[load_count $net] + [llength $pins] <= $max_fanout} {
    set groups [list $net $pins]
  } else {
    set groups {}
    for {set first 0} {$first < [llength $pins]} {incr first $max_fanout} {
      lappend groups [gate sg13g2_buf_4 "mean_branch_${parity}_$first" $here [list A $net]] \
        [lrange $pins $first [expr {$first + $max_fanout - 1}]]
    }
  }
  foreach {branch group} $groups {
    foreach iterm $group {
      $iterm connect $branch
    }
    touch $branch
  }
}

# Scan. Each used flip-flop follows, in the chain of its clock, the nearest flip-flop
# whose output feeds the scan input of the next one of that clock.
proc scan_successor {flop} {
  set found {}
  foreach iterm [loads [pin_net $flop Q]] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set chain_changes {}
foreach {flop name} $registers {
  set clock [spare_clock $flop]
  set here [location $flop]
  set best ""
  foreach anchor [$block getInsts] {
    if {![string match sg13g2_sdf* [[$anchor getMaster] getName]] || $anchor eq $flop
        || [[$anchor findITerm Q] getNet] eq "NULL"} {
      continue
    }
    set next [scan_successor $anchor]
    if {[llength $next] != 1 || [spare_clock [lindex $next 0]] ne $clock} {
      continue
    }
    set far [distance $here [location $anchor]]
    if {$best eq "" || $far < $best_far} {
      set best $anchor
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "eco: no scan link of $clock near [$flop getName]"
  }
  set next [lindex [scan_successor $best] 0]
  wire $flop SCD [pin_net $best Q]
  wire $flop SCE [room [pin_net $next SCE] 1 $here]
  cut_pin $next SCD
  join_pin $next SCD [pin_net $flop Q]
  lappend chain_changes [list [$best getName] [$flop getName] [$next getName]]
}

# A tie net whose loads have all gone loses its wires and guides: its tie cell stays on
# a net of its own name with no load, which the router leaves alone, so that the netlist
# still holds the cell
set emptied {}
set touched_nets [lmap net $touched_nets {
  if {[llength [loads $net]] == 0} {
    set name [$net getName]
    set ties {}
    foreach iterm [$net getITerms] {
      set tie [$iterm getInst]
      $tie setDoNotTouch 0
      $iterm disconnect
      lappend ties $iterm
    }
    odb::dbNet_destroy $net
    set alone [odb::dbNet_create $block $name]
    foreach iterm $ties {
      $iterm connect $alone
      [$iterm getInst] setDoNotTouch 1
    }
    lappend emptied $name
    continue
  }
  set net
}]

# Routing of the changed nets only, with no cell placed or filled again. The router's
# antenna repair takes no diode, only layer changes.
reroute_touched
set top_layer [lindex [split $routing_layers -] end]
detailed_route -output_drc $out/metal_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $out/metal_antennas.rpt
check_placement
stage_checks placement power_grid routed route_violations antennas

write_db $out/metal.odb
write_def $out/metal.def

# What the ECO did
set report [open $out/metal_eco.rpt w]
puts $report "spares used: [llength $used]"
set kinds {}
foreach cell $used {
  dict incr kinds [[$cell getMaster] getName]
}
foreach kind [lsort [dict keys $kinds]] {
  puts $report "  $kind [dict get $kinds $kind]"
}
puts $report "registers: instance, output net, clock"
foreach {flop name} $registers {
  puts $report "  [$flop getName] $name [spare_clock $flop]"
}
puts $report "mean_loading uses moved to mean_update: [llength [dict get $moved 0]], to its complement: [llength [dict get $moved 1]]"
puts $report "scan links: anchor, used flip-flop, successor"
foreach change $chain_changes {
  puts $report "  $change"
}
puts $report "cells used: name, kind, place"
foreach cell $used {
  puts $report "  [$cell getName] [[$cell getMaster] getName] [location $cell]"
}
puts $report "tie nets left with no load: [llength $emptied] ([join $emptied {, }])"
puts $report "nets rerouted: [llength $touched_nets]"
foreach net $touched_nets {
  puts $report "  [$net getName]"
}
close $report

report_timing_summary metal
