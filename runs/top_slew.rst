Slew buffers after the swaps (slew-1, slew-2)
=============================================

The slew pins left after the threshold swaps (24 at SS, 27 at TT, 35 at FF in top-signoff-13) sit at the far ends of long wires whose drivers are at SLVT already: lane hops and two scan enable nets of 53 and 55 pins. The sessions measured 24.0 ps at the output of the scan enable buffer ``wire46413`` (BUFx24) and 355.1 ps at ``drive_units[26]`` SE at FF, and 6.9 ps at ``lane_repeater_168/Y`` against 327.4 ps at ``lane_gate_162/A``, so the wire alone makes the slew.

Stage 6_5_slew (``flow/common/eco_slew.tcl``, ``flow/py/slew_buffers.py``, ``flow/common/slew_route.tcl``, ``flow/py/def_splice.py``) lists every net with a pin over ``SLEW_TARGET_PS`` at SS or FF on the swap stage's extraction, gives a one-sink net a buffer halfway along and a larger net one buffer for each group of at most 20 sinks, places each buffer among the fill cells nearest its target where no M1 wire and the fewest M2 wires cross it, fills the gaps again, routes only the changed nets in a DEF where every other net is a special net with its wires, and puts their wires back into the full layout through DEF. A DEF written and read back keeps every wire of clean-3's top as it was (61,544 nets, 4,406,906 wire opcodes, the router's patches included); only LOCKED placement becomes FIRM, which the splice sets back.

Runs on clean-3's top after its swaps (top-swap-2), by a scratch script with the stage's scripts:

================ =====================================================================================================================
Run              Result
================ =====================================================================================================================
target 290 ps    427 pins on 126 nets over 290 ps; not buffered
slew-1           target 310 ps: 147 pins on 44 nets (a ring_clk net left alone), 52 buffers, 96 nets routed beside 61,494 held in 3.5 min with 0 violations counted by the router; sign-off (``--only slack,electrical,parasitics``): slew 1 pin at SS (``clock_pin_stub_1/A``, 320.1 ps, the ring_clk net), none at TT and FF, setup +5.5 ps at SS, slack items as in top-signoff-13; placement and LVS pass; routing fails on 42 rule violations (corner spacing on M2 to M4, end-of-line on M4 and M5), each between a rerouted net and a held one
slew-2           the same with a clock net buffered where a pin is over the libraries' limit: 53 buffers on 45 nets, 98 nets routed, 0 violations counted by the router; full ``signoff run`` with the views and constraints of tx-view-2: electrical passes at every corner and mode (no pin over 320 ps), LVS, equivalence, gate-level simulation, crossings, clocks, constrained, exceptions and sdc pass, setup +5.5 ps at SS; routing fails as in slew-1 and DRC on 29 spacing violations (M2.S.6 7, M3.S.6 18, M4.S.2 4), all where rerouted wires meet held ones
spacing rule     the changed nets routed at twice each layer's spacing: 3,604 violations after the router's first iteration (against 81 at 80% in slew-2); stopped
FIXED wires      the held nets kept as ordinary wires with FIXED status instead of special ones, so that the router checks against them: 1,223 violations at 80% of the first iteration, and the router stopped on a scan enable pin with no access point (DRT-1231)
================ =====================================================================================================================

So the buffers close slew, and the route of the changed nets beside special wires leaves spacing violations that the router does not count. The stage stays in the flow but is left out of the top's configuration (``SLEW_TARGET_PS`` unset; ``make slew-aizpute_nhc SLEW_TARGET_PS=310`` runs it); its make recipe has not yet run through (a test was stopped when the session ran out of time), only the scratch script with the same steps. Next: a route round that releases the held nets next to the new wires where the kit's spacing rules would need it, found by a check that the flow owns.
