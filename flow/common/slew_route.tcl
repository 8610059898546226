# Slew stage: the changed nets routed alone. The layout comes from the held
# route's DEF (flow/py/held_route.py hold), in which every other net is a
# special net whose wires the router takes as fixed shapes. The router does
# not hold its new wires to the corner-to-corner and end-of-line spacing of
# those special wires: on clean-3's top it counted 0 violations where
# sign-off's routing and DRC checks found 29 (slew-2), and with the held wires
# as ordinary FIXED wires it found no access point on a scan enable pin.
set out $::env(FLOW_OUT)
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(DESIGN_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SLEW_HELD_DEF)

set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
  -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
set_thread_count $::env(SLEW_ROUTE_THREADS)
global_route -congestion_report_file $out/reports/6_5_slew.congestion.rpt
detailed_route -droute_end_iter $::env(SLEW_ROUTE_ITERATIONS) \
  -output_drc $out/reports/6_5_slew.drc.rpt -verbose 1
write_db $::env(SLEW_ROUTED_ODB)
write_def $::env(SLEW_ROUTED_DEF)
