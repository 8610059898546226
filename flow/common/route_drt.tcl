source flow/common/open.tcl
open_checkpoint 6_1_grt.odb
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)

# Detailed route of the global route's guides, in a session of its own, so
# that the timing sessions' memory is not held through it. It runs at its
# own pinned thread count, since the router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/reports/6_2_route.drc.rpt -output_maze $out/reports/6_2_route.maze.log \
  -drc_report_iter_step 10 -verbose 1
write_db $out/6_2_route.odb
