export DESIGN_NAME := aizpute_nhc
export DESIGN_JSON ?= design.json
SDC_FUNC ?= constraints/aizpute_nhc.func.sdc
SDC_SHIFT ?= constraints/aizpute_nhc.shift.sdc
export SDC_FUNC SDC_SHIFT

# the banks, and the partition's views as its own flow writes them
PARTITION_VIEWS ?= $(BUILD)/nhc_port
export DESIGN_MACRO_LEFS = $(KIT_DIR)/lef/fakeram7_256x256.lef $(PARTITION_VIEWS)/nhc_port.lef
export DESIGN_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram7_256x256.lib $(PARTITION_VIEWS)/nhc_port_ss.lib
# the bank has one view; the partition has its own at FF
export DESIGN_MACRO_LIBS_FAST = $(KIT_LIB_DIR)/fakeram7_256x256.lib $(PARTITION_VIEWS)/nhc_port_ff.lib

# synthesis, with the partition kept as a black box
export SYNTH_VT := LVT RVT SLVT
export SYNTH_PERIOD_PS := 1000
export SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
export SYNTH_CLOCK_GATE_MIN_FLOPS := 4
export SYNTH_NONSCAN_MODULES := nhc_sync* nhc_reset_sync*
export SYNTH_BLACKBOXES := nhc_port
export SYNTH_MACRO_LIBS = $(KIT_LIB_DIR)/fakeram7_256x256.lib

# floorplan, south to north
export FLOORPLAN_MARGIN_X_UM := 0.864
export FLOORPLAN_MARGIN_Y_UM := 0.54
export FLOORPLAN_EDGE_UM := 2.16
export FLOORPLAN_END_UM := 10
export FLOORPLAN_CHANNEL_UM := 10
export FLOORPLAN_CROSSBAR_UM := 22
export FLOORPLAN_BANK_HALO_UM := 2
export FLOORPLAN_PAIR_CHANNEL_UM := 40
export FLOORPLAN_NORTH_UM := 15
export FLOORPLAN_INGEST_SPAN_UM := 270
export FLOORPLAN_REGISTER_STRIP_UM := 8
export FLOORPLAN_LANE_STRIP_UM := 6
export FLOORPLAN_REQUEST_RELAY_UM := 30
export FLOORPLAN_REQUEST_RELAY_HEIGHT_UM := 10
export FLOORPLAN_RETURN_RELAY_UM := 50
export FLOORPLAN_RETURN_RELAY_HEIGHT_UM := 7
export FLOORPLAN_DESCRIPTOR_UM := 24
export FLOORPLAN_DESCRIPTOR_HEIGHT_UM := 7
export FLOORPLAN_ALLOCATOR_UM := 120
# logic levels searched back from the descriptor copies for their source registers
export FLOORPLAN_ALLOCATOR_DEPTH := 8
export FLOORPLAN_PIN_ORDER := flow/nhc_port/pin_order.txt
export FLOORPLAN_TAP_DISTANCE_UM := 25

# power grid
export PDN_PIN_LAYER := M7
export PDN_M5_WIDTH_UM := 0.12
export PDN_M5_PITCH_UM := 5.4
export PDN_M6_WIDTH_UM := 0.288
export PDN_M6_PITCH_UM := 10.8
export PDN_M7_WIDTH_UM := 0.544
export PDN_M7_PITCH_UM := 10.8

# placement
export PLACE_MIN_LAYER := M2
export PLACE_MAX_LAYER := M7
export PLACE_CLOCK_MIN_LAYER := M5
export PLACE_SIGNAL_RC_LAYER := M6
export PLACE_LANE_HOP_UM := 60
export PLACE_LANE_REPEATER := BUFx12f_ASAP7_75t_L
export PLACE_LANE_SPLIT := 1
export PLACE_LANE_GATE := OR2x6_ASAP7_75t_SL
export PLACE_DONT_USE := BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export PLACE_LAYER_ADJUSTMENT := 0.25
export PLACE_DENSITY := 0.60
export PLACE_SCAN_COLUMN_UM := 20
export PLACE_MAX_WIRE_UM := 150
export PLACE_SETUP_PASSES := 10

# routing
export ROUTE_MIN_LAYER := M2
export ROUTE_MAX_LAYER := M7
# The trees are built for M5 wire, and on M4 and below the router detoured
# the trunk's west half (173 um of route for a 98 um hop, 122 ps at FF against
# 60 ps for the same hop east, top-signoff-1), so clock nets start at M5.
export ROUTE_CLOCK_MIN_LAYER := M5
export ROUTE_LAYER_ADJUSTMENT := 0.25
# Resistance-aware layer assignment puts the long hauls on M6: on the tree of
# top-cts-5 with clocks from M5 up, the worst slack before repair was
# -207.7 ps (TNS -56,845 ps) against -590.9 ps after repair with the plain
# assignment (top-route-4).
export ROUTE_RESISTANCE_AWARE := 1
# No setup repair at global route: after the resistance-aware route it
# stopped in the router with GRT-0183 (heap underflow during 3D maze
# routing) on a lane net, gen_pair[1].lane_data_out[500], as it had on top-8.
export ROUTE_SETUP_PASSES := 0
# A second resistance-aware route after repair (route_refresh.tcl) gained
# nothing once setup repair was off: -166.7 ps and TNS -44,166 ps before it,
# -168.2 ps and -43,703 ps after it (top-route-7).
export ROUTE_REFRESH := 0
export ROUTE_SETUP_TNS_PERCENT := 0
export ROUTE_HOLD_MARGIN_PS := 6
# Hold is repaired at the slow corner only. With the fast corner loaded as
# well the repair had not ended after 105 minutes (TNS from -165.6 to
# -36.7 ns, worst -172.8 ps on scan hops between clock branches, top-route-3).
export ROUTE_CORNERS := slow
export ROUTE_FREE_PORTS := scan_en
export ROUTE_THREADS := 12

# ECO sessions on the routed database, each at one corner in one mode and
# timed on the routed layout's extracted parasitics (corner:mode for hold
# repair, corner:mode:slew for slew repair, corner:mode:setup for setup
# repair by sizing); none skips the stage. Setup is repaired first, hold at
# SS and FF in both modes, then setup again for what the FF sessions took
# from SS, then slew at SS (with the slew session before that setup session,
# 44 pins were over the limit in top-signoff-7), and the last two sessions
# mend the hold of the nets that the setup and slew repairs changed. The
# setup sessions only size and swap cells: on the reloaded guides of a
# routed top a repair that buffers stopped with RSZ-0074 (a buffer tree built from a route that
# reaches fewer loads than its net has), and with Steiner trees its
# incremental global route stopped with GRT-0703 (top-eco-3). Sizing alone
# took top-eco-3's session 4 from -163.2 to -78.9 ps in 309 s, 134 cells,
# before RSZ-0074 stopped it too, at a resized driver.
export ECO_TCL := flow/aizpute_nhc/eco.tcl
export ECO_ROUTE_TCL := flow/aizpute_nhc/eco_route.tcl
export ECO_SESSIONS := slow:func:setup slow:func fast:func fast:shift slow:shift slow:func:setup slow:func:slew fast:func slow:func
export ECO_SETUP_MARGIN_PS := 10
export ECO_SETUP_PASSES := 4
export ECO_HOLD_MARGIN_PS := 5
# Scan hops between clock branches lost up to 9 ps of FF hold in the full
# route after the sessions (clean-5), and shift leaves them hundreds of
# picoseconds of setup.
export ECO_SHIFT_HOLD_MARGIN_PS := 12
# The partitions' hold arcs carry their clock latency and input paths with
# no derate, so the fast sessions add 10% of each partition clock pin's
# latest internal latency to its hold uncertainty: the late 5% on that
# latency and the early 5% on an input path no longer than it, which flat
# timing applies and the view cannot (ring hops -8.2 ps flat at FF, clean-5).
export ECO_PARTITION_HOLD_SHARE := 0.1
# The banks' clock pins took 35 ps of hold uncertainty in the fast sessions
# of top-eco-5, and the FF session's buffers on their write data then cost
# 303 ps of setup at SS. The eco script still takes
# ECO_MACRO_HOLD_UNCERTAINTY_PS where it is set.
export ECO_SLEW_MARGIN_PCT := 10
# Register clock pins over this slew at SS get a buffer at the pin in the
# slew session; the specification holds them to 60 ps at TT.
export ECO_CLOCK_PIN_SLEW_PS := 70
export ECO_CLOCK_PIN_BUFFER := BUFx4_ASAP7_75t_L
# A fast hold session times setup with the data path's cell delays scaled
# to about SS (the kit's SS over FF: BUFx2_ASAP7_75t_R 21.5 against 10.8 ps,
# SDFHx1 clock to Q 77.5 against 40.2 ps, ICGx1 42.4 against 19.8 ps, with
# the late 5% derate), and its repair keeps that setup slack above the
# margin. Timed at FF alone, top-eco-5's FF session buffered the banks'
# write data where the near and the far banks share a driver, and took SS
# setup from +11.7 to -291.3 ps. The margin covers what the scaled FF
# setup cannot see: at FF the banks' clocks arrive later against the write
# data's launch than at SS (71 ps at bank 0 on top-cts-31's tree).
export ECO_FAST_SETUP_DERATE := 2.1
export ECO_FAST_SETUP_MARGIN_PS := 60
# The last session takes up every signal wire and the whole top is routed
# again (all), as every full route of the top has converged. The held route
# of the changed nets alone (held, with ECO_HELD_ITERATIONS, ECO_HELD_ROUNDS
# and ECO_HELD_MARGIN_UM) kept the sessions' timing on a scratch round, but on
# the whole stage's 6,984 changed nets it left 16 to 319 violations in the
# dense middle of the strip after five rounds (top-eco-7), and a route of the
# changed nets in the database itself (changed) reran the whole top on top
# of their wires (top-eco-2, eco_changed_nets). A second session round after
# the full route, whose changed nets were routed beside the rest held
# (route:all in ECO_SESSIONS, ECO_REROUTE held, top-eco-9), met setup and hold
# in its sessions, but sign-off then read FF hold -32.1 ps at 360 endpoints
# and found 768 router patches of the spliced nets missing from the GDS
# (top-signoff-11), so the top keeps one round and the full route.
export ECO_REROUTE := all
export ECO_ROUTE_THREADS := 14
export ECO_ROUTE_ATTEMPTS := 3

# Threshold swaps after the ECO's full route (flow/common/eco_swap.tcl): the
# route moved setup and FF hold by a few picoseconds each time (top-signoff-10:
# -6.4 and -1.1 ps), and a swap keeps every wire. A slow and fast session in
# each mode, the functional mode again last; paths are repaired to the
# targets, and no swap takes the other side below its margin. Hold is
# repaired to 5 ps: at a target of 2 ps clean-4's top kept one FF hold miss
# of -3.0 ps at sign-off (a scan hop from a partition's rd_data pin into the
# ingest), which the stage's session had read at 2 ps or more.
export SWAP_SESSIONS := func shift func
export SWAP_ROUNDS := 6
export SWAP_SETUP_TARGET_PS := 3
export SWAP_HOLD_TARGET_PS := 5
export SWAP_SETUP_MARGIN_PS := 5
export SWAP_HOLD_MARGIN_PS := 5

# Buffers for the last slew misses after the swaps (stage 6_5_slew,
# flow/common/eco_slew.tcl, flow/py/slew_buffers.py): the pins left over the
# libraries' 320 ps sit at the far ends of long wires whose drivers are at
# SLVT already (lane hops and two scan enable nets of 53 and 55 pins,
# top-signoff-13). With SLEW_TARGET_PS set, every net with a pin over it at
# either corner gets a buffer halfway along, or one for each group of at most
# SLEW_GROUP sinks, and only the changed nets are routed, beside every other
# wire held. The stage is left out here: on clean-3's top it closed slew at
# every corner (slew-2), but the router, which takes the held wires as special
# wires, left 29 corner-to-corner and end-of-line spacing violations against
# them that it did not count, and sign-off's routing and DRC checks failed on
# them (runs/top_slew.rst). make slew-aizpute_nhc SLEW_TARGET_PS=310 runs it.
export SLEW_BUFFER := BUFx12f_ASAP7_75t_SL
export SLEW_GROUP := 20
export SLEW_ROUTE_THREADS := 8
export SLEW_ROUTE_ITERATIONS := 64

# GDS: the kit's fakeram has an abstract only
export GDS_MACROS = $(PARTITION_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY := fakeram7_.*

# clock trees
export CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_INVERTER := INVx13_ASAP7_75t_SL
export CTS_TRUNK_SPACING_UM := 150
export CTS_TRUNK_LAYERS := M6 M7
export CTS_TRUNK_WIDTH_UM := 0.16
# A rule spacing of 0.12 um, at which the extraction rules show no coupling,
# takes seven M6 tracks, and the global route then ran its 50 extra
# iterations and dropped the rule from a trunk net in slice 2 (GRT-0273,
# top-route-16). 0.072 um is the least that the spacing table allows wide
# wire, five tracks.
export CTS_TRUNK_WIRE_SPACING_UM := 0.072
# The trunk's model wire, as the extraction gives it: over the 33 trunk nets
# longer than 50 um of top-signoff-7's layout, its SS parasitics hold
# 14.55 ohm/um and 0.127 fF/um, vias and pin access included (2,193 ohm and
# 23.6 fF on core_clk_trunk_to_west_net's 164 um). The rules hold the
# minimum width only, so the rule's 160 nm gets no credit for its width.
export CTS_TRUNK_RES_OHM_UM := 14.55
export CTS_TRUNK_CAP_FF_UM := 0.127
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_HANG_REACH_UM := 150
# registers a leaf of the ingest port registers' own tree drives at most
export CTS_PORT_LEAF_SINKS := 24
export CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_L
# SRAM clock pins get no lead: the far requests reach the macros at the
# end of a long haul, and the lead missed hold at FF on write data.
export CTS_SRAM_LEAD_PS := 0
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_R
export CTS_DELAY_STEP_PS := 30
export CTS_SETUP_PASSES := 2
export CTS_SETUP_TNS_PERCENT := 0
export CTS_HOLD_MARGIN_PS := 10
