# Database lookups and edits shared by the spare-cell stage and the metal-only ECO of
# release 1.3. Each lookup stops the run where the database is not as expected.
set max_fanout 8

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

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc load_count {net} {
  expr {[llength [$net getBTerms]] + [llength [loads $net]]}
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc location {inst} {
  list [[$inst getBBox] xMin] [[$inst getBBox] yMin]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clocks. A register leaf drives only flip-flop clock pins and reaches its clock port
# through buffers and inverters alone, so it is behind no clock gate and on no SRAM
# branch.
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
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set source [driver $net]
    if {$source eq "" || ![regexp {^sg13g2_buf_\d+$} [master_of $source]]} {
      continue
    }
    set flops_only 1
    foreach iterm [loads $net] {
      if {![string match sg13g2_sdf* [master_of $iterm]]} {
        set flops_only 0
        break
      }
    }
    if {$flops_only && [llength [loads $net]] > 0 && [clock_port_of $net] eq $clock} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A parent net may take one more leaf where it has a load to spare and drives no SRAM
# or block clock pin itself
proc parent_has_room {net} {
  if {[load_count $net] >= $::max_fanout} {
    return 0
  }
  foreach iterm [loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# New cells and nets, kept for the report, the placement and the router
set new_cells {}
set touched_nets {}

proc add_cell {master name near} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set cell [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if {$cell eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lassign $near x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  touch $net
  return $net
}

proc join_pin {cell pin net} {
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$cell getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

proc cut_pin {cell pin} {
  set iterm [$cell findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
  }
}

# Legalize the new cells into the free sites nearest to where they stand, with every
# other cell locked, and stop where a start cell moved
proc place_new_cells {} {
  set start_status {}
  foreach cell [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::new_cells $cell] < 0} {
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
}

# Routing of the touched nets only: their old wires go, and the router keeps every other
# wire as it stands
proc reroute_touched {} {
  foreach net $::touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# Timing on the extracted wires
proc report_timing_summary {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  read_spef $::out/$name.spef
  set file $::out/${name}_summary.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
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

# A register bit's instance and net names, with the brackets escaped as in the rest of
# the database, so that the netlist and the parasitics name the bit alike
proc bit_name {register bit {suffix ""}} {
  return "$register\\\[$bit\\\]$suffix"
}
