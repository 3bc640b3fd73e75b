# Scan chains stitched by location after the first global placement.
# Each chain holds the flip-flops of one clock, so no chain needs a lockup latch.
set block [ord::get_db_block]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Flip-flops of each clock, found through the timer
proc scan_flops {clock} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name == SCD"] {
    lappend found [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  }
  return $found
}

# Serpentine order through vertical bands going away from one x, so that neighbours
# in a chain are neighbours on the die. lsort is stable, so the second sort keeps each
# band in its order along y.
proc serpentine {insts from_x band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set index [expr {int(abs($x - $from_x) / $band)}]
    set along [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A flip-flop with a real reset, not one whose reset pin a tie cell holds off
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The last flip-flop of a chain is never a synchronizer's first stage. Where the chain
# ends at a port it also has a reset, so that the scan output is known from reset on in
# function mode. The nearest fit to the end is moved there.
proc end_chain {chain pattern {reset 1}} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {(!$reset || [has_reset $inst]) && ![string match $pattern [$inst getName]]} {
      return [linsert [lreplace $chain $i $i] end $inst]
    }
  }
  error "scan: no flip-flop of the chain can end it"
}

# Drive a port or a block's pin from the chain's last flip-flop, dropping a tie cell
# that held it before
proc drive_from {target net} {
  set old [$target getNet]
  $target connect $net
  if {$old eq "NULL" || $old eq $net} {
    return
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

# Join the flip-flops of one chain from its input net to its end, a port or a pin
proc stitch {index chain input_net end} {
  set net $input_net
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [output_net [$inst findITerm Q] "scan_chain_${index}_[llength $chain]_[$inst getId]"]
  }
  drive_from $end $net
}
