export DESIGN_NAME := nhc_port
export DESIGN_JSON ?= designs/nhc_port.json
SDC_FUNC ?= constraints/nhc_port.func.sdc
SDC_SHIFT ?= constraints/nhc_port.shift.sdc
export SDC_FUNC SDC_SHIFT
export FLOW_TIMING_TCL := flow/nhc_port/timing.tcl
# Timing views: the forwarded clock's arcs, which write_timing_model leaves
# out, are measured in the views' sessions (flow/common/tx_arcs.tcl): the
# tree's root (the divider bypass mux), the clock there, the forwarded clock
# pin, and the outputs that the tree launches.
export VIEW_ARCS_GROUPS := tx_clk_root u_tx_clock.u_bypass.u_mux/Y tx_clk tx_fclk {tx_data[*] scan_out[1]}

# synthesis
export SYNTH_VT := LVT RVT SLVT
export SYNTH_PERIOD_PS := 1000
export SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_FLOPS := 4
export SYNTH_NONSCAN_MODULES := nhc_sync* nhc_reset_sync*

# floorplan
export FLOORPLAN_UTILIZATION := 0.58
# routed cell and tap area over the scan-inserted cell area
export FLOORPLAN_ROUTED_GROWTH := 1.17
export FLOORPLAN_DIE_WIDTH_UM := 137.376
export FLOORPLAN_MARGIN_X_UM := 1.296
export FLOORPLAN_MARGIN_Y_UM := 1.08
export FLOORPLAN_PIN_ORDER := flow/nhc_port/pin_order.txt
export FLOORPLAN_TAP_DISTANCE_UM := 25

# power grid
export PDN_PIN_LAYER := M6
export PDN_M5_WIDTH_UM := 0.12
export PDN_M5_PITCH_UM := 5.4
export PDN_M6_WIDTH_UM := 0.288
export PDN_M6_PITCH_UM := 5.4

# placement
export PLACE_MIN_LAYER := M2
export PLACE_MAX_LAYER := M6
export PLACE_CLOCK_MIN_LAYER := M4
export PLACE_LAYER_ADJUSTMENT := 0.25
export PLACE_DENSITY := 0.66
export PLACE_SCAN_COLUMN_UM := 10

# clock tree
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_BRANCH_BUFFER := BUFx2_ASAP7_75t_L
export CTS_BRANCH_STEP_PS := 12
export CTS_BRANCH_FAST_BUFFER := BUFx2_ASAP7_75t_SL
export CTS_HOLD_MARGIN_PS := 6
export CTS_GATE_ENABLE_MARGIN_PS := 60
export CTS_GATE_DRIVER := ICGx5_ASAP7_75t_R
export CTS_GATE_BUFFER := BUFx4_ASAP7_75t_L
export CTS_TX_LEAD_PS := 16
export CTS_TX_LAG_ROOM_PS := 24
export CTS_DIVIDER_FLOP := SDFHx2_ASAP7_75t_SL
export CTS_DIVIDER_INVERTER := INVx2_ASAP7_75t_SL
export CTS_DIVIDER_MUX := AO22x2_ASAP7_75t_SL

# routing
export ROUTE_MIN_LAYER := M2
export ROUTE_MAX_LAYER := M6
export ROUTE_CLOCK_MIN_LAYER := M4
export ROUTE_LAYER_ADJUSTMENT := 0.25
export ROUTE_SETUP_PASSES := 20
export ROUTE_SETUP_TNS_PERCENT := 100
export ROUTE_SETUP_MARGIN_PS := 8
export ROUTE_HOLD_MARGIN_PS := 8
# hold is repaired with the slow and the fast corner loaded
export ROUTE_CORNERS := slow fast
export ROUTE_FREE_PORTS := scan_en
export ROUTE_CORNERS_TCL := flow/nhc_port/route_corners.tcl
export ROUTE_THREADS := 12

# ECO sessions on the routed database (corner:mode for hold, corner:mode:setup
# or corner:mode:slew; slow+fast loads both corners); none skips the stage.
# The route stage repairs in the functional mode on estimates, and on the
# partition with the completion header fields the extracted layout missed
# slew by 22.4 ps on two buffered nets of 73 and 95 loads, setup by 15.0 ps at
# 6 endpoints and shift hold by 12.6 ps at scan_in[1] (port-signoff-19), so
# the sessions repair those on the extracted layout. Each round costs a
# detailed route of every net.
export ECO_SESSIONS := slow:func:slew fast:func slow:shift fast:shift slow:func:setup fast:func
export ECO_SLEW_MARGIN_PCT := 10
export ECO_SLEW_LIMIT_PS := 320
export ECO_SLEW_GROUP := 24
export ECO_SLEW_BUFFER := BUFx6f_ASAP7_75t_L
export ECO_SETUP_TCL := flow/nhc_port/eco_setup.tcl
export ECO_SETUP_MARGIN_PS := 5
# The setup session comes after the hold sessions and is followed by a fast
# one. A setup repair to 10 ps ahead of the fast session sped up unit_valid's
# path to u_queue_engine.descriptor_valid (+10.3 ps at SS), whose hold at FF
# then took another buffer at the pin, and setup missed by 24.8 ps
# (port-signoff-7).
export ECO_SETUP_PASSES := 4
export ECO_SPLIT_BUFFER := BUFx2_ASAP7_75t_L
export ECO_REROUTE := all
export ECO_HOLD_MARGIN_PS := 8
export ECO_EDITS_TCL := flow/nhc_port/eco_edits.tcl
export ECO_DELAY_BUFFER := BUFx2_ASAP7_75t_L
export ECO_TX_LEAD_PS := 4
export ECO_TX_LAG_ROOM_PS := 30

# Hold left after the ECO route is repaired by a slower flavour of the last
# data cell of each failing path, timed at FF alone (flow/nhc_port/hold_swap.tcl):
# after the sessions above the shift hold at FF still missed by 0.045 ps at
# scan_in[1] into tx_data[0] SI (port-signoff-21).
export SWAP_TCL := flow/nhc_port/hold_swap.tcl
export SWAP_SESSIONS := shift func
export SWAP_ROUNDS := 3
export SWAP_HOLD_TARGET_PS := 3
export SWAP_INPUT_HOLD_TARGET_PS := 12
export SWAP_SETUP_MARGIN_PS := 60

# GDS
export GDS_ALLOW_EMPTY :=
