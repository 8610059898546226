source flow/common/open.tcl
source flow/common/scan.tcl
open_checkpoint 3_pdn.odb
read_constraints $::env(SDC_FUNC)

set_routing_layers -signal $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) \
  -clock $::env(PLACE_CLOCK_MIN_LAYER)-$::env(PLACE_MAX_LAYER)
set_global_routing_layer_adjustment $::env(PLACE_MIN_LAYER)-$::env(PLACE_MAX_LAYER) $::env(PLACE_LAYER_ADJUSTMENT)

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# One chain per clock domain. In the functional constraints the tx flops are on
# tx_clk, which the shift mode replaces by core_clk through the divider bypass.
scan_stitch {
  {core_clk scan_in[0] scan_out[0]}
  {tx_clk scan_in[1] scan_out[1]}
  {rx_fclk scan_in[2] scan_out[2]}
  {ring_clk scan_in[3] scan_out[3]}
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

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added since the grid
global_connect

write_db $out/4_place.odb
source flow/common/report.tcl
report_stage 4_place
