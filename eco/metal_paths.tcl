# Worst setup and hold path into each group of endpoints that the metal-only ECO made or
# changed, on its final database with the back end's parasitics of one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top/cts_settings.tcl
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(OUT)/final_$::env(CORNER).spef

# The used flip-flops and their scan successors, from the ECO's report
set flops {}
set successors {}
set report [open $::env(OUT)/metal_eco.rpt]
set section ""
while {[gets $report line] >= 0} {
  if {[regexp {^(\S.*):} $line -> heading]} {
    set section [lindex [split $heading ","] 0]
    continue
  }
  switch -glob $section {
    registers* { lappend flops [lindex $line 0] }
    scan* { lappend successors [lindex $line 2] }
  }
}
close $report
if {[llength $flops] == 0} {
  error "no used flip-flop in the ECO's report"
}

# Endpoint groups, as regular expressions over pin names
set groups [list \
  registers "([join $flops |])/D" \
  ring_q {u_ring.ring_q.6.*/D} \
  means {u_ingest.means.7.*/D} \
  push {u_config.(push_req|push_after_reset|snapshot).*/D} \
  scan "([join [concat $flops [lmap name $successors {string map {\\ {} [ \\[ ] \\] $ \\$} $name}]] |])/SCD"]
set endpoints [concat [get_pins -hierarchical */D] [get_pins -hierarchical */SCD]]

# A group without a timed path stops the session, since its figure would be missing
foreach {name pattern} $groups {
  set pins {}
  foreach pin $endpoints {
    if {[regexp "^$pattern\$" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  puts "GROUP $name [llength $pins] pins"
  foreach kind {max min} {
    set path [lindex [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $kind path into $name"
    }
    puts "  $kind slack [format %.3f [get_property $path slack]] from [get_full_name [get_property $path startpoint]]\
      to [get_full_name [get_property $path endpoint]]"
  }
}
