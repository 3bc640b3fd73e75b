# Top scan chains. Chains 0 to 7 hold the core flip-flops in eight groups by x, west
# to east, and each goes on through chain (k mod 2) of tile k/2. Chain 8 holds the ring
# domain alone.
source $::env(FLOW_DIR)/scan_stitch.tcl

set flops {}
foreach inst [scan_flops clk] {
  lappend flops [list [lindex [centre_of $inst] 0] $inst]
}
set flops [lmap entry [lsort -real -index 0 $flops] { lindex $entry 1 }]
set tiles [lmap entry [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pca_tile"} continue
  regexp {(\d+)[^0-9]*$} [$inst getName] -> index
  list [scan $index %d] $inst
}]] { lindex $entry 1 }]

set count [llength $flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set group [lrange $flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  set group [end_chain [serpentine $group 0.0 $scan_band] $sync_first_stage 0]
  set tile [lindex $tiles [expr {$chain / 2}]]
  set tile_chain [expr {$chain % 2}]
  stitch $chain $group [[$block findBTerm "scan_in\[$chain\]"] getNet] [$tile findITerm "scan_in\[$tile_chain\]"]
  set tile_out [output_net [$tile findITerm "scan_out\[$tile_chain\]"] "scan_chain_${chain}_tile"]
  drive_from [$block findBTerm "scan_out\[$chain\]"] $tile_out
  puts "scan: chain $chain holds [llength $group] flip-flops, then chain $tile_chain of [$tile getName]"
}

set ring [end_chain [serpentine [scan_flops ring_clk] 0.0 $scan_band] $sync_first_stage]
stitch 8 $ring [[$block findBTerm "scan_in\[8\]"] getNet] [$block findBTerm "scan_out\[8\]"]
puts "scan: chain 8 holds [llength $ring] flip-flops"
