# Read-back of the hand-off views of one level, corner and mode in a fresh timing session
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
set design pca_$level
set failures 0

proc fail {text} {
  puts "READBACK FAIL $::design $::mode $::corner: $text"
  incr ::failures
}

proc stop_on_failures {} {
  if {$::failures > 0} {
    puts "READBACK FAIL $::design $::mode $::corner: $::failures problems"
    exit 1
  }
}

# Timing models: a function view is named by level and corner, a view of any other
# mode by its mode too
proc liberty_view {level} {
  if {$::mode eq "func"} {
    return pca_${level}_$::corner
  }
  return pca_${level}_${::mode}_$::corner
}

# Views: the cells as the layout and sign-off timed them, the kit's SRAMs, and at the
# top the tile's handed-off model of the same mode and corner
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
if {$level eq "top"} {
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libs $sram_dir/${sram}_[dict get $sram_corners $corner].lib
  }
  lappend libs $handoff/[liberty_view tile].lib
}
set netlist $handoff/$design.v
set spef $handoff/${design}_$corner.spef
set sdc $handoff/${design}_${mode}_$corner.sdc
set figures $::env(FIGURES)
set original $::env(ORIGINAL)
set model_name [liberty_view $level]
set model $handoff/$model_name.lib

foreach view [concat $libs [list $netlist $spef $sdc $model $figures $original]] {
  if {![file isfile $view] || [file size $view] == 0} {
    fail "missing view $view"
  }
}
stop_on_failures

# Each handed-off timing model must be the one that its file name claims, since the
# function, shift and corner views of a level share one cell name
foreach view [concat [lsearch -all -inline $libs $handoff/*] [list $model]] {
  set stream [open $view r]
  set header [read $stream 4096]
  close $stream
  set stem [file rootname [file tail $view]]
  if {![regexp -line {^\s*library\s*\(\s*"?([^\s")]+)"?\s*\)} $header -> name]} {
    fail "$view names no library"
  } elseif {$name ne $stem} {
    fail "$view holds library $name, not $stem"
  }
}
stop_on_failures

# The constraints must be plain SDC: one complete command a line, object queries in
# brackets, and no helper, variable or reference pin
set plain_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load
  set_case_analysis set_timing_derate set_max_delay set_min_delay set_false_path
  set_multicycle_path set_max_transition set_max_capacitance set_max_fanout
  set_disable_timing set_units group_path set_sense
}
set plain_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks list}
set stream [open $sdc r]
set number 0
set commands 0
set pending ""
while {[gets $stream line] >= 0} {
  incr number
  set line [string trim $line]
  if {$pending eq "" && ($line eq "" || [string index $line 0] eq "#")} {
    continue
  }
  if {[string index $line end] eq "\\"} {
    append pending [string range $line 0 end-1] " "
    continue
  }
  set line "$pending$line"
  set pending ""
  incr commands
  if {![info complete $line]} {
    fail "SDC line $number is not a complete command"
    continue
  }
  regsub -all {\{[^\{\}]*\}} $line {{}} bare
  if {[regexp {\$|;|-reference_pin|at_mean_arrival|\msource\M} $bare word]} {
    fail "SDC line $number holds '$word'"
  }
  set command [lindex [split $line] 0]
  if {$command ni $plain_commands} {
    fail "SDC line $number runs '$command', which is no plain SDC command"
  }
  foreach {-> query} [regexp -all -inline {\[(\w+)} $bare] {
    if {$query ni $plain_queries} {
      fail "SDC line $number queries with '$query'"
    }
  }
}
close $stream
if {$pending ne ""} {
  fail "SDC ends inside a continued command"
}
if {$commands == 0} {
  fail "SDC $sdc holds no command"
}
stop_on_failures

# Design
foreach lib $libs {
  if {[catch {read_liberty $lib} error]} {
    fail "read_liberty $lib: $error"
  }
}
if {[catch {read_verilog $netlist} error] || [catch {link_design $design} error]} {
  fail "netlist $netlist: $error"
}
stop_on_failures

# Parasitics: every driver whose net has a load must be annotated. A driver with no
# load, such as a spare tie cell, has nothing to annotate.
if {[catch {read_spef $spef} error]} {
  fail "read_spef $spef: $error"
}
stop_on_failures
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
set reading 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set reading 1
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set reading 2
    continue
  }
  set pin_name [string trim $line]
  if {$reading == 0 || $pin_name eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin_name]] \
    -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin_name]]]
  if {$reading == 1 && [llength $loads] == 0 && [llength $ports] == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated drivers with loads are not annotated by $spef"
}

# Constraints: a warning while reading, such as an object that matches nothing, fails
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  fail "read_sdc: $error"
} elseif {[regexp -line {^.*(Warning|Error).*$} $messages warning]} {
  fail "read_sdc: $warning"
}
stop_on_failures

# Nothing may go untimed. The reset ports have no input delay, because their only
# constraint is a path delay from the port. An endpoint that check_setup lists still
# counts as timed where a setup path with a slack reaches it, as the reset's path
# delay reaches the tiles' rst_n pins in shift mode.
set stream [open $sdc r]
set path_delay_ports {}
foreach {-> names} [regexp -all -inline -line {^set_max_delay .*-from \[get_ports \{([^\}]+)\}\]} [read $stream]] {
  lappend path_delay_ports {*}$names
}
close $stream

with_output_to_variable setup_check {check_setup -verbose}
set untimed {}
set kind ""
foreach line [split $setup_check \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> kind]} {
    if {$kind ni {"input ports missing set_input_delay" "unconstrained endpoints"}} {
      lappend untimed $kind
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$kind eq "input ports missing set_input_delay" && $name in $path_delay_ports} {
    continue
  }
  if {$kind eq "unconstrained endpoints"} {
    with_output_to_variable paths [list report_checks -to [get_pins $name] -path_delay max -format end]
    if {[regexp {\((MET|VIOLATED)\)} $paths]} {
      continue
    }
  }
  lappend untimed "$kind: $name"
}
if {[llength $untimed] > 0} {
  fail "check_setup: [llength $untimed] untimed, [join [lrange $untimed 0 2] {, }]"
}

proc figures {file} {
  set stream [open $file r]
  set found [dict create spread 0.0]
  foreach {key value} [read $stream] {
    dict set found $key $value
  }
  close $stream
  return $found
}
set flow [figures $figures]
set level_figures [figures $original]

# Slack against the flow's own timing of the same views and constraints, and against
# its timing of the level's constraints with their reference registers
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tolerance $::env(TOLERANCE)
foreach check {setup hold} {
  set difference [expr {[set $check] - [dict get $flow $check]}]
  if {abs($difference) > $tolerance} {
    fail [format "%s slack %.4f ns differs from the flow's %.4f ns by %+.4f ns (tolerance %.3f ns)" \
      $check [set $check] [dict get $flow $check] $difference $tolerance]
  }
  set difference [expr {[set $check] - [dict get $level_figures $check]}]
  set bound [expr {[dict get $level_figures spread] + $tolerance}]
  if {$difference > $tolerance || $difference < -$bound} {
    fail [format "%s slack %.4f ns is %+.4f ns from the flow's %.4f ns on the level's constraints (allowed %+.4f to %+.4f ns)" \
      $check [set $check] $difference [dict get $level_figures $check] -$bound $tolerance]
  }
}

# The level's own model: a pin for every port, and the arcs that this mode times at
# the ports. An input needs a setup and a hold arc from the clock pin, an output a
# clock to output arc.
set required_arcs {
  {tile func} {
    input clk {acc_* rot_* rst_n}
    output clk {out_*}
  }
  {tile shift} {
    input clk {scan_in* scan_en}
    output clk {scan_out*}
  }
  {top func} {
    input clk {pix_tvalid pix_tuser res_tready}
    input ring_clk {ring_sdi ring_shift ring_capture ring_update}
    output clk {pix_tready res_tdata* res_tvalid res_tlast}
    output ring_clk {ring_sdo}
  }
  {top shift} {
    input clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}
    input ring_clk {scan_in[8] scan_en test_mode ring_sdi ring_shift ring_capture ring_update}
    output clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    output ring_clk {scan_out[8] ring_sdo}
  }
}
if {![dict exists $required_arcs "$level $mode"]} {
  fail "no arcs are listed for the $level view in $mode mode"
}
stop_on_failures

if {[catch {read_liberty $model} error]} {
  fail "read_liberty $model: $error"
}
stop_on_failures
set model_cell [get_lib_cells -quiet $model_name/$design]
if {[llength $model_cell] != 1} {
  fail "$model has no cell $design"
}
stop_on_failures

set model_arcs [dict create]
foreach arc_set [$model_cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from ne "NULL"} {
    dict lappend model_arcs [[$arc_set to] name] "[$from name] [$arc_set role]"
  }
}
set ports_without_arcs {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {[$model_cell find_liberty_port $port_name] eq "NULL"} {
    fail "$model has no pin $port_name"
  } elseif {![dict exists $model_arcs $port_name]} {
    lappend ports_without_arcs $port_name
  }
}
set checked_pins 0
foreach {direction clock patterns} [dict get $required_arcs "$level $mode"] {
  set wanted [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "no port matches $pattern"
    }
    foreach port $ports {
      set port_name [get_full_name $port]
      set arcs {}
      if {[dict exists $model_arcs $port_name]} {
        set arcs [dict get $model_arcs $port_name]
      }
      foreach role $wanted {
        if {"$clock $role" ni $arcs} {
          fail "$model has no $role arc from $clock at $port_name"
        }
      }
      incr checked_pins
    }
  }
}

set result [open $::env(OUT) w]
puts $result [format "%s %s %s setup %.4f hold %.4f flow_setup %.4f flow_hold %.4f level_setup %.4f level_hold %.4f unloaded_drivers %d model %s pins_checked %d ports_without_arcs %d" \
  $design $mode $corner $setup $hold [dict get $flow setup] [dict get $flow hold] \
  [dict get $level_figures setup] [dict get $level_figures hold] $unloaded \
  $model_name $checked_pins [llength $ports_without_arcs]]
close $result
set report [open [file rootname $::env(OUT)].rpt w]
puts $report "Ports without an arc in $model_name: [join $ports_without_arcs]"
close $report
report_checks -path_delay max -digits 4 >> [file rootname $::env(OUT)].rpt
report_checks -path_delay min -digits 4 >> [file rootname $::env(OUT)].rpt

stop_on_failures
puts "READBACK PASS $design $mode $corner: setup [format %.4f $setup] ns, hold [format %.4f $hold] ns"
