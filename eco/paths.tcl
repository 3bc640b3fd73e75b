# Worst setup and hold path into each group of endpoints that the ECO made or changed,
# on the ECO's final database with the back end's parasitics of one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top/cts_settings.tcl
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(OUT)/final_$::env(CORNER).spef
# Endpoint groups, as regular expressions over pin names
set groups {
  exponent {u_config.frame_exponent.*/D}
  snapshot_new {u_config.snapshot.4[1-5].*/D}
  snapshot_all {u_config.snapshot.*/D}
  push {u_config.(push_req|push_after_reset|out_of_reset).*/D}
  hold_new {u_ring.status_hold.4[1-5].*/D}
  ring_q {u_ring.ring_q.(4[89]|5[0-2]).*/D}
  scan_new {(u_config.(snapshot.4[1-5]|frame_exponent|out_of_reset)|u_ring.status_hold.4[1-5]|u_config.snapshot.33|u_config.snapshot.39|u_config.frame_rotate_latency.7|u_ring.status_hold.39).*/SCD}
}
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
