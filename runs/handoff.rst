Hand-off from the clean-clone pair (handoff-1)
==============================================

``make handoff`` was run on the routed levels of clean-2 (commit 7c867a7, the top of top-signoff-3 on the partition of port-eco-7). Only ``6_final.odb`` and ``6_final.gds`` of each level were copied into ``build/``, and every view was made from them by ``flow/handoff.mk``, with OpenSTA and OpenROAD on one thread a session, two sessions at a time. The views, the flat sessions and the reports are in ``build/handoff/`` and are not committed. The four flat sessions took 8 to 17 minutes each, and a later ``make -j2 handoff HANDOFF_THREADS=1`` with the flat sessions up to date wrote the twelve views again, timed the top through them in four sessions, read every view back and wrote the reports in 1,192 s.

Layout views
------------

The netlists equal the sign-off command's exports of the same databases byte for byte, and the SPEF equals its extraction apart from the four header lines that carry the date. The kit ships one set of extraction rules (``rcx_patterns.rules``, one model and no corners), so the SS, TT and FF files of a level are one extraction, made with the cut resistances of the kit's RC script (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). The flow's own ``6_final.spef`` leaves the cut resistances at 0 and differs from these.

============ ============ =================== ================ ===================== ==========
Level        Size (um)    Power pins          Obstructions     Extracted nets        Pin shapes
============ ============ =================== ================ ===================== ==========
nhc_port     137.376 x    M6 (22 straps)      M1 to M6, whole  34,120 in 14 s        594 signal
             60.48                                                                   pins
aizpute_nhc  1,192.32 x   M7 (222 straps)     M1 to M7, whole  53,487 in 41 s        2,756 signal
             190.08                                                                  pins
============ ============ =================== ================ ===================== ==========

The read-back (``reports/readback.txt``) passed every view:

.. code-block:: text

   aizpute_nhc.lef, aizpute_nhc.v     openroad  read_lef, read_verilog, link_design  abstract_pins 2758, instances 46562, ports 2756, power_layers M7, size_um 1192.32x190.08  pass
   nhc_port_shift_ss.lib              sta       read_liberty                         pins 613                                                                                  pass
   aizpute_nhc_SS.spef                sta       read_spef, every driver annotated    nets_without_load 7, unannotated_drivers 0, unconnected_outputs 420                       pass
   aizpute_nhc.pins.tsv p7_*          pin list  controller's order                   291 pins on M5                                                                            pass
   readback: PASS

The 420 and 567 unconnected outputs are the tree builders' dummy loads. The seven nets without a load are the outputs of seven delay buffers of the top's tree (``_30836__delay44948`` to ``_30843__delay44942``, on ``clknet_0_core_clk_slice_2`` and its neighbours), which drive nothing and load that clock net.

Timing views
------------

write_timing_model gave the partition's tx_fclk only arcs to itself and tx_data no arc, and the same held for the top's pN_tx_fclk. Each view session therefore measures, with derates off and the SPEF read again after every load of the view's table, the arrival of each core_clk edge at the root of the tx_clk tree (the divider bypass mux), at tx_fclk and at every output that the tree launches, and ``flow/py/view_arcs.py`` adds them to the view. At SS in func the root is 202.3 ps after the core_clk pin (rise) and tx_fclk 493.8 ps at 1.44 fF. The top's view carries the same structure for each port, 567.6 ps from core_clk to ``p0_tx_clk_root``.

The functional and shift views of the partition have the same receive arcs (rx_data[1] hold 162.5 and 174.2 ps at SS, rise and fall, in both). Only the shift view has the arcs of the tx flops and of the tx_clk chain on core_clk: the 139 timed tx_data bits, ``scan_out[1]``, and setup and hold of ``scan_in[1]``. The functional view has no arc on ``scan_in[1]``, since that input is captured on tx_clk, and the view script measures output arcs only.

The top's shift hold at ``p0_rx_data[1]`` (-177.6 ps in top-signoff-3) does not come from an arc that the shift mode lacks. Its endpoint in flat timing is ``u_port0/fifo_write_entry[1]$_DFF_P_/D``, the D input of a scan flop whose scan enable is held at 1 in shift. The kit's SDFHx1 has a hold arc on D without a ``when`` condition beside the conditional ones, so the check stays in shift. The top's shift constraints set the input's minimum delay to 0 from the mean p0_rx_fclk arrival at the registers. Flat, that reference is a capture register 219 ps down the rx_fclk tree. Through a view the registers are hidden (the sign-off command leaves hard blocks out of the mean), so the delay counts from the clock edge at the pin and the check loses that insertion:

================= ============= ============= =================================
rx_data hold      SS (ps)       FF (ps)       Source
================= ============= ============= =================================
func view         -177.6        -117.3        top-signoff-3, sign-off command
shift view        -164.6        -110.8        handoff-1, sta with the views
flat              -11.2         -15.0         handoff-1, flat sessions
================= ============= ============= =================================

In sta the view's own rx_fclk pin counts as a register, which accounts for the 13 ps between the first two rows. A view per mode therefore cannot bring the top's shift timing to the partition's. The partition's shift constraints time rx_data from the rx_fclk edge at the pin with 0.5 to 1.0 ns, and the top's with 0 to 4 ns from the mean arrival, so the two levels' budgets for this input differ as well.

``signoff help levels`` and ``signoff help timing`` give a hard block one ``lib`` for each corner role under ``[[macro]]``, and ``[[mode]]`` takes only its name, constraints, variables and corners, so the sign-off configuration cannot take a view per mode. ``signoff validate`` accepted a ``lib`` table keyed by mode without complaint, but no run was made with it.

Views against flat timing
-------------------------

The top was timed through the views in one sta session for each mode and corner (``flow/handoff/top_views.tcl``, with the records of a flat session) and compared with flat sessions of the handed-off netlists and SPEF. In func each session creates pN_tx_clk on the view's root, as the flat sessions do on the divider bypass mux. The flat sessions gave exactly flat-routed-3's figures, and the func sessions through the views gave exactly top-signoff-3's worst slacks (-335.8 and -28.3 ps at SS, -87.9 ps hold at FF).

========== ============== ======= ======= ============ ============ =========== ============ ===============
Mode, cor. Figure         Flat    Views   rx setup     rx hold      tx lag      tx lead      tx_fclk
                                          (views-flat) (views-flat) margin      margin       insertion
========== ============== ======= ======= ============ ============ =========== ============ ===============
func SS    setup WNS      -337.2  -335.8  +7.3         +17.2        +9.8        +12.0        -8.2 to -13.5
           hold WNS       -108.9  -28.3
func FF    setup WNS      6.5     6.9     +5.1         +8.3         +4.6        +4.9         -2.9 to -4.1
           hold WNS       -87.9   -87.9
shift SS   setup WNS      402.2   585.1   +208.0       -153.4       +2.8 to 3.9 +3.4 to 4.4  -9.4 to -14.5
           hold WNS       -27.8   -164.6
shift FF   setup WNS      531.4   662.1   +125.4       -95.8        +0.1 to 0.6 +1.6 to 2.2  -3.4 to -5.0
           hold WNS       -87.9   -110.8
========== ============== ======= ======= ============ ============ =========== ============ ===============

The worst slacks differ where the views hide paths inside the partitions (func hold at SS: ``scan_in[1]`` into port 0's tx chain, -108.9 ps flat). The differences are nearly the same on every port. At SS in func port 0 reads:

.. code-block:: text

   mode  corner  port  figure             flat ps  views ps  views - flat  bits
   func  SS      0     rx hold            305.1    322.4     17.2          144/144
   func  SS      0     tx lag margin      18.5     28.3      9.8           139/139
   func  SS      0     tx lead margin     1.8      13.8      12.1          139/139
   func  SS      0     tx_fclk insertion  946.9    937.5     -9.4

The views read every window more optimistically than flat timing, and ``view_compare`` fails on 96 figures against its 5 ps tolerance. Three causes were found. write_timing_model writes its constraint arcs from the late analysis without derates, and the top cannot derate a constraint arc, which accounts for most of the rx difference (5% of about 230 ps of rx_fclk tree and 40 ps of data path inside the partition at SS). The transmit arcs are measured in the late analysis too, while flat timing takes early delays with the early slews, which inside the partition are up to 18 ps faster at the mux (63.6 against 81.5 ps), so the early data path through the view is 13 ps slower than flat at ``tx_data[1]``. The view's root arc does not see the top's clock slew (57.7 to 64.4 ps at the divider's clock pin in flat timing, against an ideal edge in the view's session), so tx_fclk arrives 8 to 14 ps early. A session with the committed top constraints alone, without pN_tx_clk on the root, gave lag margins of 7.8 to 8.1 ps and lead margins of -6.4 to -6.6 ps at SS, about 20 ps below the session with it, and 24.6 to 25.0 and 40.0 to 40.2 ps at FF. With these views the sign-off command, which reads the committed constraints, would see the lead margin miss at SS where flat timing passes.

Per-port report
---------------

``port_report.py`` ran on the flat func sessions (``reports/port_report.txt`` and every tx bit's margins in ``port_report_tx_bits.tsv``). Every port passes its rx window, its rx_fclk tree and its tx window at SS and FF, and misses tx_fclk insertion:

.. code-block:: text

   port 0 (u_port0), rx_fclk registers: SS 1980, FF 1980
   rx_data is taken when it arrives, after the rx_fclk edge at the pins, within (ps): SS 194.9 to 2052.3, FF 125.6 to 2011.0
   spread of the tx bits' lag margins (ps): SS 26.3, FF 13.4
   pins that no check reaches: tx_data[134], tx_data[135], tx_data[136], tx_data[137], tx_data[138]
   check              limit ps                 SS ps   FF ps   result
   rx setup slack     >= 0 (input 1.0 ns max)  1052.3  1011.0  pass
   rx hold slack      >= 0 (input 0.5 ns min)  305.1   374.4   pass
   rx_fclk insertion  <= 350                   229.0   131.5   pass
   rx_fclk skew       <= 80                    20.1    15.1    pass
   tx lag margin      >= 0 (lag <= 40)         18.5    30.0    pass
   tx lead margin     >= 0 (lead <= 90)        1.8     45.3    pass
   tx_fclk insertion  <= 700 from core_clk     946.9   574.3   FAIL

====== ============ ============ ============ ============ ================== ================
Ports  Lead SS (ps) Lag SS (ps)  Lead FF (ps) Lag FF (ps)  tx_fclk SS (ps)    tx_fclk FF (ps)
====== ============ ============ ============ ============ ================== ================
0 to 7 1.6 to 1.8   18.3 to 18.5 45.1 to 45.3 30.0 to 30.4 938.2 to 1,050.5   569.2 to 629.0
====== ============ ============ ============ ============ ================== ================

Seen to fail
------------

========================= ========================================================== ====================================================================
Script                    Bad input                                                  Result
========================= ========================================================== ====================================================================
``readback.py``           the partition's func SS view cut short at 150,000 bytes    ``Error: 1866 ... line 4812, unterminated string constant``, FAIL
``readback.py``           a pin order with rx_fclk ahead of rx_data[0]               every south pin list ``not in the controller's order``, FAIL
``readback.py``           SPEF read-back of the first version, which counted         567 and 427 unannotated drivers, FAIL, then counted apart
                          drivers without a net as unannotated
``view_arcs.py``          arcs cut after 100 lines                                   ``no closing 'end' line``, exit 1
``view_compare.py``       no sessions through the views                              ``cannot run: .../func_SS/summary.tsv is missing``, FAIL
``handoff.py``            an empty hand-off folder                                   28 missing files and 3 missing reports, exit 1
========================= ========================================================== ====================================================================

Not made or not checked
-----------------------

- Setup and hold arcs on the functional view's ``scan_in[1]``. Through the views the top does not time ``scan_in[4N+1]`` into the partitions in func, where flat timing finds the worst hold (top_scan_tx_multicycles).
- Early views. Each view holds the late analysis only, which makes the views optimistic against flat timing as above. OpenSTA can read a separate early library for a corner (``read_liberty -min``), but the sign-off configuration takes one view for each corner.
- The views replace nothing in the flow or in the sign-off configuration, which still read the flow's functional views in ``build/nhc_port/``. Whether the hand-off views close ``aizpute_nhc:constrained:*`` and ``aizpute_nhc:exceptions:paths`` under the sign-off command was not run here; it was run later on handoff-2's views (tx-view-1, below) and they do not.
- The TT views were written and read back but not timed.
- The Liberty views have no supply pins, since they are written from the netlist without supplies. The flow's own views, written from the database, list VDD and VSS as plain inputs.

Hand-off of top-final-32 on port-route-6 (handoff-2)
----------------------------------------------------

``make -j2 handoff HANDOFF_THREADS=1`` was run in the working build on the routed levels of top-final-32 and port-route-6 (the layouts of top-signoff-9 and port-signoff-18) with the hand-off scripts of commit 759ba41, and took 59 minutes. The read-back passed all 31 of its rows (``readback: PASS``).

The flat sessions of the handed-off netlists and SPEF gave the figures of flat-routed-7: func setup -32.2 ps at SS, func hold +4.5 ps at SS and -38.1 ps at FF, shift hold -11.4 ps at SS and -38.1 ps at FF. Through the views:

========== ============ ======== ======== ===============
Mode       Corner       Flat     Views    Views - flat
========== ============ ======== ======== ===============
func       SS setup     -32.2    -32.2    0.0
func       SS hold      +4.5     +6.8     +2.3
func       FF setup     +24.1    +27.3    +3.2
func       FF hold      -38.1    -38.1    0.0
shift      SS hold      -11.4    -164.9   -153.5
shift      FF hold      -38.1    -112.2   -74.1
========== ============ ======== ======== ===============

The func worst slacks now agree within 3.2 ps, since the worst paths lie in the top. The shift hold through the views keeps the difference of handoff-1 (the budget counted from the pin). ``view_compare`` fails on 98 window figures against its 5 ps tolerance (33 func SS, 23 func FF, 24 shift SS, 18 shift FF), for the three causes given above; at SS in func the views read rx hold 17.3 ps, the tx lag margin 8.4 to 8.9 ps and the lead margin 12.5 to 12.7 ps more than flat timing, and tx_fclk insertion 2.5 to 2.7 ps less.

The per-port report on the flat func sessions passes every port's rx window, rx_fclk tree and tx window at SS and FF (tightest lead margin 4.5 ps and lag margin 9.4 ps at SS), and every port misses tx_fclk insertion, 759.5 to 809.4 ps at SS and 521.0 to 570.6 ps at FF against 700 ps, as in flat-routed-7. So ``port_report`` fails with 8 misses, one a port.

The hand-off views under the sign-off command (tx-view-1)
---------------------------------------------------------

``signoff run --only timing`` (signoff 1.6d, ``-j 2``, its own output folder) was run on top-final-32 with a copy of ``signoff/aizpute_nhc.toml`` whose partition ``lib`` entries name handoff-2's functional views (``nhc_port_func_ss.lib``, ``_tt``, ``_ff``, with the transmit arcs through the internal pin ``tx_clk_root``) in place of the flow's views, and with the committed constraints. It took 34 minutes. The verdict and the figures of the timing checks are those of top-signoff-9:

================ ====================================================================================================
Check            Result with the hand-off views
================ ====================================================================================================
slack            6 items fail, as in top-signoff-9 (setup -32.2 ps at SS; hold -38.1 ps at FF, -2.0 ps at TT; shift hold -178.1 ps at the rx pins); 20,409 setup endpoints in func, the same count
electrical       the same 65, 43 and 56 slew pins
constrained      fails, 17 of 19 items passing: 1,120 endpoints unconstrained in each mode, ``p0_tx_data[0]`` and on (1,160 in top-signoff-9); the items on register clock pins without a clock, which failed there on the 8 partitions' tx_fclk pins in each mode, pass
exceptions       fails: the same 4 of 28 exceptions match no path (the tx_data multicycles, func lines 71, 72, 109 and 110)
sdc              passes, as do corners and parasitics
================ ====================================================================================================

Every session logs ``STA-1062 generated clock pN_tx_fclk source pin pN_tx_fclk missing paths from master clock core_clk`` for each port, as with the flow's views. The command times the layout from its database, whose nhc_port master has the LEF's pins only, so the view's internal pin ``tx_clk_root`` has no pin on the instances, and the arcs from core_clk to it and from it to tx_fclk and tx_data are lost. In OpenSTA on the hand-off netlist (``flow/handoff/top_views.tcl``) the cell takes its pins from the Liberty view and the same arcs time the window. So the hand-off views time the transmit window in OpenSTA but not in a session on the database, which is how the sign-off command and OpenROAD read the top.

A view with no internal pin was tried on a toy cell in OpenSTA: a combinational arc from the clock input to the forwarded clock output, and rising_edge arcs from that output to the data outputs (OpenSTA warns ``timing group from output port`` and keeps them), with a generated clock divided by two created on the cell's forwarded clock pin and the port's forwarded clock generated from that pin. It timed the data against the forwarded clock, negative arc delays included (data leaving the partition 20.5 ps before tx_fclk at SS, as at tx_data[1] of this view). For the top this needs a clock on each partition's tx_fclk pin and the port's clock generated from it in the top's constraints, which the flow reads as well, so it is left for a later change of the constraints together with the views; it was not run on the top.


Transmit arcs on the partition's pins (tx-view-2)
-------------------------------------------------

The flow's own views now carry the transmit arcs in the form of the toy cell above, with no internal pin. The views stage of a level that forwards clocks (``VIEW_ARCS_GROUPS`` in the partition's configuration) measures the arcs in each corner's session after ``write_timing_model``, with the measurement of the hand-off views (now ``flow/common/tx_arcs.tcl``, which ``flow/handoff/view.tcl`` sources too), and ``flow/py/view_arcs.py --form pins`` adds them to the model: tx_fclk gets a combinational arc from core_clk that holds the whole insertion, divider path included (391.6 ps at SS at the smallest load), and every output that the tx_clk tree launches (tx_data and the tx_clk chain's scan_out[1]) gets a rising_edge arc from the tx_fclk pin itself, whose delay is the output's arrival less tx_fclk's at the same load, so negative where the data leaves before its clock (-20.5 ps at tx_data[1]). The five bits that the partition ties low (tx_data[134] to [138]) carry their constant as their function. The top's constraints create each partition's forwarded clock on its tx_fclk pin (``pN_part_tx_fclk``, divided by two in func and by one in shift, inside the specification's ``p*_tx_fclk`` clocks) and the top's forwarded clock ``pN_tx_fclk`` from that pin; where the partition is its netlist (flat timing) the old definition on the top's pin stays, since the divider itself is there. Derates apply to the arcs as to any cell arc, so the late derate makes a negative data arc 5% earlier, about 1 ps.

The views stage was run in a scratch folder on the working build's partition (clean-3's layout): its 2,058 arcs in each corner equal handoff-3's arc tables to the last digit, and its models equal the flow's views but for their comment and date. A cut arc table (``no closing 'end' line``) and one without the forwarded clock's rows (``a group without its forwarded clock``) each stop ``view_arcs.py --form pins`` with exit 1.

``signoff run`` (1.6d, ``-j 4``) was then run on top-swap-2's top (the layout of top-signoff-13) with a copy of ``signoff/aizpute_nhc.toml`` that names these views and the new constraints:

- ``--only timing``: clocks 16 of 16 and corners, parasitics pass; slack and electrical as in top-signoff-13 (33 of 36 slack items, only the shift hold 'tool:' row failing; slew 24, 27 and 35 pins). Its sdc item failed on the first name of the partition's clock, ``pN_tx_clk``, whose 2 ns period the limits give only to ``p*_tx_fclk``, and the constraint files were edited while its sessions ran, so its exceptions item is not used.
- ``--only slack,sdc,constrained,exceptions`` after the rename: sdc 31 of 31; constrained and exceptions fail only on their pending rows, under which nothing fails any more (no unconstrained endpoint, no unclocked partition pin, and all 28 exceptions, the four tx_data multicycles among them, match paths); slack 33 of 36 as before, with setup +5.4 ps at SS.
- ``--only crossings,macros``: macros 11 of 11; crossings fails on the entry for the partitions' scan_out pins, which now matches nothing, since scan_out[1], the only chain output without an arc before, is timed from tx_fclk; the entry is removed, and the tx_data entry now covers the five tied-low bits, which still show as unclocked sources.

The first form of the constraints created the clock on the partition's pin wherever the partition was a cell. Through a view without the arcs (the flow's views of the working build, which the early run on the synthesized top and a session on the routed top read) each timing session then ran for over 40 minutes without a line of output, where the former constraints took 7.5 s and the views with the arcs 7.8 s in the same early session; a clock on the pin with no path from core_clk sends the timer into that search. The constraints now create the clock on the pin only where the view has the arc from core_clk to tx_fclk (``transmit_arcs`` in the constraints), and otherwise keep the former definition: 10.5 s through the old view and 10.0 s through the new one, the new clocks present only in the second.

In an OpenSTA session on the same top with the same views and constraints at SS, every timed tx_data output of the eight ports meets the window with at least 45.8 ps of setup and 44.9 ps of hold slack after uncertainty (p0_tx_data[12] and p0_tx_data[2]): data leaves each partition about 40 ps before tx_fclk and passes one output buffer, which the clock's path passes too. The rows ``aizpute_nhc:constrained:*``, ``aizpute_nhc:exceptions:paths`` and ``top_tx_view`` are removed from ``signoff/pending``. These runs used the new views and constraints on a top built with the old ones; the top built with them comes from the next ``make signoff`` (the top's placement reads its constraints). The hand-off views keep their internal pin, and the hand-off has not been run again with the new top constraints.

Hand-off of release 1.0 (handoff-3)
-----------------------------------

``make -j2 handoff HANDOFF_THREADS=1`` was run in the clone of clean-3 (commit 4c6466e, whose hand-off scripts are those of this release), with an empty HOME, on the routed levels that clean-3 built (the layouts of top-signoff-10 and of the partition's sign-off). It took 58 minutes and wrote 37 files into ``build/handoff``. The read-back passed all 31 rows (``readback: PASS``). The top timed through the views against flat timing of the handed-off netlists and SPEF:

========== ============ ======== ======== ===============
Mode       Figure       Flat     Views    Views - flat
========== ============ ======== ======== ===============
func SS    setup WNS    -6.1     -6.4     -0.3
func SS    hold WNS     +4.5     +8.7     +4.2
func FF    setup WNS    +24.1    +27.3    +3.2
func FF    hold WNS     -8.1     -1.1     +7.0
shift SS   hold WNS     -11.4    -164.9   -153.5
shift FF   hold WNS     -16.1    -112.2   -96.0
========== ============ ======== ======== ===============

The views agree with sign-off's figures of top-signoff-10 (-6.4 and -1.1 ps). The func FF hold through the views is 7.0 ps better than flat, since the worst flat paths lie inside the partitions (scan_in[0] into u_port0, ring paths between partitions). ``view_compare`` fails on 98 window figures against its 5 ps tolerance, for the causes given under handoff-1, and the shift hold keeps the difference of the budget counted from the pin. The per-port report passes every port's rx and tx windows (tightest lead margin 4.5 ps at SS) and fails tx_fclk insertion on all eight ports (759.3 to 803.3 ps at SS), so ``port_report`` fails, as in flat-routed-8.

Transmit crossing entry on the tied bits (crossings-narrow-1)
-------------------------------------------------------------

The top's crossing entry of scheme "other" for the transmit bus took every bit of ``u_port*.tx_data`` into ``p*_tx_data``, while only the five bits that the partition ties low (tx_data[134] to [138]) lack an arc in the view. An entry of that scheme is accepted on its reason, so a view that lost its transmit arcs, as in tx-view-1, would have let the 139 live bits of each bus pass the crossings check unclocked. The entry now names ``u_port*.tx_data[134]`` to ``[138]`` and ``p*_tx_data[134]`` to ``[138]`` bit by bit, so that it names nothing else, and ``signoff validate`` reads the configuration.

The crossings check searches the final netlist, which it takes from the top's routed database, with each partition by its Liberty view. ``signoff run signoff/aizpute_nhc.toml --only crossings`` (1.6d) could not run on this machine, where neither exists: ``error run: corner SS: there is no file build/nhc_port/nhc_port_ss.lib``, SIGNOFF FAIL. The narrowed entry is therefore first judged by the next ``make signoff``.
