# Tile floorplan: outline, tracks, scan flip-flops, pins and power grid
source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT)

read_verilog $out/synth/$design.v
link_design $design
design_settings
read_sdc $sdc_func

# Cell area with every flip-flop at its scan twin's size
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Outline, frozen. Cell area outside the utilization band stops the flow here, because
# a resized tile would move every tile and SRAM column of the top.
set width [expr {$die_width - 2 * $core_margin_x}]
set height [expr {$die_height - 2 * $core_margin_y}]
set used [expr {$cell_area / ($width * $height)}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $width $height $die_width $die_height [expr {100 * $used}]]
if {abs($used - $utilization) > $utilization_tolerance} {
  error [format "floorplan: utilization %.2f%% of the frozen %.2f x %.2f um tile is outside %.1f%% +/- %.1f" \
    [expr {100 * $used}] $die_width $die_height [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal $routing_layers

source $::env(FLOW_DIR)/scan_swap.tcl

# Pins: operands and the cosine and sine bus on the north edge, pair data and results
# on the south edge, clock, reset and scan at the north centre where the top's tree
# and chains arrive
set centre_from [expr {$die_width / 2 - $centre_span / 2}]
set centre_to [expr {$die_width / 2 + $centre_span / 2}]
set_io_pin_constraint -pin_names [get_ports $centre_pins] -region top:$centre_from-$centre_to
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
place_pins -hor_layers Metal3 -ver_layers $pin_layer_vertical -corner_avoidance 10

source $::env(FLOW_DIR)/tile/pdn.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
