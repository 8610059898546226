source flow/common/open.tcl
source flow/common/report.tcl
# the ECO's database, or the threshold swaps' where that stage runs
set input 6_3_eco
if {[info exists ::env(FINAL_IN)]} {
  set input $::env(FINAL_IN)
}
open_checkpoint $input.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_TIMING_TCL)]} {
  source $::env(FLOW_TIMING_TCL)
}

global_connect
check_placement -verbose

# A net named like an instance makes the written Verilog illegal (the top's
# trunk buffers and their nets), so such a net takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# hand-off views of the routed level, written before extraction
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final.pg.v

# parasitics with the kit's extraction rules
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $out/6_final.spef
report_stage 6_final extracted

# routing markers left by the router
set markers 0
if {[file exists $out/reports/6_2_route.drc.rpt]} {
  set file [open $out/reports/6_2_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set file [open $out/reports/6_final.metrics.txt a]
puts $file "router_markers $markers"
close $file
