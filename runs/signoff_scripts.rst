Sign-off scripts before the top is routed
=========================================

The project's own sign-off scripts are the targets of ``flow/signoff.mk`` (``make signoff-scripts`` runs them all after the signoff command). Each prints a table, writes it to ``build/signoff_scripts/`` and exits non-zero on a miss or when an input is missing, broken or empty. They were first run before the top was routed, to see each of them measure and fail. No figure below is a sign-off figure.

============================ ================================================================== ============================
Target                       Measures                                                           Input
============================ ================================================================== ============================
``flat-timing``              setup and hold of the flat design in func and shift at SS and FF,   both netlists and parasitics
                             shift hold at the rx_data capture paths apart from every other
                             endpoint, worst paths, worst paths across partition boundaries
``port-report``              per port at SS and FF: rx window, rx_fclk insertion and skew,       flat sessions, func
                             tx window of every bit, tx_fclk insertion from the core_clk pin
``clock-report``             core_clk insertion and skew over the registers of both levels,      flat sessions, func
                             bank clock pins apart
``clock-slew``               slew at every clock tree pin against set_max_transition             constraints, flat sessions
                             -clock_path, where a constraint file sets it
``vt-share``                 SLVT share of the cells in each level and overall                   final netlists
``floorplan-report``         partition utilization, channels between partitions                  final databases
``ir-split``                 each level's static drop against its share, 1.0% and 2.0%          signoff's report.json
============================ ================================================================== ============================

The flat sessions run in sta, one for each mode and corner. Each links the partition netlist under u_port0 to u_port7, reads the top's SPEF and the partition's SPEF once for each copy (``read_spef -path``), and reads the top's constraints with ``clock_tree_built`` set. The top's constraints see the partition through its timing view, so the session adds what that view hides: each copy's tx_clk on its divider mux in func, with the partition's uncertainty, and the partition's bounds on its rx_fclk crossings. Clock gates whose enable is held at 1 are released, as in the flow's own checks. A session takes 7 to 30 minutes on two threads, most of it in the top's constraints, whose 36 (func) and 52 (shift) calls of ``at_mean_arrival`` take about 13 s each on the flat design.

Inputs of the runs
------------------

``FLAT_SOURCE=estimate`` writes netlists with openroad and parasitics estimated from placement. The first runs took the partition after its tree (``5_cts.odb``) and the top after placement (``4_place.odb``). The last ones took the routed partition (``6_final.v`` and its extracted ``6_final.spef``) with the top after its tree (``5_cts.odb`` of 18:55, estimated parasitics)::

   make signoff-scripts FLAT_SOURCE=estimate FLAT_PORT_NETLIST=build/nhc_port/6_final.v \
     FLAT_PORT_SPEF=build/nhc_port/6_final.spef

The top was placed without a tree in the first runs, so its core_clk was one unbuffered net to about 47,000 sinks, and every figure on that clock was off by nanoseconds. Only the figures inside a partition meant anything there.

============================ ==================== ====================
Figure at SS, func           top placed           top after its tree,
                                                  partition routed
============================ ==================== ====================
setup WNS                    -11,544.6 ps         -302.5 ps
hold WNS                     -16,176.5 ps         -9,080.2 ps
core_clk insertion           15,076.8 ps          633.2 ps
core_clk skew, all levels    13,669.3 ps          307.5 ps
tx_fclk insertion, port 0    10,306.3 ps          654.0 ps
rx_fclk insertion, port 0    233.4 ps             227.9 ps
============================ ==================== ====================

Findings on the last inputs
---------------------------

- Every port passes the per-port report at SS and FF. The tx lead margin is the smallest figure, 3.9 ps at SS against the 90 ps lead limit, and the lag margin is 13.1 ps. tx_fclk reaches its pin 654.0 to 654.3 ps after the core_clk pin at SS and 346.5 ps at FF. rx_fclk has 227.9 ps of insertion and 18.5 ps of skew over its 1,980 registers. Bits 134 to 138 of tx_data are constants and are not timed.
- core_clk misses across the hierarchy at SS: 633.2 ps of insertion and 307.5 ps of skew over 46,895 registers (364.4 and 176.1 ps at FF). The partitions' registers arrive at 325.7 to 395.0 ps and most of the top's slice registers at 337 to 400 ps, but about 1,550 registers of the top's north band (``u_ingest``, its skid buffers, ``u_write_fanout`` and ``east_data``) arrive at 550 to 633 ps. The bank clock pins arrive at 248.1 to 272.8 ps, 109.3 ps ahead of the registers' mean.
- Hold of the tx_clk scan chain inputs misses by about 9.1 ns in func (``scan_in[1]`` to ``u_port0/tx_data[3]$_SDFF_PP0_/SI``, and the same on every port). The top's constraints give chains 4N+1 a multicycle of 10 for setup and 9 for hold in core_clk terms. Flat, the capture flop is on tx_clk (2 ns), so setup moves 20 ns and hold only 9 ns. The top's own timing does not show it, because the partition's view times that port against core_clk. In shift the same inputs miss hold by 289.7 ps at SS and 167.0 ps at FF, where the partition's func-mode view does not model the tx flops on core_clk either. Inside the partitions, shift also misses hold by up to 201.0 ps from ``u_tx_assembler.out_beat`` to the tx pin registers at SS.
- Setup misses by 302.5 ps at SS from ``u_write_fanout.west_data`` to the far banks' write data, and by 196.0 ps from the partitions' ``rd_req`` registers to the bank slices, as in the top's placement record. FF setup passes with 26.8 ps.
- The routed partition's utilization is 64.15% without fill cells, over the 50 to 62% band around the 58% target. The tree and hold repair added it: the placed partition was at 57.24%. The channels are 10.37 um.
- SLVT is 2.46% of the partition's cells, 19.11% of the top's and 5.19% overall, on the top's tree netlist.
- The worst clock tree slew is 206.4 ps at SS, at the input of a leaf buffer of the top's tree, on estimated parasitics.

Scan input multicycles on the launching clock
---------------------------------------------

The top's func constraints now count the multicycles from the scan inputs on the launching port's clock (``set_multicycle_path 10 -setup -start`` and ``9 -hold -start`` for the core_clk chains, 5 and 4 for the rx chains). Chain 4N+1 is launched on core_clk at the top but enters the partition on a tx_clk flop, so a multicycle counted on the capture clock had moved the setup edge by 18 ns and the hold edge by 9 ns. Run flat-estimate-2 repeated the four flat sessions on the inputs of the run with the top after its tree (the top's estimated parasitics, the routed partition's netlist and SPEF) with the new constraints. Func sessions at SS and FF on the previous constraints reproduced that run's worst slacks exactly, so the inputs are the same. Each session ran the make rule's command on one thread, with the worst slack from every scan input and ``report_checks`` from four of them added after the records, and ``flat_timing.py`` read the four sessions.

The checks from ``scan_in[1]`` to ``u_port0/tx_data[3]$_SDFF_PP0_/SI`` at SS, after the change:

.. code-block:: text

   1000.00 1000.00   clock core_clk (rise edge)
  11000.00 11000.00   clock p0_tx_clk (rise edge)
          9447.26   slack (MET)

      0.00    0.00   clock core_clk (rise edge)
      0.00    0.00   clock p0_tx_clk (rise edge)
           -80.19   slack (VIOLATED)

Before the change the same path was checked from core_clk at 1,000 ps to p0_tx_clk at 20,000 ps for setup and from 0 to 9,000 ps for hold. The core_clk chains (``scan_in[0]``, ``scan_in[32]``) and the rx chains (``scan_in[2]``) are still checked over 10 ns for setup and on the same edge for hold.

============================================ ===================== =====================
Figure, func                                 before                flat-estimate-2
============================================ ===================== =====================
scan_in[1] setup relationship                19 ns                 10 ns
scan_in[1] hold relationship                 9 ns after launch     same edge
scan_in[4N+1] worst hold, SS                 -9,080.2 ps (port 0)  -80.2 ps (port 0)
scan_in[4N+1] worst hold, FF                 -9,026.2 ps (port 0)  -26.2 ps (port 0)
scan_in[4N+1] hold, ports 1 to 7, SS         -8,933.4 to           66.6 to 754.6 ps
                                             -8,245.4 ps
scan_in[4N] worst hold, SS and FF            49.1 and 15.4 ps      49.1 and 15.4 ps
scan_in[4N+2] worst hold, SS and FF          177.7 and 75.6 ps     177.7 and 75.6 ps
scan_in[32] hold, SS and FF                  94.1 and 50.4 ps      94.1 and 50.4 ps
hold WNS, SS                                 -9,080.2 ps, 293      -151.5 ps, 286
hold WNS, FF                                 -9,026.2 ps, 10,475   -107.4 ps, 10,468
setup WNS, SS and FF                         -302.5 and 26.8 ps    -302.5 and 26.8 ps
============================================ ===================== =====================

At SS and FF every scan input other than the eight tx_clk chain inputs kept exactly its setup and hold slack. The shift constraints did not change, and both shift sessions gave the earlier figures (hold -289.7 ps at SS and -166.9 ps at FF, ``scan_in[1]`` again the worst).

The tx_clk chain of port 0 still misses hold on the same edge. The input's minimum delay is 0 from core_clk's mean arrival (303.4 ps at SS), so the data reach the SI pin at 378.0 ps, while tx_clk reaches the flop through the divider and its bypass mux at 444.2 ps, and uncertainty and hold add 14.0 ps. Port 0 has the shortest wire from the west scan pins, and the other ports pass. In func, scan_en is 0 and no flop takes its scan input, so the check that matters for this path is the shift mode's, which misses by more (-289.7 ps at SS). The func hold list is now led by the top's own ``beat_row`` to ``bank_row`` paths (-151.5 ps at SS), which were among the 293 endpoints before.

The added reports of the first func sessions stopped on an error in the added script after the records were written, so the scan input slacks and checks of func were taken from a second session at each corner on the same inputs, whose worst slacks equal the first sessions'.

Seen to fail
------------

Every script was run on a bad input and failed. The pre-route runs above are themselves misses of ``flat-timing``, ``clock-report`` and ``floorplan-report``.

===================== ============================================================= =========================================================
Script                Bad input                                                     Result
===================== ============================================================= =========================================================
flat session          the partition's budget Liberty view among the libraries       ``flat: a Liberty view of nhc_port is loaded``, exit 1
``flat_timing.py``    top placed without a tree                                      ``miss: func SS setup: WNS -11544.6 ps, 34081 endpoints``
``flat_timing.py``    a session's ``crossings.tsv`` without its last line           ``cannot run: ... has no closing 'end' line``
``flat_timing.py``    shift session records with one scan hop missing hold at FF    ``miss: shift FF hold at other endpoints: WNS -3.0 ps``
``flat_timing.py``    a miss record shorter than the session's summary count        ``cannot run: ... names 1 endpoints, ... counts 2``
``port_report.py``    top placed without a tree                                      ``tx_fclk insertion ... 10306.3 FAIL`` on port 0
``port_report.py``    no FF session                                                  ``cannot run: .../func_FF/summary.tsv is missing``
``clock_report.py``   top placed without a tree                                      ``insertion 15076.8 ps (limit 600)``, FAIL
``clock_slew.py``     ``tests/cases/signoff_scripts/clock_path_limit.sdc`` (5 ps)    101,274 of 101,553 clock tree pins over at SS, FAIL
``clock_slew.py``     ``clock_path_limit_variable.sdc`` (limit in a variable)       ``cannot run: ... cannot read the limit``
``vt_share.py``       partition netlist with every RVT cell renamed to SLVT         ``SLVT 63.27% of 28648 cells``, FAIL
``vt_share.py``       a cell name of no known flavour                                ``cannot run: BUFx2_ASAP7_75t_Q is neither ...``
``floorplan_report``  the partition after its tree                                   ``partition utilization 64.06%``, FAIL
``ir_split.py``       ``ir_nhc_port_over.json`` (1.2%)                               ``nhc_port: IR drop 1.200% ..., its share is 1.0%``, FAIL
``ir_split.py``       the partition's early run, which has no ir check               ``cannot run: ...: the ir check was not run``
===================== ============================================================= =========================================================

With ``ir_nhc_port.json`` (0.8%) and ``ir_aizpute_nhc.json`` (1.9%) ``ir_split.py`` passes. ``clock_slew.py`` on the committed constraints states that no file sets ``set_max_transition -clock_path`` and passes, which is the only case in which it passes without measuring.

Not checked yet
---------------

- These runs did not use the signoff command's own exports (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef``), which are the default inputs; flat-routed-1 below does.
- ``ir-split`` first read the ir figures from the report's top-level figures, and failed on the partition's first full signoff run (``figure ir_drop_pct is missing``), whose ir check holds them as ``{"value": ...}``. It now reads the check's own figures: the partition drops 0.227% (1.59 mV on VDD), within its 1.0%. At the time the top had no signoff run, so the split was judged only with the test cases.
- The top was not yet routed, so ``vt-share`` and ``floorplan-report`` took its tree database and netlist.

Routed data of both levels (flat-routed-1)
------------------------------------------

The scripts were run on the netlists and extracted parasitics that the two sign-off runs exported, port-signoff-5 for the partition (its SPEF read once for each of the eight instances) and top-signoff-1 for the top (``FLAT_SOURCE=signoff``, the make default). Each flat session took about 15 minutes at two threads.

=========== ============ ============ ================ ================
Session     Setup WNS    Setup TNS    Hold WNS         Hold endpoints
=========== ============ ============ ================ ================
func, SS    -557.1 ps    -163,239 ps  -160.8 ps        169
func, FF    -126.6 ps    -3,219 ps    -186.3 ps        2,692
shift, SS   +297.6 ps    0            -48.4 ps         1,312
shift, FF   +487.6 ps    0            -186.3 ps        3,834
=========== ============ ============ ================ ================

The worst setup path is the top's own bank 0 to port 7's slice, as in top-signoff-1. In the shift mode at SS the tx_clk chain inputs no longer miss (-289.7 ps in the earlier estimate, before the partition's bypass pin left the delay chain), and the worst hold is the top's ingest registers into the slices' scan inputs (-48.4 ps). The worst func hold at SS is port 0's tx_clk chain input (``scan_in[1]`` to ``u_port0/tx_data[3]$_SDFF_PP0_/SI``, -160.8 ps), and port 1's is -37.2 ps; the others are the top's ingest registers into scan inputs of the slices.

The per-port report (``make port-report``) on the same sessions:

=================== ========== ====================== ====================== ==========
Check               Limit      SS, ports 0 to 7       FF, ports 0 to 7       Result
=================== ========== ====================== ====================== ==========
rx setup slack      >= 0       1,051.9 to 1,052.3 ps  1,010.8 to 1,010.9 ps  pass
rx hold slack       >= 0       304.4 to 304.7 ps      373.9 to 374.0 ps      pass
rx_fclk insertion   <= 350 ps  228.4 to 228.5 ps      130.7 ps               pass
rx_fclk skew        <= 80 ps   19.0 ps                13.9 ps                pass
tx lag margin       >= 0       16.1 to 16.4 ps        29.1 to 29.5 ps        pass
tx lead margin      >= 0       2.2 to 2.6 ps          46.0 to 46.3 ps        pass
tx_fclk insertion   <= 700 ps  1,047.3 to 1,169.8 ps  639.3 to 776.2 ps      fail on every port at SS, on ports 0 to 3 at FF
=================== ========== ====================== ====================== ==========

The clock report (``make clock-report``) finds core_clk at the registers of all levels from 624.0 to 909.6 ps at SS (skew 285.6 ps) and from 355.7 to 676.6 ps at FF (320.9 ps), against 600 and 100 ps. Inside each partition the spread is 68.5 ps at SS; between the partitions their registers start at 716.5 (port 7) to 839.0 ps (port 2), and the top's own registers span 624.0 to 909.6 ps. The banks' clock pins lie 102.9 ps ahead of the registers' mean at SS and 58.3 ps at FF.

On the same exports and final databases:

================== ======= ==============================================================
Script             Verdict Result
================== ======= ==============================================================
vt-share           pass    SLVT 2.08% of the partition's 34,308 cells, 19.61% of the top's 46,445 and 4.61% of 320,909 overall, against 32%
floorplan-report   fail    partition utilization 69.05% against 58% (band 50 to 62%); the seven channels 10.37 um, under 12
ir-split           pass    partition 0.233% (1.63 mV), top 1.427% (9.99 mV), 1.660% together, against 1.0, 2.0 and 3.0%
================== ======= ==============================================================

The shift session at FF ran in a later session on the same exports, and ``make flat-timing`` then read all four and failed, as it must with these misses. Its worst hold at FF is the same in both modes, the write fanout's west registers into bank 7's write data (``u_write_fanout.west_data[188]`` to ``wd_in[188]``, -186.3 ps). At FF the capturing bank's clock comes down the trunk's west half, whose segment from ``core_clk_trunk_west_repeater_2`` to ``core_clk_trunk_west`` takes 122 ps where the same segment east takes about 60 ps: the router took that net over 173 um, 34 um of it on M2, where the east one has 105 um on M6. Across the partitions' boundaries the worst hold is -25.9 ps at FF on the ring hop from port 2 to port 3 (``ring_out_addr[4]``), and -62.6 ps at FF from port 4's ``bank_free_bank[2]`` into the allocator.

``make clock-slew`` then read all four sessions. No constraint file sets ``set_max_transition -clock_path``, so the script has no project limit to hold the pins to and passes without measuring; the sign-off command's own clock slew check (top-signoff-1: 137.0 ps at TT against 60) still applies.


Second routed pair (flat-routed-2)
----------------------------------

The scripts ran again on the exports of top-signoff-2 and port-signoff-8, the four flat sessions two at a time (about 5 GB each):

.. code-block:: text

   mode   corner  setup WNS ps  TNS ps  endpoints  hold WNS ps  TNS ps  endpoints
   func   SS      -346.5        -97925  738        -138.9       -1010   121
   func   FF      27.6          0       0          -92.5        -43705  1446
   shift  SS      359.6         0       0          -42.4        -6860   1265
   shift  FF      527.6         0       0          -92.5        -55694  2597

Every port's rx window, rx_fclk insertion (229.0 ps at SS) and skew (20.1 ps) and tx window (lead margin 1.6 to 1.8 ps, lag margin 18.3 to 18.5 ps at SS) pass, and tx_fclk insertion misses on every port at SS (975.9 to 1,053.5 ps). core_clk reaches the registers of all levels from 609.9 to 789.1 ps at SS (skew 179.2 ps), against 624.0 to 909.6 ps in flat-routed-1. SLVT is 13.66% of the top's cells and 3.75% overall, and the IR drops add to 1.624%. The partition's utilization (69.05%) is unchanged. The sessions were started once more after port-signoff-9 had written the partition's exports again, with the same content, and were stopped before they ended, so the tables above are those of the first pass.


Clean-clone pair (flat-routed-3)
--------------------------------

The scripts ran on the exports of clean-2 (top-signoff-3 on the top of commit 7c867a7, and the partition's sign-off on the layout of port-eco-7), the four flat sessions two at a time:

.. code-block:: text

   mode   corner  setup WNS ps  TNS ps  endpoints  hold WNS ps  TNS ps  endpoints
   func   SS      -337.2        -73692  595        -108.9       -869    116
   func   FF      6.5           0       0          -87.9        -45102  1548
   shift  SS      402.2         0       0          -27.8        -6756   1259
   shift  FF      531.4         0       0          -87.9        -57093  2700

================== ======= ==============================================================
Script             Verdict Result
================== ======= ==============================================================
flat-timing        fail    the misses above; worst hold func SS scan_in[1] into u_port0's tx chain (-108.9 ps)
port-report        fail    rx window, rx_fclk tree (229.0 ps, 20.1 ps) and tx window (lead margin 1.6 to 1.8 ps, lag 18.3 to 18.5 ps at SS) pass on every port; tx_fclk insertion 938.2 to 1,050.5 ps at SS, 569.2 to 629.0 ps at FF
clock-report       fail    core_clk at the registers of all levels 607.4 to 786.1 ps at SS (skew 178.7 ps), 349.3 to 527.4 ps at FF (178.1 ps); top registers 615.4 to 705.9 ps
clock-slew         pass    no constraint sets a clock-path slew limit, so nothing is measured
vt-share           pass    SLVT 2.08% of the partition's 34,313 cells, 12.91% of the top's 46,538 and 3.65% of 321,042 overall
floorplan-report   fail    partition utilization 69.05% (band 50 to 62%); the seven channels 10.37 um
ir-split           pass    partition 0.233%, top 0.539%, 0.772% together
================== ======= ==============================================================

Against flat-routed-2, setup improved by 9.3 ps and func hold at SS by 30.0 ps, tx_fclk insertion dropped by 3 to 37 ps a port, and the top's SLVT share fell from 13.66% to 12.91%.


Rebuilt top on the signed-off partition (flat-routed-6)
-------------------------------------------------------

``make -j4 flat-sessions FLAT_THREADS=2`` (1,342 s) and ``make signoff-scripts`` ran on the exports of top-signoff-7 (top-final-30) and port-signoff-18 (port-route-6).

.. code-block:: text

   mode   corner  setup WNS ps  TNS ps   endpoints  hold WNS ps  TNS ps  endpoints
   func   SS      -330.1        -193614  1844       +1.5         0       0
   func   FF      +24.1        0  0      -14.2        -207  76
   shift  SS      +398.7        0        0          -11.4        -6753   1152
   shift  FF      +512.6        0        0          -16.1        -12826  1209

================== ======= ==============================================================
Script             Verdict Result
================== ======= ==============================================================
flat-timing        fail    the misses above: func setup on the banks' write data, shift hold at the partitions' rx capture
port-report        fail    rx window, rx_fclk tree (225.7 ps, 15.8 ps at SS) and tx window (tightest lag margin 9.7 ps, lead 4.7 ps at SS) pass on every port; tx_fclk insertion 783.2 to 808.6 ps at SS, 545.1 to 570.2 ps at FF
clock-report       fail    core_clk at the registers of all levels 488.4 to 626.5 ps at SS (skew 138.1 ps), 293.7 to 487.1 ps at FF (193.4 ps); bank clock pins 565.3 to 605.8 ps at SS
clock-slew         pass    no constraint sets a clock-path slew limit
vt-share           pass    SLVT 2.68% of the partition's 28,378 cells, 13.28% of the top's 60,449 and 4.91% of 287,473 overall
floorplan-report   pass    partition utilization 55.44% (at most 58%); the seven channels 10.37 um
ir-split           pass    partition 0.271%, top 0.827%, 1.098% together
================== ======= ==============================================================


Top of top-final-32 on the signed-off partition (flat-routed-7)
---------------------------------------------------------------

``make -j2 flat-sessions FLAT_THREADS=2`` and ``make signoff-scripts`` ran on the exports of top-signoff-8 (top-final-32, copied aside before top-signoff-9 emptied the sign-off folder; top-signoff-9 exports the same layout) and port-signoff-18 (port-route-6), with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` naming the copy. The sessions ran two at a time beside top-signoff-9.

.. code-block:: text

   mode   corner  setup WNS ps  TNS ps   endpoints  hold WNS ps  TNS ps   endpoints
   func   SS      -32.2         -209.3   11         +4.5         0        0
   func   FF      +24.1         0        0          -38.1        -5758.3  567
   shift  SS      +360.5        0        0          -11.4        -6746.0  1152
   shift  FF      +481.0        0        0          -38.1        -16482.0 1653

================== ======= ==============================================================
Script             Verdict Result
================== ======= ==============================================================
flat-timing        fail    the misses above: func setup at SS, func hold at FF into the north band and the return relays, shift hold at the partitions' rx capture (-11.4 ps at SS, -16.1 ps at FF) and on the same scan paths at FF
port-report        fail    rx window, rx_fclk tree (225.7 ps, 15.8 ps at SS) and tx window (tightest lag margin 9.4 ps, lead 4.5 ps at SS) pass on every port; tx_fclk insertion 759.5 to 809.4 ps at SS, 521.0 to 570.6 ps at FF
clock-report       fail    core_clk at the registers of all levels 498.6 to 641.6 ps at SS (skew 143.0 ps), 371.4 to 490.6 ps at FF (119.2 ps); bank clock pins 541.7 to 601.3 ps at SS
clock-slew         pass    no constraint sets a clock-path slew limit
vt-share           pass    SLVT 2.68% of the partition's 28,378 cells, 14.59% of the top's 53,784 and 4.96% of 280,808 overall
floorplan-report   pass    partition utilization 55.44% (at most 58%); the seven channels 10.37 um
ir-split           pass    partition 0.271%, top 0.831%, 1.103% together
================== ======= ==============================================================

Against flat-routed-6, the skew at FF fell from 193.4 to 119.2 ps, with the north branch on trunk wire like the slices, and the latest register at SS moved from 626.5 to 641.6 ps; which branch holds it was not looked into in this run.


Shift hold split at the rx capture (flat-split-1)
-------------------------------------------------

The signoff command's slack items go by mode and corner, so the pending row of the top's shift hold (``aizpute_nhc:slack:hold/shift/*``), whose reason is the rx_data budget counted from the pin, takes every shift hold endpoint of the top. Flat timing therefore judges the shift hold in two groups. Each flat session records every endpoint that misses hold (``hold_misses.tsv``, its worst path) and the worst hold path from each ``p*_rx_data`` pin (``rx_hold.tsv``) with the count of other startpoints in the fanin of its endpoint. ``flat_timing.py`` counts an endpoint in the rx_data capture group only where rx_data pins alone reach it, and prints a miss line for each group at each corner. Where the miss record names fewer or more endpoints than the summary's hold count, it cannot run.

The session's records were tried in sta on a netlist of ten cells in the build folder (two rx_data capture flops, one flop that an rx_data pin and a core flop reach through a gate, two core flops and three buffered outputs), not on the design. Its seven hold misses matched the summary's count, and the mixed flop fell into the other group. The script then ran on records written by hand for the shift mode at SS and FF, eight ports of 144 rx_data capture endpoints each and 120,000 endpoints in all:

================================================================ ===================================================================================== =======
Records                                                          Output                                                                                Verdict
================================================================ ===================================================================================== =======
rx capture +5.0 ps at SS and +2.0 ps at FF, nothing else missing 1152 rx_data capture endpoints and 118848 others, none missing                        PASS
as above, and one scan hop at -3.0 ps at FF                      ``miss: shift FF hold at other endpoints: WNS -3.0 ps, 1 endpoints``                  FAIL
rx capture -11.4 ps at SS and -16.1 ps at FF, nothing else       a capture miss line at each corner (1152 of 1152 endpoints), none for other endpoints FAIL
the scan hop records with a summary count of 2                   ``cannot run: ... names 1 endpoints, and the summary counts 2 hold misses``           FAIL
================================================================ ===================================================================================== =======

No figure here is measured on the design. The split has not yet run on flat sessions of the routed levels, since no routed database was on hand; its first figures come from the next ``make signoff``.

