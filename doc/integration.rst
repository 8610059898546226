Integration notes
=================

Aizpute-NHC is handed to chip integration as one hard block, ``aizpute_nhc``, a strip of 1,192.32 x 190.08 um. It sits between the capture block to the north and the eight root-port controllers to the south, and it contains eight placed copies of the ``nhc_port`` partition (137.376 x 60.48 um, at a pitch of 147.744 um with 10.368 um channels) and sixteen fakeram7_256x256 banks. Port N's partition faces controller N, from port 0 at the west end to port 7 at the east end. What is seen at the ports and registers is specified in the Interface, and the sizes and budgets are derived in the Specification.

The block is not signed off. The figures below come from the first full layout pass, in which both levels were built from a clean clone and signed off (clean-2: port-signoff-8 for the partition, top-signoff-3 and top-signoff-4 for the top) and timed flat across both levels (flat-routed-3). Run names refer to the run table in ``runs/``. Since that pass the read path has been split at the strip's centre (Specification, Read path), so that no haul crosses the whole strip. The split read path has been placed and globally routed (top-13, top-cts-25, top-route-25), and its routed and signed-off figures are pending. The outline, the pins and the partition are unchanged by the split.

Views
-----

The views are built from the routed databases of both levels by ``make handoff``, which needs only ``build/nhc_port/6_final.odb`` and ``6_final.gds`` and the same two files of ``aizpute_nhc`` (``make final-LEVEL gds-LEVEL``, or a copy of the routed levels in ``build/``). It writes them to ``build/handoff/LEVEL/`` with their SHA-256 in ``SHA256SUMS``, reads each back, and runs the per-port report and the comparison of the views with flat timing into ``build/handoff/reports/``. The flat sessions take about 5 GB and 15 to 20 minutes each, so the target is run without ``-j``, and ``HANDOFF_THREADS`` (2) sets each session's threads.

======================= ================================ ========================================================
View                    File                             Content
======================= ================================ ========================================================
GDS                     ``LEVEL.gds``                    the top with the partitions' layouts merged
LEF abstract            ``LEVEL.lef``                    pins, obstructions per layer, power pins on M6 (partition) and M7 (top)
netlist                 ``LEVEL.v``, ``LEVEL.pg.v``      without taps, fill and decap; the second with supplies
SPEF                    ``LEVEL_SS.spef``, TT, FF        one extraction, see below
Liberty timing model    ``LEVEL_MODE_CORNER.lib``        func and shift, each at ss, tt and ff
SDC                     ``LEVEL.func.sdc``, ``.shift``   the constraints of each mode, as sign-off reads them
pin list                ``LEVEL.pins.tsv``               every pin shape by edge, layer and centre
pin order               ``pin_order.txt``                the partition's pin groups, see below
======================= ================================ ========================================================

The kit has one set of extraction rules, with no slow or fast variant, so every corner's SPEF of a level is the same extraction, with the cut layers' resistances from the kit's RC script. It equals the sign-off command's own extraction of the same database.

Each Liberty view is written in a session with one corner and one mode loaded, from constraints without driving cells, on the handed-off netlist and SPEF. The top's views are written with each partition by its view of the same mode and corner. The functional view must not be used for the shift mode: only the shift view has the arcs of the tx flops and of scan chain 1 (``scan_in[1]``, ``scan_out[1]``), which shift on core_clk in that mode.

write_timing_model gives a clock generated inside the block no arc from the block's clock inputs, so the partition's transmit arcs are measured in the view's own session and added to the view. The view has an internal pin, ``tx_clk_root``, for the root of the tx_clk tree (the divider bypass mux):

================================ ======================= =================================================
Arc                              Type                    Meaning
================================ ======================= =================================================
core_clk to ``tx_clk_root``      combinational           core_clk pin to the divider's output (func) or through the bypass (shift)
``tx_clk_root`` to tx_fclk       combinational           the forwarding branch, against the load
``tx_clk_root`` to tx_data[N]    rising_edge             tx_clk tree, pin register and output stage, against the load (scan_out[1] alike)
================================ ======================= =================================================

The arcs carry no derate, since the top applies its own. In func, a generated clock of core_clk divided by two created on ``u_portN/tx_clk_root`` makes the timer credit the common part of tx_clk and tx_fclk inside the partition, as flat timing does. Without it the window is timed from core_clk, and both margins come out about 20 ps lower at SS. Bits 134 to 138 of tx_data are tied low and carry ``function : "0"`` instead of an arc. The top's views carry the same arcs for each port from an internal pin ``pN_tx_clk_root``, on which the chip's constraints create the divided clock in the same way.

The internal pins exist only where the timer takes the cell's pins from the Liberty view, as OpenSTA does on the hand-off netlist. A session that reads the layout from a database (OpenROAD, and so the sign-off command) takes the pins from the LEF abstract, which has no ``tx_clk_root``; there the transmit arcs are lost, every session warns ``STA-1062`` for each forwarded clock, and tx_data is unconstrained (tx-view-1 in the run records). Time the transmit window on the netlist in OpenSTA, or in flat timing.

Through the views the top reads the windows more optimistically than flat timing does, because write_timing_model and the transmit arcs take the late analysis only and a constraint arc takes no derate. At SS the rx setup and hold slacks come out 7 and 17 ps higher, the tx lag and lead margins 10 and 12 ps higher, and tx_fclk arrives 8 to 14 ps earlier. At FF the differences are 5, 8, 5, 5 and 3 to 4 ps. The per-port report in flat timing therefore judges the windows.

The functional view must not stand in for the shift mode. The partition's receive arcs are the same in both views, but the top's shift constraints count the rx_data budget from the mean rx_fclk arrival at the registers, and through a view no register on that clock is visible, so the budget counts from the edge at the pin. Through the shift views the worst rx_data hold is then -164.6 ps at SS and -110.8 ps at FF, against -11.2 and -15.0 ps in flat timing.

The per-port report (``reports/port_report.txt``) gives, for each of the eight ports at SS and FF in flat timing of both routed levels, the rx setup and hold at the capture registers and the window of arrival that they accept, the rx_fclk insertion and skew, the lag and lead margin of the tx bits against tx_fclk at the pins and their spread, and the tx_fclk insertion from the core_clk pin. ``reports/port_report_tx_bits.tsv`` holds the margins of every tx bit. Figures that rest on the fakeram's typical-only view are estimates.

Clocks
------

Every register of the block is clocked on the rising edge. The clocks of different pins may be asynchronous to each other.

============ ========= ==================== ========== ===== ================================================= ==============
Clock pin    Frequency Source               Side       Layer Position (clean-2 floorplan)                      Uncertainty
                                                                                                               (setup, hold)
============ ========= ==================== ========== ===== ================================================= ==============
core_clk     1.0 GHz   chip clock generator north      M5    x = 596.172 um, the centre of the ingest pins     30, 10 ps
pN_rx_fclk   500 MHz   root-port controller south      M5    centre of port N's rx group, x = 44.700 +         60, 10 ps
                       N, with its rx bus                    147.744 N um
ring_clk     100 MHz   chip                 west       M4    y = 55.692 um, level with partition 0's ring_clk  300, 10 ps
                                                             pin
pN_tx_fclk   500 MHz   output, core_clk / 2 south      M5    centre of port N's tx group, x = 113.388 +        60, 10 ps
                       in partition N                        147.744 N um
============ ========= ==================== ========== ===== ================================================= ==============

The uncertainties are the Specification's, and the jitter of each source must fit within them. core_clk must run during every reset, because every reset is synchronized on it and the tx divider runs from it. pN_tx_fclk runs whenever core_clk runs, also in reset. It is taken from a leaf of the partition's tx_clk tree and leaves with the tx data, which change on its rising edge. After a core reset ends, the divider is loaded once to fix its phase, which stretches one low phase of pN_tx_fclk to 2 ns when the divider had the other phase.

The clock trees are the block's own. core_clk enters at the north centre, runs down a hand-placed trunk to a tap above each partition and feeds the partition's pin and the top's registers and banks in that slice. Each pN_rx_fclk has its own tree from its pin to the capture registers, and ring_clk runs along the strip from the west edge. The measured trees of the first pass are:

================================= ============ =========================== ========================== ===============
Figure                            Target       SS                          FF                         Run
================================= ============ =========================== ========================== ===============
core_clk insertion, all levels    600 ps       786.1 ps                    527.4 ps                   flat-routed-3
core_clk skew, all levels         100 ps       178.7 ps                    178.1 ps                   flat-routed-3
pN_rx_fclk insertion, every port  350 ps       229.0 ps                    131.5 ps                   flat-routed-3
pN_rx_fclk skew, every port       80 ps        20.1 ps                     15.1 ps                    flat-routed-3
pN_tx_fclk insertion from the     700 ps       938.2 to 1,050.5 ps         569.2 to 629.0 ps          flat-routed-3
core_clk pin
================================= ============ =========================== ========================== ===============

The core_clk and tx_fclk misses are open. The revised clock plan (Specification, Clock tree) holds the trunk to 200 ps and the divider path to 150 ps, and it has not yet been built.

Resets
------

Every clock domain has its own reset pin. Each pin is active low and may be asserted and released at any time, because it is synchronized by two flip-flops in every domain that it clears. Both its assertion and its release then act at a clock edge of each of those domains, so a reset does nothing until those clocks run.

============ ========================= =================================== ================== ================================================
Reset pin    Minimum length            Clocks that must run                Position           Clears
============ ========================= =================================== ================== ================================================
core_rst_n   32 core_clk cycles        core_clk, every pN_rx_fclk          north, M5, beside  the core and tx logic of both levels, the pool,
                                                                           core_clk           the slots and every register
pN_rx_rst_n  16 pN_rx_fclk cycles      pN_rx_fclk, core_clk                south, M5, west    port N's receive path. The port halts and keeps
                                                                           end of port N      its slots, banks and registers
ring_rst_n   8 ring_clk cycles         ring_clk, core_clk                  north, M5, beside  the ring registers of every node. Register
                                                                           core_clk           values are kept
============ ========================= =================================== ================== ================================================

Resets applied together must each last the longest of these lengths, 8 ring_clk cycles (80 ns). From power-up, every reset must be held until all clocks run and then for at least those 80 ns. Until the core reset has acted, the tx buses carry the power-up state of their pin registers, and the controllers must ignore them. The Interface (Resets) gives what each reset does at the ports and in how many edges each handshake output falls.

Modes
-----

The block has two modes, and only these are constrained.

====== ======= ========= ====================================================================================================
Mode   scan_en test_mode Entry and clocks
====== ======= ========= ====================================================================================================
func   0       0         Both pins held at 0. The clocks run as above.
shift  1       1         Both pins held at 1. Every clock pin runs at 10 ns (100 MHz). test_mode holds every synchronized
                         reset inactive, opens every clock gate and switches the tx flops onto core_clk through the
                         divider bypass, so pN_tx_fclk follows core_clk.
====== ======= ========= ====================================================================================================

Scan is full. Every flip-flop except the reset synchronizers and the stages of the data synchronizers is on one of 34 chains, and a chain holds the flops of one clock domain only. Chains 4N to 4N+3 run through partition N and chains 32 and 33 through the top's own flops.

============ ========== ============ ================
Chain        Clock      Flops        Run
============ ========== ============ ================
4N           core_clk   5,212        dft-scan-port-4
4N+1         tx_clk     139          dft-scan-port-4
4N+2         rx_fclk    1,964        dft-scan-port-4
4N+3         ring_clk   169          dft-scan-port-4
32           core_clk   5,090        top-dft-2
33           ring_clk   172          top-dft-2
============ ========== ============ ================

Every chain returns its pattern uninverted after exactly its length. The longest chain takes 5,212 shift cycles, about 52 us at 10 ns. The scan simulation shifts every chain of clean-2's netlists (top-dft-3, 34 of 34). Capture with ``scan_en`` at 0 and ``test_mode`` at 1 is neither constrained nor simulated, and no test patterns exist.

The inputs of the tx_clk chains (``scan_in[4N+1]``) are timed from pN_tx_fclk in both modes, since their flops take the clock that leaves on that pin, about one divider and one tree after the top's core_clk registers. The chip's scan source for those inputs must therefore hold its data until pN_tx_fclk's edge at the pin. Every other scan port is timed from its chain's clock.

Constraints
-----------

The constraints are written by clock and interface, one file for each level and mode. Each sets the Specification's periods and uncertainties, 5% derates on cells and nets, BUFx4_ASAP7_75t_R drivers on clock inputs, BUFx2_ASAP7_75t_R on other inputs and 10 fF loads, and case analysis on ``scan_en`` and ``test_mode``.

========================= ================================================================================================
File                      What it sets beyond that, and why
========================= ================================================================================================
aizpute_nhc.func.sdc      core_clk, ring_clk and every pN_rx_fclk on their pins, and pN_tx_fclk as core_clk / 2 created on
                          the top's output pin. Ingest has 450 ps in and out, the rx buses
                          0.5 to 1.0 ns from their own rx_fclk at the pin, the tx buses 100 ps either side of their tx_fclk
                          on the launching edge, and the ring 4 ns. The scan ports have 40% of their chain clock's period
                          with multicycles that give them the 10 ns of the shift period, because no flop captures a scan
                          input in this mode. Reset pins and node 8's ring handshake are bounded to 1 ns instead of timed,
                          since synchronizers and a held handshake absorb their arrival. The fakeram's derate is doubled to 10%, as its view is typical only.
aizpute_nhc.shift.sdc     every clock at 10 ns and pN_tx_fclk as core_clk / 1. Every port has 40% of the period (4 ns)
                          outside the block, and the tx buses are timed against the falling edge of pN_tx_fclk, on which
                          the controller samples. Resets and the handshake are bounded as in func.
nhc_port.func.sdc         tx_clk as core_clk / 2 on the divider bypass mux and tx_fclk on its pin. The north ports towards
                          the top have 700 ps in and out, which is the top's share of the 850 ps stage. rx_data and tx_data
                          have the top's windows against the pin. The ring ports have 6 ns, so each partition keeps 3.7 ns of
                          a hop between two partitions. port_id, the resets and the crossings between asynchronous clocks
                          are bounded to 1 ns with no hold check, since they end in synchronizers or are constant. The scan
                          ports have 40% of their chain clock's period. Before the tree is built, tx_fclk gets its planned
                          125 ps branch as a latency.
nhc_port.shift.sdc        every clock at 10 ns, tx_fclk on core_clk and no tx_clk, since test_mode bypasses the divider. The
                          scan ports have 6 ns, like the ring ports, and the other ports keep their functional budgets.
========================= ================================================================================================

Every exception in these files carries its reason in a comment beside it. The multicycles on the tx buses move the check to the edge that launches both data and clock, and those on the scan ports count the launching clock's cycles.

Port budgets
------------

The budgets are the Specification's. Run flat-routed-3 judged the rx and tx windows of every port at the pins in flat timing of both levels. The top's sign-off times the ingest and ring ports as well, but its report gives no slack for them apart from the block's worst paths.

========== ======================================= ============================================= =========================================== ===============
Interface  Ports                                   Budget outside the block (func)               Result at SS (FF)                           Run
========== ======================================= ============================================= =========================================== ===============
ingest     ingest_data, ingest_valid, ingest_ready 450 ps in and out of each core_clk cycle,     not reported apart
                                                   which leaves 1,000 − 450 − 30 = 520 ps to
                                                   the registers beside the pins
receive    pN_rx_data                              0.5 ns minimum and 1.0 ns maximum after the   every port passes, setup slack 1,051.9 ps   flat-routed-3
                                                   pN_rx_fclk edge at the pin                    (1,010.8 ps), hold slack 305.1 ps
                                                                                                 (374.4 ps)
transmit   pN_tx_data                              every bit within 100 ps of pN_tx_fclk at the  every port passes, lag margin 18.3 ps       flat-routed-3
                                                   pin, so a bit may lag by 40 ps and lead by    (30.0 ps), lead margin 1.6 ps (45.1 ps)
                                                   90 ps after the 60 ps uncertainty
ring       ring_in_*, ring_out_*                   4 ns in and out of each ring_clk cycle        not reported apart
scan       scan_in, scan_out                       40% of the 10 ns shift period (4 ns)          shift hold misses by 10.4 ps at FF          flat-routed-3
                                                                                                 (scan_in[0] into port 0)
========== ======================================= ============================================= =========================================== ===============

In the shift mode every other port also has 40% of the period outside, and the rx inputs are counted from the mean rx_fclk arrival at the registers, in the partition's constraints as at the top. Flat timing of clean-5, whose partition still counted them from the pin's edge and so had no hold repair there, missed hold at the rx capture registers by 15.2 ps at SS and 18.9 ps at FF (flat-routed-10). The windows are defined at the block's pins, so the chip's routing from each controller must deliver pN_rx_data within 0.5 to 1.0 ns of pN_rx_fclk there. What the chip's routing adds between the tx pins and the controller comes out of the controller's own margins (below).

Pins
----

Every pin sits on the outline. Signal pins are on M5 on the north and south edges and on M4 on the west and east edges. The floorplan script places each port of the top level with the partition pin that it is wired to, and the rest by band.

==================== ===== ========= ============================================================================================
Edge                 Layer Pins      Contents, from west to east or from south to north
==================== ===== ========= ============================================================================================
south                M5    2,328     for each port N, 291 pins level with partition N's south pins, in the controller's order
north                M5    261       centred at x = 596 um over 270 um: ingest_data[0:127], ingest_valid, ring_rst_n,
                                     core_rst_n, core_clk, ingest_ready, ingest_data[128:255]
west                 M4    85        scan_en, test_mode and scan_in[0:3] level with partition 0's scan pins, and ring_clk level
                                     with its ring_clk pin. scan_in[4:33] in the crossbar band, and ring_in_* in the north band
                                     beside node 8.
east                 M4    82        scan_out[28:31] and ring_out_* level with partition 7's east pins, and the other scan_out
                                     in the crossbar band.
supply               M7    VDD, VSS  vertical straps over the whole height, 0.544 um wide at a 10.8 um pitch
==================== ===== ========= ============================================================================================

The partition's south edge faces its controller and carries the controller's order, which the team writes in ``flow/nhc_port/pin_order.txt``. The pins of each group are spread evenly between two fractions of the partition's 137.376 um width, from west to east:

========== ============ ================================================================================
From       To           Pins
========== ============ ================================================================================
0.010      0.022        rx_rst_n
0.030      0.470        rx_data[0:71], rx_fclk, rx_data[72:143]
0.530      0.970        tx_data[0:71], tx_fclk, tx_data[72:143]
========== ============ ================================================================================

The same file gives the partition's other edges: the allocator and crossbar buses, port_id, core_rst_n and core_clk on the north edge towards the top, and the ring and scan ports on the west (in) and east (out) edges on M4. The top's stubs from its south pins to the partitions are 2.16 um long. The floorplan stops with an error if any partition's south pins are not in the order of the file.

Pin positions
~~~~~~~~~~~~~

The controller's order of a port is the order of the partition's south pins from west to east, all on M5. The top's pins of port N carry the same names with the prefix ``pN_`` and stand level with the partition's pins, from 12.588 um (``p0_rx_rst_n``) to 1,177.644 um (``p7_tx_data[143]``) along the south edge.

========== ============================================= =======================
Group      Pins, west to east                            Partition x (um)
========== ============================================= =======================
reset      rx_rst_n                                      2.220
receive    rx_data[0] to rx_data[71], rx_fclk,           4.332 to 64.380
           rx_data[72] to rx_data[143]
transmit   tx_data[0] to tx_data[71], tx_fclk,           73.020 to 133.068
           tx_data[72] to tx_data[143]
========== ============================================= =======================

Neighbouring pins of a group stand 0.384 or 0.432 um apart, on the M5 tracks nearest an even spread.

rx_fclk stands at 34.332 um and tx_fclk at 103.020 um in the partition, which is 44.700 and 113.388 um in port 0 at the top, plus 147.744 um for each further port. The flow places the partition's pins from ``flow/nhc_port/pin_order.txt``, the top's floorplan stops if a partition's south pins leave that order, and the hand-off's read-back checks the order again in both pin lists.

Power and IR drop
-----------------

The block has one supply and one ground, VDD and VSS. The top's grid runs from its rows through M5 and M6 straps to M7 straps, which are its supply pins. The banks' M4 rails meet the M5 straps that cross them, and the partitions' M6 straps, which are the partitions' own supply pins, meet the M7 straps. The static IR drop limit of 3% of the supply per rail is shared between the levels, because their drops add: 1.0% inside the partition, measured from its M6 pins, and 2.0% in the top, measured from its M7 pins. At the 0.70 V typical supply these are 7 mV and 14 mV. Each bank macro is assumed to draw 6 mW, 96 mW for the pool.

================================ ============ ================================ ==========================
Figure                           Limit        Measured                         Run
================================ ============ ================================ ==========================
partition drop, VDD              1.0%         0.233% (1.63 mV)                 flat-routed-3 (ir-split)
top drop, worst rail             2.0%         0.539% (3.77 mV on VSS)          top-signoff-3
both levels                      3.0%         0.772%                           flat-routed-3 (ir-split)
partition power, record workload              5.47 mW at TT                    port-signoff-8
block power, record workload                  213.6 mW at TT, banks included   top-signoff-3
================================ ============ ================================ ==========================

213.6 mW is about 305 mA at 0.70 V. The drop above the M7 pins is not in the block's budget. The chip's grid must connect to the M7 straps along the whole strip, with enough bumps and straps on M8 and above to hold its own share.

Keep-outs and routing layers
----------------------------

================ ========================================================================================================
Level            Layers and keep-outs
================ ========================================================================================================
partition        Routes on M2 to M6, with its supply pins on M6. Its abstract obstructs M1 to M6 over the whole outline,
                 so the top crosses a partition only on M7. Its signal pins are on M5 (north and south) and M4 (west
                 and east).
top              Routes on M2 to M7, with its supply pins on M7. M5 and M7 are vertical, and the top routes nothing
                 horizontal above the partitions. Each bank has a 2 um halo. The top is to be treated as an obstruction
                 on M1 to M7 over its outline.
chip             Places nothing inside the outline and routes over the block on M8 and above only.
================ ========================================================================================================

Recording order and the namespace format
----------------------------------------

The block numbers the units of the record stream in ingest order, from 0 after each core reset, and every write command carries its unit's 48-bit sequence number in its protection information fields. A drive keeps these fields only on a namespace formatted with end-to-end protection information, so the recorded order can be restored from the drives alone only if every namespace is formatted as below. The NVMe fields are those of the NVM Express Base Specification, revision 1.4, in its sections End-to-end Protection Information, Write command, Metadata Handling, End-to-end Data Protection and Format NVM command.

The block writes these fields of each submission entry (Interface, Submission):

================================== ===================== ====================================================================
Field                              Entry bits            Written by the block
================================== ===================== ====================================================================
PRINFO: PRACT                      DW12 bit 29           ``nlb`` register bit 19, 1 after reset
PRINFO: PRCHK                      DW12 bits 28:26       ``nlb`` register bits 18:16, 000b after reset
Initial Logical Block Reference    DW14                  sequence number bits 47:16
Tag (ILBRT)
Logical Block Application Tag      DW15 bits 15:0        sequence number bits 15:0
(LBAT)
Logical Block Application Tag      DW15 bits 31:16       FFFFh
Mask (LBATM)
Metadata Pointer (MPTR)            DW4 and DW5           0, since the block sends no metadata
================================== ===================== ====================================================================

Each namespace must be formatted with the following, and the drive must report support for them in its Identify Namespace data:

- Protection information type 3 (the Format NVM command's PI field at 011b). In types 1 and 2 the drive changes the reference tag from block to block, since type 1 holds the low 32 bits of each block's LBA and type 2 counts up from the command's value. Only type 3 stores the command's reference tag unchanged in every block of the command.
- An LBA format whose data size divides the 8 KiB unit (512 bytes or 4 KiB on most drives) and whose metadata size is exactly 8 bytes, which is the protection information alone. With PRACT set the drive then generates the protection information from the command's fields and moves no metadata over the link. With more metadata the drive would expect the rest of it from the host, which the block does not send.
- The 16-bit guard protection information, on drives that offer larger formats, because the block carries a 32-bit reference tag and a 16-bit application tag.

PRACT must stay set in ``nlb`` (bit 19), and PRCHK is best left at 000b, because the drive generates every field that it could check. ``unit_blocks`` in node 8 must equal the NLB field plus 1 (16 on 512-byte blocks, 2 on 4 KiB blocks). Every block of unit k then stores application tag k[15:0] and reference tag k[47:16]. Playback reads a block's protection information back with PRACT cleared, as metadata in the extended LBA or in a separate buffer as the format's metadata setting selects. A resubmitted unit keeps its sequence number and LBA. Sequence numbers restart at 0 after a core reset, so recordings made across a core reset must be told apart by their LBA ranges. The testbench's drive model checks the tags in every entry, but whether a given drive stores them as above is not tested and must be confirmed with that drive. On a namespace without protection information the drive ignores both tags.

Drive setup
-----------

Each port is set up while it is disabled, which it is after a core reset.

1. Through the controller, create one I/O completion queue and one I/O submission queue of QUEUE_ENTRIES entries each on the drive, physically contiguous, at the port's completion and submission windows. Create the completion queue with interrupts disabled, because the block reads completion entries by address and counts any other write as unsupported.
2. Program the port's node with the window bases, the drive's doorbell addresses for these queues, ``nsid``, ``completer_id``, ``max_payload`` (no larger than the link's maximum payload size), ``nlb`` with its ``prinfo`` field, and ``retry_limit``. A unit is 8 KiB, so the NLB field is 15 on 512-byte blocks and 1 on 4 KiB blocks.
3. Program node 8 with the drive's ``lba_base``, its ``drive_limit`` and ``unit_blocks``.
4. Set ``control.enable``.

Ingest may start before the drives are enabled. Units then wait in their banks, and ingest stalls once every bank is full. ``lba_base`` must be written only while its port is disabled, because a write in the cycles around a descriptor for that drive can cancel the descriptor's increment (Interface, Stripe allocation).

Ring master
-----------

The ring master must send one packet at a time and wait for it to come out at ``ring_out_*`` before it sends the next. A packet that comes out with ``done`` at 0 found its node busy or found no node of that number, and must be sent again. A ring reset loses a packet in flight, which must also be sent again. A write that its node made before a core reset acts is cleared by the reset even if its packet comes out after it. Only an access that the reset cuts short is made again by the node, after the reset.

Recovery
--------

After a receive reset of port N alone, ``status.halted`` is set, and the port takes no descriptors and no further doorbells, and ignores completion entries. Its slots, banks and registers are kept. Software deletes and creates both queues on the drive again and then writes ``control.enable`` to 0 and back to 1, after the receive reset has ended. The kept units are resubmitted with new command IDs, so a unit can be written twice to the same LBA with the same data.

A core reset clears the pool, the slots and every register, and leaves every port disabled. The units held in the pool are lost. The drives can still hold commands from before the reset, so every port's queues are deleted and created again, and the setup above is repeated.

A write that still fails after ``retry_limit`` resubmissions leaves its slot failed (``status`` bit 3 and the ``failed`` register) with its bank held. Writing ``1 << 8 | slot`` to ``discard`` frees both, and the unit is not recorded.

What integration must supply or check
-------------------------------------

============================ ================================================================================================
Item                         Requirement
============================ ================================================================================================
clock generator              core_clk at 1.0 GHz, with its jitter within the 30 ps setup uncertainty, running during every
                             reset. ring_clk at 100 MHz. Every clock pin at 10 ns in the shift mode.
reset lengths                Each reset at least its minimum length above with its clocks running, and every reset at least
                             80 ns from power-up once every clock runs.
receive buses                Each controller launches pN_rx_data on the rising edge of pN_rx_fclk, and the chip delivers the
                             data 0.5 to 1.0 ns after that edge at the block's pins.
transmit buses               Each controller samples pN_tx_data on the falling edge of pN_tx_fclk with 0.6 ns setup and
                             0.3 ns hold. With every bit within 100 ps of the clock at the block's pins, this leaves 300 ps
                             of setup and 600 ps of hold margin for the chip's routing mismatch and the clock's duty-cycle
                             error, which no run has measured. The controller must accept a 2 ns low phase of pN_tx_fclk
                             after a core reset.
controller stream rules      After the block's rx ready (tx_data bit 133) falls at the block's pins, the controller sends at
                             most 4 further valid beats. It takes up to 6 further tx beats after it lowers its own ready in
                             the rx sideband. It sends parity and its ready bit on every beat, idle or not. It discards a TLP
                             whose end beat a core reset cut off, and it ignores the tx bus until the core reset has acted.
namespaces                   Protection information type 3 in the format above, confirmed on each drive model.
power                        Bumps and a grid on M8 and above that connect to the M7 straps along the whole strip and hold
                             the chip's own drop above the block within its budget.
transmit timing              The transmit window judged by flat timing of the routed netlists, never through the views.
============================ ================================================================================================
