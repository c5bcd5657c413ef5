source flow/common.tcl

read_db $build/4_place.odb
read_timing_views
source $platform/setRC.tcl

# The view is written without the clock port's driving cell, because
# write_timing_model would add its delay to every arc.
set clock_port_driver 0
read_constraints
estimate_parasitics -placement

# VIEWS
# One corner is loaded in this session, so the view carries SS figures
# only. The LEF keeps the M6 supply straps as pins and blocks the layers
# that the partition routes.
set views $build/abstract
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_timing_model -library_name ${top}_ss -cell_name $top $views/${top}_ss.lib
write_verilog $views/$top.v
