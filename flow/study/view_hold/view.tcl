source $::env(STUDY_DIR)/libs.tcl
read_verilog $::env(STUDY_DIR)/block.v
link_design block

set ::timing_view 1
read_sdc $::env(STUDY_DIR)/block.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name block_ff -cell_name block $::env(STUDY_OUT)/block_ff.lib
