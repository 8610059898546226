make signoff from a clean checkout
==================================

Run clean-1 cloned the repository at commit 12e879a into an empty folder, with an empty build folder and an empty HOME, and ran ``make signoff``. Before the partition's steps ended, the clone was moved forward to e5cf4f4, which changes only the top's RTL and scripts, so that the top's steps would build the top of that commit. Those steps were then stopped as they began, since the top's scripts changed again the same day, and the steps that need the top did not run. The steps and their times:

=========================================== ========= ===========================================================
Step                                        Minutes   Result
=========================================== ========= ===========================================================
partition to GDS and views                  131       PASS
partition sign-off                          23        PASS (exit 0), verdict OPEN with 25 checks passing
partition scan shift, reset and fault runs  18        PASS
top to GDS                                  0         stopped
top sign-off, top simulations, own scripts  —         not run, since the top's step failed
=========================================== ========= ===========================================================

The partition came out exactly as the one in the working build (port-eco-7): the routed database, the final netlist, the DEF, the abstract and the SS and FF views are the same files, byte for byte. The GDS files differ only in the dates that their records carry, and KLayout's layout comparison finds the two layouts equal. The sign-off has the same verdict and figures as port-signoff-8 (setup -1.064 ps, hold +2.827 ps, 5.466 mW), and its record check passes as well. The partition's routing stages take most of the time: the detailed route 50 minutes, and the ECO stage's full route of every signal net 63 minutes (``eco_changed_nets`` in signoff/pending).

``make signoff`` runs each step as soon as the steps that it needs have passed, with each step's log in ``build/signoff_all/``. On this machine the whole sequence, with the top's detailed route of about 75 minutes, its sign-off of about 70 minutes and its scan shift simulation of about 90 minutes, comes to about six hours. An end-to-end run of both levels has not yet been made.

Both levels end to end (clean-2)
--------------------------------

Run clean-2 moved the same clone forward to commit 7c867a7, emptied the top's build folder and ran ``make signoff`` again with an empty HOME. The partition's inputs had not changed since clean-1, so its flow stages were found current by their stamps and did not run. Its sign-off and its scan, reset and fault runs ran again. The top was built from synthesis to GDS.

=========================================== ========= ===========================================================
Step                                        Minutes   Result
=========================================== ========= ===========================================================
partition to GDS and views                  0         PASS (current from clean-1)
partition sign-off                          25        PASS (exit 0), OPEN with 25 checks passing, as clean-1
partition scan shift, reset and fault runs  21        PASS
top to GDS                                  119       PASS: placement 7, tree 6, global route 29, detailed route 70
top sign-off                                79        FAIL (exit 1), 23 checks passing (top-signoff-3)
top scan shift and reset runs               111       PASS: 34 of 34 chains shift, 48 control outputs known
own sign-off scripts                        —         skipped by ``make signoff``; run by hand, as below
=========================================== ========= ===========================================================

The top's sign-off failed only on three pending rows whose misses the commit had already removed: the shorts at the partitions' upper edges (floorplan of 4f5af35), the register comparison in the allocator (packed ``free_bank_q``, 7c867a7) and port skew at FF (37.5 ps against 50 ps). The command fails a check whose pending row covers nothing, and the rows were taken out afterwards. Everything else it reports is open under its own row, with the figures in the table below. Since the step failed, ``make signoff`` skipped the project's own scripts, and they were run by hand in the same clone on the same exports (``make -j 2 flat-sessions`` and ``make signoff-scripts``), with the results in ``signoff_scripts.rst``.

=============================== ====================== ======================
Figure                          top-signoff-2          top-signoff-3 (clean-2)
=============================== ====================== ======================
setup, func SS                  -346.5 ps, 711 ends    -335.8 ps, 546 ends
setup, func TT / FF             -96.6 / +27.6 ps       -114.9 / +6.9 ps
hold, func SS / TT / FF         -42.9 / -60.4 / -92.5  -28.3 / -51.8 / -87.9 ps
hold, shift SS                  -177.6 ps              -177.6 ps
slew over 320 ps at SS          93 pins, 412.7 ps      94 pins, 411.5 ps
port skew, core_clk, FF         50.8 ps                37.5 ps
routing shorts                  8                      0
register comparison             57 differ              pass
top registers, SS               625.6 ps, 112.7 ps     613.6 ps, 105.3 ps
DRC, LVS                        0, pass                0, pass
IR drop, power                  1.39%, 213.2 mW        0.54%, 213.6 mW
verdict                         FAIL, 22 pass          FAIL, 23 pass
=============================== ====================== ======================

The worst setup path is still a return lane, from bank 1's return flag to port 7's slice. The worst IR drop of top-signoff-2 (9.74 mV) was at a delay buffer in the row above port 3, at y = 62.64 um, where that row's rail met the partition's edge. With the rows along the partitions' edges removed, the worst is 3.77 mV at a clock buffer of slice 1.

The own scripts then ran by hand in the clone (flat-routed-3, ``signoff_scripts.rst``), the four flat sessions two at a time. Of the seven scripts, clock-slew, vt-share and ir-split pass, and flat-timing, port-report, clock-report and floorplan-report fail on the misses that ``signoff/pending`` lists. ``make signoff`` now starts the own scripts once both sign-offs have ended, whatever their verdicts, since the scripts read only the sign-off exports (8ba1f67).

The same layout was then signed off again in the clone at commit 74ea0ef, with the three rows removed and the testbench's new checks (top-signoff-4, 74 minutes at 6 cores, its own output folder). The verdict is OPEN with 26 checks passing. Only slack, slew, the tx view rows (constrained, exceptions) and levels stay open, each under its pending row, with the same figures as top-signoff-3. The mutant draw caught 29 of 30 and 20 of 20.

On the present flow (clean-3)
-----------------------------

Run clean-3 cloned the repository at commit 0f3a2f0 into a new folder with an empty HOME and a new, empty build folder, and ran ``make gds-nhc_port views-nhc_port`` on four cores (``taskset``, beside the top's runs). It took 103 minutes, 93 of them in the detailed route at 8 threads. The partition came out as the working build's (port-route-6, signed off in port-signoff-18): the routed and final databases, the netlist, the DEF, the abstract and the SS, TT and FF views are the same files byte for byte, and the SPEF differs only in its date line. The GDS differs only in its dates, as in clean-1.

The clone was then moved forward to commit 8211fd6, which changes only the top's ECO scripts and records, and ``make signoff`` was started in it with the same build folder. The partition's flow stages were current by their stamps (0 minutes), and its sign-off, its scan, reset and fault runs and the top's build from synthesis began. The top's ECO settings at that commit are those of top-final-32, and ``make gds-aizpute_nhc`` in the working build found top-final-32 current by its stamps. The partition's steps of that run ended as follows:

=========================================== ========= ===========================================================
Step                                        Minutes   Result
=========================================== ========= ===========================================================
partition to GDS and views                  0         PASS (current from the clone's first build)
partition sign-off                          23        SIGNOFF PASS, 28 checks passing (lock compared)
partition scan shift, reset and fault runs  21        PASS, the three planted faults fail as they must
top to GDS                                  —         running
=========================================== ========= ===========================================================

The partition's sign-off gives the figures of port-signoff-18: setup +12.3 ps and hold +1.3 ps, 5.73 mW, 30,809 timed endpoints. So the partition is signed off from a clean checkout.

The session that ran it ended while the top's detailed route was running, and every run stopped with it. The clone was then laid anew at commit 4c6466e (records only since 8211fd6) with the same build folder linked and an empty HOME, and ``make signoff`` was started again. The top's synthesis, floorplan, power grid, placement and tree, which the first start had built in this clone, were current by their stamps; the route stage was redone from its start:

=========================================== ========= ===========================================================
Step                                        Minutes   Result
=========================================== ========= ===========================================================
partition to GDS and views                  0         PASS (current)
partition sign-off                          23        SIGNOFF PASS, 28 checks passing, as before
partition scan shift, reset and fault runs  20        PASS
top to GDS                                  137       PASS: global route 41, detailed route 29, ECO sessions 38, ECO full route 25, final 3 (beside other runs)
top sign-off                                66        FAIL (exit 1): 26 checks pass; open slack, electrical, constrained, exceptions; record fails (top-signoff-10)
top scan shift and reset runs               99        PASS: 34 of 34 chains shift, 48 control outputs known in all 2,200 checked cycles
own sign-off scripts                        56        FAIL (exit 1): 4 of 7 pass; flat-timing, port-report, clock-report fail (flat-routed-8)
=========================================== ========= ===========================================================

This top is not top-final-32. The placement of the clone differs from the working build's in 947 of 64,344 instances, from detailed placement on (total displacement 73,277.4 against 73,274.8 um, with the same four threads and the same inputs up to that step: the power grid's instances are placed alike), so detailed placement does not repeat exactly between the two builds, and everything after it differs. Its sign-off (top-signoff-10) reads:

============================ ========================= ==========================
Figure                       top-signoff-9             top-signoff-10 (clean-3)
                             (top-final-32)
============================ ========================= ==========================
setup, func SS               -32.2 ps, 6 endpoints     -6.4 ps, 13 endpoints (ingest_data[66] to the ingest's pin register)
setup, func TT / FF          +158.2 / +251.0 ps        +167.6 / +247.1 ps
hold, func SS / TT / FF      +6.8 / -2.0 / -38.1 ps    +8.7 / +6.8 / -1.1 ps (4 endpoints, bank 7's write data)
hold, shift SS (tool: row)   -178.1 ps                 -178.1 ps
slew over 320 ps SS/TT/FF    65 / 43 / 56 pins         60 / 29 / 36 pins, worst 377.1 ps at a lane gate
clock skew, port skew        148.7 ps, 28.4 ps (pass)  173.5 ps, 34.7 ps (pass)
IR drop, power               0.83%, 219.4 mW           0.83%, 219.7 mW
DRC, LVS                     0, pass                   0, pass
mutants                      29 of 30, 19 of 20        29 of 30, 19 of 20
verdict                      OPEN, 26 pass             FAIL, 26 pass: ``record`` fails on setup_slack_ns (-0.0064 against the recorded -0.0322, beyond 0.02)
============================ ========================= ==========================

The record check compares each figure with ``runs/signoff.csv``, which holds top-signoff-9's; its setup figure moved by 25.8 ps, an improvement, and that alone turns OPEN into FAIL. Every other failing item is under its pending row.

The own scripts then ran on the exports of top-signoff-10 and of the partition's sign-off (flat-routed-8, ``build/signoff_scripts`` of the clone). clock-slew, vt-share (2.68% partition, 14.57% top, 4.99% overall), floorplan-report (partition 55.44%, channels 10.37 um) and ir-split (0.271% and 0.831%, 1.102% in all) pass. The three that fail do so on misses that ``signoff/pending`` lists:

===================== ==================================================================================================
Script                Result (flat timing of both routed levels)
===================== ==================================================================================================
flat-timing           func setup -6.1 ps at SS (2 endpoints, return relay 7 into u_port7), func hold -8.1 ps at FF (11, scan_in[0] into u_port0 and ring paths between partitions), shift hold -11.4 ps at SS and -16.1 ps at FF at the partitions' rx capture
port-report           every port passes its rx window, rx_fclk tree (225.7 ps, 15.8 ps of skew at SS) and tx window (lead margin 4.5 ps, lag margin 9.4 ps at SS); tx_fclk insertion 759.3 to 803.3 ps at SS and 520.9 to 565.7 ps at FF against 700 ps fails on every port
clock-report          core_clk at the registers of all levels 497.5 to 618.6 ps at SS (121.1 ps of skew) and 371.0 to 482.1 ps at FF (111.1 ps), against 600 and 100 ps
===================== ==================================================================================================

So clean-3 is the ``make signoff`` from a clean checkout on which release 1.0 rests: the partition SIGNOFF PASS, the top not signed off (top-signoff-10, FAIL on the record check alone, OPEN otherwise), scan, reset and fault runs PASS at both levels, and four of the seven own scripts passing.


At commit 677db8f (clean-4)
---------------------------

``make signoff`` in a fresh clone at 677db8f (the transmit arcs of tx-view-2) with an empty HOME. A first start at 433651c was stopped after the partition's GDS and views, and the second start at 677db8f took those stages as current (only the views were made again, with the arcs). Its top route was killed once by the kernel for want of memory (the clone's runs and scratch runs beside it), and ``make signoff`` was started again, which resumed the top at its route stage. Results of the last start (logs in the clone's ``build/signoff_all``):

============================== ==================================================================================================
Step                           Result
============================== ==================================================================================================
partition sign-off             PASS (23 min)
partition scan, reset, faults  PASS
top to GDS                     PASS (135 min, from the route stage, threshold swaps included)
top sign-off (66 min)          FAIL, 27 checks pass: constrained, exceptions and sdc pass with the transmit arcs, as do routing, DRC and LVS; func setup +7.5 ps at SS; fails on func hold at FF (-3.0 ps at one endpoint, ``gen_port_slice[4].u_slice.rd_data[63]`` into ``u_ingest.pin_data_q[246]`` SI, a scan hop), on clock pin slew at TT (119.9 ps at 2 of 6,599 pins against 60 ps, ``gen_port_slice[5].u_slice.rd_data[55]`` CLK), and on record (timed_endpoints 43,164 against 40,924, excepted_endpoints 2,716 against 476, which the transmit constraints move); slew 17, 7 and 18 pins at SS, TT and FF under its pending row; the shift hold 'tool:' row as before; power 219.2 mW
top scan shift and reset runs  PASS (106 min)
own scripts                    ir-split passes (0.27% partition, 0.80% top, 1.07% in all); flat-timing, port-report and clock-report fail, as in flat-routed-9
============================== ==================================================================================================

The top's placement differs from clean-3's (the detailed placement does not repeat exactly between builds), so its swaps met setup and left one FF hold endpoint and two clock pins that clean-3's top did not have. These are listed in ``signoff/pending``.

On the present RTL (clean-5)
----------------------------

``make signoff`` in the checkout at commit b3b25ed, with an empty build folder linked under ``/var/cache`` and nothing else built, started at 15:20 UTC on 2026-12-30. Commit bd65712 (the top's threshold swap stage repairs hold to 5 ps rather than 2) landed while the partition's steps ran; it changes only the top's configuration, so the partition's stage inputs are those of b3b25ed, and the top's steps, which had not started, take the settings of bd65712.

This machine routes about 2.5 times slower than the one of port-route-7: the partition's detailed route took 8,449 s at 12 threads (22.9 hours of CPU, 15.5 GB peak, 0 violations after its iterations, 194,475 um and 353,974 vias), against 56 minutes there. Its stages so far, with the time that each took:

=========================== ========= ===========================================================
Stage                       Time      Result
=========================== ========= ===========================================================
synthesis                   28 s      26,850 cells (24,765 logic, 7,811 registers); top 32,624 (30,284 logic)
floorplan, grid, placement  163 s     137.376 x 71.28 um, as port-signoff-22
tree                        210 s
global route and repair     697 s
detailed route              8,449 s   0 violations
ECO sessions 1 to 6         476 s     slew split of net625 (2 groups), net1126 (4), net2920 (3), net2922 (3), as port-eco-10
ECO full route              8,353 s   0 violations
hold swap stage             152 s     shift: FF hold 8.63 ps before, one swap, 8.66 ps after; func 7.46 ps, no swap (as port-swap-1)
final, GDS, views           752 s     SS, TT and FF views, each in a session of its own
=========================== ========= ===========================================================

The partition's step took 322 minutes. Its hold swap stage read and did what port-swap-1 did, so the layout is the one of port-signoff-22 as far as these figures show. Its sign-off (``signoff run signoff/nhc_port.toml -j 4``, without ``--record``) and its scan, reset and fault runs started at 20:42 beside the top's flow:

=========================================== ========= ===========================================================
Step                                        Minutes   Result
=========================================== ========= ===========================================================
partition sign-off                          59        SIGNOFF PASS, 28 checks; record 21 of 21 figures within 2% of port-signoff-22's
partition scan shift, reset and fault runs  55        PASS; the cut chain, the swapped pair and the disconnected reset fail as they must
=========================================== ========= ===========================================================

Its figures are those of port-signoff-22: setup +14.3 ps at SS inside the partition (unit_valid to a clock gate's enable) and +11.7 ps at the tx_data outputs, hold +2.9 ps at FF in shift (scan_in[1] into tx_data[0] SI) and +6.3 ps at FF in func, 31,945 timed endpoints, 194,715 um of wire and 354,719 vias, 0 router and DRC violations, utilization 55.57%, 5.76 mW, IR drop 0.23%, mutants 93.3% and 80% in control, coverage 99.79% of lines and 99.55% of branches. The record check compared every figure with the record that port-signoff-22 wrote, so that record now rests on this run as well.

The top's floorplan on the new partition gives a die of 1,192.32 x 200.88 um (239,513.2 um2, under the goal of 239,600 um2) with 10.368 um channels between the partitions.

The top of clean-5
------------------

The session that ran clean-5 stopped while the top's route stage ran. In the next one, with the same build folder under ``/var/cache``, the top's flow was resumed by stage in the checkout at commit 368a4d8 (``make route-aizpute_nhc``, then ``make gds-aizpute_nhc``). Commits d5ded33 and 368a4d8 change only the ECO stage: its sessions' database ahead of each route is kept with the round's key, so that a run stopped in the route starts again at that route, and its full route runs at 14 threads rather than 12, alone on the machine. Every stage before the route was current by its stamps.

=========================== ========= ===========================================================
Stage                       Time      Result
=========================== ========= ===========================================================
global route and repair     4,622 s   49 min of global routing, no overflow after 19 extra iterations (1,973,594 um); 368 slew buffers on 277 nets, 12 cells resized, 8 hold buffers; setup -17.9 ps at SS (TNS -85.3 ps, bank 15's write enable into its slice's enable register), hold +7.1 ps
detailed route              3,834 s   0 violations after its iterations, 12 threads, 12.8 GB peak; 1,850,244 um of wire, 693,761 vias
=========================== ========= ===========================================================

The ECO stage's sessions, each on the extracted routing at one corner and mode, with the nets that a session rewires estimated as placed (slack in ps after each session, at its own corner and mode):

=========================== ========= ======== ========= ===========================================================
Session                     Time      Setup    Hold      Changes
=========================== ========= ======== ========= ===========================================================
1 SS func setup             470 s     +11.3    -27.9     8 cells resized (hold not yet repaired)
2 SS func hold              449 s     +7.5     +5.0      69 hold buffers
3 FF func hold              1,351 s   +41.7    +5.0      3,096 hold buffers (setup at FF with the data path scaled to SS)
4 FF shift hold             283 s     +523.4   +5.0      31 hold buffers
5 SS shift hold             244 s     +419.9   +23.7     none
6 SS func setup             392 s     +16.3    +5.5      1 cell resized
7 SS func slew              410 s     +0.9     -6.6      131 cells added (5 clock pin buffers at 70.5 to 194.7 ps), 72 wires taken up
8 FF func hold              394 s     +41.7    +5.0      40 hold buffers
9 SS func hold              408 s     +0.9     +5.5      none; 53,878 signal wires taken up for the full route
=========================== ========= ======== ========= ===========================================================

The stage's full route of all 60,291 signal nets converged to 0 violations in 3,166 s at 14 threads (14.4 GB peak), with 1,864,426 um of wire and 724,046 vias.

The threshold swap stage (``SWAP_SESSIONS`` func, shift, func; both corners loaded in each session, on parasitics that a session of its own extracted in 89 s) then ran:

=========================== ========= ===========================================================
Session                     Time      Result
=========================== ========= ===========================================================
1 func                      734 s     before: setup -303.7 ps at 1,112 endpoints, hold -281.9 ps at 1,118, 82 pins over their slew limit; 119 cells swapped, 2,224 swaps taken back; after: the same setup and hold, 55 pins over the slew limit
2 shift                     319 s     before: hold -34.0 ps at 2 endpoints; 1 cell swapped, no change
3 func                      644 s     no swap kept (2,224 taken back)
=========================== ========= ===========================================================

The 1,112 setup endpoints are the eight ports' 139 live ``p*_tx_data`` outputs, timed against the forwarded ``p*_tx_fclk``. With the slow and fast corners in one session, the forwarded clock's latency mixes the two corners ('signoff help closing'), so these misses are the session's, not the layout's: a session of the same stage's inputs at FF alone (``6_4_swap.odb`` with its extraction, func constraints) reads the tx_data outputs' hold at +68.7 ps at every port. The stage spent its rounds on swaps along these paths, each of which it took back. Inside core_clk the stage's sessions read setup +9.3 ps at SS and one hold miss at FF, which the stage left:

- ``gen_port_slice[4].u_slice.rd_data[63]`` into ``u_ingest.pin_data_q[247]/SI``, -4.11 ps at FF in func and in shift (a scan hop, next to clean-4's -3.0 ps at ``pin_data_q[246]``). The launching register (swapped to RVT by session 1) and the five hold buffers on the hop (BUFx2, RVT) are already at the slowest threshold flavour that the flow uses, so no swap can slow the path further; the capture clock comes from the ingest's branch of the north tap, 454.2 ps at FF against 331.9 ps at the launch. The capture register tried at each flavour in the FF session reads -4.11 ps (LVT), -5.64 ps (SLVT) and -4.37 ps (RVT). A further hold buffer on the hop needs a route.

The final stage (410 s) and the GDS (30 s) followed. The final database has 53,564 placed cells (26,199 logic, 20,423 buffers, 6,599 registers, 51 clock gates), 39.75% LVT, 45.45% RVT and 14.75% SLVT. The final stage's own report reads setup +44.7 ps and hold -74.4 ps (bank 8's ``wd_in[115]`` from ``east_data[115]``) with launch and capture clock delays of 187.2 and 295.9 ps, which match neither the SS nor the FF sessions of the swap stage; it is not taken as a figure of the layout until sign-off's timing has read it. Picture: ``aizpute_nhc_final.png`` (banks above, the eight partitions below, fill left out).

CI (``.ci/run`` in a fresh clone at commit 0fa6a32, empty HOME) passed: 8 passed, 0 failed, in 1,381 s.

The top's full sign-off has not yet run on this layout. ``signoff run signoff/aizpute_nhc.toml --only timing,crossings -j 10 --out build/early/aizpute_nhc`` ran on it (top-signoff-14, 52 minutes; SIGNOFF FAIL as a partial run, 6 checks passing):

============ ====== ==================================================================================================
Check        Result Figures
============ ====== ==================================================================================================
crossings    PASS   8 of 8; the entry of scheme "other" for the transmit bus takes only the 40 tied-low bits (tx_data[134] to [138] of eight ports); none of the 139 live bits of any bus is in the crossings list, so each is timed as synchronous against its p*_tx_fclk through the views' transmit arcs
slack        OPEN   func setup met at SS, TT and FF; func hold at FF -4.1 ps at 1 of 20,307 endpoints (the scan hop into u_ingest.pin_data_q[247] SI); shift hold -188.9, -148.6 and -126.2 ps at SS, TT and FF at 1,152, 1,152 and 1,153 of 20,263 endpoints, the partitions' rx_data pins and at FF the same scan hop, under the 'tool:' row
electrical   OPEN   slew 23, 32 and 46 pins over 320 ps at SS, TT and FF, worst 410.4 ps at lane_gate_32/A (SS)
clocks       FAIL   16 of 17: nothing fails under the pending row of clock pin slew, which is removed
others       PASS   corners, parasitics, sdc, constrained and exceptions
============ ====== ==================================================================================================

The own scripts then ran on that run's exports and on the partition's clean-5 sign-off exports (``make signoff-scripts SIGNOFF_REPORTS=build/early``, flat-routed-10). Flat timing of both routed levels:

====== ====== ============ =========== ===================================================================
Mode   Corner Setup WNS    Hold WNS    Hold misses
====== ====== ============ =========== ===================================================================
func   SS     +0.3 ps      +3.6 ps     none
func   FF     +24.1 ps     -8.2 ps     24 endpoints, -62 ps in all; the ring between partitions (u_port2 ring_out_data[14] into u_port3's held_data[14]) and u_port4's bank_free_valid into u_allocator.free_valid_q[4] (-0.3 ps)
shift  SS     +363.4 ps    -15.2 ps    1,136 of the 1,152 rx_data capture endpoints; none of the 148,833 others
shift  FF     +487.0 ps    -18.9 ps    all 1,152 rx_data capture endpoints; 23 of the 148,833 others, worst -8.2 ps (the same ring hop)
====== ====== ============ =========== ===================================================================

flat-timing, port-report and clock-report fail on these figures; ir-split cannot run, since the partial run has no ir check. The scan hop into u_ingest.pin_data_q[247] meets hold in flat timing at FF; in the top's sign-off, which times the partitions by their views, it misses by 4.1 ps.

Not run on this layout: the top's full sign-off (DRC, LVS, the function, power, IR and record checks), the top's scan shift and reset simulations, and a ``make signoff`` that runs the partition's sign-off again beside them.

The partition on the top's receive constraints in shift (clean-6)
-----------------------------------------------------------------

The build folder of clean-5 was lost with the machine that held it, so both levels had to be built again. Before the partition's flow passed its placement, its shift constraints were changed to take the receive bus as the top does, from the mean rx_fclk arrival at the registers (commit 50772e5). With the functional 500 ps after the pin's edge in shift as well, the partition had given its rx capture registers no shift hold repair, and flat timing of clean-5 missed them by 15.2 ps at SS and 18.9 ps at FF. Run clean-6 is ``make signoff`` from an empty build folder at that commit (the commits after it change only the top's ECO settings, records and documents). Its placement came out as before the change, so the tree stage was current by its stamp.

=========================== ========= ===========================================================
Stage                       Time      Result
=========================== ========= ===========================================================
global route and repair     698 s     540 hold buffers (hold +8.0 ps after the repair)
detailed route              6,938 s   0 violations, 12 threads, 15.8 GB peak; 194,475 um of wire, 353,974 vias
=========================== ========= ===========================================================

The ECO stage's sessions on the extracted routing (slack in ps before each session, at its own corner and mode):

=========================== ========= ======== ========= ===========================================================
Session                     Time      Setup    Hold      Changes
=========================== ========= ======== ========= ===========================================================
1 SS func slew              74 s      -15.0    +7.9      5 buffers on 5 nets
2 FF func hold              67 s      +26.0    +0.1      37 hold buffers (36 endpoints)
3 SS shift hold             67 s      +41.6    -34.7     287 hold buffers at the 144 rx_data inputs (TNS -3,825 ps before)
4 FF shift hold             66 s      +56.0    -9.9      217 hold buffers (145 endpoints)
5 SS func setup             80 s      -13.0    +13.7     8 cells swapped to a faster flavour, 2 pin swaps; setup +8.4 ps after
6 FF func hold              82 s      +26.0    +8.0      none; every signal wire taken up for the full route
=========================== ========= ======== ========= ===========================================================

The stage's full route of every signal net converged to 0 violations in 6,411 s at 12 threads (15.3 GB peak), with 195,555 um of wire and 357,071 vias. The hold swap stage then read FF hold at +8.78 ps in shift and +7.24 ps in func and swapped nothing. The final stage (56 s), GDS (9 s) and the views followed: the partition to GDS and views took 256 minutes in all. The final database has 29,803 placed cells (17,113 logic, 4,691 buffers, 7,811 registers, 182 clock gates), 5,179.8 um2 of cells in the core of 9,316.3 um2 (55.60%), 36.85% LVT, 60.49% RVT and 2.65% SLVT. The final stage's own report, at SS in func, reads setup +25.2 ps and hold -9.9 ps at ``scan_in[0]`` into ``u_decoder.decoded_valid`` SI, which sign-off times against its own constraints of the port.

The partition's sign-off ran by hand at 12 jobs once the partition's views were written, since at the 4 jobs of ``make signoff`` it would not have ended before the session's stop; its scan, reset and fault runs ran beside it (``make scan-sim-nhc_port xsim-nhc_port dft-faults``). The top's flow was not started. The sign-off (port-signoff-23) took 19 minutes and ended ``SIGNOFF FAIL`` with 27 checks passing and one failing:

=============== ====== ==========================================================================================
Check           Result Figures
=============== ====== ==========================================================================================
slack           PASS   setup +11.5, +22.5 and +25.7 ps at SS, TT and FF in func; hold +13.7, +12.2 and +6.5 ps in func and +13.7, +12.2 and +4.1 ps in shift; 31,945 timed endpoints
electrical      FAIL   slew 17, 9 and 33 pins over 320 ps at SS, TT and FF in both modes, worst 338.6 ps at _25921_/B (FF)
clocks          PASS   clock pin slew 52.2 ps at TT, port skew 17.7 ps
power, ir       PASS   5.76 mW on the record workload, IR drop 0.23% (1.62 mV)
drc, lvs        PASS   0 violations; LVS traces metal to the cells' pins
record          PASS   21 of 21 figures against port-signoff-22
others          PASS   lock, placement, size, structure, grid, crossings, design, equiv, parasitics, corners, coverage (99.79% of lines, 99.55% of branches), constrained, exceptions, sdc, bench, gatesim, rtl, routing, mutants (93.3%, 80% in control), goals
=============== ====== ==========================================================================================

Every pin over the limit is on one net, ``net634``: the placement buffer ``place634`` (BUFx10, LVT) drives 72 gate inputs of the completion generator's header logic over 24.0 fF of wire. The driver's own slew is 14.3 ps at FF, so the wire makes the rest. clean-5's partition had no pin over 320 ps (worst 296.4 ps); the same placement routed again beside the 504 new hold buffers took this net over. In a session of its own on clean-6's extraction at FF, the driver at SLVT read 336.2 ps at ``_25921_/B``, BUFx12 at LVT and SLVT 335.0 and 333.2 ps, and BUFx16f and BUFx24 at SLVT 329.4 and 326.8 ps, so no swap or upsizing mends it. It needs the net split into groups of sinks and a route, and it is listed under ``nhc_port:electrical:slew/*`` in ``signoff/pending``. The row was written after port-signoff-23 had started, and a second run with it (port-signoff-24, 22 minutes at 12 jobs) ended ``SIGNOFF OPEN`` with the same 27 checks passing and the same figures, electrical open under that row. The scan shift of all four chains (5,289, 139, 2,172 and 169 flops) and the four-state reset run passed, and the three planted faults (a cut chain, a swapped chain and a disconnected reset) fail as they must.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit 50772e5 (8 passed, 0 failed, 1,442 s) and at commit 3db78ca (8 passed, 0 failed, 1,558 s, beside the partition's second sign-off).
