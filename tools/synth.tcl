# Synthesis of one level, called as gatesyn tools/synth.tcl with key and value pairs
array set arg {libs {} lefs {} blackbox {}}
array set arg $argv
set top $arg(top)
set out $arg(out)
# The flow platform's views of the kit, which the layout and sign-off read too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

# Libraries: the slow standard cells first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $arg(libs) {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $arg(lefs) {
  read_lef $lef
}

# Cells kept out of the logic. Scan flip-flops and lockup latches are put in by the
# layout flow, and delay cells are left to hold repair.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
}

# Registers stay as written, in their own polarity, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart in the reports only, and logic is optimised across them
set_keep_hierarchy -all -across

foreach module $arg(blackbox) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$arg(rtl)
read_sdc -read_dir /opt/signoff $arg(sdc)

file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
