# Top floorplan: frozen outline, tile columns, macros, pins and power grid
source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT)

read_verilog $out/synth/$design.v
link_design $design
design_settings
read_sdc $sdc_func

set db [ord::get_db]
set block [ord::get_db_block]
set pixel_height [expr {[[$db findMaster $pixel_sram] getHeight] / 1000.0}]
set pixel_width [expr {[[$db findMaster $pixel_sram] getWidth] / 1000.0}]
set bank_height [expr {[[$db findMaster $bank_sram] getHeight] / 1000.0}]
set bank_width [expr {[[$db findMaster $bank_sram] getWidth] / 1000.0}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc microns {value} {
  expr {round($value * 1000)}
}

# The hardened tile must have the frozen size, since every column is placed around it
set tile_master [$db findMaster pca_tile]
if {[$tile_master getWidth] != [microns $tile_width] || [$tile_master getHeight] != [microns $tile_height]} {
  error [format "floorplan: the tile's LEF gives %.2f x %.2f um, the frozen tile is %.2f x %.2f um" \
    [expr {[$tile_master getWidth] / 1000.0}] [expr {[$tile_master getHeight] / 1000.0}] $tile_width $tile_height]
}

# Rows of the column, south to north: bank pair around its pin channel, south spine,
# tile, north spine, pixel SRAM pair around its pin channel. The stack must fill the
# frozen die height to the row.
set bank_low_y $edge_halo
set bank_high_y [expr {$bank_low_y + $bank_height + $pin_channel}]
set tile_y [snap [expr {$bank_high_y + $bank_height + $south_spine}] $row_height]
set pixel_low_y [expr {$tile_y + $tile_height + $north_spine}]
set pixel_high_y [expr {$pixel_low_y + $pixel_height + $pin_channel}]
set stack_height [snap [expr {$pixel_high_y + $pixel_height + $edge_halo}] $row_height]
if {[microns $stack_height] != [microns $die_height]} {
  error [format "floorplan: the column stack needs a die %.2f um high, the frozen die is %.2f um" \
    $stack_height $die_height]
}

# Columns, west to east: tiles 0 and 1, the centre column, tiles 2 and 3. The frozen
# column edges must leave exactly the channels and the centre column between the tiles,
# and a strip at least a channel wide at each end.
set centre_x [expr {[lindex $column_x 1] + $tile_width}]
set gaps [list [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}] \
  [expr {[lindex $column_x 2] - $centre_x}] \
  [expr {[lindex $column_x 3] - [lindex $column_x 2] - $tile_width}]]
set wanted [list $tile_channel $centre_width $tile_channel]
set strips [list [lindex $column_x 0] [expr {$die_width - [lindex $column_x 3] - $tile_width}]]
if {[lmap gap $gaps {microns $gap}] ne [lmap gap $wanted {microns $gap}]
    || [tcl::mathfunc::min {*}$strips] < $tile_channel} {
  error [format "floorplan: columns at x %s leave gaps of %s um (wanted %s) and end strips of %s um" \
    $column_x [lmap gap $gaps {format %.2f $gap}] [lmap gap $wanted {format %.2f $gap}] \
    [lmap strip $strips {format %.2f $strip}]]
}
puts [format "floorplan: die %.2f x %.2f um, tiles %.2f x %.2f um at y %.2f, centre column from x %.2f" \
  $die_width $die_height $tile_width $tile_height $tile_y $centre_x]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $routing_layers

# Macros by master and index. Column t holds pixel SRAMs 2t and 2t+1, banks 2t and 2t+1
# and tile t. The SRAMs sit on the column's side away from the centre. Every bus of a
# column runs to the centre column, and an SRAM leaves only Metal5 and TopMetal1 to
# cross it, so the part of the column next to the centre, where the buses meet, is
# kept open on every layer.
proc by_index {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)[^0-9]*$} [$inst getName] -> index
      lappend found [list [scan $index %d] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Orientation that turns the long edge with the signal pins north or south. Every pin
# of the kit's SRAMs is on one long edge, so both SRAMs of a pair face the spine: the
# one next to the spine puts its registers and wires straight into it, and the pin
# channel between the two carries the other one's alone.
proc facing {master side} {
  set bottom 0
  set top 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      if {[$box yMin] + [$box yMax] < [$master getHeight]} {
        incr bottom
      } else {
        incr top
      }
    }
  }
  expr {($bottom > $top) == ($side eq "south") ? "R0" : "MX"}
}

set tiles [by_index pca_tile]
set pixels [by_index $pixel_sram]
set banks [by_index $bank_sram]
if {[llength $tiles] != 4 || [llength $pixels] != 8 || [llength $banks] != 8} {
  error "floorplan: expected 4 tiles, 8 pixel SRAMs and 8 banks, found [llength $tiles], [llength $pixels], [llength $banks]"
}
set pixel_orientation [facing [$db findMaster $pixel_sram] south]
set bank_orientation [facing [$db findMaster $bank_sram] north]

foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  place_fixed [lindex $tiles $column] $x $tile_y R0
  if {$column >= 2} {
    set pixel_x [snap [expr {$x + $tile_width - $pixel_width}] $site_width]
    set bank_x [snap [expr {$x + $tile_width - $bank_width}] $site_width]
  } else {
    set pixel_x $x
    set bank_x $x
  }
  place_fixed [lindex $pixels [expr {2 * $column}]] $pixel_x $pixel_low_y $pixel_orientation
  place_fixed [lindex $pixels [expr {2 * $column + 1}]] $pixel_x $pixel_high_y $pixel_orientation
  place_fixed [lindex $banks [expr {2 * $column}]] $bank_x $bank_high_y $bank_orientation
  place_fixed [lindex $banks [expr {2 * $column + 1}]] $bank_x $bank_low_y $bank_orientation
}

# Keep-outs: no rows near a macro, and none in the channels between tiles
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# A Metal1 ring of 0.1 um round every SRAM. The macro's Metal1 obstruction is one wide
# shape, and the router held a wire 0.20 um from it where rule M1.e asks 0.22 um.
set metal1 [[$db getTech] findLayer Metal1]
set ring [microns 0.1]
foreach sram [concat $pixels $banks] {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] - $ring}]
  set x2 [expr {[$box xMax] + $ring}]
  set y1 [expr {[$box yMin] - $ring}]
  set y2 [expr {[$box yMax] + $ring}]
  odb::dbObstruction_create $block $metal1 $x1 $y1 $x2 [$box yMin]
  odb::dbObstruction_create $block $metal1 $x1 [$box yMax] $x2 $y2
  odb::dbObstruction_create $block $metal1 $x1 $y1 [$box xMin] $y2
  odb::dbObstruction_create $block $metal1 [$box xMax] $y1 $x2 $y2
}
foreach west {0 2} {
  set from [expr {[lindex $column_x $west] + $tile_width}]
  set to [expr {$from + $tile_channel}]
  create_blockage -region [list $from $tile_y $to [expr {$tile_y + $tile_height}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $from * 1000 - 1 && [$box xMax] <= $to * 1000 + 1} {
      odb::dbRow_destroy $row
    }
  }
}

source $::env(FLOW_DIR)/scan_swap.tcl

# Pin and capture registers beside their SRAM. The registers on an SRAM's pins, and
# the clock gates that clock them, are held to a strip of rows in front of its pin
# edge, a region named after the SRAM. Left free, the placer drew them towards the logic in the centre column, so
# that each SRAM pin and its register crossed the spine on two wires.
proc sram_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
          && [[$other getMTerm] getName] in {D Q}} {
        dict set found [$inst getName] $inst
      }
    }
  }
  foreach inst [dict values $found] {
    set clock [[$inst findITerm CLK] getNet]
    foreach other [$clock getITerms] {
      set gate [$other getInst]
      if {[$other isOutputSignal] && [string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        dict set found [$gate getName] $gate
      }
    }
  }
  dict values $found
}

foreach sram [concat $pixels $banks] {
  set box [$sram getBBox]
  set master [$sram getMaster]
  set orientation [$sram getOrient]
  set pins_south [expr {[facing $master south] eq $orientation}]
  if {$pins_south} {
    set high [expr {[$box yMin] - $sram_halo * 1000}]
    set low [expr {$high - $pin_register_depth * 1000}]
  } else {
    set low [expr {[$box yMax] + $sram_halo * 1000}]
    set high [expr {$low + $pin_register_depth * 1000}]
  }
  set region [odb::dbRegion_create $block [$sram getName]]
  odb::dbBox_create $region [$box xMin] [expr {int($low)}] [$box xMax] [expr {int($high)}]
  set registers [sram_registers $sram]
  foreach inst $registers {
    $region addInst $inst
  }
  puts "floorplan: [llength $registers] registers and clock gates of [$sram getName] in front of its pins"
}
join_macro_regions

# Pins: clock, reset and pixel stream at the north centre over ingest, results at the
# south centre over the output stage, ring and scan on the west edge by the ring node
set centre_to [expr {$centre_x + $centre_width}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$centre_x-$centre_to
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$centre_x-$centre_to
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20

source $::env(FLOW_DIR)/top/pdn.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
