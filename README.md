# Aizpute-NHC

Aizpute-NHC is the eight-drive NVMe host controller and stream buffer on the record side of a recorder chip. It takes a 256-bit record stream at one beat per cycle of a 1.0 GHz core clock (32 GB/s), collects it in 8 KiB units in a pool of sixteen fakeram7_256x256 banks, and writes each unit to one of eight NVMe drives behind eight PCIe root-port controllers. For each drive the block builds the write commands, rings the doorbells, serves the drive's reads of submission entries and data over a 16-bank by 8-port read crossbar, and retires the completions. It is built in ASAP7 as one top level (`aizpute_nhc`) and eight copies of one hardened partition (`nhc_port`).

![nhc_port on the present RTL and constraints after its final stage (clean-6, `make picture-nhc_port STAGE=6_final`): 137.376 x 71.28 um, fill left out](runs/nhc_port_route.png)

The design is **not signed off**. The RTL's completions carry the TC and attr of their request, and their byte count and lower address follow the byte enables (`runs/function.rst`). The partition's shift constraints take the receive bus from the mean rx_fclk arrival at the registers, as the top's do (commit 50772e5), and the partition built with them from an empty build folder (clean-6, `runs/make_signoff.rst`) gives `SIGNOFF OPEN` with 27 checks passing (port-signoff-24): setup +11.5 ps at SS, hold +4.1 ps at FF in shift, 5.76 mW, IR drop 0.23%, DRC and LVS clean, and its record check passes on all 21 figures recorded from port-signoff-22. The open check is slew, where one net of 72 sinks reaches 338.6 ps at FF against 320 ps after the ECO stage's full route (`signoff/pending`). Its scan shift, four-state reset and planted-fault simulations pass. Before that change the partition gave `SIGNOFF PASS` with 28 checks (clean-5). On clean-5's partition the top has been routed to GDS, with 0 violations after its detailed route and after the ECO stage's full route (clean-5, `runs/make_signoff.rst`). Of its sign-off only timing and crossings have run on it (top-signoff-14), with flat timing of both routed levels on their exports (flat-routed-10). Crossings pass and func setup is met at SS, TT and FF. FF hold misses by 4.1 ps on one scan hop into the ingest (`gen_port_slice[4].u_slice.rd_data[63]` into `u_ingest.pin_data_q[247]/SI`), whose cells are already at the slowest flavour, and flat timing misses FF hold by up to 8.2 ps on the ring between partitions. The top has not yet been built on clean-6's partition. Its ECO stage now raises the hold uncertainty at the partitions' clock pins in its fast sessions and repairs shift hold at FF to 12 ps for these two misses, which has not yet run (`runs/view_hold.rst`).

![aizpute_nhc on clean-5's partition after its GDS stage (clean-5): 1,192.32 x 200.88 um, the sixteen banks above and the eight partitions below, fill left out](runs/aizpute_nhc_final.png)

The top's setup, hold, slew and clock pin slew figures below come from clean-5's top (top-signoff-14 and flat-routed-10). Its DRC, LVS, IR drop, power, coverage, mutants, insertion and skew figures come from builds on the partition before the completion header fields (clean-4, a `make signoff` at commit 677db8f, and flat-routed-8 and top-signoff-10 on clean-3's top), and each such row says so. That partition returned TC 0 and attr 0 in every completion and ignored the byte enables in the byte count and lower address, and its outline was 137.376 x 69.12 um. In `signoff/pending` the rows of the top's func hold, shift hold and slew and the `flat_timing` row give clean-5's top. The rows `eco_changed_nets`, `top_eco_setup`, `top_core_clk_insertion`, `top_tx_fclk_insertion`, `flat_core_clk` and the top's `record` row still give earlier builds.

## Targets and results

Figures are at ASAP7 SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties unless a row names another corner. Sign-off and flat figures come from extracted parasitics, the others are estimates from placement, the tree or global routing. The fakeram view is typical only, so top figures that involve a bank are estimates. Run names refer to `runs/runs.rst`. The top's setup, hold, slew and clock pin slew rows and the flat timing figures come from clean-5's top (top-signoff-14, timing and crossings only, and flat-routed-10). The rows of the tx window, tx_fclk insertion, core_clk skew and insertion, rx_fclk, port skew, SLVT share, IR drop, power, DRC and LVS, coverage and mutants give the top on the previous partition (clean-3 and clean-4 and the runs on their layouts), since these have not yet been measured on clean-5's top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest rate, record workload | 100% | 100.00% | bench `test=workload` |
| Unit drain time, scaled to 16 banks | 1,800 to 2,000 ns | 1,936 ns at 16 banks | bench `test=workload` |
| Partition setup at 1.0 GHz | slack ≥ 0 | +11.5 ps at SS, +22.5 ps at TT and +25.7 ps at FF, worst over the partition and its tx_data outputs | clean-6 |
| Top setup at 1.0 GHz | slack ≥ 0 | met at SS, TT and FF in func through the partitions' views; flat timing of both routed levels +0.3 ps at SS and +24.1 ps at FF in func | top-signoff-14, flat-routed-10 |
| Hold | slack ≥ 0, SS and FF | partition +13.7 ps at SS, +12.2 ps at TT and +6.5 ps at FF in func, +13.7, +12.2 and +4.1 ps in shift (clean-6); top: func −4.1 ps at FF at 1 of 20,307 endpoints (a scan hop into the ingest); flat timing −8.2 ps at FF in func at 24 endpoints (the ring between partitions), met at SS; top shift −188.9 ps at SS at the partitions' rx_data pins, where the command counts the budget from the pin since it leaves the partitions' registers out of the mean arrival (a pending row starting 'tool:'), and flat timing, which stands in, reads −15.2 ps at SS and −18.9 ps at FF there, with the other shift endpoints met at SS and 23 missing at FF by up to 8.2 ps | clean-6, top-signoff-14, flat-routed-10 |
| tx window against tx_fclk | lead ≤ 90 ps, lag ≤ 40 ps | all eight ports pass at SS and FF, tightest lead margin 4.5 ps and lag margin 9.4 ps at SS; through the views at the top (±100 ps at the pins against tx_fclk) every output passes with at least 45.8 ps of setup and 44.9 ps of hold slack at SS | flat-routed-8 (port-report), tx-view-2 |
| tx_fclk insertion from the core_clk pin | ≤ 700 ps | 759.3 to 803.3 ps at SS and 520.9 to 565.7 ps at FF, so every port misses at SS; the trunk alone takes 316 to 328 ps on extracted wire | flat-routed-8 (port-report) |
| core_clk skew and insertion | 100 ps, 600 ps | 121.1 ps and 618.6 ps at SS across all levels, 111.1 ps of skew at FF; before 143.0 ps, 641.6 ps and 119.2 ps (flat-routed-7) | flat-routed-8 (clock-report) |
| rx_fclk insertion and skew per port | 350 ps, 80 ps | 225.7 ps and 15.8 ps at SS on every port | flat-routed-8 (port-report) |
| Port skew at the port registers | 50 ps | 34.7 ps (pass) | top-signoff-10 |
| Clock pin slew at TT | 60 ps | partition 52.2 ps; top met (no clock pin over the limit) | clean-6, top-signoff-14 |
| Slew | 320 ps | partition: 17 pins over at SS, 9 at TT and 33 at FF, all on one net of 72 sinks, worst 338.6 ps at FF (none over in clean-5); top: 23 pins over at SS, 32 at TT and 46 at FF, worst 410.4 ps at a lane gate's input (lane_gate_32/A) | clean-6, top-signoff-14 |
| SLVT share | ≤ 32% of cells | 2.68% partition, 14.60% top, 5.00% overall | flat-routed-9 (vt-share) |
| Partition utilization | 58% | 55.60% routed (5,179.8 um2 of cells in a core of 9,316.3 um2); the floorplan sizes the outline from the synthesized area at 58% | clean-6 |
| Channels between partitions | < 12 um | 10.37 um | top floorplan check |
| IR drop | 1% partition, 2% top, 3% in all | 0.23% partition; on the previous partition 0.80% top, 1.07% in all | clean-6, clean-4 (ir-split) |
| Power, record workload at TT | — | 5.76 mW a partition; the top on the previous partition 219.2 mW with its sixteen banks and eight partitions | clean-6, clean-4 |
| DRC and LVS | clean | clean at the partition, and at the top on the previous partition (LVS traces metal to the cells' pins, as the kit has no deck) | clean-6, clean-4 |
| Cells | 25,000 a partition, 18,000 top | 26,850 partition (24,765 logic, 7,811 registers), 32,624 top (30,284 logic, 6,599 registers) at synthesis | synthesis in clean-5 |
| Coverage | 90% of lines and branches | partition 99.79% of lines and 99.55% of branches (clean-6); top 100% of 1,472 lines, 99.84% of 624 branches (top-signoff-10) | clean-6, top-signoff-10 |
| Mutants | 26 of 30, 14 of 20 in control | partition draw 93.3% and 80% in control; top draw 29 of 30 and 19 of 20 | clean-6, top-signoff-10, `runs/function.rst` |

## Closed and open

Closed at the partition on the present RTL and constraints (clean-6): every check of its sign-off but slew (port-signoff-24), the record check against port-signoff-22's figures among them, and its scan shift, reset and fault simulations. Closed at clean-5's top (top-signoff-14): crossings, clock pin slew, corners, parasitics, sdc, constrained and exceptions with the transmit arcs of the partition's views. Closed at the top on the previous partition (clean-4), and not yet run on clean-5's top: DRC, LVS (metal traced to the cells' pins), routing, equivalence, gate-level simulation, levels, IR drop, power, coverage, mutants, port skew, channels, SLVT share, and scan shift and reset simulation.

Open, each with its best figure, cause and attempts in `signoff/pending`:

- slew at the partition (clean-6): one net of 72 sinks, driven by a BUFx10 placement buffer, reaches 338.6 ps at FF after the ECO stage's full route, and no driver swap or upsizing brings it under 320 ps;
- the top: not yet built on clean-6's partition; on clean-5's partition routed to GDS, with only its timing and crossings signed off (top-signoff-14); its DRC, LVS, function, power, IR and record checks and its scan shift and reset simulations have not run on it, and the pending rows `eco_changed_nets`, `top_eco_setup`, `top_core_clk_insertion`, `top_tx_fclk_insertion`, `flat_core_clk` and the top's `record` row still give earlier builds;
- on clean-5's top, from its timing and crossings sign-off (top-signoff-14): func hold at FF −4.1 ps at one scan hop into the ingest, whose cells are at the slowest flavour already, and slew (23, 32 and 46 pins at SS, TT and FF, at the far ends of long wires whose drivers are at SLVT already); the crossings check passes with the transmit bus's entry narrowed to the tied-low bits, and clock pin slew passes; flat timing (flat-routed-10) misses FF hold by up to 8.2 ps on the ring between partitions (`flat_timing` in `signoff/pending`);
- shift hold at the partitions' rx_data pins through the partition's view, a 'tool:' row (the command counts the shift budget from the pin, −188.9 ps at SS in top-signoff-14). flat-timing, which stands in, reports the rx_data capture paths apart from every other shift hold endpoint. On both routed levels of clean-5 (flat-routed-10) it reads −15.2 ps at SS (1,136 of 1,152 captures) and −18.9 ps at FF (all 1,152) at the rx_data captures, which clean-6's partition now repairs in its own shift mode (504 hold buffers), not yet timed flat, and at the other 148,833 endpoints it meets SS while 23 miss at FF by up to 8.2 ps (the ring hop of `flat_timing`);
- tx_fclk insertion (759.3 to 803.3 ps at SS against 700 ps) and core_clk insertion and skew across the hierarchy (618.6 ps and 121.1 ps of skew at SS, 111.1 ps at FF) on the previous partition (flat-routed-8), with the trunk at 316 to 328 ps to the taps on extracted wire, which the kit's extraction rules take at the minimum width's resistance whatever the rule's width; the own scripts flat-timing, port-report and clock-report fail on these;
- detailed placement of the top does not repeat exactly between builds (947 of 64,344 instances differed between clean-3 and the working build with the same inputs and thread count), so the top's figures move between builds.

## The layout

The read path is split at the strip's centre (`runs/top_read_path.rst`). A request for a bank in the port's own half goes to the bank's channel, and a request for a bank in the other half goes through the port's request relay at the centre, whose word returns on a far lane into the port's return relay, so that no haul of the read path crosses more than about half the strip and every read still takes five cycles. The split was reviewed before its RTL was written (`doc/design_review.rst`, V1 to V9).

The allocator registers each descriptor in the issue cycle and loads the two descriptor copies from that register one cycle later; `make allocation-check` checks the Interface's allocator timing cycle by cycle at the partitions' pins (`runs/function.rst`).

The partition's scan chains are stitched in clock tree order once the trees exist, which keeps its hold buffers to about a thousand (`runs/port_closure.rst`). Its floorplan sizes the outline from the synthesized area at the specification's 58% and keeps the width of 137.376 um. Its ECO stage repairs on the extracted layout (slew at SS with a split of nets whose far loads are over the target, hold at FF in func and at SS and FF in shift, setup by sizing) and routes every signal net again; a hold swap stage then times the routed layout at FF alone and gives the last cell of each hold path under its target a slower threshold flavour, with paths from input ports repaired to 12 ps.

The core_clk trunk runs on wide M6 and M7 wire with SLVT inverters (`runs/top_cts.rst`). The kit's extraction gives that wire the minimum width's resistance and capacitance (14.55 ohm/um and 0.127 fF/um against 2.37 ohm/um drawn), so the tree stage models the trunk with the extracted figures, and the north band's branch leaves the trunk at its last node, so that it carries the same wire as the slice taps. The top's ECO stage repairs setup by sizing, hold at SS and FF in both modes and slew on the extracted routing, its fast sessions timing setup with the data path's cell delays scaled to SS and keeping 60 ps of that slack, raising the hold uncertainty at the partitions' clock pins by 10% of their latency in the views, since a view carries its clock latency with no derate (`runs/view_hold.rst`), and repairing shift hold to 12 ps, and then routes the whole top again (`runs/top_closure.rst`); a threshold swap stage then repairs what the route moved without changing a wire (`runs/top_swap.rst`).

The RTL is frozen except for changes with a reason from a report, a review finding or a failing test, named in their commits and in `runs/`; the last is the completion header fields (`runs/function.rst`). NUM_BANKS stays 16: the rule in the specification gave 15.95 at the freeze, and the present RTL synthesizes to 24,765 logic cells a partition and 30,284 at the top (clean-5).

| Level | Width | Height | Area | From |
|---|---|---|---|---|
| nhc_port | 137.376 um | 71.28 um | 9,792.2 um2 | port-signoff-22, clean-5 and clean-6 |
| aizpute_nhc, on clean-5's partition (71.28 um) | 1,192.32 um | 200.88 um | 239,513.2 um2 | clean-5's top (goal 239,600 um2): channels 10.368 um; routed to GDS, 0 violations after the detailed route and after the ECO stage's full route |
| aizpute_nhc, on the previous partition (69.12 um) | 1,192.32 um | 198.72 um | 236,937.8 um2 | clean-3 and clean-4 (goal 239,600 um2): eight partitions with 10.37 um channels and the bands of the floorplan |

## Building and testing

The project needs the machine's `signoff` command, which is the project's sign-off, Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with the KLayout module for pictures (`$PYTHON_EXE`), and `rumur` for the protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/aizpute_nhc.toml --only lock,design,bench,mutants`, the same command with `--only coverage`, the allocation timing check (`make allocation-check`), the partition flow through placement with its constraint checks, the floorplan and scan check of the placed partition, and `signoff run --early` on the placed partition and on the synthesized top. It passed in 1,558 s in a fresh clone with an empty HOME at commit 3db78ca, of which the allocation timing check takes a little over one minute.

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
| `flow/study/view_hold/run.sh` | hold of a path between two copies of a small block, flat and through the block's timing view (`runs/view_hold.rst`) |
| `make model`, `make model-faults` | the Murphi protocol models, and the wrong rules that must fail them (outside CI) |

Only `SIGNOFF PASS` from the `signoff` command is signed off.

The ECO stage repairs on the extracted routing, one session for each corner and mode that `ECO_SESSIONS` lists, and then routes every signal net again (`ECO_REROUTE all`). The top's sessions repair setup by sizing and threshold swaps only, since a repair that buffers stopped on the routed top's guides and Steiner trees, and where the slew repair stops on a route guide (RSZ-0074) it repeats on placement estimates (`runs/top_closure.rst`). After the ECO stage each level runs a threshold swap stage (`SWAP_SESSIONS`; `flow/common/eco_swap.tcl` at the top, `flow/nhc_port/hold_swap.tcl` at the partition through `SWAP_TCL`): it extracts the routed layout once in a session that writes no database, then swaps cells on failing setup paths to a faster flavour, on failing hold paths to a slower one and at pins over their slew limit to a faster driver, each swap kept only if the other side's slack through the cell stays above its margin; no clock cell is swapped and no wire changes (`runs/top_swap.rst`). The top's route stage uses resistance-aware layer assignment and repairs slew and hold but not setup, since setup repair after that route stops in the router (GRT-0183).

Two stages stay in the tree outside the configuration, and so outside `make signoff` and CI:

- the held route of the ECO's changed nets (`ECO_REROUTE held`, or `route:held` in `ECO_SESSIONS`; `flow/py/held_route.py`, `flow/py/def_splice.py`, `flow/common/eco_held.sh`, `flow/common/eco_held_route.tcl`, `flow/common/eco_fill.tcl`), which routes only the changed nets beside every other wire held as a fixed shape. It last ran at commit 9b8acbc (top-eco-9), where the route converged but the splice lost 768 router patches from the GDS (top-signoff-11); the splice now stops at a patch that it cannot read;
- the slew buffer stage `6_5_slew` (`SLEW_TARGET_PS`; `flow/common/eco_slew.tcl`, `flow/common/slew_*.tcl`, `flow/py/slew_buffers.py`), which buffers nets with a pin over the target and routes them beside the rest held. It last ran at commit 5b536a0 on clean-3's top (slew-2, `runs/top_slew.rst`): no pin over the limit, but 29 spacing violations between new and held wires.

`build/` is a plain folder in a fresh checkout. A stage is redone when the content of its inputs or settings changes.

## Release 1.0

Release 1.0 is commit d2b93e7, on the RTL before the completion header fields. It rests on clean-3 (`runs/make_signoff.rst`), a `make signoff` in a fresh clone with an empty HOME: partition `SIGNOFF PASS` (28 checks); top `SIGNOFF FAIL` on `record` alone, otherwise OPEN on slack, electrical, constrained and exceptions under their pending rows (top-signoff-10, 26 checks pass); scan shift, reset and fault runs PASS at both levels; of the own scripts clock-slew, vt-share, floorplan-report and ir-split pass and flat-timing, port-report and clock-report fail (flat-routed-8); `make handoff` on its databases read back all 31 views (handoff-3, `runs/handoff.rst`). The present RTL has no release yet: its release waits for the top's layout and sign-off on the present partition.

## Documents

The specification, the interface (ports, registers, TLPs and resets), the queue engine rules settled by the protocol models, integration notes and the design review table are in `doc/`. Run records are in `runs/`.
