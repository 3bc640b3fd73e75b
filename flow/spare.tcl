# Spare cells: clusters of unused gates and flip-flops in free rows of the placed level,
# so that a later logic change can be made in metal alone. The flip-flops hang on the
# ungated root net of their clock, so the tree builder clocks them as sinks. Every input
# is tied, outputs stay open and the flip-flops join no scan chain.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
set out $::env(OUT)

read_db $out/place.odb
design_settings
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents. The clock buffer and the relay are spares for a flip-flop that a
# change moves to a leaf of its own or to the other clock.
set cluster_cells {
  ff0 sg13g2_sdfrbpq_1 ff1 sg13g2_sdfrbpq_1 mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1
  buf0 sg13g2_buf_4 buf1 sg13g2_buf_4 clk sg13g2_buf_4 relay sg13g2_buf_8
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
}
set tie_loads 8

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Free area in bins of 40 um: row area less the placed cells, outside the placement
# regions in front of the macros
set bin [expr {40 * $dbu}]
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set j [expr {([$box yMin] + $height / 2) / $bin}]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
    set x0 [expr {max([$box xMin], $i * $bin)}]
    set x1 [expr {min([$box xMax], ($i + 1) * $bin)}]
    dict incr free "$i $j" [expr {($x1 - $x0) * $height}]
  }
}
set macros {}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master isBlock]} {
    lappend macros $cell
    continue
  }
  lassign [centre_of $cell] x y
  set key "[expr {$x / $bin}] [expr {$y / $bin}]"
  if {[dict exists $free $key]} {
    dict incr free $key [expr {-[$master getWidth] * [$master getHeight]}]
  }
}
foreach key [dict keys $free] {
  lassign $key i j
  set centre [list [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]
  foreach box $region_boxes {
    if {[inside $centre $box]} {
      dict unset free $key
      break
    }
  }
}
set keep_out [expr {10 * $dbu}]
set cluster_area [expr {500 * $dbu * $dbu}]

# Regions of the level, each a box. At the top they are cut by the tiles' band: the
# centre column between the inner tiles, the spines above and below, and the strips
# beyond the outer tiles. The tile takes its clusters across its core.
set core [$block getCoreArea]
set regions {}
if {$::env(LEVEL) eq "top"} {
  set tiles {}
  foreach cell $macros {
    if {[[$cell getMaster] getName] eq "pca_tile"} {
      lappend tiles [list $cell [[$cell getBBox] xMin]]
    }
  }
  set tiles [lmap pair [lsort -integer -index 1 $tiles] {lindex $pair 0}]
  set west [[[lindex $tiles 0] getBBox] xMin]
  set east [[[lindex $tiles end] getBBox] xMax]
  set band_low [[[lindex $tiles 0] getBBox] yMin]
  set band_high [[[lindex $tiles 0] getBBox] yMax]
  set centre_west [[[lindex $tiles 1] getBBox] xMax]
  set centre_east [[[lindex $tiles 2] getBBox] xMin]
  lappend regions \
    centre [list $centre_west $band_low $centre_east $band_high] \
    south [list $west [$core yMin] $east $band_low] \
    north [list $west $band_high $east [$core yMax]] \
    west [list [$core xMin] [$core yMin] $west [$core yMax]] \
    east [list $east [$core yMin] [$core xMax] [$core yMax]]
} else {
  lappend regions core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Logic of each region, the cells that are neither tie, tap nor macro
set logic {}
foreach cell [$block getInsts] {
  set master [[$cell getMaster] getName]
  if {[[$cell getMaster] isBlock] || [regexp {^sg13g2_(tie|antenna|fill|decap)} $master]} {
    continue
  }
  set point [centre_of $cell]
  foreach {name box} $regions {
    if {[inside $point $box]} {
      dict lappend logic $name $point
      break
    }
  }
}

# Clusters of each region in proportion to its logic, by largest remainder. The strips
# beyond the outer tiles hold a few dozen cells, whose share rounds to none, so every
# region with logic takes one cluster first and the rest go by share.
set spread [expr {$spare_clusters - $spare_ring_clusters}]
set total 0
set holding 0
foreach {name box} $regions {
  if {![dict exists $logic $name]} {
    dict set logic $name {}
  }
  incr total [llength [dict get $logic $name]]
  incr holding [expr {[llength [dict get $logic $name]] > 0}]
}
set shares {}
set remainders {}
set given 0
foreach {name box} $regions {
  set cells [llength [dict get $logic $name]]
  set exact [expr {double($spread - $holding) * $cells / $total}]
  dict set shares $name [expr {($cells > 0) + int($exact)}]
  dict set remainders $name [expr {$exact - int($exact)}]
  incr given [dict get $shares $name]
}
foreach pair [lsort -real -decreasing -index 1 [lmap name [dict keys $remainders] {
    list $name [dict get $remainders $name]}]] {
  if {$given >= $spread} {
    break
  }
  dict incr shares [lindex $pair 0]
  incr given
}

# The bin with the most free space in a box, away from the bins already taken
set taken {}
proc best_bin {box} {
  lassign $box x0 y0 x1 y1
  set best ""
  set most $::cluster_area
  for {set i [expr {$x0 / $::bin}]} {$i <= ($x1 - 1) / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= ($y1 - 1) / $::bin} {incr j} {
      set key "$i $j"
      set centre [list [expr {$i * $::bin + $::bin / 2}] [expr {$j * $::bin + $::bin / 2}]]
      if {[dict exists $::taken $key] || ![dict exists $::free $key] || ![inside $centre $box]} {
        continue
      }
      if {[dict get $::free $key] > $most} {
        set most [dict get $::free $key]
        set best $key
      }
    }
  }
  return $best
}

proc take_bin {key} {
  lassign $key i j
  for {set di -1} {$di <= 1} {incr di} {
    for {set dj -1} {$dj <= 1} {incr dj} {
      dict set ::taken "[expr {$i + $di}] [expr {$j + $dj}]" 1
    }
  }
  list [expr {$i * $::bin + $::bin / 2}] [expr {$j * $::bin + $::bin / 2}]
}

# Sites. Along each region's long side the clusters split its logic into equal shares;
# across it the tile alternates between three bands. The ring clusters take the free
# bins nearest the ring node's logic, since ring_clk reaches only there.
set sites {}
foreach {name box} $regions {
  set count [dict get $shares $name]
  lassign $box x0 y0 x1 y1
  set wide [expr {$x1 - $x0 >= $y1 - $y0}]
  set axis [expr {$wide ? 0 : 1}]
  set along [lsort -integer [lmap point [dict get $logic $name] {lindex $point $axis}]]
  set bands [expr {$::env(LEVEL) eq "tile" ? 3 : 1}]
  for {set k 0} {$k < $count} {incr k} {
    set low [lindex $along [expr {$k * [llength $along] / $count}]]
    set high [lindex $along [expr {min(([llength $along] * ($k + 1)) / $count, [llength $along] - 1)}]]
    set band [expr {$k % $bands}]
    if {$wide} {
      set across_low [expr {$y0 + $band * ($y1 - $y0) / $bands}]
      set slice [list $low $across_low [expr {$high + 1}] [expr {$across_low + ($y1 - $y0) / $bands}]]
    } else {
      set slice [list $x0 $low $x1 [expr {$high + 1}]]
    }
    set key [best_bin $slice]
    if {$key eq ""} {
      set key [best_bin $box]
    }
    if {$key eq ""} {
      error "spare: no free bin left in region $name"
    }
    lappend sites ${name}$k clk [take_bin $key]
  }
}
if {$spare_ring_clusters > 0} {
  set x 0
  set y 0
  set count 0
  foreach cell [$block getInsts] {
    if {[string match u_ring.* [$cell getName]]} {
      lassign [centre_of $cell] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  set ring_node [list [expr {$x / $count}] [expr {$y / $count}]]
  for {set k 0} {$k < $spare_ring_clusters} {incr k} {
    set best ""
    dict for {key area} $free {
      if {$area <= $cluster_area || [dict exists $taken $key]} {
        continue
      }
      lassign $key i j
      set far [distance $ring_node [list [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}]]]
      if {$best eq "" || $far < $best_far} {
        set best $key
        set best_far $far
      }
    }
    if {$best eq ""} {
      error "spare: no free bin near the ring node"
    }
    lappend sites ring$k ring_clk [take_bin $best]
  }
}

# Clock root nets, where the ungated registers hang before the tree is built
set roots {}
foreach clock [lsort -unique [lmap {cluster clock place} $sites {set clock}]] {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "spare: no clock port $clock"
  }
  dict set roots $clock [$port getNet]
}

# Cells, every input tied: resets inactive, the rest low
set new_cells {}
proc add_cell {master name place} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "spare: cannot add $name"
  }
  lassign $place x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

set inventory {}
foreach {cluster clock place} $sites {
  set prefix spare_${cluster}
  set low_pins {}
  set high_pins {}
  set cells {}
  foreach {name master} $cluster_cells {
    set cell [add_cell $master ${prefix}_$name $place]
    lappend cells $cell
    foreach mterm [[$cell getMaster] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$pin eq "CLK"} {
        [$cell findITerm CLK] connect [dict get $roots $clock]
      } elseif {$pin eq "RESET_B"} {
        lappend high_pins [list $cell $pin]
      } else {
        lappend low_pins [list $cell $pin]
      }
    }
  }
  foreach {kind pins tie_pin} [list low $low_pins L_LO high $high_pins L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
      set index [expr {$first / $tie_loads}]
      set tie [add_cell [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}] ${prefix}_tie_$kind$index $place]
      lappend cells $tie
      set net [odb::dbNet_create $block ${prefix}_$kind$index]
      [$tie findITerm $tie_pin] connect $net
      foreach pin [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
        lassign $pin cell name
        [$cell findITerm $name] connect $net
      }
    }
  }
  lappend inventory [list $cluster $clock $place $cells]
}
global_connect

# Legal places near each site, then checks of where the clusters went
detailed_placement
check_placement
set reach [expr {90 * $dbu}]
foreach entry $inventory {
  lassign $entry cluster clock place cells
  foreach cell $cells {
    set far [distance $place [centre_of $cell]]
    if {$far > $reach} {
      error "spare: [$cell getName] stands [expr {$far / $dbu}] um from its cluster"
    }
    set box [$cell getBBox]
    foreach macro $macros {
      set other [$macro getBBox]
      if {[$box xMax] > [$other xMin] - $keep_out && [$box xMin] < [$other xMax] + $keep_out
          && [$box yMax] > [$other yMin] - $keep_out && [$box yMin] < [$other yMax] + $keep_out} {
        error "spare: [$cell getName] stands within the keep-out of [$macro getName]"
      }
    }
  }
}
foreach cell $new_cells {
  $cell setDoNotTouch 1
}
stage_checks placement power_grid

# Inventory: a line for each cluster, then one for each of its cells
set report [open $out/spare_inventory.tsv w]
puts $report "# cluster\tclock\tx_um\ty_um\tclock_net\tcells"
foreach entry $inventory {
  lassign $entry cluster clock place cells
  lassign $place x y
  puts $report "cluster\t$cluster\t$clock\t[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]\t[[dict get $roots $clock] getName]\t[llength $cells]"
  foreach cell $cells {
    set box [$cell getBBox]
    puts $report "cell\t[$cell getName]\t[[$cell getMaster] getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]"
  }
}
close $report

set report [open $out/spare.rpt w]
puts $report "clusters: [llength $inventory] cells added: [llength $new_cells]"
foreach {name box} $regions {
  puts $report "region $name: [llength [dict get $logic $name]] logic cells, [dict get $shares $name] clusters"
}
puts $report "ring clusters: $spare_ring_clusters"
close $report

write_db $out/spare.odb
write_def $out/spare.def
write_verilog $out/spare.v
