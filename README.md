# Aizpute-NHC

Aizpute-NHC is the eight-drive NVMe host controller and stream buffer on the record side of a recorder chip. It takes a 256-bit record stream at one beat per cycle of a 1.0 GHz core clock (32 GB/s), collects it in 8 KiB units in a pool of sixteen fakeram7_256x256 banks, and writes each unit to one of eight NVMe drives behind eight PCIe root-port controllers. For each drive the block builds the write commands, rings the doorbells, serves the drive's reads of submission entries and data over a 16-bank by 8-port read crossbar, and retires the completions. It is built in ASAP7 as one top level (`aizpute_nhc`) and eight copies of one hardened partition (`nhc_port`).

![aizpute_nhc routed after its ECO stage (top-final-30): the eight partitions along the south edge, the sixteen banks in pairs above them with the crossbar cells in their channels, the request relays in the middle gap, the return relays and the descriptor copies in the crossbar band, the allocator's registers at the strip's centre in that band, and the ingest in the north band; fill is left out](runs/aizpute_nhc_route.png)

The design is **not signed off**. The partition gives `SIGNOFF PASS` on the present RTL (port-signoff-18, 27 checks, commit 8def1f3 with the layout of port-route-6); the top does not. The top's sign-off on the present RTL, top-signoff-7 (top-final-30, built with the flow of commit 85f009c), is SIGNOFF OPEN with 25 checks passing, and the table below gives its figures, with the run in each row.

Since top-signoff-6 the allocator registers each descriptor in the issue cycle and loads the two descriptor copies from that register one cycle later, with `unit_valid` one cycle later to match (commit 11b931a, `runs/top_closure.rst`). In top-signoff-6 the copies' inputs, which took the drive's LBA straight through the 8-to-1 multiplexer and a quarter-strip haul in one cycle, missed setup at SS by 233.3 ps. The same commit gives each drive's LBA registers a reset copy of their own, places the allocator's registers at the strip's centre, and builds the ingest port registers' clock tree by register count (16 leaves of 16 or 17 registers). The Interface's allocator timing moved by one cycle, and `make allocation-check`, a cycle-exact checker of that timing at the partitions' pins, passes on the present RTL and fails all its runs on the RTL from before the move (`runs/function.rst`). The rebuilt top read +30.0 ps at placement, +0.4 ps after the tree and -28.9 ps at global route before repair (TNS -35.1 ps, no overflow), against -79.2 ps and TNS -4,662.6 ps in top-route-27, and it routed in detail with no violation. On its extracted routing setup read -15.1 ps at one endpoint before the ECO stage, and the stage's new setup session, which only sizes cells, took it to +13.5 ps. The FF hold session then put 9,100 buffers on the banks' write data and took setup at SS to -291.3 ps (1,552 endpoints), and sizing won back part of it: the stage ended at -216.3 ps with hold met at SS and FF in its sessions (top-eco-5), on the rewired nets' placement estimates. After the stage's full route (0 violations) the final stage's SS report read -102.9 ps, TNS -1,027.6 ps, worst at a clock gate's enable (top-final-30). Its sign-off, top-signoff-7, is SIGNOFF OPEN with 25 checks passing, among them DRC, LVS, equivalence, gate-level simulation, routing, IR (0.83%), power (220.9 mW) and levels; it reads setup -330.1 ps at SS on the banks' write data (1,842 endpoints), func hold met at SS and TT and -14.2 ps at FF, port skew 68.2 ps at TT and 82.9 ps at FF, 44 slew pins at SS and a clock pin slew of 149.9 ps at TT, and the shift hold and transmit view rows as before. The cause is in the tree. The write data's launch registers hang on the north band's branch, which leaves the trunk at its first node and is brought to the common insertion by delay buffers, while the banks' clocks come from the slice taps at the trunk's ends. The trunk is wire and takes about as long at FF as at SS, and the delay buffers take less than half, so at FF the write data leaves about 170 ps before the banks' clock. A trial tree whose north branch leaves the trunk at its last node (top-cts-31, not on main) took FF hold at the tree stage from -150.0 to -73.9 ps. The 35 ps of extra hold uncertainty at the banks' clock pins that this stage's FF sessions carried made the setup miss larger: in top-signoff-6, without it, the same paths read -106.1 ps.

The read path is split at the strip's centre (`runs/top_read_path.rst`). A request for a bank in the port's own half goes to the bank's channel, and a request for a bank in the other half goes through the port's request relay at the centre, whose word returns on a far lane into the port's return relay, so that no haul of the read path crosses more than about half the strip and every read still takes five cycles. The split was reviewed before its RTL was written (`doc/design_review.rst`, V1 to V9).

The reworked partition passed every check of `signoff run signoff/nhc_port.toml` on the RTL before the split read path (SIGNOFF PASS, 28 checks, port-signoff-14, `runs/port_closure.rst`), among them DRC, LVS, routing, setup and hold in every mode and corner, port skew, gate-level simulation, equivalence, crossings, IR drop, mutants and the rx and tx bus budgets, and its scan shift and four-state reset simulations pass. Its scan chains are stitched in clock tree order once the trees exist, which took the routed partition from 7,014 hold buffers to 950 and from 69.05% to 55.44% of its core, on a 137.376 x 69.12 um outline that keeps its width.

The core_clk trunk now runs on wide M6 and M7 wire with SLVT inverters (`runs/top_cts.rst`): 214 to 221 ps from the pin to the taps against about 406 ps, and in flat timing core_clk reaches the registers of all levels by 628.4 ps at SS (skew 146.5 ps) and tx_fclk 850.3 to 875.9 ps, against 786.1 ps and 938.2 to 1,050.5 ps before (flat-routed-5). The top's ECO stage repairs setup by sizing, hold at SS and FF in both modes and slew on the extracted routing, and then routes the whole top again (`runs/top_eco.rst`, `runs/top_closure.rst`).

The RTL is frozen except for changes with a reason from a report or a review finding, named in their commits and in `runs/`. Since the freeze: the ingest's output selects in eight copies (top-route-8), the allocator's packed free_bank_q (top-signoff-2), the split read path with its relays (top-signoff-3, top-final-14, top-route-25), the descriptor copies (top-signoff-5), the descriptor stage with the LBA reset copies (top-signoff-6, top-route-27), and the read checks that wait for a first reset (port-signoff-16). NUM_BANKS stays 16: the partition synthesizes to 23,929 logic cells and the top to 29,946, and the rule in the specification gives 15.95 at the freeze.

| Level | Width | Height | Area | From |
|---|---|---|---|---|
| nhc_port | 137.376 um | 60.48 um | 8,308.5 um2 | port-eco-7, the partition of top-signoff-5 |
| nhc_port, reworked | 137.376 um | 69.12 um | 9,495.4 um2 | port-route-6 at 55.44% routed, under the specification's 58% (port-signoff-14) |
| aizpute_nhc | 1,192.32 um | 190.08 um | 226,636 um2 | top-signoff-5, on port-eco-7's partition |
| aizpute_nhc, on the reworked partition | 1,192.32 um | 198.72 um | 236,937.8 um2 | top-27 floorplan (goal 239,600 um2): eight partitions with 10.37 um channels and the bands of the floorplan |

## Targets and results

Figures are at ASAP7 SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties unless a row names another corner. Sign-off and flat figures come from extracted parasitics, the others are estimates from placement, the tree or global routing. The fakeram view is typical only, so top figures that involve a bank are estimates. Run names refer to `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingest rate, record workload | 100% | 100.00% | bench `test=workload` |
| Unit drain time, scaled to 16 banks | 1,800 to 2,000 ns | 1,936 ns at 16 banks | bench `test=workload` |
| Partition setup at 1.0 GHz | slack ≥ 0 | +12.3 ps at SS (+20.6 ps at the worst register, a clock gate enable), +22.0 ps at TT and +25.7 ps at FF (reworked partition, on the present RTL) | port-signoff-18, port-signoff-14 |
| Top setup at 1.0 GHz | slack ≥ 0 | −330.1 ps at SS (1,842 endpoints, TNS −193.4 ns) on the banks' write data, where the ECO stage's FF hold buffers went (rebuilt top with the descriptor stage, after its ECO stage); before −233.3 ps on the east descriptor copy's input (top-signoff-6), −146.8 ps on the whole-strip descriptor bus (top-signoff-5) | top-signoff-7, top-signoff-6, top-signoff-5 |
| Hold | slack ≥ 0, SS and FF | partition +7.6 ps at SS and +1.3 ps at FF in both modes (reworked); top func met at SS and TT and −14.2 ps at FF (60 endpoints, scan inputs of reset registers from the ingest registers); top shift −178.1 ps at the partitions' rx_data pins, where the command counts the budget from the pin since it leaves the partitions' registers out of the mean arrival (a pending row starting 'tool:'), and flat timing, which stands in, reads −11.4 ps at SS and −16.1 ps at FF there | port-signoff-14, top-signoff-7, flat-routed-6, handoff-1 |
| tx window against tx_fclk | lead ≤ 90 ps, lag ≤ 40 ps | all eight ports pass at SS and FF, tightest lag margin 9.7 ps and lead margin 4.7 ps at SS | flat-routed-6 (port-report) |
| tx_fclk insertion from the core_clk pin | ≤ 700 ps | 783.2 to 808.6 ps at SS and 545.1 to 570.2 ps at FF, so every port misses at SS; before 850.3 to 875.9 ps at SS on port-eco-7's partition (flat-routed-5) | flat-routed-6 (port-report) |
| core_clk skew and insertion | 100 ps, 600 ps | 138.1 ps and 626.5 ps at SS across all levels, 193.4 ps of skew at FF | flat-routed-6 (clock-report) |
| rx_fclk insertion and skew per port | 350 ps, 80 ps | 225.7 ps and 15.8 ps at SS on every port | flat-routed-6 (port-report) |
| Port skew at the port registers | 50 ps | 50.3 ps at SS, 68.2 ps at TT and 82.9 ps at FF: the ingest registers' own tree arrives early against the mean of all registers at the fast corners, as the north branch's delay buffers speed up and the trunk's wire does not; before 65.8 and 80.7 ps (top-signoff-6) | top-signoff-7 |
| SLVT share | ≤ 32% of cells | 2.68% partition, 13.28% top, 4.91% overall | flat-routed-6 (vt-share) |
| Partition utilization | 58% | 49.89% placed, 55.44% routed with taps, tree and 950 hold buffers (reworked); 69.05% on port-eco-7 | port-place-3, port-route-6, port-eco-7 (floorplan-report) |
| Channels between partitions | < 12 um | 10.37 um | top floorplan check |
| IR drop | 1% partition, 2% top, 3% in all | 0.27% partition, 0.83% top | port-signoff-18, top-signoff-7 |
| Power, record workload at TT | — | 5.73 mW a partition, 220.9 mW for the top with its sixteen banks (187.0 mW of macros, partitions included) and eight partitions | port-signoff-18, top-signoff-7 |
| DRC and LVS | clean | clean at both levels (LVS traces metal to the cells' pins, as the kit has no deck) | port-signoff-18, top-signoff-7 |
| Cells | 25,000 a partition, 18,000 top | 25,962 partition (23,929 logic), 32,623 top (30,290 logic, 6,599 registers) at synthesis | synthesis, top-signoff-7 |
| Coverage | 90% of lines and branches | 100% of 1,472 lines, 99.84% of 624 branches | top-signoff-7 |
| Mutants | 26 of 30, 14 of 20 in control | top draw 29 of 30 and 19 of 20; partition draw 28 of 30 and 16 of 20 | top-signoff-7, port-signoff-17, `runs/function.rst` |

The open items with their figures, causes and attempts are in `signoff/pending` and in the run records.

## Building and testing

The project needs the machine's `signoff` command, which is the project's sign-off, Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with the KLayout module for pictures (`$PYTHON_EXE`), and `rumur` for the protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/aizpute_nhc.toml --only lock,design,bench,mutants`, the same command with `--only coverage`, the allocation timing check (`make allocation-check`), the partition flow through placement with its constraint checks, the floorplan and scan check of the placed partition, and `signoff run --early` on the placed partition and on the synthesized top. It took 1,253 s in a fresh clone with an empty HOME at commit 9a1d3d4, beside a detailed route of the top, of which the allocation timing check takes a little over one minute.

Other targets:

| Target | What it builds |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | both levels, each stage into `build/LEVEL/` with a checkpoint database |
| `make cts-LEVEL`, `make route-LEVEL`, `make eco-LEVEL`, `make final-LEVEL` | clock trees, global and detailed routing, the ECO stage and the final database with netlists, DEF and extracted parasitics |
| `make gds-LEVEL`, `make views-LEVEL` | the GDS, and the abstract with one Liberty view for each of SS, TT and FF |
| `make handoff` | from the routed databases in `build/` (`6_final.odb` and `6_final.gds` of both levels): GDS, LEF, netlists, SPEF of each corner, Liberty views of each mode and corner, constraints, pin lists and the pin order in `build/handoff/`, each read back, with the per-port report and the views against flat timing (`doc/integration.rst`, `runs/handoff.rst`) |
| `make signoff` | every level rebuilt to GDS, `signoff run` on each, then the project's own checks: scan shift and four-state reset simulations (`make dft-sim`, `make dft-faults`) and flat timing with the per-port report (`make signoff-scripts`); it takes hours and runs outside CI |
| `make check-floorplan-nhc_port` | the floorplan and scan check of the placed partition |
| `make allocation-check` | the testbench with the allocation checker and its probes, built in Verilator from the RTL, in the ten runs that deliver descriptors (`runs/function.rst`) |
| `make picture-LEVEL STAGE=4_place` | a layout picture of a checkpoint |
| `make model`, `make model-faults` | the Murphi protocol models, and the wrong rules that must fail them (outside CI) |

Only `SIGNOFF PASS` from the `signoff` command is signed off. The ECO stage repairs hold on the extracted routing, one session for each corner and mode that `ECO_SESSIONS` lists, and then routes every signal net again, because no detailed route of only the changed nets has converged at either level (`runs/port_closure.rst`, `runs/top_eco.rst`). The top's sessions repair hold at SS and FF in both modes and slew at SS, and have run through make (top-eco-3, top-eco-4). Where the slew repair stops on a route guide (RSZ-0074) it repeats on placement estimates. Setup is repaired by sizing and threshold swaps only, since a repair that buffers stopped on the routed top's guides and Steiner trees (`runs/top_closure.rst`); where the sizing repair stops with RSZ-0074 too, its moves up to there stand. The top's route stage uses resistance-aware layer assignment and repairs slew and hold but not setup, since setup repair after that route stops in the router (GRT-0183).

`build/` is a plain folder in a fresh checkout. A stage is redone when the content of its inputs or settings changes.

The top of top-final-30 was built by `make` from synthesis to GDS with the flow of commit 85f009c, whose ECO stage gave the banks' clock pins 35 ps of hold uncertainty in its FF sessions; commit 8312b56 takes that setting out. The top of top-eco-4 was built by `make` from synthesis through its ECO stage (`make place-aizpute_nhc`, `make cts-aizpute_nhc`, `make route-aizpute_nhc`, `make eco-aizpute_nhc`). The top of top-signoff-5 was built by `make` through its tree, its global route and detailed route were run by hand with the route stage's own scripts and settings, and its final database and GDS were made by `make -f flow/common/flow.mk LEVEL=aizpute_nhc -o build/aizpute_nhc/6_2_route.odb gds`. Its tree ran with the trunk script of 56a5b85, which differs from the committed one only in comments and an unused argument. Its layout passed through an ECO stage with no session, which the top now lists. `make signoff` from a clean checkout has built both levels end to end once (clean-2, `runs/make_signoff.rst`), on the scripts before the split read path.

## Documents

The specification, the interface (ports, registers, TLPs and resets), the queue engine rules settled by the protocol models, integration notes and the design review table are in `doc/`. Run records are in `runs/`.
