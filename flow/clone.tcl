# Broadcast registers cloned from the first placement, one copy for each tile column
# that their loads reach. Sourced by place.tcl after global placement and before the
# chains are stitched, so that the copies join the chains by location.
set block [ord::get_db_block]
estimate_parasitics -placement

# Tile columns: the x range of each hardened block, widened by half a channel
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] in $clone_blocks} {
    set box [$inst getBBox]
    lappend columns [list [$inst getName] [expr {[$box xMin] / 1000.0 - $clone_margin}] \
      [expr {[$box xMax] / 1000.0 + $clone_margin}]]
  }
}

proc column_of {x} {
  foreach column $::columns {
    lassign $column name from to
    if {$x >= $from && $x <= $to} {
      return $name
    }
  }
  return centre
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# A register qualifies when it drives data pins only, its loads lie further apart than
# clone_min_span and in more than one tile column, and its worst path is late on the
# first placement's wires. Registers held beside an SRAM stay as they are.
proc clone_groups {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set groups {}
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach pattern $::clone_excluded_pins {
      if {[string match $pattern $pin]} {
        return {}
      }
    }
    lassign [pin_xy $iterm] x y
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
    dict lappend groups [column_of $x] $iterm
  }
  if {[llength [lsearch -all -not [dict keys $groups] centre]] < 2 || $high - $low < $::clone_min_span} {
    return {}
  }
  return $groups
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match $clone_masters [[$inst getMaster] getName]] || [string match $sync_first_stage [$inst getName]]
      || [$inst getRegion] ne "NULL"} {
    continue
  }
  set groups [clone_groups $inst]
  if {![dict size $groups]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Q] slack_max]
  if {$slack < $clone_slack} {
    lappend candidates [list $inst $groups $slack]
  }
}

proc centroid {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

proc place_at {inst xy} {
  lassign $xy x y
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
}

# The register keeps the loads of its own column, or else those of the nearest column,
# to which it moves. Each other column gets a copy under the register's name with the
# column's tile added, placed amid that column's loads.
set copies 0
foreach candidate $candidates {
  lassign $candidate inst groups slack
  set name [$inst getName]
  lassign [pin_xy [$inst findITerm Q]] x y
  set own [column_of $x]
  if {![dict exists $groups $own]} {
    set nearest 1e9
    foreach {column loads} $groups {
      lassign [centroid $loads] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set own $column
      }
    }
    place_at $inst [centroid [dict get $groups $own]]
  }
  foreach {column loads} $groups {
    if {$column eq $own} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_$column]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {Q SCD} && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    # A net of the copy's own name would share the Verilog name space with the
    # instance, so the net takes a suffix
    set net [odb::dbNet_create $block ${name}_${column}_q]
    [$copy findITerm Q] connect $net
    place_at $copy [centroid $loads]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
  puts [format "clone: %s, slack %.2f ns, loads in %s, kept in %s" $name $slack [join [dict keys $groups] " "] $own]
}
global_connect
puts "clone: [llength $candidates] registers, $copies copies"
