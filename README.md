# Aizpute-NHC

Aizpute-NHC is the eight-drive NVMe host controller and stream buffer on the record side of a recorder chip. It takes a 256-bit record stream at one beat per cycle of a 1.0 GHz core clock (32 GB/s), collects it in 8 KiB units in a pool of sixteen fakeram7_256x256 banks, and writes each unit to one of eight NVMe drives behind eight PCIe root-port controllers. For each drive the block builds the write commands, rings the doorbells, serves the drive's reads of submission entries and data over a 16-bank by 8-port read crossbar, and retires the completions. It is built in ASAP7 as one top level (`aizpute_nhc`) and eight copies of one hardened partition (`nhc_port`).

![aizpute_nhc of release 1.0, routed after its ECO stage (clean-3, built by `make signoff` from a clean checkout): the eight partitions along the south edge, the sixteen banks in pairs above them with the crossbar cells in their channels, the request relays in the middle gap, the return relays and the descriptor copies in the crossbar band, the allocator's registers at the strip's centre in that band, and the ingest in the north band; fill is left out](runs/aizpute_nhc_route.png)

The design is **not signed off**. This is release 1.0 (`runs/make_signoff.rst`, "On the present flow"). It rests on run clean-3, a `make signoff` from a fresh clone at commit 4c6466e with an empty HOME, whose constraints and settings are those of this release (the flow's later changes add ECO rounds and a guard to the held route, which these settings do not use, and `make` finds clean-3's stages current): the partition gives `SIGNOFF PASS` (28 checks, the figures of port-signoff-18 on port-route-6), and the top does not. The top's sign-off in that run (top-signoff-10) passes 26 checks and leaves slack, slew and the two transmit view checks open under their pending rows; its `record` check failed only because its setup figure had improved by 25.8 ps on the recorded one, and the record was renewed from that layout with `signoff run --only slack --record`. Scan shift, four-state reset and planted-fault simulations pass at both levels, and four of the project's seven own scripts pass (flat-routed-8). `make` in a checkout of this release finds clean-3's databases current by their stamps. Every figure below comes from clean-3 unless its row names another run.

Since release 1.0 the top's flow has a threshold swap stage after its ECO route (`runs/top_swap.rst`), which repairs the last setup, hold and slew misses by cells of another threshold flavour, whose layout is the same, so that no wire changes. On clean-3's ECO database (top-swap-2, commit 4d6a589) the top's sign-off (top-signoff-13) meets func setup (+5.4 ps at SS) and hold at every corner in func (+2.4 ps at FF), passes LVS, and leaves slew (24 pins at SS), the shift hold 'tool:' row and the two transmit view checks open (its verdict was FAIL only on two pending rows under which nothing failed any more, which are removed; `--only slack` then gives slack OPEN, top-slack-13); rows that name top-signoff-13 or flat-routed-9 come from that build, which has not yet been repeated from a clean checkout. The two transmit view checks pass since the partition's views carry the transmit arcs on its pins and the top's constraints create the forwarded clock on those pins (tx-view-2, run with the new views and constraints on that same top; the top's placement reads its constraints, so the next `make signoff` rebuilds the top).

At commit 677db8f a `make signoff` from a fresh clone (clean-4, `runs/make_signoff.rst`) gave the partition `SIGNOFF PASS` and the top 27 passing checks with constrained, exceptions, sdc, routing, DRC and LVS among them and func setup +7.5 ps at SS; the top failed on one FF hold endpoint (−3.0 ps), clock pin slew at 2 pins at TT (119.9 ps), and the record check, whose endpoint counts the transmit constraints change; slew stays open at 17, 7 and 18 pins. A slew buffer stage (`runs/top_slew.rst`) closed slew on clean-3's top but left 29 spacing violations where its wires meet held ones, so it is left out of the configuration.

At the present commit the RTL carries the completion header fields: every completion returns the TC and attr of its request, and the byte count and lower address of a read's completions follow its byte enables. The top's read check now expects no word for a request that the top drops after a bank free. The bench's completions run checks both and failed on the RTL before the change (`runs/function.rst`). The partition was built again from synthesis with ECO sessions on the extracted layout and a hold swap stage, and gives `SIGNOFF PASS` with 27 checks (port-signoff-22, `runs/port_closure.rst`: setup +14.3 ps at SS, hold +2.9 ps at FF in shift, no slew miss, outline 137.376 x 71.28 um). The top has not yet been routed or signed off on this partition. Its figures and pending rows below are those of clean-4 and earlier builds on the partition before the change, and the partition rows of the table below are those of clean-3 where they do not name port-signoff-22.

## Targets and results

Figures are at ASAP7 SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties unless a row names another corner. Sign-off and flat figures come from extracted parasitics, the others are estimates from placement, the tree or global routing. The fakeram view is typical only, so top figures that involve a bank are estimates. Run names refer to `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest rate, record workload | 100% | 100.00% | bench `test=workload` |
| Unit drain time, scaled to 16 banks | 1,800 to 2,000 ns | 1,936 ns at 16 banks | bench `test=workload` |
| Partition setup at 1.0 GHz | slack ≥ 0 | +12.3 ps at SS, +22.0 ps at TT and +25.7 ps at FF | clean-3 (partition sign-off, as port-signoff-18), port-signoff-14 |
| Top setup at 1.0 GHz | slack ≥ 0 | +5.4 ps at SS, +168.8 ps at TT and +247.1 ps at FF after the threshold swaps; flat timing −6.1 ps at 2 endpoints across a partition's boundary (return relay 7 into u_port7, scan_in[25] into u_port6); before the swaps −6.4 ps at SS (13 endpoints, top-signoff-10) | top-signoff-13, flat-routed-9 |
| Hold | slack ≥ 0, SS and FF | partition +7.6 ps at SS and +1.3 ps at FF in both modes; top func +8.7 ps at SS, +7.2 ps at TT and +2.4 ps at FF after the threshold swaps (−1.1 ps at FF before, top-signoff-10); flat timing −8.1 ps at FF (7 endpoints: scan_in[0] into u_port0, the ring between partitions); top shift −178.1 ps at the partitions' rx_data pins, where the command counts the budget from the pin since it leaves the partitions' registers out of the mean arrival (a pending row starting 'tool:', the same when tried again with signoff 1.6d), and flat timing, which stands in, reads −11.4 ps at SS and −16.1 ps at FF there | port-signoff-14, top-signoff-13, flat-routed-9, handoff-1 |
| tx window against tx_fclk | lead ≤ 90 ps, lag ≤ 40 ps | all eight ports pass at SS and FF, tightest lead margin 4.5 ps and lag margin 9.4 ps at SS; through the views at the top (±100 ps at the pins against tx_fclk) every output passes with at least 45.8 ps of setup and 44.9 ps of hold slack at SS | flat-routed-8 (port-report), tx-view-2 |
| tx_fclk insertion from the core_clk pin | ≤ 700 ps | 759.3 to 803.3 ps at SS and 520.9 to 565.7 ps at FF, so every port misses at SS; the trunk alone takes 316 to 328 ps on extracted wire | flat-routed-8 (port-report) |
| core_clk skew and insertion | 100 ps, 600 ps | 121.1 ps and 618.6 ps at SS across all levels, 111.1 ps of skew at FF; before 143.0 ps, 641.6 ps and 119.2 ps (flat-routed-7) | flat-routed-8 (clock-report) |
| rx_fclk insertion and skew per port | 350 ps, 80 ps | 225.7 ps and 15.8 ps at SS on every port | flat-routed-8 (port-report) |
| Port skew at the port registers | 50 ps | 34.7 ps (pass) | top-signoff-10 |
| Clock pin slew at TT | 60 ps | 54.4 ps (pass), with a buffer at each register clock pin left at the end of a long wire | top-signoff-10 |
| Slew | 320 ps | 24 pins over at SS, 27 at TT and 35 at FF after the threshold swaps, worst 373.7 ps at a lane gate's input; 60, 29 and 36 before (top-signoff-10) | top-signoff-13 |
| SLVT share | ≤ 32% of cells | 2.68% partition, 14.60% top, 5.00% overall | flat-routed-9 (vt-share) |
| Partition utilization | 58% | 49.89% placed, 55.44% routed with taps, tree and 950 hold buffers (reworked); 69.05% on port-eco-7 | port-place-3, port-route-6, port-eco-7 (floorplan-report) |
| Channels between partitions | < 12 um | 10.37 um | top floorplan check |
| IR drop | 1% partition, 2% top, 3% in all | 0.27% partition, 0.83% top, 1.10% in all | clean-3, flat-routed-8 (ir-split) |
| Power, record workload at TT | — | 5.73 mW a partition, 219.7 mW for the top with its sixteen banks (187.0 mW of macros, partitions included) and eight partitions | clean-3 (port-signoff-18's figures), top-signoff-10 |
| DRC and LVS | clean | clean at both levels (LVS traces metal to the cells' pins, as the kit has no deck) | clean-3, top-signoff-10 |
| Cells | 25,000 a partition, 18,000 top | 25,962 partition (23,929 logic), 32,623 top (30,290 logic, 6,599 registers) at synthesis; 221,722 placed in all levels | synthesis, top-signoff-10 |
| Coverage | 90% of lines and branches | 100% of 1,472 lines, 99.84% of 624 branches | top-signoff-10 |
| Mutants | 26 of 30, 14 of 20 in control | top draw 29 of 30 and 19 of 20; partition draw 28 of 30 and 16 of 20 | top-signoff-10, port-signoff-17, `runs/function.rst` |

## Closed and open

Closed at both levels: DRC, LVS (metal traced to the cells' pins), routing, equivalence, gate-level simulation, levels, IR drop, power, coverage, mutants, crossings, port skew, clock pin slew, channels, SLVT share, utilization, and scan shift, reset and fault simulation. The partition is signed off from a clean checkout (clean-3). At the top the rx and tx windows pass on every port in flat timing. Since release 1.0 the partition's flow views carry the transmit arcs on its own pins (tx_fclk from core_clk, and the bus from tx_fclk), and the top's constraints create the forwarded clock on each partition's tx_fclk pin, so the top's sign-off times the transmit window through the views: its constrained and exceptions items pass with them on the top of top-signoff-13 (tx-view-2, `runs/handoff.rst`), every tx_data output with at least 45.8 ps of setup and 44.9 ps of hold slack at SS.

Open at the top in release 1.0, each with its best figure, cause and attempts in `signoff/pending` and `runs/top_closure.rst`:

- setup and func hold are met by the top's sign-off after the threshold swaps (top-signoff-13), but flat timing of both levels still misses where paths cross a partition's boundary: −6.1 ps of setup at 2 endpoints and −8.1 ps of hold at FF at 7 (flat-routed-9), which the swaps, timing the partitions by their views, do not see. Before the swaps: −6.4 ps at 13 endpoints and −1.1 ps at 4 (top-signoff-10), after an ECO stage whose full route moves what its sessions met;
- slew, 24 pins over 320 ps at SS (27 at TT, 35 at FF), on nets whose drivers are at SLVT already: two scan enable nets of 53 and 55 pins and 14 lane wires, which need a buffer and a route of those nets alone;
- shift hold at the partitions' rx_data pins through the partition's view, a 'tool:' row (the command counts the shift budget from the pin); flat timing reads −11.4 ps at SS and −16.1 ps at FF, a real miss at the partition's rx capture. The row's key takes every shift hold endpoint of the top, since the command's slack items go by mode and corner, so flat-timing reports the rx_data capture paths apart and fails on any other shift hold endpoint that misses (not yet run on the routed levels);
- tx_fclk insertion (759.3 to 803.3 ps at SS against 700 ps) and core_clk insertion and skew across the hierarchy (618.6 ps and 121.1 ps of skew at SS, 111.1 ps at FF), with the trunk at 316 to 328 ps to the taps on extracted wire, which the kit's extraction rules take at the minimum width's resistance whatever the rule's width;
- the own scripts flat-timing, port-report and clock-report, which fail on the misses above (flat-routed-8, and flat-routed-9 after the threshold swaps, where clock-slew, vt-share, floorplan-report and ir-split pass);
- detailed placement does not repeat exactly between builds: clean-3's placement differs from the working build's in 947 of 64,344 instances with the same inputs and thread count, so the top's figures move between builds (by 25.8 ps of setup between top-signoff-9 and top-signoff-10).

## How the layout came about

The read path is split at the strip's centre (`runs/top_read_path.rst`). A request for a bank in the port's own half goes to the bank's channel, and a request for a bank in the other half goes through the port's request relay at the centre, whose word returns on a far lane into the port's return relay, so that no haul of the read path crosses more than about half the strip and every read still takes five cycles. The split was reviewed before its RTL was written (`doc/design_review.rst`, V1 to V9).

The reworked partition passed every check of `signoff run signoff/nhc_port.toml` (SIGNOFF PASS, port-signoff-14 and, on the present RTL, port-signoff-18, `runs/port_closure.rst`), and its scan shift, four-state reset and planted-fault simulations pass. Its scan chains are stitched in clock tree order once the trees exist, which took the routed partition from 7,014 hold buffers to 950 and from 69.05% to 55.44% of its core, on a 137.376 x 69.12 um outline that keeps its width.

The allocator registers each descriptor in the issue cycle and loads the two descriptor copies from that register one cycle later (commit 11b931a), which removed the −233.3 ps descriptor miss of top-signoff-6; `make allocation-check` checks the Interface's allocator timing cycle by cycle at the partitions' pins (`runs/function.rst`).

The core_clk trunk runs on wide M6 and M7 wire with SLVT inverters (`runs/top_cts.rst`). The kit's extraction gives that wire the minimum width's resistance and capacitance (14.55 ohm/um and 0.127 fF/um against 2.37 ohm/um drawn), so the tree stage now models the trunk with the extracted figures; the north band's branch leaves the trunk at its last node, so that it carries the same wire as the slice taps and tracks them across the corners (top-cts-32). In top-signoff-7 the north branch left at the first node and was brought to the insertion with delay buffers, and at FF the write data left about 170 ps before the banks' clock; the ECO stage's FF session then put 9,100 hold buffers where the near and far banks share a driver and took SS setup to −330.1 ps. The ECO stage's fast sessions now time setup with the data path's cell delays scaled to SS and keep 60 ps of that slack: on top-cts-32's tree the FF session put 3,344 buffers and SS setup read +0.3 ps after it (top-eco-6, `runs/top_closure.rst`). The stage repairs setup by sizing, hold at SS and FF in both modes and slew on the extracted routing, and then routes the whole top again.

The RTL is frozen except for changes with a reason from a report or a review finding, named in their commits and in `runs/`. Since the freeze: the ingest's output selects in eight copies (top-route-8), the allocator's packed free_bank_q (top-signoff-2), the split read path with its relays (top-signoff-3, top-final-14, top-route-25), the descriptor copies (top-signoff-5), the descriptor stage with the LBA reset copies (top-signoff-6, top-route-27), and the read checks that wait for a first reset (port-signoff-16). NUM_BANKS stays 16: the partition synthesizes to 23,929 logic cells and the top to 29,946, and the rule in the specification gives 15.95 at the freeze.

| Level | Width | Height | Area | From |
|---|---|---|---|---|
| nhc_port | 137.376 um | 60.48 um | 8,308.5 um2 | port-eco-7, the partition of top-signoff-5 |
| nhc_port, reworked | 137.376 um | 69.12 um | 9,495.4 um2 | port-route-6 at 55.44% routed, under the specification's 58% (port-signoff-14) |
| aizpute_nhc | 1,192.32 um | 190.08 um | 226,636 um2 | top-signoff-5, on port-eco-7's partition |
| aizpute_nhc, on the reworked partition | 1,192.32 um | 198.72 um | 236,937.8 um2 | top-27 floorplan, top-final-32 and clean-3 (goal 239,600 um2): eight partitions with 10.37 um channels and the bands of the floorplan |

## Building and testing

The project needs the machine's `signoff` command, which is the project's sign-off, Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with the KLayout module for pictures (`$PYTHON_EXE`), and `rumur` for the protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/aizpute_nhc.toml --only lock,design,bench,mutants`, the same command with `--only coverage`, the allocation timing check (`make allocation-check`), the partition flow through placement with its constraint checks, the floorplan and scan check of the placed partition, and `signoff run --early` on the placed partition and on the synthesized top. It took 730 s in a fresh clone with an empty HOME at commit 6cd6389 (755 s at 5729331, 900 s at 759ba41), of which the allocation timing check takes a little over one minute.

Other targets:

| Target | What it builds |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | both levels, each stage into `build/LEVEL/` with a checkpoint database |
| `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make swap-LEVEL`, `make final-LEVEL` | clock trees, global and detailed routing, the ECO stage, the threshold swap stage (the top only) and the final database with netlists, DEF and extracted parasitics |
| `make gds-LEVEL`, `make views-LEVEL` | the GDS, and the abstract with one Liberty view for each of SS, TT and FF |
| `make handoff` | from the routed databases in `build/` (`6_final.odb` and `6_final.gds` of both levels): GDS, LEF, netlists, SPEF of each corner, Liberty views of each mode and corner, constraints, pin lists and the pin order in `build/handoff/`, each read back, with the per-port report and the views against flat timing (`doc/integration.rst`, `runs/handoff.rst`) |
| `make signoff` | every level rebuilt to GDS, `signoff run` on each, then the project's own checks: scan shift and four-state reset simulations (`make dft-sim`, `make dft-faults`) and flat timing with the per-port report (`make signoff-scripts`); it takes hours and runs outside CI |
| `make check-floorplan-nhc_port` | the floorplan and scan check of the placed partition |
| `make allocation-check` | the testbench with the allocation checker and its probes, built in Verilator from the RTL, in the ten runs that deliver descriptors (`runs/function.rst`) |
| `make picture-LEVEL STAGE=4_place` | a layout picture of a checkpoint |
| `make model`, `make model-faults` | the Murphi protocol models, and the wrong rules that must fail them (outside CI) |

Only `SIGNOFF PASS` from the `signoff` command is signed off. The ECO stage repairs on the extracted routing, one session for each corner and mode that `ECO_SESSIONS` lists: the top's sessions repair setup by sizing and threshold swaps, hold at SS and FF in both modes and slew at SS, and the stage then routes every signal net again (`ECO_REROUTE all`). Where the slew repair stops on a route guide (RSZ-0074) it repeats on placement estimates; setup is repaired by sizing only, since a repair that buffers stopped on the routed top's guides and Steiner trees (`runs/top_closure.rst`). The word `route:all` or `route:held` in `ECO_SESSIONS` routes what came before it and starts a further round of sessions on that route's extraction; a round that ends before the last route is kept with a key of its inputs and reused when only later rounds change. With `ECO_REROUTE held` only the nets that the sessions changed are routed, beside every other wire held as a fixed shape (`flow/py/held_route.py`), in rounds until no violation is left. It converged on the partition and on the top's second round (top-eco-9), but its splice cannot read the router's patches in OpenROAD's Python and now stops there, since copied as read they were lost from the GDS (top-signoff-11); so the top keeps one round and the full route. After the ECO stage the top runs a threshold swap stage (`SWAP_SESSIONS`, `flow/common/eco_swap.tcl`): it extracts the routed layout once in a session that writes no database, then in each listed mode, with the slow and fast corners loaded, swaps cells on failing setup paths to a faster flavour, on failing hold paths to a slower one and at pins over their slew limit to a faster driver, each swap kept only if the other side's slack through the cell stays above its margin; no clock cell is swapped and no wire changes (`runs/top_swap.rst`). The top's route stage uses resistance-aware layer assignment and repairs slew and hold but not setup, since setup repair after that route stops in the router (GRT-0183).

`build/` is a plain folder in a fresh checkout. A stage is redone when the content of its inputs or settings changes.

## Release 1.0

Release 1.0 is the commit that carries this section. It rests on clean-3 (`runs/make_signoff.rst`): a fresh clone and an empty HOME, with only the README's commands. The partition was built from synthesis to GDS and views in that clone (103 minutes on 4 cores) and the top from synthesis to GDS (its route stage and after again in a second start, 137 minutes, when the session of the first start ended), then `make signoff` signed off both levels and ran the simulations and own scripts:

| Step | Result |
|---|---|
| partition sign-off | `SIGNOFF PASS`, 28 checks |
| partition scan shift, reset and fault runs | PASS |
| top sign-off (top-signoff-10) | `SIGNOFF FAIL` on `record` alone (setup 25.8 ps better than the recorded figure, since renewed); OPEN on slack, electrical, constrained and exceptions, each under its pending row; 26 checks pass |
| top scan shift and reset runs | PASS: 34 of 34 chains shift, 48 control outputs known in all 2,200 checked cycles |
| own scripts (flat-routed-8) | clock-slew, vt-share, floorplan-report and ir-split pass; flat-timing, port-report and clock-report fail on the open items above |

`make signoff` therefore ends with exit 2. `signoff run --release` was not run, since items are open. The release's databases are clean-3's (in a checkout of this commit `make gds-aizpute_nhc` finds them current by their stamps), and `make handoff`, run in clean-3's clone on them (handoff-3, 58 minutes, `runs/handoff.rst`), built the hand-off views and read all 31 back; its view comparison fails on 98 window figures over 5 ps and its per-port report on tx_fclk insertion, as listed above. The design is not signed off at the top; its open items with their best figures are listed under Closed and open.

## Documents

The specification, the interface (ports, registers, TLPs and resets), the queue engine rules settled by the protocol models, integration notes and the design review table are in `doc/`. Run records are in `runs/`.
