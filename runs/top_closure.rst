Top closure on the signed-off partition
=======================================

This record follows the top from top-signoff-5 (deaf6b9, the partition of port-eco-7) to its build on the signed-off partition (port-route-6, port-signoff-14). Slack is in ps at SS in func, with the specification's uncertainties and 5% derates, unless a row says otherwise. Placement figures use ideal clocks, the later ones the built trees.

Descriptor bus
--------------

top-signoff-5 missed setup by 146.8 ps at 84 endpoints (TNS -4.06 ns), every one on the shared descriptor bus: ``unit_lba`` and ``unit_seq`` from one launch register in the allocator, placed at x = 345 um, to u_port7's pins at x = 1,061 um (the partition's ``unit_*`` pins sit 16.75 um from its west edge), with u_port6 next. The path spent 630 ps in five BUFx16f repeaters after its launch register:

.. code-block:: text

   top-signoff-5, func SS, worst path
      599.8  u_allocator.unit_lba[11]$_DFFE_PP_/CLK (slice 2's tree behind a clock gate)
    115.4  715.3 ^ QN (SDFHx1_ASAP7_75t_L)
    ...    five BUFx16f_ASAP7_75t_L along the crossbar band, 117 to 161 ps each
     55.2 1412.3 v u_port7/unit_lba[11] (nhc_port)
    1265.5  required (u_port7's core_clk pin at 1236.4 ps and the view's setup arc)
    -146.8  slack (VIOLATED)

Commit 2bd9566 launches the bus from one register copy for each half of the strip (Specification, Stripe allocation). Both copies are loaded in the same cycle with the same descriptor, so the ports see no difference and the bench and the Interface are unchanged. Each copy has its own copy of ``issue_q`` as load enable, because synthesis had given the first version one clock gate for both copies and the internal LBA register (203 registers), which the tree stage could not hang within reach of the east copy. The floorplan groups the partitions by the register that drives their ``unit_lba[0]`` and places each copy, with its four ports' valid bits, in a 24 x 7 um region at the middle of their ``unit_*`` pins in the upper crossbar band. The copies were placed at x = 269.3 and 850.7 um (100 registers each, and 4 valid bits). ``nhc_pkg`` is unchanged, so the partition's stamps stay current.

Bench 24 of 24, mutants 29 of 30 and 19 of 20 with the same two survivors as before (13, the bank slices' reset, numbered 12 before the new lines, and 103), coverage 100% of 1,465 lines and 99.84% of 622 branches.

Ingest port registers
---------------------

The sign-off holds the registers on the top's port paths within 50 ps of their mean clock arrival at every corner. top-signoff-5 measured 37.9 ps at SS, 64.2 ps at TT and 83.3 ps at FF among the 261 ingest port registers: ``u_ingest.pin_data_q[96]`` was early at every corner, and more so at the fast ones. On that layout the north band's tree, which the tree builder balances at SS, fed ``pin_data_q[96]`` from a leaf 1 um from its parent (``clkbuf_leaf_7_core_clk_north`` at x = 559.2 um) and other ingest registers from leaves up to 89 um away (``clkbuf_leaf_1`` at x = 469.3 um). Wire delay changes less between the corners than cell delay, so the short branch leads further at FF.

Commit 12afd62 gives these registers a tree of their own (``flow/aizpute_nhc/cts.tcl``): the registers reached by fan-out from the ingest inputs and by fan-in to its output, 259 of them on the north branch, hang on a binary tree built along x from the middle of their span, each level halving the span, 4 levels and 16 leaves over 266.9 um. Every register then has the same cells and the same length of wire between the tree's root and its leaf. The tree builder leaves it alone, and the branch balance matched its root to the other branches with 6 delay buffers. The sign-off figure is in the sign-off section below.

Build on the signed-off partition
---------------------------------

The top was built by make from synthesis at 12afd62 on the views of port-route-6 (``build/nhc_port``, SIGNOFF PASS in port-signoff-14).

============================ ============== ============== ================================================
Figure                       top-27         top-cts-27     top-route-27
                             (placement)    (tree)         (global route, after its repair)
============================ ============== ============== ================================================
setup WNS                    +10.4          +2.1           -79.2 (136 endpoints)
setup TNS                    0              0              -4,662.6
hold WNS                     +10.7          +9.0           +6.2
overflow                     —              —              0, after 20 extra iterations (40 min)
============================ ============== ============== ================================================

The global route's wire is 1,945,535 um with M6 at 36.2% (top-route-26: 35.4%). An own session on ``6_1_grt.odb`` (global-route parasitics, func SS) gives the worst path of each class:

=================================== ========= ===================================================================
Class                               Slack     Worst path
=================================== ========= ===================================================================
allocator reset                     -79.2     allocator_reset_held to drive_lba[117] (an LBA register's reset)
into the descriptor copies          -51.4     issue_drive_q[0] to gen_descriptor[1].descriptor_lba_q[31]
ingest                              -16.8     skid_count_q[1] to bank_write[13]
E4 to E5, return relays             +39.1     return relay 7 to u_port7's rd_data[14]
E3 to E4, flags                     +76.9     bank 0's flag to port 3's slice
write fanout                        +110.2    east_data[14] to bank 15's wd_in[14]
E1 to E2, relays to the banks       +127.0    relay 4's bank enable to bank 0's ce_in
E3 to E4, near and far lanes        +131.4    bank 0's word to port 3's slice
descriptor copies to the partitions +145.8    copy 0's load enable to unit_valid[6]
=================================== ========= ===================================================================

The descriptor bus itself now has 145.8 ps to spare. The allocator's own registers stayed at x = 340 um, west of the strip's centre, so the east copy's input crosses about 510 um from the allocator's LBA multiplexer. The reset path is a chain: ``allocator_reset_held`` drives a NOR2 (the reset held off by ``test_mode``) and 22 slew-repair buffers in series, each with 7 to 15 loads (``load_slew43969`` to ``load_slew43944``, 813 ps), to the sync resets of the allocator's 384 LBA registers and its free-pool registers, and the LBA registers' clock is 95.6 ps earlier than the reset copy's. The route stage repairs no setup, so this layout went to detailed routing with these misses, to run the ECO stage and the sign-off through make on it.

ECO stage through make
----------------------

The stage was first run through make on a copy of top-final-26's routed database (the layout of top-signoff-5, with the views of port-eco-7), with the sessions of that time: hold at SS and FF in both modes, slew at SS, then hold at FF and SS again (top-eco-3, ``make -f flow/common/flow.mk LEVEL=aizpute_nhc BUILD=... -o .../6_2_route.odb eco``). Slack is at each session's corner and mode, read on the extracted routing with the rewired nets estimated as placed.

======================= ================ ================ ========== =========
Session                 hold before      hold after       cells      run time
======================= ================ ================ ========== =========
1 SS func               -88.4 (662)      +5.1 (0)         960        548 s
2 FF func               -124.2 (3,149)   -47.4 (5)        7,551      3,506 s
3 FF shift              -45.1 (4)        +5.0 (0)         38         150 s
4 SS shift              +19.6 (0)        +19.6 (0)        0          162 s
5 SS func, slew         RSZ-0074 stopped —                           237 s
======================= ================ ================ ========== =========

The first session read setup and hold exactly as top-signoff-5 did (-146.8 and -88.4 ps). The FF session leaves 5 endpoints, the worst at ``u_allocator.free_bank_q[39]/SI`` (-47.4 ps), and it is the stage's longest by far. After the FF and shift sessions setup at SS read -163.2 ps against -146.8 ps, since a session at FF does not see setup at SS.

The slew session's ``repair_design`` stopped with RSZ-0074 ("Failed to build tree from global routes for pin '_29219_/Y' and net '_06620_' ...: found route to 1 pins, expected 2"). That net was the same as in the route stage's database: three pins within 0.6 um and six guides, M1 to M3. The resizer builds a repaired net's buffer tree from its global route while the parasitics come from the routing. Three variants were run by hand on session 4's database with the stage's script and settings:

- Slew, repeated after the error with every net timed and buffered on placement estimates, then the routed parasitics read back for the report: 66 buffers; pins over 320 ps at SS from 149 (worst 520.2 ps) to 39 (worst 422.9 ps, on rewired nets estimated as placed), setup -163.2 ps and hold +5.1 ps unchanged (334 s). The stage's slew session now does this (bed0cd4).
- Setup (``repair_timing -setup``, 5 ps margin, 4 passes): stopped with RSZ-0074 at ``u_allocator.unit_lba[3]``'s net after 60 moves, at -98.6 ps.
- Setup with the parasitics source set to the placement, so that the trees are Steiner trees while the untouched nets keep their extracted parasitics (the repair's first reading was -163.2 ps, as the session's own report): stopped in the incremental global route with GRT-0703 ("No segment was found in the routing that connects to the pin position") after 23 moves, at -125.0 ps.

The stage therefore lists no setup session. Its route of the whole top runs at 8 threads, as it is the only detailed route of the top when it runs.

The stage then ran on the new top's routed database (top-route-27 routed in detail with 0 violations in 43 minutes at 8 threads, 12.1 GB; top-eco-4), with the slew session repeating its repair on placement estimates where the guides stop it:

======================= ================ ================ ========== ========= =============
Session                 hold before      hold after       cells      run time  setup at SS
======================= ================ ================ ========== ========= =============
1 SS func               -62.7 (494)      +5.1 (0)         741        619 s     -168.9
2 FF func               -123.3 (2,933)   +5.0 (0)         7,211      3,501 s
3 FF shift              -6.5 (3)         +5.1 (0)         18         203 s
4 SS shift              +23.5 (0)        +23.5 (0)        0          200 s
5 SS func, slew         +5.2             +5.2             81         360 s     -186.3
6 FF func               -13.6 (26)       +5.0 (0)         137        382 s
7 SS func               +5.2 (0)         +5.2 (0)         0          315 s     -214.8
======================= ================ ================ ========== ========= =============

The slew session's ``repair_design`` stopped with RSZ-0074 here too and was repeated on placement estimates: the pins over 320 ps at SS went from 132 (worst 517.7 ps at ``wire45764/A``) to 31 (worst 490.1 ps). Setup at SS went from -168.9 ps before the stage to -186.3 ps after the FF sessions, which do not see setup at SS, and the last session read -214.8 ps (528 endpoints) with the slew session's rewired nets estimated as placed rather than from their incremental global route. The worst setup path is the east descriptor copy's input (``gen_descriptor[1].descriptor_lba_q[25]``).

Sign-off of the new top
-----------------------

``signoff run signoff/aizpute_nhc.toml -j 6 --record`` on top-final-27 (top-signoff-6, commit bed0cd4's flow with main's later records):

================================ ===================================== =====================================
Item                             top-signoff-6                         top-signoff-5
================================ ===================================== =====================================
setup, func SS                   -233.3 ps, 641 endpoints, -27.27 ns   -146.8 ps, 84 endpoints, -4.06 ns
hold, func                       met at SS and TT; FF -22.2 ps (159)   -88.4 SS, -129.6 TT, -162.3 FF
hold, shift                      -178.1 SS, -140.4 TT, -118.7 FF       -177.6 SS, -138.1 TT
slew over 320 ps                 26 SS, 16 TT, 33 FF                   157 SS, 32 TT, 27 FF
port skew, ingest registers      TT 65.8 ps, FF 80.7 ps                TT 64.2 ps, FF 83.3 ps
clock pin slew at TT             76.3 ps (2 pins)                      54.2 ps
================================ ===================================== =====================================

The worst setup path runs from the LBA multiplexer's drive select (``u_allocator.issue_drive_q[0]``) to the east copy (``gen_descriptor[1].descriptor_lba_q[27]``). Func hold at FF misses at the west write data into bank 5's ``wd_in``, after the FF session had read +5.0 ps on the routing before the stage's full route. The shift hold is the partitions' rx_data pins as before (``runs/handoff.rst``). The port skew comes from ``u_ingest.pin_valid_q``, the only register on the westmost leaf of the ingest registers' tree, which arrives 65.8 ps before the mean at TT: the leaves are placed at equal spacing along the span, and their loads differ. Structure, equivalence, design, placement, coverage, crossings, bench, RTL, gate-level simulation, power (219.9 mW), grid, LVS, macros, parasitics, corners, IR (0.73%), SDC, routing, mutants, DRC (5,160 s), goals and the planted faults pass: 24 checks. The verdict is FAIL. The clocks check failed on the clock pin slew at TT, which had no pending row when the run began. The record check failed because its pending row had nothing left under it, and the run wrote ``runs/signoff.csv`` (``--record``). The levels check is open: the partition's run of port-signoff-14 is on RTL files that changed since, so a sign-off of the partition on the present RTL was started after it. Exceptions and constrained are the transmit view rows as before.

Trials after top-route-27
-------------------------

Two causes of top-route-27's misses were tried in scratch builds from synthesis, on the same partition views and not on main, and judged at placement and global route.

- top-28: each drive's 48 LBA registers take a reset copy of their own, loaded at the same edge as ``allocator_reset_held`` (bench 24 of 24). Placement +3.9 ps, tree +3.0 ps (hold +2.2 ps), global route before its repair -65.2 ps with TNS -1,386.7 ps, against -82.4 ps and -5,000.4 ps for top-route-27 at the same point. The reset paths left the worst list, and the worst path is the east descriptor copy's input from the LBA multiplexer.
- top-29: top-28 with the allocator's registers and the registers that feed the descriptor copies (798 in all, found back through the copies' input logic) in a 120 um wide region at the strip's centre, between the port slices and the return relays' rows. Placement -12.4 ps, on the LBA multiplexer's drive select (``issue_drive_q[2]``), which the placement's slew repair buffered as a chain of 8 buffers (306 ps) ahead of the multiplexer. Tree +0.8 ps (hold +4.9 ps). Global route before its repair -62.1 ps, TNS -1,731.4 ps, hold -1.3 ps, now on the west copy's input (``gen_descriptor[0].descriptor_lba_q[8]``), about 330 um from the centre.
- The same with a fanout bound of 16 in the placement's repair, so that the repair builds trees instead of chains: it used BUFx2 fanout buffers with 142 to 147 ps of slew, and placement read -54.6 ps (TNS -454.8 ps) on the LBA advance into the LBA registers. It was dropped.

With the reset split and the allocator at the centre, the copies' inputs still miss by about 60 ps at global route, and extracted parasitics added about 90 to 120 ps to the long hauls of earlier tops. The input of each copy carries the drive select's fanout, the 8-to-1 multiplexer of 48 bits and a haul of a quarter of the strip in one cycle. A next step that keeps every haul a plain register-to-register path is to select the drive's LBA into a register at the allocator in the issue cycle and load the copies from it one cycle later, with the valid bits one cycle later too; that moves cycle ``d`` of the Interface's allocator timing by one cycle against the register writes, so its table and the bench's cases would move with it.

Partition on the present RTL
----------------------------

The top's levels check found port-signoff-14's PASS on RTL files that changed since, so ``signoff run signoff/nhc_port.toml -j 4`` ran again on the present RTL (port-signoff-16, the same layout of port-route-6). It passed 27 checks, DRC, LVS, timing and the rest among them, and failed gate-level simulation in all 22 runs. Each run stops at 1,000 ps with the second random initial state, on the top's ``read_latency`` assertion at port 0: the partition's gate-level runs put its netlist into the top's RTL bench, and the assertion holds off only while one of the read path's reset registers reads 1, while those registers start at a random value before the first reset reaches them. The assertion came with the split read path, after port-signoff-14's RTL. It has to wait for a first reset; that change was not made in this session.

The assertion now waits until a reset has reached the read path (8638115). port-signoff-17 on the same layout then passed all 22 gate-level runs and failed only because the pending row for them had nothing left under it. With that row removed, port-signoff-18 gave SIGNOFF PASS with 27 checks on the present RTL (setup +12.3 ps, hold +1.3 ps, 5.73 mW, die 9,495.4 um2).

Descriptor stage
----------------

Commit 11b931a takes the step that the trials pointed to. The allocator registers the descriptor in the issue cycle (``unit_lba_q``, which the LBA advance already used, and new ``unit_bank_q`` and ``unit_seq_q``), and the two copies load from those registers one cycle later, with ``unit_valid`` one cycle later to match. No copy's input passes the LBA multiplexer any more. Every row of the Interface's allocator timing moves by one cycle against the register writes, the owner table names the drive from cycle ``d - 1``, and a partition must take a descriptor up to 5 cycles after it drops ``unit_enable`` (the queue engine takes every descriptor whatever its enable, so the partition is unchanged). The same commit brings in the per-drive LBA reset copies of top-28 and the allocator's centre region of top-29, and builds the ingest port registers' tree by count: each node splits its registers into two halves of equal count at the median x and sits at their centre, so that the 259 registers hang on 16 leaves of 16 or 17 registers each.

The testbench passed 24 of 24 both before and after the move, which showed that it did not judge the allocator's cycle-exact timing. ``make allocation-check`` now does (``runs/function.rst``, Allocation timing): it fails all 10 of its runs on the RTL from before the move and passes on the present one.

============================ ============== ============== ================================================
Figure                       top-30         top-cts-30     top-route-30
============================ ============== ============== ================================================
setup WNS                    +30.0          +0.4           -28.9 (2 endpoints), before the stage's repair
setup TNS                    0              0              -35.1
hold WNS                     +10.3          +8.0           -8.4, before the stage's repair
overflow                     —              —              0, after 19 extra iterations (42.8 min)
============================ ============== ============== ================================================

Against top-route-27 (-79.2 ps, TNS -4,662.6 ps at global route), the copies' inputs and the reset chain are gone from the worst list. The worst path is now the node 8 read-back of a drive's LBA (``lba_write_drive[1]`` to ``register_response_data[9]``, through the drive select of the read multiplexer), whose launch register's clock is about 90 ps later than the capture register's after the tree, and the next is bank 13's ``enable_q`` (-6.2 ps). The global route's wire is 1,974,635 um, with M6 at 37.2%.

The route stage then routed it in detail with no violation (50 minutes at 8 threads, 12.2 GB).

ECO stage on the rebuilt top
----------------------------

The ECO stage (top-eco-5) ran through make with two new kinds of session. A setup session repairs setup by sizing and threshold swaps only (``repair_timing -setup -skip_buffering -skip_gate_cloning``), since a repair that buffers stopped on the routed top's guides (RSZ-0074) and on Steiner trees (GRT-0703) in top-eco-3. Tried first on a copy of top-eco-3's database after its session 4 (eco-setup-1), it took setup at SS from -163.2 to -78.9 ps in 309 s with 134 resized cells before RSZ-0074 stopped it too, at a resized driver. The session keeps the moves made up to such a stop. The FF hold sessions also gave the banks' clock pins 35 ps of hold uncertainty, against the 27 ps that the full route had taken from bank 5's ``wd_in`` at FF between top-eco-4 and top-signoff-6. Slack is at each session's corner and mode on the extracted routing, with the rewired nets estimated as placed:

=============== ==================== ==================== =========== ========
Session         before               after                cells       run time
=============== ==================== ==================== =========== ========
1 SS func setup setup -15.1 (1)      setup +13.5          2 resized   356 s
2 SS func hold  hold -93.7 (997)     hold +5.0            1,430       746 s
3 FF func hold  hold -138.2 (2,865)  hold -14.4 (3)       9,100       4,025 s
4 FF shift hold hold -16.4 (1)       hold +5.0            6           173 s
5 SS shift hold hold +24.1           hold +24.1           0           147 s
6 SS func slew  setup -291.3 (1,552) —                    105         322 s
7 SS func setup setup -291.3         setup -188.5 (1,460) 185 resized 289 s
=============== ==================== ==================== =========== ========

Setup at SS fell from +11.7 ps after session 2 to -291.3 ps after the FF session, at 1,552 endpoints, every one of the worst on the banks' write data (``u_write_fanout.west_data`` and ``east_data`` to ``wd_in``). The 9,100 hold buffers of the FF session went mostly onto those paths. The launch registers hang on the north band's branch behind the write fanout's clock gates, and the banks' clock pins on the slice taps' SRAM buffers. At SS the branch balance brings both to one insertion with delay buffers, 9 on the north branch and 7 ahead of each write fanout gate against 6 on each SRAM buffer, while the trunk from the pin to the slice taps is wire: at FF it takes about the same time as at SS (the west trunk from the root to slice tap 2 is 0.28 ns at FF in top-signoff-6's hold report) and the delay buffers take less than half. So at FF the write data leaves about 170 ps before the banks' clock arrives (0.257 against 0.425 ns in top-signoff-6), which the hold repair fills with buffers that cost about twice their delay at SS. In top-signoff-6, with no extra uncertainty, the same paths already read -106.1 ps of setup at SS under the descriptor copies' -233.3 ps. The 35 ps uncertainty made it worse, and the setup session's sizing won back 102.8 ps. The cause is in the tree: a north branch that leaves the trunk as deep as the slice taps, so that both ends of these paths carry the same wire and fewer delay buffers, is the next step.

Sessions 8 and 9 then read, at FF, hold -10.3 ps at 4 endpoints before and +5.0 ps after (79 buffers, 299 s), and at SS setup -216.3 ps at 1,536 endpoints with hold met (221 s), and the stage took up every signal wire (52,858) for its full route.

Trial: north branch from the trunk's last node
----------------------------------------------

A scratch build from the same placement (top-cts-31, not on main) changes only the tree: the north band's branch leaves the trunk at the last node nearest the pin, beside slice 3's taps, instead of at the first node, so that it carries the same wide trunk wire as the slice taps. Its tap then arrives at 268.4 ps at SS against 109.5 ps, and the branch balance gives it 4 delay buffers against 9, and the write fanout's gates 1 and 2 against 7. One session at FF on each tree stage's database, with placement estimates and the trunk's own parasitics as the tree stage reads them:

================================== ============== ==============
Figure, func                       top-cts-30     top-cts-31
================================== ============== ==============
hold WNS at FF                     -150.0         -73.9
hold WNS at the banks' wd_in, FF   -75.6          -54.6
north tap at FF                    67.7 ps        174.9 ps
setup WNS at SS                    +0.4           +0.1
hold WNS at SS                     +8.0           +9.9
skew of the top's registers, SS    92.4           108.5
================================== ============== ==============

The banks' clocks still take 6 delay buffers each after their slice tap, so part of the corner mismatch remains at the banks. The trial was not routed.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/aizpute_nhc.toml -j 10 --record`` on top-final-30 (top-signoff-7, the flow of 85f009c, on port-route-6's partition with its PASS of port-signoff-18) ran for 2,490 s. Its verdict is SIGNOFF OPEN with 25 checks passing, among them DRC (0 violations), LVS, equivalence, RTL, gate-level simulation, crossings, routing, IR (0.83%), power (220.9 mW), mutants, coverage, goals, the planted faults and levels, which passes now that the partition's run is on the present RTL. Open are slack, clocks, electrical, constrained and exceptions, each under its pending row.

================================ ===================================== =====================================
Item                             top-signoff-7                         top-signoff-6
================================ ===================================== =====================================
setup, func SS                   -330.1 ps, 1,842 endpoints, -193.4 ns  -233.3 ps, 641 endpoints, -27.27 ns
worst setup path                 east_data[167] to bank 15's wd_in     issue_drive_q to the east copy
hold, func                       met at SS and TT; FF -14.2 ps (60)    met at SS and TT; FF -22.2 ps (159)
hold, shift                      -178.1 SS, -140.4 TT, -118.7 FF       the same
slew over 320 ps                 44 SS, 9 TT, 11 FF                    26 SS, 16 TT, 33 FF
port skew, ingest registers      SS 50.3, TT 68.2, FF 82.9 ps          TT 65.8, FF 80.7 ps
clock pin slew at TT             149.9 ps (3 pins)                     76.3 ps (2 pins)
levels                           pass                                  open
================================ ===================================== =====================================

The setup miss is the banks' write data of the ECO section above: the sign-off reads -330.1 ps where the ECO stage's last session read -216.3 ps with the rewired nets estimated as placed, and the final stage's own report -102.9 ps. The descriptor copies and the allocator's reset are gone from the misses. Func hold at FF misses on scan inputs of the top's reset registers from the ingest registers (``u_ingest.pin_data_q[255]`` to ``gen_port_slice_reset[5].held/SI``). 259 of the 261 port registers are over the limit at TT and FF, and 9 at SS: the ingest tree as a whole arrives 68.2 ps before the mean core_clk arrival of all registers at TT and 82.9 ps at FF (0.348 against 0.416 ns, and 0.285 against 0.368 ns), which is the north branch's corner mismatch again: its 7 delay buffers take less than half at the fast corners while the trunk's wire does not. The clock pin slew at TT is at ``u_ring_node.u_handshake.u_ack_sync.stage1`` (149.9 ps). The slew misses are led by ``_31990_/SE`` (439.4 ps at SS) and the write fanout's data inputs.

Tree on the extracted trunk model (top-cts-32)
----------------------------------------------

Two findings from scratch sessions on top-route-30's routed layout (before its ECO stage, with the ECO stage's extracted parasitics) and on top-signoff-7's own SS parasitics decided this tree.

The extraction gives the trunk no credit for its width. Over the 33 trunk nets longer than 50 um, top-signoff-7's SS parasitics hold 14.55 ohm/um and 0.127 fF/um, vias and pin access included (``core_clk_trunk_to_west_net``: 2,193 ohm and 23.6 fF over its 164 um), where the tree stage's model took the drawn 160 nm at 2.37 ohm/um and 0.24 fF/um. The routed wires are wide in the database (the DEF's M6 and M7 segments carry the rule's half-width), but the kit's extraction rules hold the minimum width only. So the routed trunk is about three times the model's RC: on the routed layout its west arm took 59.7, 47.0, 70.5 and 69.8 ps a stage at FF against 27.6, 23.5, 31.1 and 25.0 ps on the model, and the branch balance, made on the model, was off by as much. The model now takes the extracted figures (``CTS_TRUNK_RES_OHM_UM``, ``CTS_TRUNK_CAP_FF_UM``). The trunk's 200 ps from the pin to the taps cannot be met on wire that the extraction reads at minimum width: on the model it is now 316.1 to 327.7 ps.

The write data's hold at FF can be paid for, bank by bank. On top-route-30's routed layout at FF the banks' ``wd_in`` hold and SS setup were:

========= ================ ================ =========
Banks     FF hold WNS      SS setup WNS     FF misses
========= ================ ================ =========
0 and 1   -7.2, -11.0      +201.2, +206.8   3
2 to 5    -40.6 to -153.1  +266.9 to +459.2 812
6 to 9    -148.6 to -179.5 +493.6 to +559.2 1,024
10 to 13  -22.0 to -112.2  +267.9 to +441.3 670
14 and 15 +18.3, +20.9     +198.5, +193.6   0
========= ================ ================ =========

The near banks, which miss hold most, have the most setup to spend, and the far banks, with the least setup, do not miss. Each bit of ``west_data`` and ``east_data`` drives all eight banks of its half from one register, so a hold buffer at a point that the near and the far banks share costs the far banks their setup. The FF session of top-eco-5, which timed setup at FF only, could not see that (+11.7 to -291.3 ps at SS). A fast hold session now times setup with the data path's late cell delays at 2.1 (the kit's SS over FF with the 5% derate) and keeps 60 ps of that slack (``ECO_FAST_SETUP_DERATE``, ``ECO_FAST_SETUP_MARGIN_PS``). On top-cts-31's tree the scaled FF setup at the banks' inputs read within -59.8 to +51.1 ps of SS setup (median -8.0 ps at ``wd_in``), which the margin covers on the optimistic side.

The tree stage of top-cts-32 keeps top-30's placement and takes the north branch from the trunk's last node (as top-cts-31) with the extracted wire model:

================================== ============== ==============
Figure                             top-cts-30     top-cts-32
================================== ============== ==============
partition taps from the pin, SS    218.0 to 219.0 316.1 to 327.7
north tap from the pin, SS         109.5          390.9
delay buffers in the branches      145            97
top registers, SS                  422.4 to 514.8 535.5 to 630.6
skew, top and partition registers  92.4           95.2
stage setup WNS / hold WNS, SS     +0.4 / +8.0    +0.4 / +4.7
hold WNS at FF                     -150.0         -150.4
hold WNS at the banks' wd_in, FF   -75.6          -59.4
ingest port registers to the mean  —              -24.1 to -19.5 SS, -12.9 to -8.6 TT, -4.5 to -0.2 FF
clock pins over 60 ps, TT          —              3
================================== ============== ==============

The FF and port figures come from scratch sessions at one corner each on the stage's database, with placement estimates and the trunk's own parasitics; the mean is that of all core_clk registers of the top. The FF worst moved from the banks to the scan inputs of the allocator's registers at the strip's centre (``u_allocator.queue_bank_q[0][1]/SI``), launched from the north band, whose tap now arrives later than the slice taps; those paths have their setup to spend. The ingest registers, whose tree now hangs on a north branch of wire like the slices', are within 25 ps of the mean at every corner, against 82.9 ps at FF in top-signoff-7. The three clock pins over 60 ps are the ring handshake's two synchronizer stages and ``gen_port_slice_reset[7].held``, each far from the rest of its leaf (the ack synchronizer 178 um from its ring_clk buffer); the ECO stage's slew session now gives each such pin a buffer of its own, which took them to 24.0 and 17.0 ps at SS in a scratch session on this tree.

ECO stage with setup seen in the FF sessions (top-eco-6)
--------------------------------------------------------

top-route-32 (top-cts-32's tree) read -31.7 ps at one endpoint at global route before the stage's repair, +22.5 ps and hold +6.6 ps after it, with no overflow after 18 extra iterations, and routed in detail with no violation in 20 minutes at 12 threads. The ECO stage's first run stopped in its slew session: ``insert_buffer`` for the clock pin buffers died with SIGFPE in the legalizer, which a session on the routed database has not set up. The buffers are now made in the database and legalized with the session's other new cells, and the stage ran again from its first session. On the extracted routing, each session at one corner and mode:

=============== ================== =========== ========= ========
Session         before             after       cells     run time
=============== ================== =========== ========= ========
1 SS func setup setup -23.0 (1)    setup +11.6 2 resized 190 s
2 SS func hold  hold -33.4 (130)   hold +5.0   294       205 s
3 FF func hold  hold -56.9 (1,007) hold +5.0   3,344     763 s
4 FF shift hold hold +2.9          hold +5.0   3         99 s
5 SS shift hold hold +23.4         hold +23.4  0         99 s
6 SS func setup setup +0.3         setup +11.6 1 resized 163 s
7 SS func slew  setup +11.6        setup +11.6 125       192 s
8 FF func hold  hold -11.6 (5)     hold +5.0   63        178 s
9 SS func hold  hold +8.9          hold +8.9   0         164 s
=============== ================== =========== ========= ========

The FF session, which now times setup with the data path's cell delays scaled to SS and keeps 60 ps of that slack, put 3,344 buffers where top-eco-5's put 9,100, and SS setup read +0.3 ps after it, against -291.3 ps in top-eco-5; one resized cell took it back to +11.6 ps. Hold at FF before that session was -56.9 ps at 1,007 endpoints, against -138.2 ps at 2,865 on top-cts-30's tree. The slew session buffered the two clock pins over 70 ps at SS (the ring handshake's ack synchronizer at 183.3 ps and ``gen_port_slice_reset[7].held``) and repaired 97 nets on placement estimates with 123 buffers, after which 51 pins were over 320 ps with the rewired nets estimated as placed (188 before). The repair places 491 delay chains in the FF session, 3,344 cells in all. The stage's figures after session 6 are on the rewired nets' placement estimates. The whole stage's sessions took 34 minutes, against 110 in top-eco-5.

Sign-off of top-final-32
------------------------

The ECO stage's full route converged to no violation in 21.5 minutes at 12 threads (13.97 GB), and the final stage and the GDS followed by ``make`` (top-final-32, the flow of commit 5ed5ab4). ``signoff run signoff/aizpute_nhc.toml -j 10 --record`` on it (top-signoff-8, 42 minutes):

======================= ==================================== ==========================
Item                    top-signoff-8                        top-signoff-7
======================= ==================================== ==========================
layout                  top-final-32 (top-eco-6, full route) top-final-30 (top-eco-5)
setup func SS           -32.2 ps, 6 endpoints                -330.1 ps, 1,842 endpoints
setup func TT / FF      +158.2 / +251.0 ps                   —
hold func SS / TT / FF  +6.8 / -2.0 / -38.1 ps               met / met / -14.2 ps
hold shift SS / TT / FF -178.1 / -140.4 / -118.7 ps          the same
port skew               28.4 ps (pass)                       82.9 ps at FF
clock pin slew at TT    52.1 ps (pass)                       149.9 ps
slew pins over 320 ps   65 SS, 43 TT, 56 FF                  44 SS, 9 TT, 11 FF
power, IR drop          219.4 mW, 0.83%                      220.9 mW, 0.83%
DRC, LVS, routing       0, pass, pass                        0, pass, pass
mutants                 29 of 30, 19 of 20                   29 of 30, 19 of 20
verdict                 FAIL, 25 checks pass                 OPEN, 25 checks pass
======================= ==================================== ==========================

The setup miss on the banks' write data is gone. The six setup endpoints left are led by ``bank_write[13]`` in slice 3 to ``gen_bank[13].u_slice.enable_q`` in slice 6 (-32.2 ps), a haul of three slices whose launch register sits at the late end of slice 3's tree (0.605 ns against 0.440 ns at the capture) and passes an INVx1 that drives 11 loads at 190 ps of slew, and the allocator's ``unit_valid`` from ``allocator_reset_held`` (-18.0 and -13.6 ps). The ECO stage's last setup session had read +11.6 ps on these paths with the rewired nets estimated as placed, and its FF sessions +5.0 ps of hold; the stage's full route moved both. Func hold misses at FF on scan inputs of the ingest registers from the port slices' read registers (-38.1 ps), on the allocator's ``unit_enable`` from a slice reset (-33.2 ps) and on the banks' read words into the return relays (-29.7 ps), 312 endpoints in all, and by 2.0 ps at TT at one endpoint. The north band's tap now arrives after the slice taps, so paths from the slices into the north band lose hold at FF where before they had it to spare. Port skew (28.4 ps) and clock pin slew (52.1 ps at TT, with the two clock pin buffers) now pass. The slew misses grew to 65 pins at SS: the slew session repairs on placement estimates and the full route after it moves the nets.

The verdict is FAIL only because the TT hold miss had no pending row and the port skew and clock slew rows covered nothing. With those rows mended the same layout was signed off again (top-signoff-9, below).

With the TT hold miss under the func hold row (now ``hold/func/*``) and the port skew and clock slew rows removed, the same layout gave SIGNOFF OPEN with 26 checks passing (top-signoff-9, 44 minutes): every figure as in top-signoff-8, and clocks now pass. Open: slack (setup at SS, func hold at TT and FF, the shift hold 'tool:' row), electrical (slew), constrained and exceptions (the transmit view rows).

A second ECO round on the routed top (scratch)
----------------------------------------------

A scratch round on top-final-32's database, outside the flow, ran one FF func hold session on the extraction of the routed layout with ``ECO_REROUTE=changed``: hold at FF read -38.1 ps at 312 endpoints before it, the same figure and count as top-signoff-8, and +5.0 ps after it with 793 cells (59 delay chains), with SS setup, scaled as in the stage, unchanged. The route of the changed nets alone that followed reached 3,259,736 violations at 90% of its first iteration at 12 threads (15.8 GB) and was stopped. The top's session script takes up only the changed nets' wires and leaves every other net its guides, so the router took the whole top as nets to route on top of their kept wires, which is the cause found at the partition (``eco_changed_nets``); the partition's script clears the kept nets' guides and the top's does not yet. A second scratch run of the same round with those guides cleared (59,775 nets kept their wires and lost their guides, 1,563 signal nets to route with 12,929 guides) reached the same counts, 207,407 violations at 10% and 1,828,450 at 40% of the first iteration, and was stopped there. So at the top the guides are not the cause of that count; what the router counts on the kept wires was not looked into. The change to the script was not kept.

Held route of the changed nets (top-eco-7)
------------------------------------------

The router reroutes the nets around a changed one as well, whatever their wires' status, so that a route of the changed nets in the routed database did not converge. In the held route every net that keeps its wire becomes, in a DEF written for the route alone, a special net whose special wires are exactly its wire's shapes (``flow/py/held_route.py hold``). A session that reads that DEF routes only the nets left without a wire, since the router takes special wires as fixed shapes, and the new wires are copied opcode by opcode into the database, where the held nets keep their own wires (``splice``, which compares the shapes of every copied wire). The DEF round trip gave back the same shapes, and the copy of 300 routed nets of the partition gave the same wires.

=================================== ============= ============= ============ ============== =========
Scratch run                         nets routed   nets held     violations   run time       memory
=================================== ============= ============= ============ ============== =========
partition, 300 nets taken up        300           27,876        0 (6 it.)    11.5 min, 4 t. 9.6 GB
top-final-32 after one FF session   1,563         59,775        141 (64 it.) 34 min, 12 t.  8.1 GB
the same, 96 held nets released     1,659         59,679        1 (16 it.)   5.6 min, 12 t. 12.4 GB
=================================== ============= ============= ============ ============== =========

On the scratch top (one FF func hold session on top-final-32's extraction, 793 cells), the flow's extraction of its first round (141 violations left) read FF hold -18.0 ps at 12 endpoints (``gen_relay[5].u_request_relay.bank_enable`` and two allocator registers) against -38.1 ps at 312 before, SS hold +6.8 ps and SS setup -32.3 ps, the figure of top-final-32, since that round had no setup session. A full route after the same session had moved FF hold from +5.0 to -38.1 ps and setup from +11.6 to -32.2 ps (top-eco-6, top-signoff-8).

The ECO stage then ran through make with the held route (top-eco-7, commit d892c1d): its nine sessions gave the same figures as top-eco-6 (setup +11.6 ps, hold +8.9 ps at SS and +5.0 ps at FF, 3,829 cells), and 6,984 nets were left to route beside 53,561 held ones. Each round routed every changed net again with the nets named in the last round's violations released:

===== ================================================ ========= ============ =========
Round Nets routed                                      Held      Violations   Run time
===== ================================================ ========= ============ =========
1     6,984 changed                                    53,561    231          17 min
2     7,153, with the 169 held nets named in round 1   53,392    16           19 min
3     7,166, with 13 more                              53,379    46           19 min
===== ================================================ ========= ============ =========

Routing every changed net again in each round does not converge, because each round's route is a new one, so the stage was stopped in round 4, and the held route now keeps each round's wires and routes again only what the last round left in violation, with the nets that have a wire within ``ECO_HELD_MARGIN_UM`` of a violation. Continued by hand on round 3's wires (the logs of these rounds are not kept in the repository):

================================================== ========= ========== ===================================
Round on round 3's wires                           Nets      Violations When stopped
================================================== ========= ========== ===================================
the 38 nets that round 3's violations named        38        96         after a few iterations (log reused)
the same with 880 nets within 1 um of a violation  918       100        after 9 iterations
the same with 1,884 nets within 5 um               1,922     276        after 10 iterations
================================================== ========= ========== ===================================

In the second of these one thread worked on one tile for over ten minutes. 42 of round 3's 46 violations lie at x = 600 to 620 um and y = 90 to 93 um, at the strip's centre beside the request relays and the allocator, where the full routes of the top have always cleared. There the held wires leave the router too little room, and releasing more of them brought the route no nearer to a clean one in the time left. The top's ECO stage therefore keeps its full route (``ECO_REROUTE all``), top-final-32 stays the top's layout, and the held route stays in the flow as a setting that converged on the partition and on the small scratch round only.

The held route's own checks were seen to fail on bad inputs (on the partition's databases):

============================================================= =====================================================
Bad input                                                     Result
============================================================= =====================================================
``splice`` into a database whose listed nets kept their wires ``net _00007_ already has a wire``, exit 1
``splice`` of 300 nets that the route left without a wire     ``300 nets have no route, first _00007_``, exit 1
``blame`` on round 3's report cut after a violation's sources ``3 violations but 2 boxes in bad.rpt``, exit 1
============================================================= =====================================================

Second session round on the full route (top-eco-8)
--------------------------------------------------

The ECO stage now runs its sessions in two rounds (commit 9b8acbc). The first round is the nine sessions of top-eco-6 and ends in a full route of every signal net (``route:all`` in ``ECO_SESSIONS``). The second round times that route on its own extraction, repairs what the route moved, and routes only the nets that it changed beside every other wire held (``ECO_REROUTE held``). Run top-eco-8 (``make gds-aizpute_nhc`` in the working build, with the second round's sessions setup, FF hold, slew, FF hold and SS hold, and ``ECO_HELD_MARGIN_UM`` 1) gave:

========================================== ============================================================
Step                                       Result
========================================== ============================================================
first round, nine sessions                 the figures of top-eco-6 exactly (setup +11.6 ps, hold +8.9 ps, 53,561 wires taken up)
first round's full route                   0 violations, 29.5 min at 12 threads beside another run's route
second round, setup session (before)       -32.2 ps at SS on the route's own extraction, the figure that sign-off read on top-final-32
second round, setup session (after)        +11.0 ps, 10 cells resized
second round, FF hold session              792 cells; SS setup -6.7 ps at one endpoint after it
second round, slew and hold sessions       17 and 39 cells; 9 pins over 320 ps at SS on the rewired nets' estimates
held route, round 1                        1,649 nets beside 59,744 held: 144 violations after 24 iterations (7 min), 102 of them M2 shorts, 119 of them at x = 540 to 700 um
held route, round 2                        the 212 nets named and the 4,665 with a wire within 1 um: 28,595 violations in the first iteration, 7,359 in the fifth (30 min); stopped
========================================== ============================================================

The first round's route and the flow's extraction after it reproduce sign-off's figure, so the second round's sessions start from the layout as sign-off reads it. Releasing every net within 1 um of a violation in this dense middle of the strip tears up more than the first round routed, as in top-eco-7, while in held-2 releasing only the 96 named nets took 141 violations to 1. The run was stopped; the next releases only the named nets (``ECO_HELD_MARGIN_UM`` 0) and puts a setup session after the FF session. Because make deletes a stage's target when it is stopped, the first round's route was lost with it; the stage now keeps each round that ends before the last route (``6_3_eco.round1.odb``) with a key of the stage's inputs, settings and sessions up to that route, so that a change of the second round starts from it.
