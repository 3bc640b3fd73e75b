# Clock slew repair shared by the clock tree stage and the ECO on the routed database

set clock_upsizes {sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}

# The tree puts the first buffer of each gated branch at the centre of its sinks, and the
# one size of clock gate cannot drive the wire to it within the slew limit. That buffer
# is moved beside its gate, and legalization follows. Where the tree split a branch
# between copies of its first buffer (clone_*), each copy is moved beside the gate: a
# gate that drove two copies 45 um away read 0.195 ns routed.
proc gate_buffers_beside_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {![llength $loads] || [llength $loads] > 4} {
      continue
    }
    set buffers 1
    foreach load $loads {
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$load getMaster] getName]]} {
        set buffers 0
      }
    }
    if {!$buffers} {
      continue
    }
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    foreach load $loads {
      $load setLocation $x $y
      incr moved
    }
  }
  puts "clock: $moved gated branch buffers moved beside their gates"
}

# Drivers of clock network pins whose slew exceeds LIMIT get the next size up, for a
# few passes, since a larger cell loads the stage before it. ESTIMATE is the command
# that times the wires again after a pass. With WIRE, a list of a lower limit and a
# length in um, a driver that has no larger size gets a buffer instead: a clock gate
# (one size only) one beside it that takes all its loads, and a buffer or inverter of
# the largest size a buf_16 halfway to its loads over the limit, which it then drives.
# Pins more than that length from their driver are held to the lower limit, since a
# long trunk wire read up to 1.23 times slower routed than estimated after placement
# (0.162 to 0.199 ns on release 2.0's top), and no size of its driver mends it. A
# buffer added here is not split again.
proc repair_clock_slew {limit estimate report {wire {}}} {
  set file [open $report w]
  set block [ord::get_db_block]
  lassign $wire wire_limit wire_length
  set first $limit
  if {$wire ne ""} {
    set first [expr {min($limit, $wire_limit)}]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    set over {}
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin] || [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $first} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $driver]]
      if {$slew <= $limit} {
        set from [[$block findInst $name] getBBox]
        set to [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set length [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) \
          / double([$block getDbUnitsPerMicron])}]
        if {$length <= $wire_length} {
          continue
        }
      }
      if {[lsearch -exact $drivers $name] < 0} {
        lappend drivers $name
      }
      dict lappend over $name [get_full_name $pin]
    }
    if {![llength $drivers]} {
      break
    }
    foreach name $drivers {
      set master [get_property [get_cells $name] ref_name]
      if {[dict exists $::clock_upsizes $master]} {
        replace_cell [get_cells $name] [dict get $::clock_upsizes $master]
        puts $file "pass $pass $name $master [dict get $::clock_upsizes $master]"
      } elseif {$wire ne "" && ![regexp {_split\d+$} $name]} {
        puts $file "pass $pass $name $master [split_clock_net $block $name [dict get $over $name]]"
      } else {
        puts $file "pass $pass $name $master left, no larger size listed"
      }
    }
    eval $estimate
  }
  close $file
}

# The buffer of SPLIT above, for driver NAME and its load pins LOADS over the limit
proc split_clock_net {block name loads} {
  set inst [$block findInst $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set master sg13g2_buf_4
    set moved {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend moved $iterm
      }
    }
  } else {
    set master sg13g2_buf_16
    set moved {}
    set sx 0
    set sy 0
    foreach pin $loads {
      set cut [string last / $pin]
      set load [[$block findInst [string range $pin 0 [expr {$cut - 1}]]] findITerm [string range $pin [expr {$cut + 1}] end]]
      lappend moved $load
      set box [[$load getInst] getBBox]
      incr sx [$box xMin]
      incr sy [$box yMin]
    }
    set x [expr {($x + $sx / [llength $moved]) / 2}]
    set y [expr {($y + $sy / [llength $moved]) / 2}]
  }
  # The new name follows the database's own name of the driver, whose brackets are
  # escaped as the netlist's names are; the timer's name leaves them bare
  set base [$inst getName]
  set index 0
  while {[$block findInst ${base}_split$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${base}_split$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $buffer
  }
  set far [odb::dbNet_create $block [$net getName]_split$index]
  $far setSigType CLOCK
  foreach load $moved {
    $load disconnect
    $load connect $far
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far
  return "buffered by [$buffer getName] ($master) for [llength $moved] loads"
}

# A buffer after each clock gate, beside it, ahead of the tree. The gate comes in one
# size, and the tree's first buffer of a gated branch stands at the centre of its sinks
# and is sized for the whole branch: a buf_16 beside the gate still read 0.48 ns at its
# input at the slow corner. The new buffer can be sized up by the slew repair.
proc buffer_gate_outputs {master} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$inst getName]_drive]
    $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set region [$inst getRegion]
    if {$region ne "NULL"} {
      $region addInst $buffer
    }
    set gated [odb::dbNet_create $block [$net getName]_gate]
    $gated setSigType CLOCK
    $output disconnect
    $output connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    incr count
  }
  puts "clock: $count clock gate outputs buffered"
}
