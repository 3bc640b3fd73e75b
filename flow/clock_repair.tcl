# Clock slew repair shared by the clock tree stage and the ECO on the routed database

set clock_upsizes {sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}

# The tree puts the first buffer of each gated branch at the centre of its sinks, and the
# one size of clock gate cannot drive the wire to it within the slew limit. That buffer
# is moved beside its gate, and legalization follows.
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
    if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    [lindex $loads 0] setLocation $x $y
    incr moved
  }
  puts "clock: $moved gated branch buffers moved beside their gates"
}

# Drivers of clock network pins whose slew exceeds the limit get the next size up, for
# a few passes, since a larger cell loads the stage before it. ESTIMATE is the command
# that times the wires again after a pass.
proc repair_clock_slew {limit estimate report} {
  set file [open $report w]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
      if {![sta::is_clock $pin] || [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[lsearch -exact $drivers $name] < 0} {
          lappend drivers $name
        }
      }
    }
    if {![llength $drivers]} {
      break
    }
    foreach name $drivers {
      set master [get_property [get_cells $name] ref_name]
      if {[dict exists $::clock_upsizes $master]} {
        replace_cell [get_cells $name] [dict get $::clock_upsizes $master]
        puts $file "pass $pass $name $master [dict get $::clock_upsizes $master]"
      } else {
        puts $file "pass $pass $name $master left, no larger size listed"
      }
    }
    eval $estimate
  }
  close $file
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
