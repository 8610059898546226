source flow/common/open.tcl
open_checkpoint 6_3_eco_placed.odb
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

filler_placement $::env(KIT_FILL_CELLS)
check_placement -verbose
global_connect

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/reports/6_3_eco.drc.rpt -output_maze $out/reports/6_3_eco.maze.log \
  -drc_report_iter_step 10 -verbose 1
write_db $out/6_3_eco.odb
