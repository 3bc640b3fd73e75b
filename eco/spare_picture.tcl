# Picture of a level with its spare cells highlighted, drawn by OpenROAD from the DEF,
# wires left out
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

select -type Inst -name spare_* -highlight 0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Ground false} $::env(IMAGE)
