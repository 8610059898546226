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

# hold arcs scaled by an early check derate
if {$::env(STUDY_CASE) eq "view_derated"} {
  set_timing_derate -cell_check -early $::env(STUDY_HOLD_DERATE) [get_cells -filter "ref_name == block" *]
}

# the fast ECO sessions' hold uncertainty at the blocks' clock pins: the
# clock's own 10 ps and a share of the view's latest internal latency
if {$::env(STUDY_CASE) eq "view_uncertainty"} {
  set channel [open $::env(STUDY_OUT)/block_ff.lib]
  set text [read $channel]
  close $channel
  set tree [string range $text [string first max_clock_tree_path $text] end]
  set latency [tcl::mathfunc::max {*}[lrange [regexp -all -inline {[0-9.]+(?="\))} $tree] 0 1]]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == block" *] -filter "direction == input && name == clk"]
  set_clock_uncertainty -hold [expr {10 + $::env(STUDY_HOLD_SHARE) * $latency}] $pins
  puts [format "study view_uncertainty latency %.2f" $latency]
}

foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
  puts [format "study %s %s slack %.2f" $::env(STUDY_CASE) $endpoint [get_property $path slack]]
}
