source flow/common.tcl

read_db $build/4_place.odb
read_timing_views
source $platform/setRC.tcl

# The view is written without the clock port's driving cell, because
# write_timing_model would add its delay to every arc.
set clock_port_driver 0
read_constraints
estimate_parasitics -placement

# OBSTRUCTIONS
# Every layer that the partition routes is blocked over its core. The
# margin between the core and the die edge stays open, so that the top
# reaches the pins there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# VIEWS
# One corner is loaded in this session, so the view carries SS figures
# only. The LEF keeps the M6 supply straps as pins.
set views $build/abstract
write_abstract_lef $views/$top.lef
write_timing_model -library_name ${top}_ss -cell_name $top $views/${top}_ss.lib
write_verilog $views/$top.v
