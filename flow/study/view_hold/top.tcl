source $::env(STUDY_DIR)/libs.tcl
if {$::env(STUDY_CASE) eq "flat"} {
  read_verilog $::env(STUDY_DIR)/block.v
  set endpoints {u_b/r_in/D u_b/r_in2/D}
} else {
  read_lef $::env(STUDY_DIR)/block.lef
  read_liberty $::env(STUDY_OUT)/block_ff.lib
  set endpoints {u_b/din u_b/din2}
}
read_verilog $::env(STUDY_DIR)/top.v
link_design top
read_sdc $::env(STUDY_DIR)/top.sdc

# the fast ECO sessions' scaling of the partitions' hold arcs
if {$::env(STUDY_CASE) eq "view_derated"} {
  set_timing_derate -cell_check -early $::env(STUDY_HOLD_DERATE) [get_cells -filter "ref_name == block" *]
}

foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
  puts [format "study %s %s slack %.2f" $::env(STUDY_CASE) $endpoint [get_property $path slack]]
}
