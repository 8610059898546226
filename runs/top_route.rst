Top clock tree and routing on the partition's views
===================================================

From top-cts-3 on, the top is built on views of the partition's own layout rather than the budget view: first views written from the partition's global-route checkpoint with estimated parasitics (``VIEW_SOURCE=6_1_grt``), then, from top-9 on, the views of the routed partition (``make views-nhc_port``). The top tree matches its local trees to the late clock tree path of the partition's view (277 ps from the core_clk pin). Its early path, 6.8 ps, is the tx divider's own branch at the pin, so the midpoint of the two, which the stage first used, would have matched the local trees 135 ps early.

Clock tree
----------

=================================== ======================= =======================
Figure (SS, late edge)              top-cts-3               top-cts-4
=================================== ======================= =======================
RTL                                 before 332d431          332d431 (frozen)
top registers, mean insertion       702.7 ps                691.1 ps
top registers, earliest to latest   636.0 to 784.8 ps       658.1 to 748.8 ps
partition clock pins                418.5 to 422.5 ps       418.6 to 425.0 ps
skew across the hierarchy           148.8 ps                90.7 ps
SRAM lead on its branch             61.0 to 82.1 ps         55.1 to 88.3 ps
hold at the SRAM inputs             +38.5 ps                +51.7 ps
hold buffers                        3,113                   2,926
setup WNS / TNS                     -309.0 / -104,900 ps    -322.8 / -78,432 ps
hold WNS                            +4.3 ps                 +1.0 ps
=================================== ======================= =======================

In top-cts-3 the spread came from the north band (636 to 785 ps). With the frozen RTL the skew across the hierarchy is within the specification's 100 ps at the tree stage. The insertion is not: the trunk takes about 420 ps to the partitions' pins against the 250 ps that the plan budgets, and the partition adds its own 277 ps. The worst setup path of top-cts-4 is the return lane into port 7's slice (``gen_port_slice[7].u_slice.data_q[35]``, E3 to E4).

The tx_fclk insertion from the core_clk pin follows from the same figures. The partition's timing session puts tx_fclk at its pin 472 to 497 ps after its core_clk pin (global-route estimates, no derates), of which 230 ps are the divider's flop, its inverter and the bypass mux (AO22x1) where the plan has 150 ps, so with the trunk the total is about 900 ps against 700 ps. Both the trunk and the divider branch need faster stages.

Forwarded clock through the partition's view
--------------------------------------------

The partition's timing view has no arc on any tx_data pin and none from core_clk to tx_fclk. write_timing_model gives tx_fclk only arcs that refer to tx_fclk itself, because the clock is generated inside the block. The top therefore reports ``STA-1062 generated clock p0_tx_fclk source pin p0_tx_fclk missing paths from master clock core_clk`` for every port and cannot time the transmit window through the views. Flat timing of both netlists, which the per-port report uses, does not depend on the view.

Routing
-------

top-route-1 routed top-cts-3. Global routing needed 16 extra iterations to clear its overflow and finished with none, using 32.1% of M6 and 0.9% of M7. After the stage's bounded repair the top had -558.2 ps of setup (TNS -283,545 ps) and +3.4 ps of hold, with 422,667 cells including fill. The first detailed route was killed by the OOM killer at 25.9 GB, 14 minutes in. Resumed from the global-route checkpoint, it reached 80% of its first iteration with 19,320 violations at 23.7 GB and was stopped, because the RTL had changed under it (commit 332d431). At eight threads the top's detailed route needs about 26 GB, so nothing else large can run beside it.

top-route-2 routes top-cts-4 with the plain global route. The resistance-aware layer assignment, which put the long hauls on M6 at global route, is not in the flow, because the repair after it stopped in the router (``runs/top_placement.rst``). The global route had no overflow (M2 22.9%, M4 20.1%, M6 26.7%, M7 0.4%). After the bounded repair the top has -424.3 ps of setup (TNS -97,515 ps) and +4.4 ps of hold at SS, with 45,912 cells besides fill and 20.5% of them SLVT. The worst path is again the return lane into port 7's slice:

.. code-block:: text

   gen_port_slice[7].u_slice.data_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1548.95 1973.23 -424.28 (VIOLATED)

Its detailed route was started at eight threads and was stopped before the end of the session at 60% of its first iteration, with 21,607 violations and 23.8 GB in use after 13 minutes, so a whole detailed route of the top takes one and a half to two hours.

Not run: detailed routing to the end, GDS, sign-off, flat timing and the per-port report of the top.

Second pass after the ring node fix
-----------------------------------

The top was synthesized again with ring node 8's output register cleared on reset (commit d00bc41), placed (top-10) and given its tree (top-cts-5) on the partition's views of port-route-2, globally routed and repaired on those of port-route-3, and finished on those of port-signoff-5. The abstract LEF is the same file in all three and only the timing views differ, so the tree and routed databases were taken as current with ``make -o``. The tree delay buffers now get net names of their own, and the scan inputs' multicycles count launching cycles (c7ab551).

=================================== ======================= =======================
Figure                              top-cts-4               top-cts-5
=================================== ======================= =======================
setup WNS / TNS after placement     -214.7 / -33,602 ps     -237.3 / -39,236 ps
skew across the hierarchy           90.7 ps                 139.0 ps
mean at the top's registers         691.1 ps                695.6 ps
worst hold at the SRAM inputs       +51.7 ps                +25.4 ps
hold cells of the tree stage        2,926                   2,973
setup WNS / TNS after the tree      -322.8 / -78,432 ps     -305.9 / -82,095 ps
=================================== ======================= =======================

top-route-3 repaired hold at global route with the slow and fast corners loaded, as the partition does. Before repair it had 3,139 hold endpoints, the worst -222.2 ps on scan hops from the north band's registers into the allocator and -212.4 ps at the banks' write data. After 105 minutes the repair was still running, with TNS down from -165.6 to -36.7 ns and the worst endpoint at -172.8 ps, and it was stopped. Those scan hops join registers on different branches of the tree, whose arrivals part by up to 270 ps once the clock nets have global-route parasitics, so a hold buffer chain cannot close them at both corners.

top-route-4 repairs hold at SS only. After repair the top has -590.9 ps of setup (TNS -143,070 ps) and +1.1 ps of hold at SS, with 46,469 cells besides fill. The worst path runs from bank 0's read registers at the west end through seven crossbar stages to port 7's slice at the east end:

.. code-block:: text

                      888.6  888.6   clock network delay (propagated)
   959.0 ^ gen_bank[0].u_slice.read_word[41]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  2170.4 v gen_port_slice[7].u_slice.data_q[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      617.8 1617.8   clock network delay (propagated)
                            -590.9   slack (VIOLATED)

The logic and wire take 1,282 ps, and the launching clock arrives 270 ps after the capturing one. The tree was balanced at the tree stage on M5 wire estimates, and with global-route parasitics the west end of the trunk is late. Before the top can close, the tree needs balancing against routed clock wires, and the return lanes need the M6 tracks that the plan gives the long hauls, where the router now leaves them on M2 to M4.

The detailed route of top-route-4 ran in a session of its own at 8 threads and converged with no violation in 5,613 s, at a peak of 25.9 GB: 1,509,772 um of signal wire and 659,073 vias. The final stage took 130 s and the GDS merge with the partition's GDS 14 s.

Top sign-off (top-signoff-1)
----------------------------

The first full run on the routed top (``signoff run signoff/aizpute_nhc.toml --record``, ``build/signoff/aizpute_nhc``) took 36 minutes, of which DRC took most. It was run on the partition's views, GDS and sign-off of port-signoff-5. Its first attempt stopped in every Yosys read of the netlist (``Cannot add cell `\core_clk_north' because a signal with the same name was already created``), because the trunk's buffers and their nets shared names; the final stage now renames such nets (commit 2b49336).

=================== ======================================================================================
Check               Result
=================== ======================================================================================
pass                lock, size, equiv (scan_en held at 0), structure, placement, design, bench, coverage, gatesim, rtl, power (213.5 mW), grid, macros, parasitics, corners, mutants (29 of 30, 17 of 20), ir (1.43%), lvs, drc (0 beyond the stock markers), sdc, goals, faults
crossings           1,262 crossings had no entry; with the entries of commit 3cedeab a later ``--only crossings`` run passes 9 of 9 (``build/signoff_top_cross``)
routing             8 shorts, one under each partition: VSS on M2 at y = 2.164 um against the partition's obstruction
slack               setup -557.5 ps at SS (997 endpoints), -279.2 at TT, -127.2 at FF; hold -48.4 ps at SS, -125.1 at TT and -186.6 at FF in func, down to -186.6 ps in shift
clocks              port skew of the ingest registers 119 to 143 ps against 50; clock slew 137.0 ps at TT on ``bank_row[6]$_DFFE_PP_/CLK`` against 60; skew at the top's registers 277.5 ps, mean arrival 704.0 ps at SS
electrical          slew at SS on 349 pins, worst 517.9 ps on the return lanes of pair 4 against 320
constrained         the partitions' tx_fclk pins have no clock and the 1,160 tx_data outputs no constraint, since the partition's view has no arc for them
exceptions          6 of 30 exceptions match no path, the tx_data multicycles, for the same reason
levels              the partition's own run says FAIL (its setup miss of 16.7 ps)
=================== ======================================================================================

The worst setup path is the one of top-route-4 (bank 0 to port 7's slice, -557.5 ps). The FF hold misses sit at the banks' write data, whose fakeram view is the same at every corner, and on scan hops between clock branches, which the top repairs only at SS. The shorts come from the top's M2 rail segment along the partitions' lower edge, which the power grid leaves inside their obstruction.

Not run on the routed top: the detailed route of the changed nets as an ECO, and a second full sign-off run with the crossing entries.


Third pass: clock layers, resistance-aware routing and the lifted partitions
----------------------------------------------------------------------------

Three causes from top-signoff-1 were taken up together. The routing shorts came from the partitions' lower edge lying on the centre line of the top's VSS followpin rail at y = 2.16 um, which overlapped their obstruction by 9 nm. The trunk's west half was late because the router took its clock nets onto M2 to M4: the hop from ``core_clk_trunk_west_repeater_2`` to ``core_clk_trunk_west`` had 173 um of route for 98 um of distance, 34 um of it on M2, and took 122 ps at FF where the same hop east, on M6, took about 60. The return lanes stayed on M2 to M4 for the same reason. Extracted from the routed top, the slice roots of the west half received the clock 100 ps later than those of the east half, and slices 2 and 3 added another 50 to 70 ps in their local trees.

The fixes were a lift of the partitions by 0.192 um (four M4 and three M6 pitches, so that their side pins stay on the top's tracks), clock nets routed from M5 up, as the trees are built for, and resistance-aware layer assignment in the global route. A scratch route stage on the tree of top-cts-5 (top-route-5) gave these figures at SS:

============================= ============ ======================= =======================
Figure                        top-route-4  top-route-5             top-route-7
============================= ============ ======================= =======================
tree                          top-cts-5    top-cts-5               top-cts-6
clock layers, assignment      M4 up, plain M5 up, resistance-aware M5 up, resistance-aware
setup before repair           —            -207.7 ps               -171.1 ps
TNS before repair             —            -56,845 ps              —
setup at the end of the stage -590.9 ps    -268.1 ps               -168.2 ps
TNS at the end of the stage   -143,070 ps  -38,511 ps              -43,703 ps
hold at the end of the stage  +1.1 ps      -31.5 ps                +6.1 ps
M6 and M7 usage               26.7%, 0.4%  32.3%, 3.2%             33.9%, 2.7%
============================= ============ ======================= =======================

In top-route-5 the setup repair held the worst slack at -201.3 ps, and the incremental route after it, which assigns layers without weighing resistance, left it at -268.1 ps, with a bank word's hop to its first lane gate at 232 ps. The route stage therefore gained a second resistance-aware route of every net and a last hold repair on it (``flow/common/route_refresh.tcl``).

On the new tree (top-cts-6) the setup repair after the resistance-aware route stopped in the router, as on top-8:

.. code-block:: text

   [ERROR GRT-0183] Net gen_pair\[1\].lane_data_out\[500\]: heap underflow during 3D maze routing.
   Error: route.tcl, 58 GRT-0183

top-route-6 therefore ended there, and top-route-7 runs the stage without setup repair at global route (``ROUTE_SETUP_PASSES = 0``), with slew repair and hold repair only. Its second resistance-aware route then changed little, since only the slew repair's 309 buffers had been routed incrementally: -166.7 ps and TNS -44,166 ps before it, -168.2 ps and -43,703 ps after it.

The worst path of top-route-7 is no longer a lane. It is the ingest skid buffer's select, ``u_ingest.skid_count_q[0]`` through one AND2 to the 256 multiplexers in front of ``u_write_fanout.data_q``, which the slew repair buffered as a chain of 15 BUFx16f in series, each driving about 20 loads and the next buffer (about 60 ps a stage). The lanes follow at -164.4 ps (bank 0 to port 7's slice).

Its detailed route started at 8 threads and reached 94 violations by its 7th iteration, and still had the same 94 at its 17th, about 100 minutes in, when it was stopped. Every one was an M5 spacing violation between VSS and a pin stub in the edge band:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS net:net48713
     bbox = (957.0240, 2.1830) - (957.0240, 2.2450) on Layer M5

The top's M5 straps stop short of the partitions, and with the partitions lifted to 2.352 um they ended at 2.183 um, inside the run of the M5 stubs that climb from the south pins to the partitions' pins. The end of each strap then needs more room than the stub beside it leaves, and neither can move. The lift was taken out again. The partitions are back on the 2.16 um grid, and the floorplan removes the row under each partition, so pdngen draws no rail along the partition's edge: on the new ``3_pdn.odb`` the VSS rail at y = 2.16 um exists only in the channels and at the ends of the strip. The straps and stubs keep the geometry that routed clean in top-route-4. The second resistance-aware route is off (``ROUTE_REFRESH = 0``), since it gained nothing here.

The top was then placed, clocked and globally routed again with the row cut (top-cts-7 and top-route-8, on the partition's views of port-eco-6). The tree came out with 120.1 ps of skew and a 691.5 ps mean at the top's registers, and the global route had no overflow (M6 35.1%, M7 3.2%), -182.9 ps of setup (TNS -55,093 ps) and +5.9 ps of hold at SS. Its worst paths are bank 15's read flag to port 0's slice (-182.9 ps) and the ingest select chain (-171.8 ps). Its detailed route was stopped as it started, because it would not have ended within the session.

A scratch session then loaded the slow and fast corners on top-route-8's global route, with the route stage's settings, and repaired hold at both, as top-route-3 had tried. Before repair the worst hold was -41.3 ps at FF, at bank 7's write data (``wd_in[97]``), with TNS -7,196 ps over 1,123 endpoints, against -172.8 ps and -165.6 ns on the tree of top-route-3, and -186.6 ps at FF in top-signoff-1. The clocks from M5 up have taken most of the FF hold misses away. After 21 minutes and 1,339 hold buffers the TNS was -649 ps, and the worst endpoint, ``gen_bank[9].u_slice.owner_port_q[1]$_DFF_P_/SI`` at -39.8 ps, had not moved; the session was stopped before it ended, so the route stage still repairs hold at SS only.

The ingest select chain is a product of the placement stage's slew and wire-length repair. A scratch placement with ``repair_design -buffer_gain 4.0``, which buffers high-fanout nets as trees, stopped at once (``RSZ-0149 -buffer_gain is deprecated``, then ``EST-0104 inconsistent parasitics state``), so the option is not in the flow; a copy of the select register for each group of multiplexers would need an RTL change.

Not run in this pass: a detailed route of the top that converged, the final stage, GDS, sign-off and flat timing of the new top. The top's sign-off figures in the README remain those of top-signoff-1.
