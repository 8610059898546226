# One timing view: one level, one mode, one corner, from the handed-off
# netlist and parasitics.
set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set view $::env(VIEW_LIB)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

# A timing view takes its arcs from the constraints, and set_driving_cell
# would be counted into every arc from an input, so the drivers are left out.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source flow/common/open_gates.tcl
read_spef $::env(VIEW_SPEF)
puts "view: $design $mode, [llength $released] clock gate enables released"

write_timing_model -library_name [file rootname [file tail $view]] -cell_name $design $view
puts "view: $view"

proc tx_arcs_read_parasitics {} {
  read_spef $::env(VIEW_SPEF)
}
source flow/common/tx_arcs.tcl
