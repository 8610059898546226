Threshold swaps after the top's ECO route
=========================================

The ECO stage's sessions met setup and FF hold at the top (+11.6 ps and +5.0 ps, top-eco-6) with the rewired nets estimated as placed, and the full route that ends the stage moved both each time: clean-3's top read setup -6.4 ps at 13 endpoints and FF hold -1.1 ps at 4 endpoints (top-signoff-10). A second session round after the route, routed with every other wire held, lost the router's patches in the splice (top-eco-9, top-signoff-11). The misses left after the route are a few picoseconds, and the kit's cells of one function and drive share one layout in each threshold flavour, so they can be repaired without touching a wire.

The stage
---------

``flow/common/eco_swap.tcl`` runs as stage ``6_4_swap`` between the ECO stage and the final stage (``SWAP_SESSIONS`` in ``flow/aizpute_nhc/config.mk``; with no session listed the stage is left out, as at the partition). Each session loads the slow and fast corners together, reads the parasitics that the first session extracts from the routed layout with the kit's extraction rules (the rules that sign-off uses), and reads the mode's constraints after them, so that the port budgets take the registers' mean clock arrival as they are read. In each round:

- setup at SS: on each path under ``SWAP_SETUP_TARGET_PS`` (3 ps), the cell with the largest stage delay that has a faster flavour (R to L, L to SL) is swapped, unless the worst hold slack through it falls under ``SWAP_HOLD_MARGIN_PS`` (5 ps) and below its value before the swap;
- hold at FF: on each path under ``SWAP_HOLD_TARGET_PS`` (2 ps), a cell is swapped to a slower flavour under the same guard on setup (``SWAP_SETUP_MARGIN_PS``, 5 ps); the launching register is tried last;
- slew: the driver of each pin over its Liberty limit is swapped to a faster flavour under the hold guard.

The parasitics are extracted first, by a session of their own that writes no database (see top-signoff-12 below). Cells in a clock network are never swapped, so the trees and the port budgets keep their arrivals. The stage checks, for each swap, that the two masters have the same outline and the same pins; in the kit's LEF the 212 cells of each flavour differ from the other flavours only in their threshold implant layers (compared macro by macro when the stage was written). That guard has not been seen to fail, since no pair of the kit's cells differs. In the shift mode the partitions' input pins are left out of the hold repair, as in the ECO stage, since their view carries the functional mode's hold requirement there.

top-swap-1 and top-swap-2
-------------------------

``make final-aizpute_nhc`` on clean-3's routed top (its ``6_3_eco.odb``), sessions func, shift, func, 4 threads: top-swap-1 at 3ce6f6d (280 s, 131 s and 245 s), and top-swap-2 at 4d6a589, which extracts in a session of its own first (41 s, then 266 s, 129 s and 259 s). Both made the same 77 swaps with the same figures; the table is top-swap-2's. The session's timing of the input paths is about 2.3 ps more pessimistic than sign-off's (ingest_data[66]: -8.7 ps against -6.4 ps), since the port budget's reference differs slightly with two corners loaded.

=============== ====================== ====================== =========================
Session         setup SS, func         hold FF, func          pins over the slew limit
=============== ====================== ====================== =========================
1 func, before  -8.7 ps, 21 endpoints  -1.1 ps, 4 endpoints   73 (either corner)
1 func, after   +3.1 ps                +2.4 ps                45
2 shift         +389.3 ps, no swap     +3.0 ps, no swap       45
3 func          +3.1 ps, no swap       +2.4 ps, no swap       45
=============== ====================== ====================== =========================

The first session swapped 77 cells in two rounds: 41 hold buffers BUFx2 R to L on the ingest's input paths (each ``ingest_data`` pin reaches its pin register through about 13 hold buffers, which the FF hold of the input budget needs, +29.6 ps at FF before), 9 INVx1 R to L and 7 L to SL, an OA222x2 and an AND5x1 R to L, 6 lane repeaters BUFx12f and 2 buffers BUFx24 L to SL for slew, one register SDFHx1 L to SL for setup, and 9 write fanout registers SDFHx1 L to R for FF hold (bank 7's and bank 6's write data, where the inverter that drives the bank's pin is already RVT). After the first round the session read -987.7 ps at one endpoint, which the second round's five swaps removed; the third session, which loads the database afresh, reads the same +3.1 ps and +2.4 ps, so the figure of the first round was not kept by the database. What caused it was not found.

The 45 pins left are wire-bound: 23 scan enable pins on one net of 53 pins and 7 on another of 55, each driven by a BUFx24 already at SLVT; 14 lane gate inputs at the end of a lane wire from a BUFx12f repeater or an OR2x6 gate already at SLVT; and one clock pin stub behind a ring_clk buffer, which the stage leaves alone. These need a buffer and a route, which this stage does not do.

top-signoff-12
--------------

``signoff run signoff/aizpute_nhc.toml -j 6`` on top-swap-1's top failed LVS: 70 wires, vias or pins of the database were missing from the GDS, all on M2. top-swap-1 had written its database in the session that extracted the parasitics, and the extraction rewrites the wires it reads: the stage's database held 3,265,914 length units of wire against 7,592,689 in its input, with the same 61,538 nets wired, and its DEF 395,353 wire segments and 2,761 patches against 1,739,515 and 115,967. The run was stopped after the slack check; its figures rest on those wires and are not used. Commit 4d6a589 moves the extraction into a session of its own that writes no database; the final stage already writes its views before it extracts. top-swap-2's final database holds 7,592,689 units, as its input.

top-signoff-13
--------------

``signoff run signoff/aizpute_nhc.toml -j 6`` at 4d6a589 on top-swap-2's top (``make final-aizpute_nhc gds-aizpute_nhc``), the partition as in clean-3. Worst slack from the command's timing facts, in ps:

====== ========== ========== ========== ==========
Mode   Corner     Setup      Hold       Before (top-signoff-10)
====== ========== ========== ========== ==========
func   SS         +5.4       +8.7       -6.4 / +8.7
func   TT         +168.8     +7.2       +167.6 / +6.8
func   FF         +247.1     +2.4       +247.1 / -1.1
shift  SS         +389.3     -178.1     'tool:' row
shift  TT         +450.6     -140.4     'tool:' row
shift  FF         +491.4     -118.7     'tool:' row
====== ========== ========== ========== ==========

The slack check reports nothing failing under the pending rows for func setup at SS and func hold, which are removed from ``signoff/pending``. The shift hold row, which starts with 'tool:', was tried again with signoff 1.6d and reads as before: -178.1, -140.4 and -118.7 ps at 1,152 endpoints at the partitions' rx_data pins. Slew: 24 pins over 320 ps at SS, 27 at TT and 35 at FF (60, 29 and 36 before), worst 373.7 ps at lane_gate_168/A (SS) and 356.5 ps at drive_units[26]/SE (FF). LVS passes (7 of 7), DRC passes (3 of 3), and the recorded figures hold (record, 22 of 22).

The verdict was ``SIGNOFF FAIL`` (27 passed; failed: slack; open: electrical, constrained, exceptions; 3850 s for DRC, 69 min in all). The slack check failed only on the two pending rows under which nothing failed any more, which the run was told to remove; the shift hold misses under the 'tool:' row are open. ``signoff/pending`` was edited while the run went on, after its slack check had read it.

``signoff run signoff/aizpute_nhc.toml --only slack --out build/signoff_slack13`` on the same top with the edited ``signoff/pending`` (top-slack-13) reads the same figures (setup +5.4 ps, hold -178.1 ps in shift) and gives slack OPEN: all that fails is under the 'tool:' row.

flat-routed-9
-------------

The project's own scripts on top-signoff-13's exports and the partition's exports of port-signoff-18 (``make flat-sessions`` and each script, with ``SIGNOFF_SCRIPTS_OUT=build/signoff_scripts13``; ir-split needs the finished report and was run apart, see below). Flat timing still misses where a path crosses a partition's boundary, which the top's view of the partition hides:

- func SS setup -6.1 ps at 2 endpoints: return relay 7's ``relay_data[36]`` into u_port7's ``return_word[36]``, and ``scan_in[25]`` into u_port6's first tx_clk chain flop (-2.5 ps);
- func FF hold -8.1 ps at 7 endpoints: ``scan_in[0]`` into u_port0's first chain flop, and the ring between partitions (u_port3 to u_port4, -3.3 ps; u_port4 to u_port5, -3.1 ps);
- shift hold -11.4 ps at SS and -16.1 ps at FF at the partitions' rx capture, as before.

The per-port report passes the rx and tx windows and fails tx_fclk insertion on every port (759.3 to 803.3 ps at SS against 700 ps), the clock report fails core_clk across the hierarchy (618.6 ps and 121.1 ps of skew at SS, 111.1 ps at FF), and clock-slew, vt-share (SLVT 14.60% at the top, 5.00% overall) and floorplan-report pass. The swaps do not touch a clock network, so the clock figures are those of flat-routed-8.

Not done
--------

- The stage has not run in a ``make signoff`` from a clean checkout; top-swap-2 started from clean-3's ECO database in the working build.
- The swaps see the top with its partitions as views, so the flat misses above, which lie across a partition's boundary, are not repaired by them.
- The slew left needs buffers and a route of their nets alone (``signoff/pending``, eco_changed_nets and slew).
