source flow/common/open.tcl

# The views come from the final database and its extracted parasitics. An
# earlier checkpoint can stand in with global-route estimates, so that the top
# can be placed while the partition is still being routed.
set source 6_final
if {[info exists ::env(VIEW_SOURCE)]} {
  set source $::env(VIEW_SOURCE)
}
open_checkpoint $source.odb

# A timing view takes its arcs from the constraints, and set_driving_cell
# would be counted into every arc from an input, so the view's session
# leaves the drivers out.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_TIMING_TCL)]} {
  source $::env(FLOW_TIMING_TCL)
}
if {$source eq "6_final"} {
  read_spef $out/6_final.spef
} else {
  estimate_parasitics -global_routing
}

set view_name $::env(DESIGN_NAME)_$::env(VIEW_SUFFIX)
set views $out
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views
# A level that forwards a clock (VIEW_ARCS_GROUPS) gets its transmit arcs
# measured here, and flow/py/view_arcs.py adds them to the model in the form
# that a session on the layout can read (no internal pin).
set model $views/$view_name.lib
if {[info exists ::env(VIEW_ARCS_GROUPS)] && $::env(VIEW_ARCS_GROUPS) ne ""} {
  set model $views/$view_name.model.lib
}
write_timing_model -library_name $view_name -cell_name $::env(DESIGN_NAME) $model

# the abstract, once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

if {$model ne "$views/$view_name.lib"} {
  proc tx_arcs_read_parasitics {} {
    if {$::source eq "6_final"} {
      read_spef $::out/6_final.spef
    } else {
      estimate_parasitics -global_routing
    }
  }
  set ::env(VIEW_LIB) $model
  set ::env(VIEW_ARCS) $views/$view_name.arcs.tsv
  source flow/common/tx_arcs.tcl
}
