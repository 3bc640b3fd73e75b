# Tile scan chains: chain 0 through the west half, chain 1 through the east half,
# both from the north centre, where the top's chains reach the tile
source $::env(FLOW_DIR)/scan_stitch.tcl

set flops {}
foreach inst [scan_flops clk] {
  lappend flops [list [lindex [centre_of $inst] 0] $inst]
}
set flops [lmap entry [lsort -real -index 0 $flops] { lindex $entry 1 }]
set half [expr {[llength $flops] / 2}]
set centre_x [expr {[[$block getDieArea] xMax] / 2000.0}]
set west [serpentine [lrange $flops 0 [expr {$half - 1}]] $centre_x $scan_band]
set east [serpentine [lrange $flops $half end] $centre_x $scan_band]

foreach index {0 1} chain [list $west $east] {
  set chain [end_chain $chain $sync_first_stage]
  stitch $index $chain [[$block findBTerm "scan_in\[$index\]"] getNet] [$block findBTerm "scan_out\[$index\]"]
  puts "scan: chain $index holds [llength $chain] flip-flops"
}
