# Picture of the ECO's cells beside the status logic of the top, drawn by OpenROAD from
# the DEF, with the new cells highlighted and the wires left out
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

foreach pattern {eco_* u_config.frame_exponent* u_config.out_of_reset* u_config.snapshot\\\[4\[1-5\]* \
  u_ring.status_hold\\\[4\[1-5\]*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -area {2260 860 2520 1040} -width $::env(WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
