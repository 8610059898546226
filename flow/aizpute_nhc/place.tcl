source flow/common/open.tcl
source flow/common/scan.tcl
open_checkpoint 3_pdn.odb
read_constraints $::env(SDC_FUNC)

set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
  -clock $::env(PLACE_CLOCK_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) $::env(PLACE_LAYER_ADJUSTMENT)

# global placement around the fixed banks and partitions, with the register regions of the floorplan
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The top's own chains, one per clock domain. The partitions' chains pass
# through the top from pin to pin.
scan_stitch {
  {core_clk scan_in[32] scan_out[32]}
  {ring_clk scan_in[33] scan_out[33]}
} $::env(PLACE_SCAN_COLUMN_UM) INVx2_ASAP7_75t_$::env(KIT_PRIMARY_VT) $out/reports/scan_chains.txt

# The scan enable and test mode are constants in the functional constraints,
# and the resizer leaves constant nets alone. Their case analysis is lifted
# while ports are buffered and nets repaired, so that their trees get built.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# legal placement, with the new buffers on the supply nets
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/4_place.odb
source flow/common/report.tcl
report_stage 4_place

# the read path's long hauls: E0 to E1 from the partitions' request pins to
# the bank channels, E3 to E4 along the return lanes to the port slices
sta::redirect_file_begin $out/reports/4_place.read_path.txt
report_checks -through [get_pins u_port*/rd_req_*] -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -from [get_cells *u_lane.word*] -to [get_cells *gen_port_slice*data_q*] -group_path_count 3 \
  -fields {slew cap fanout} -digits 1
report_checks -through [get_pins u_port*/rd_data*] -group_path_count 1 -digits 1
sta::redirect_file_end
