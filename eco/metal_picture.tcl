# Picture of the spares that the metal-only ECO used, beside the configuration logic,
# ring node and ingest, drawn by OpenROAD from the DEF: used spares highlighted, the
# others selected, wires left out
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set report [open $::env(REPORT)]
set listing 0
while {[gets $report line] >= 0} {
  if {[string match "cells used:*" $line]} {
    set listing 1
  } elseif {[string match "nets rerouted:*" $line]} {
    set listing 0
  } elseif {$listing} {
    select -type Inst -name [lindex $line 0] -highlight 0
  }
}
close $report
save_image -area {2000 820 2750 1260} -width $::env(WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
