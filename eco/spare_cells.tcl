# Spare cells in the base layers of a routed level, added into free sites with no start
# cell moved, resized or removed. Each cluster has two clocked scan flip-flops on a leaf
# of its own, their load multiplexers, data buffers, a few gates and the ties that hold
# every input. Outputs stay open and the flip-flops are off the scan chains.
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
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

# Cluster contents
set cluster_cells {
  ff0 sg13g2_sdfrbpq_1 ff1 sg13g2_sdfrbpq_1 mux0 sg13g2_mux2_1 mux1 sg13g2_mux2_1
  buf0 sg13g2_buf_4 buf1 sg13g2_buf_4 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
}
set tie_loads 8

# Free space, from the fill cells outside the placement regions, in bins of 40 um. Rows
# stop 10 um short of every macro, so the keep-outs hold no fill.
set bin [expr {40 * $dbu}]
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free {}
foreach cell [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$cell getMaster] getName]] < 0} {
    continue
  }
  lassign [centre_of $cell] x y
  set in_region 0
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set in_region 1
      break
    }
  }
  if {$in_region} {
    continue
  }
  set master [$cell getMaster]
  dict incr free "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
}
set keep_out [expr {10 * $dbu}]
set macros {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    lappend macros $cell
  }
}
set cluster_area [expr {500 * $dbu * $dbu}]

# Regions of the level, each a box with its clock. At the top they are cut by the
# tiles' band: the centre column between the inner tiles, the spines above and below,
# and the strips beyond the outer tiles. The tile takes its clusters across its core.
set core [$block getCoreArea]
set regions {}
if {$::env(LEVEL) eq "top"} {
  set clusters 35
  set ring_clusters 3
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
  # Most of the tile's registers are behind clock gates, and the five parents of its
  # 29 ungated register leaves have 11 loads to spare between them
  set clusters 11
  set ring_clusters 0
  lappend regions core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# A trial takes fewer clusters
if {[info exists ::env(SPARE_CLUSTERS)]} {
  lassign $::env(SPARE_CLUSTERS) clusters ring_clusters
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Logic of each region, the cells that are neither fill, tie, tap nor macro
set logic {}
foreach cell [$block getInsts] {
  set master [[$cell getMaster] getName]
  if {[[$cell getMaster] isBlock] || [lsearch -exact $fill_cells $master] >= 0
      || [regexp {^sg13g2_(tie|antenna)} $master]} {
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

# Clusters of each region in proportion to its logic, by largest remainder
set total 0
foreach {name box} $regions {
  incr total [llength [dict get $logic $name]]
}
# The strips beyond the outer tiles hold a few dozen cells, whose share rounds to none,
# so every region with logic takes one cluster first and the rest go by share
set spread [expr {$clusters - $ring_clusters}]
set holding 0
foreach {name box} $regions {
  if {[llength [dict get $logic $name]] > 0} {
    incr holding
  }
}
set shares {}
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
# across it the tile alternates between three bands. The ring clusters take the free bins
# nearest the ring node's logic.
set sites {}
foreach {name box} $regions {
  set count [dict get $shares $name]
  if {$count == 0} {
    continue
  }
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
if {$ring_clusters > 0} {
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
  for {set k 0} {$k < $ring_clusters} {incr k} {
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

# Fill makes room, and the router follows the edits from here on
remove_fillers
global_route -start_incremental

# Each cluster's leaf hangs from the parent of the nearest register leaf of its clock
# whose parent has a load to spare
set long_leaf [expr {400 * $dbu}]
set leaves [dict create clk [register_leaves clk]]
if {$ring_clusters > 0} {
  dict set leaves ring_clk [register_leaves ring_clk]
}
set inventory {}
foreach {cluster clock place} $sites {
  set prefix spare_${cluster}
  set best ""
  foreach leaf [dict get $leaves $clock] {
    set parent [pin_net [[driver $leaf] getInst] A]
    if {![parent_has_room $parent]} {
      continue
    }
    set far [distance $place [location [[driver $leaf] getInst]]]
    if {$best eq "" || $far < $best_far} {
      set best $leaf
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "spare: no register leaf of $clock has a parent with a load to spare"
  }
  # The leaf buffer stands beside its sibling and is the sibling's cell, so that the
  # parent's wire and the latency of the sibling leaves barely change. Where the
  # cluster lies more than 400 um away, a buf_8 relay half way drives the leaf: a
  # buf_4 and a buf_8 over 837 um gave the top's clock pins 213 and 166 ps of slew at
  # the typical corner, against 150, and a leaf buffer half way lengthened its
  # parent's wire and took 0.07 ns of hold from the sibling leaves.
  set sibling [[driver $best] getInst]
  set parent [pin_net $sibling A]
  set leaf_buffer [add_cell [[$sibling getMaster] getName] ${prefix}_clk [location $sibling]]
  join_pin $leaf_buffer A $parent
  set leaf [add_net ${prefix}_leaf]
  set clock_cells [list $leaf_buffer]
  if {$best_far > $long_leaf} {
    lassign [location $sibling] sibling_x sibling_y
    lassign $place site_x site_y
    set relay [add_cell sg13g2_buf_8 ${prefix}_clk_relay \
      [list [expr {($sibling_x + $site_x) / 2}] [expr {($sibling_y + $site_y) / 2}]]]
    set trunk [add_net ${prefix}_trunk]
    join_pin $leaf_buffer X $trunk
    join_pin $relay A $trunk
    join_pin $relay X $leaf
    lappend clock_cells $relay
  } else {
    join_pin $leaf_buffer X $leaf
  }

  # Cells, every input tied: resets inactive, the rest low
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
        join_pin $cell CLK $leaf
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
      set net [add_net ${prefix}_$kind$index]
      join_pin $tie $tie_pin $net
      foreach pin [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
        join_pin {*}$pin $net
      }
    }
  }
  lappend inventory [list $cluster $clock $place [$best getName] [$parent getName] $clock_cells $cells]
}
global_connect

# Placement and checks of where the clusters went
place_new_cells
set reach [expr {90 * $dbu}]
foreach entry $inventory {
  lassign $entry cluster clock place
  foreach cell [lindex $entry end] {
    if {[distance $place [location $cell]] > $reach} {
      error "spare: [$cell getName] stands [expr {[distance $place [location $cell]] / $dbu}] um from its cluster"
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

# Routing of the new nets and the clock parents, then fill around the clusters
reroute_touched
set top_layer [lindex [split $routing_layers -] end]
detailed_route -output_drc $out/spare_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $out/spare_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement
stage_checks placement power_grid routed route_violations antennas

write_db $out/spare.odb
write_def $out/spare.def

# Inventory: a line for each cluster, then one for each of its cells
set report [open $out/spare_inventory.tsv w]
puts $report "# cluster\tclock\tx_um\ty_um\tsibling_leaf\tparent\tcells"
foreach entry $inventory {
  lassign $entry cluster clock place sibling parent clock_cells cells
  lassign $place x y
  puts $report "cluster\t$cluster\t$clock\t[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]\t$sibling\t$parent\t[expr {[llength $cells] + [llength $clock_cells]}]"
  foreach cell [concat $clock_cells $cells] {
    lassign [location $cell] cell_x cell_y
    puts $report "cell\t[$cell getName]\t[[$cell getMaster] getName]\t[expr {$cell_x / double($dbu)}]\t[expr {$cell_y / double($dbu)}]"
  }
}
close $report

set report [open $out/spare.rpt w]
puts $report "clusters: [llength $inventory] cells added: [llength $new_cells] nets rerouted: [llength $touched_nets]"
foreach {name box} $regions {
  puts $report "region $name: [llength [dict get $logic $name]] logic cells, [dict get $shares $name] clusters"
}
puts $report "ring clusters: $ring_clusters"
close $report

report_timing_summary spare
