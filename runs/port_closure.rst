Partition hold and clock closure
================================

The partition was taken again from its placement through the tree, global and detailed routing and an ECO stage, and signed off after each routed result. The RTL is that of commit d00bc41, whose only change since the freeze lies in the top's ring node, so the partition synthesizes to the same 23,929 logic cells.

Causes in port-signoff-2
------------------------

Hold in the shift mode failed by -318.9 ps at SS because the tree builder had hung the bypass mux's core_clk pin (``u_tx_clock.u_bypass.u_mux/A1``) behind 17 of its delay buffers, about 290 ps. In shift mode the tx flops then took core_clk that much after the registers that feed them:

.. code-block:: text

   0.4192 ^ delaybuf_32_core_clk/Y (BUFx12f_ASAP7_75t_L)
   0.4821 ^ u_tx_clock.u_bypass.u_mux/Y (AO22x1_ASAP7_75t_R)
   0.5918 ^ tx_data[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  -0.3189   slack (VIOLATED)

Hold at TT and FF failed by up to -21.0 ps because the flow repaired hold at SS only, and the scan chains' shift paths got no repair at any corner.

Changes
-------

=============================== ==========================================================================================
Stage                           Change
=============================== ==========================================================================================
tree (``cts.tcl``)              A1 joins the divider's early branch on the core_clk pin's net; 15 delay buffers that fed only that pin are removed
global route (``route.tcl``)    slow and fast corners loaded for repair, scan_en left free so that shift paths are repaired, the tx bus and the tx_clk registers kept out of that repair (``route_corners.tcl``)
detailed route                  a session of its own (``route_drt.tcl``), from ``6_1_grt.odb``
ECO (``eco.tcl``)               one session for each corner and mode, then a detailed route of every signal net
ECO edits (``eco_edits.tcl``)   a buffer for A1 at the core_clk pin, and a buffer ahead of the output buffer of each tx bit whose lead margin is under 4 ps at SS
=============================== ==========================================================================================

With both corners loaded, tx_clk and tx_fclk took the slow corner's latency up to the divider at the fast corner too, and the global-route report showed -278.4 ps of setup and -272.6 ps of hold on the tx bus that neither corner has alone. Those paths are left to the tree stage, which matches the forwarded branch and repairs them at SS.

Runs
----

==================== ============================================================================================================
Run                  Result
==================== ============================================================================================================
port-cts-2           setup -4.2 ps, hold -0.9 ps at SS (placement estimates); shift hold +6.8 ps at SS and -15.4 ps at FF
port-route-3         before repair -31.9 ps setup and -22.4 ps hold (3,964 endpoints) over both corners; 4,118 hold buffers (+6.0% area); after repair -6.9 ps and +1.8 ps; detailed route 3,029 s at 8 threads, 13.3 GB, 0 violations, 176,769 um, 359,328 vias
port-signoff-3       23 checks pass, with mutants (27 of 30, 16 of 20) and func hold at TT and FF; fail: output hold at SS -3.0 ps (6 tx bits), shift hold at FF -8.9 ps (1 endpoint), clock slew at the divider's clock pin 70.2 ps at TT against 60
port-eco-2           the ECO edits, then a detailed route of the 92 changed nets beside the kept wires: 422,303 violations at 30% of the first iteration, stopped
port-eco-3           the same edits (45 tx bits buffered), then every signal net routed again along the session's guides: 3,207 s, 13.1 GB, 0 violations, 176,943 um, 359,530 vias
port-signoff-4       clocks and the tx window pass; fail: hold at FF -4.7 ps in func (48 endpoints) and -10.7 ps in shift (49 endpoints); setup +6.3 ps; utilization 67.96%; power 5.45 mW; IR drop 0.23%
port-eco-4           sessions SS func (edits; 40 endpoints under the 8 ps margin with the tx pins worst, and no buffer inserted), FF shift (1,008 endpoints, 1,091 hold buffers) and FF func (98 endpoints, 84 buffers), then every signal net routed again: 3,633 s, 13.2 GB, 0 violations, 178,014 um, 365,861 vias
port-signoff-5       24 checks pass, with hold in every mode and corner (+3.5 ps), clocks and the tx window; fail: setup at SS -16.7 ps at one endpoint (below); utilization 69.0%; power 5.47 mW; IR drop 0.23%; mutants 27 of 30 and 16 of 20
port-eco-5           sessions SS func, FF shift, FF func, SS func setup (the enable split below), FF func, then every signal net routed again: 3,361 s, 13.6 GB, 0 violations, 178,073 um, 365,465 vias
port-signoff-6       verdict OPEN: 24 checks pass, with hold in every mode and corner (worst +2.8 ps, tx output hold at SS); setup misses by 1.1 ps at one clock gate enable at SS (below), listed in pending; sdc open for the limits rows; power 5.47 mW; IR drop 0.23%; mutants 27 of 30 and 16 of 20
port-eco-6           as port-eco-5 with a setup repair to 10 ps in the setup session (3 cells swapped to a faster threshold voltage): 3,708 s, 13.0 GB, 0 violations, 178,013 um, 365,611 vias
port-signoff-7       verdict OPEN: 24 checks pass, with hold in every mode and corner (worst +3.1 ps); setup misses by 24.8 ps at SS on unit_valid's path (below)
port-eco-7           the sessions of port-eco-5 again (repair off): 3,765 s, 13.5 GB, 0 violations; its GDS has the same size as port-eco-5's, 46,517,676 bytes
port-signoff-8       as port-signoff-6: setup -1.1 ps at ``_42802_/ENA`` at SS, hold +2.8 ps, 24 checks pass, verdict OPEN; this is the partition in ``build/``
==================== ============================================================================================================

The detailed route of only the changed nets failed in both ECO attempts (port-eco-1 and port-eco-2) with more than 400,000 violations early in its first iteration, whether the session's incremental global route started from nothing or from a full global route of its own. The cause was not found. Routing every net again took 53 and 61 minutes and converged both times.

The tx window against the forwarded clock at the pins, worst bit, func mode:

========== ============== ==============
Margin     port-signoff-3 port-signoff-4
========== ============== ==============
lag, SS    +20.6 ps       +20.6 ps
lead, SS   -3.0 ps        +3.0 ps
lag, FF    +32.1 ps       +32.2 ps
lead, FF   +43.9 ps       +47.2 ps
========== ============== ==============

The one setup miss of port-signoff-5 is an input path whose hold buffers were added at FF:

.. code-block:: text

   Startpoint: unit_valid (input port clocked by core_clk)
   Endpoint: _42808_ (rising clock gating-check end-point clocked by core_clk)
     1.0079 ^ hold8863/Y (BUFx2_ASAP7_75t_R)
     1.0328 ^ hold2520/Y (BUFx2_ASAP7_75t_R)
     1.0707 ^ _42808_/ENA (ICGx1_ASAP7_75t_R)
    -0.0167   slack (VIOLATED)

Each ECO session sees one mode at one corner, so the FF sessions cannot see the setup that their buffers cost at SS, and TT is judged only by sign-off.

Setup session
-------------

The ECO stage now takes a fourth session at SS after the FF sessions, and a last FF session after it (``ECO_SESSIONS`` of ``slow:func fast:shift fast:func slow:func:setup fast:func``). The setup session runs ``flow/nhc_port/eco_setup.tcl`` in place of hold repair. For each endpoint under the margin whose input comes through a chain of buffers that holds a hold buffer and also feeds other loads, it connects the endpoint to the net ahead of the chain through a buffer of its own. On port-eco-5 it found exactly the path above:

.. code-block:: text

   setup split: _42808_/ENA -17.8 ps, from unit_valid past 3 buffers
   setup split: 1 loads

The hold buffers stay for ``u_queue_engine.descriptor_valid``, whose hold at FF they serve (+23.6 ps in port-signoff-5), and the enable's own hold at FF had 77 ps to spare. The same sessions, run first as scratch sessions on the routed database, showed the last FF session one endpoint under its margin (-10.3 ps), which it mended, and a check session at SS after it read +3.1 ps of setup and +3.0 ps of hold, with the rewired nets not yet routed.

Sign-off of that layout (port-signoff-6) passed hold in every mode and corner and no longer listed the enable, but one other clock gate enable missed setup by 1.1 ps at SS:

.. code-block:: text

   Startpoint: u_generator.head_index[0]$_SDFFE_PP0P_
   Endpoint: _42802_ (rising clock gating-check end-point clocked by core_clk)
     0.2972 ^ u_generator.head_index[0]$_SDFFE_PP0P_/CLK
     0.9548 ^ place588/Y (BUFx6f_ASAP7_75t_L)
     1.0272 ^ _42802_/ENA (ICGx1_ASAP7_75t_R)
     1.1245 ^ _42802_/CLK (ICGx1_ASAP7_75t_R)
    -0.0011   slack (VIOLATED)

A pure logic path, it loses 173 ps to the gate's early clock, which the tree sets so that the gated registers meet their branch. The setup session therefore also runs a bounded ``repair_timing -setup`` to a 10 ps margin with ``-skip_buffer_removal``, so that no hold buffer is taken out, and cells that the repair resizes are now free to move in legalization. In scratch sessions on the same routed database it swapped the threshold voltage of three cells, and the check after the last FF session read +7.3 ps of setup and +3.0 ps of hold at SS. That ECO (port-eco-6) was routed again in full and signed off as port-signoff-7, which was worse:

.. code-block:: text

   fail setup/func/SS: -0.02482 ns (at least 0), unit_valid to u_queue_engine.descriptor_valid$_SDFF_PP0_/D

   0.7000    0.9806 v input external delay
   0.0405    1.0414 v hold8892/Y (BUFx2_ASAP7_75t_R)
   0.0289    1.0703 v hold8863/Y (BUFx2_ASAP7_75t_R)
   0.0286    1.0989 v hold2520/Y (BUFx2_ASAP7_75t_R)
   0.0187    1.1176 v input1479/Y (BUFx2_ASAP7_75t_SL)

The repair had swapped the input buffer ``input1479`` to SLVT, which sped up the path to ``u_queue_engine.descriptor_valid`` (+10.3 ps at SS before), and the last FF session then put a third hold buffer (``hold8892``) at the pin. The repair in the setup session is off again (``ECO_SETUP_PASSES = 0``), and port-eco-7 repeats the sessions of port-eco-5.

The sessions' own checks read +3.1 ps (port-eco-5) and +7.3 ps (port-eco-6) where sign-off found -1.1 and -24.8 ps. A session after the first times the nets whose wires an earlier session took up as unrouted, with no parasitics, so its slack is optimistic on exactly the paths that the ECO changed: in a scratch check at SS after a variant of these sessions (a repair to 5 ps and the last session with both corners loaded), the path to ``_42802_/ENA``, which sign-off had found at -1.1 ps, was not among the four worst of core_clk, the fourth being at +28.9 ps. The partition's setup at SS has now been missed by three ECO rounds (-16.7, -1.1 and -24.8 ps), each with hold met in every mode and corner. The window on ``unit_valid`` is narrow at both ends, +10.3 ps of setup at SS against +23.6 ps of hold at FF on the same path, and single-corner sessions trade one for the other.

Chains in clock tree order, gate enables and the outline
--------------------------------------------------------

Most of the growth from placement to routing was hold buffers on scan hops: 7,014 hold buffers in port-eco-7 (511.3 um²), of which 4,733 chains of them end at a scan input. The chains were stitched by location before the trees existed, so a hop changed clock leaf on most flops. A hop whose two flops hang on different leaves misses hold at FF even with no skew between them, because the 5% derates act on both clock paths below the branch point that they share, and only the shared part is credited. On the tree of port-cts-2 at FF, after its repair at SS (placement estimates, scan_en free as in the route stage), no hop within one leaf was under 12.7 ps of hold slack, while hops between leaves with less than 5 ps of skew missed the 6 ps margin in about half of the cases:

=============================== ============ =================== ==========================
Hops at FF, tree stage          Hops         Under 6 ps          Worst
=============================== ============ =================== ==========================
same leaf, port-cts-2           948          0                   +12.7 ps
other leaf, skew -5 to +5 ps    5,604        3,246               -7.7 ps
all, port-cts-7 (tree order)    7,475        52                  -8.4 ps
=============================== ============ =================== ==========================

The tree stage now stitches each chain again right after the trees are built and before hold is repaired (``scan_reorder`` in ``scan.tcl``). The flops of a chain are walked down their clock tree from its root, each subtree in one piece, the subtree nearest the last flop first, and a leaf's flops nearest first. In port-cts-7, 6,531 of the 7,475 hops share a leaf, and the others cross to the nearest branch. One chain per clock stays, and the chains still hold no synchronizer. The flow's floorplan check passes on the tree-stage database (32 of 32). The stitch report is written again in the new order.

================================ ================== ================== ==================
Hold buffers                     before             port-route-4       port-route-6
================================ ================== ================== ==================
tree stage (SS)                  1,717, 125.2 um²   444, 32.4 um²      491, 35.8 um²
route stage (SS and FF)          4,118, 300.2 um²   386, 28.1 um²      459, 33.5 um²
ECO stage                        1,179, 86.0 um²    none run           none run
routed partition                 7,014, 511.3 um²   830, 60.5 um²      950, 69.3 um²
ending at a scan input           4,733 chains       60 chains          113 chains
================================ ================== ================== ==================

The figures before are port-cts-2, port-route-3 and port-eco-7 (the same netlist rebuilt in this clone gave exactly port-cts-2's cells). port-route-6, the signed-off partition, repairs to 8 ps margins where port-route-4 repaired to 6 ps. Each hold buffer is a BUFx2_ASAP7_75t_R of 0.0729 um².

The clock gate ``_42802_`` gates 147 registers through a root buffer and 16 branch buffers, so the tree clocks it about 170 ps ahead of them. Three ways of making it later were tried at the tree stage, judged by the enable's setup slack at SS against the built tree, before the stage's repair:

============= ================================================================== ================
Run           Change                                                             Before repair
============= ================================================================== ================
port-cts-3    none (chains in tree order only)                                   -46.1 ps
port-cts-4    every gate split into copies of at most 40 registers before CTS    -55.1 ps
port-cts-5    the buffer after the gate moved ahead of it, gate as ICGx5         -30.1 ps
port-cts-6    the gate copied into the place of each branch buffer               -77.6 ps
============= ================================================================== ================

Splitting before the tree gained nothing, since the tree builder gave each copy a root buffer and branch buffers again. Moving the root buffer ahead gained 5.6 ps, because that buffer then drives one pin. Copying the gate into its branches (port-cts-6, kept) clocks each copy 32 ps later than the gate, but the enable then drives 16 gates and takes buffers of its own, so the path read +3.3 ps after the stage's repair, against +2.2 ps in port-cts-5. It applies to every gate whose enable has under 30 ps of setup slack against the built tree (6 gates, 32 copies). In port-signoff-10 the worst setup at SS was +0.5 ps on another path. With the margin at 60 ps (port-cts-9, 14 gates), the path reads +20.6 ps at SS in port-signoff-14, where it is again the worst register path.

The tx_fclk terms are now reported by the tree stage at SS (``5_cts.tx_fclk.txt``), from the late arrivals with the 5% derate:

=================================== ======== ============ ============ ============
Term                                Budget   port-cts-5   port-cts-7   port-cts-8
=================================== ======== ============ ============ ============
core_clk pin to the divider         60       38.0         42.3         42.3
divider, inverter and bypass mux    150      129.7        131.8        131.0
tx_clk tree to the forwarding gate  100      41.6         42.1         42.1
matched branch                      95       197.6        219.7        219.7
pin stub                            20       48.4         48.0         48.0
total                               425      455.3        483.9        483.1
=================================== ======== ============ ============ ============

port-cts-9 gives the same terms as port-cts-8. The divider flop, the inverter after its QN and the bypass mux are SLVT (SDFHx2, INVx2, AO22x2) from the tree stage on. The tx pin registers hang about 100 to 120 ps below the mux (270.4 to 291.5 ps from the core_clk pin), while the forwarding gate sits on the tree's first level, so the matched branch carries that difference as well as the registers' clock-to-Q, and its ten buffers make it 220 ps against 95. The pin stub is the output buffer's 48 ps, which the data bits have as well. The partition's side of tx_fclk is therefore about 60 ps over its 425 ps, set by the data path that the branch must match, and is not held to its figure. The tree stage also gives the tx bits whose lead margin is under 16 ps a buffer ahead of their output buffer (137 bits in port-cts-7), which moved the whole bus and the branch by one step and added 24 ps to the total. Its window at SS was lag 12.8 ps and lead 6.4 ps at the tree stage and +10.9 and +7.4 ps in sign-off.

The outline keeps the 137.376 um width. ``FLOORPLAN_ROUTED_GROWTH`` (1.17, routed cells and taps over the scan-inserted cell area) and the 58% give the core area, and the height is rounded up to the 2.16 um step: 69.12 um, 9,495.4 um² (port-place-3, 49.9% placed). The floorplan check now holds the partition's width at 137.376 um and the placed utilization to 45 to 58%. On a scratch placement with a 138.24 um outline it failed as it must:

.. code-block:: text

   FAIL partition width: 138.240 um, planned 137.376 um
   check_floorplan nhc_port build/scratch/wide/nhc_port/4_place.odb: FAIL, 31 of 32 passed

The outline setting was not changed for that run. On the routed partition the floorplan report reads 55.33% (port-route-4), against 69.05% before.

Sign-off of the new outline
---------------------------

The ECO stage lists no session for these runs, so the routed database passes through it: the route stage's two-corner repair met hold at both corners on global-route estimates (+3.3 ps, port-route-4), and each ECO round costs a detailed route of every net (about 60 minutes). The detailed route converged to 0 violations in 3,828 s at 8 threads, with a peak of 13.3 GB, like port-route-3's 13.3 GB.

port-signoff-10 (``signoff run signoff/nhc_port.toml --record``) passed 25 checks, among them DRC, LVS, routing, equivalence, the RTL comparison, crossings, gate-level simulation, coverage, mutants (93.3%), power (5.65 mW), IR drop (0.27%), the die-area goal and the tx window, and failed slack and clocks:

.. code-block:: text

   fail hold/func/FF: -0.002038 ns (at least 0), tx_data[32]$_SDFF_PP0_/QN to tx_data[33]$_SDFF_PP0_/SI; 2 of 15078 endpoints miss
   fail hold/shift/FF: -0.011105 ns (at least 0), tx_ready$_DFF_P_/QN to u_tx_assembler.state[1]$_SDFFE_PP0P_/D; 9 of 15073 endpoints miss
   fail port_skew/func/SS/core_clk: 0.22054 ns (at most 0.05), u_tx_clock.divider$_SDFF_PP0_/CLK at 0.03316, mean 0.2537

=============================== ===================== =====================
Figure                          port-signoff-8        port-signoff-10
=============================== ===================== =====================
setup, func SS / TT / FF        -1.1 / — / — ps       +0.5 / +21.3 / +25.5 ps
hold, func SS / TT / FF         +2.8 ps (worst)       +7.4 / +2.2 / -2.0 ps
hold, shift SS / TT / FF        —                     +7.4 / +2.2 / -11.1 ps
tx window at SS, lag / lead     —                     +10.9 / +7.4 ps
utilization (floorplan report)  69.05%                55.33%
die area                        8,308.5 um²           9,495.4 um²
placed cells                    34,313                28,254
signal wire                     178,013 um            176,860 um
=============================== ===================== =====================

The three misses have separate causes, each fixed at the tree or route stage (port-cts-8):

- The divider's clock pin sits on the core_clk pin's net, and the new chain order put the divider first on chain 0, so it became a port register of scan_in[0], 220 ps ahead of the mean. The flops clocked at a tree's root are now put after the chain's first flop.
- In shift mode the tx registers take core_clk through the buffer at the pin and A1, which reached the mux long before the divider's output reaches B1 in func mode, so they shifted about 75 ps ahead of the core_clk registers at FF. Hold repair never saw it, since no session times shift mode at FF once the ECO stage is off. The A1 branch is now lengthened by buffers until it reaches the mux when B1 does (3 buffers in port-cts-8).
- The route stage kept every path into a tx_clk register out of its hold repair, because with both corners loaded the tx clocks take the slow latency up to the divider. That is wrong only for paths from core_clk, so paths among tx_clk registers (the tx chain's hops) are now repaired.

port-route-5, from port-cts-8, routed in 4,466 s (the machine was shared with the top's detailed route) with a peak of 13.3 GB and no violation. Its sign-off (port-signoff-12) met hold in every mode and corner and the port skew at every corner (28.8 ps), and missed setup at SS at one clock gate enable that had more than the 30 ps of enable slack at the tree stage and so was not copied:

.. code-block:: text

   fail setup/func/SS: -0.005817 ns (at least 0), _42816_/QN to _42782_/ENA; 1 of 15173 endpoints miss

   0.2762 ^ _42816_/CLK (SDFHx1_ASAP7_75t_L)
   0.4007 v place1110/Y (BUFx24_ASAP7_75t_L)
   0.5697 v _27283_/Y (OA211x2_ASAP7_75t_R)
   1.0533 ^ _42782_/ENA (ICGx1_ASAP7_75t_R)
   1.1561 ^ _42782_/CLK (ICGx1_ASAP7_75t_R)

The path read -0.1 ps at global route after repair, and the repair there had no setup margin. Its verdict line reads FAIL only because the pending rows of port-signoff-10's hold and port-skew misses had nothing left under them; with those rows taken out and the setup row in, it is OPEN.

=============================== ===================== =====================
Figure                          port-signoff-10       port-signoff-12
=============================== ===================== =====================
setup, func SS / TT / FF        +0.5 / +21.3 / +25.5  -5.8 / +20.4 / +24.9 ps
hold, func SS / TT / FF         +7.4 / +2.2 / -2.0    +7.5 / +9.9 / +1.4 ps
hold, shift SS / TT / FF        +7.4 / +2.2 / -11.1   +7.5 / +9.9 / +1.4 ps
port skew, worst corner         220.5 ps              28.8 ps
tx window at SS, lag / lead     +10.9 / +7.4 ps       +9.5 / +7.5 ps
tx window at FF, lag            +25.5 ps              +24.9 ps
hold buffers                    830                   849
utilization                     55.33%                55.35%
=============================== ===================== =====================

port-cts-9 copies every gate whose enable has under 60 ps of setup slack against the built tree (14 gates), and the route stage now repairs setup and hold to 8 ps margins (``ROUTE_SETUP_MARGIN_PS``, ``ROUTE_HOLD_MARGIN_PS``). Its global route read +9.8 ps of setup and +7.6 ps of hold over both corners (port-route-6).

Changed nets alone in the ECO route
-----------------------------------

The routed database keeps a route guide for every net beside its wires (28,052 of 28,052 nets in port-route-4), and the ECO session's global route renews all of them. On the database of an FF hold session on port-route-4 (147 hold buffers, 294 nets to route again, port-eco-8), the detailed router's track assignment laid down as many wires as a route of the whole partition:

.. code-block:: text

   changed nets only, guides on every net:     Done with 139294 vertical wires in 5 frboxes and 105090 horizontal wires in 3 frboxes.
   full route (port-route-5):                  Done with 139060 vertical wires in 5 frboxes and 104975 horizontal wires in 3 frboxes.
   changed nets only, guides on those alone:   Done with 812 vertical wires in 5 frboxes and 580 horizontal wires in 3 frboxes.

So the router takes every net with a guide as one to route, also where its wires are kept, and routes the whole partition a second time on top of the kept wires, which is what reached 507,366 and 422,303 violations in port-eco-1 and port-eco-2. With the guides cleared on the nets that keep their wires, only the changed nets are assigned. ``eco.tcl`` now clears them when ``ECO_REROUTE`` is not ``all``. The router's memory still grew as in a full route, to 9.1 GB at about 15% of the first iteration (10.8 GB for the trial with guides on every net), and both trial routes were stopped there, with no violation reported at 10%, because the full routes of these runs already peak at 13.3 GB. Whether the route of the changed nets alone converges, and how long it takes, is therefore not yet known, and ``ECO_REROUTE`` stays ``all``.

Sign-off of port-route-6
------------------------

port-route-6 routed in 4,058 s at 8 threads with a peak of 13.5 GB and no violation (177,125 um, 335,821 vias). Its first sign-off with ``--record`` (port-signoff-13) failed only on the pending setup row, under which nothing failed any more. With that row removed and the recorded figures committed, the same layout signs off (port-signoff-14, ``signoff run signoff/nhc_port.toml --out build/signoff_hp``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       25 of 25 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS nhc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================== ======================= =======================
Figure                          port-signoff-8          port-signoff-14
=============================== ======================= =======================
setup, func SS / TT / FF        -1.1 ps at SS           +12.3 / +22.0 / +25.7 ps
hold, func SS / TT / FF         +2.8 ps (worst)         +7.6 / +12.6 / +1.3 ps
hold, shift SS / TT / FF        +2.8 ps (worst)         +7.6 / +12.6 / +1.3 ps
worst register setup at SS      -1.1 ps, _42802_/ENA    +20.6 ps, _42802__leaf_3/ENA
tx window at SS, lag / lead     —                       +12.3 / +7.6 ps
tx window at FF, lag / lead     —                       +25.7 / at least +42.3 ps
port skew, worst                pass                    29.5 ps
clock-pin slew at TT            pass                    53.9 ps
utilization (floorplan report)  69.05%                  55.44%
die area                        8,308.5 um²             9,495.4 um²
cell area                       5,399.2 um²             4,970.4 um²
placed cells                    34,313                  28,378
signal wire, vias               178,013 um              177,125 um, 335,821
power (workload), IR drop       5.47 mW, 0.23%          5.73 mW, 0.27%
mutants                         27 of 30, 16 of 20      93.3%, 80.0%
=============================== ======================= =======================

The tx window's FF lead is given as a bound, because the worst output hold at FF in func is that of scan_out[1] (+42.3 ps). The scan shift simulation of the routed netlist shifts all four chains (5,212, 139, 1,964 and 169 flops), and the four-state reset simulation finds the 15 control outputs known in all 800 checked cycles. The flow's floorplan check passes on the placed partition (32 of 32), the floorplan report reads 55.44% against 58%, and the early check on the placement passes its sdc items, with the rx and tx bus budgets of the locked limits, at 24 of 24 (port-signoff-15).

Not run on this partition: flat timing with the top and the per-port report (the top has not been built on its views), and ``make signoff`` from a clean checkout. The detailed routes peaked at 13.3 to 13.5 GB at 8 threads, and the router's memory grows through its first iteration whatever the number of nets that it routes, so a route of the changed nets alone does not take less.

port-route-6 was built in a build folder of its own and then put in place of ``build/``. The stamps hash the output folder's path, so ``make`` in the checkout rebuilt the floorplan, power grid, placement and tree, and each came out byte for byte the same as before. The stamps from the global route to the views were then taken again on the same files, so ``make gds-nhc_port views-nhc_port`` now finds the partition current.

Completion header fields
------------------------

The completion header fields (commit c0ea087) add the request's TC, attr and byte enable skips to the decoder's request queue and the completion generator, and the partition synthesizes to 24,765 logic cells (26,850 in all) against 23,929 before. It was built again from synthesis in this checkout's build folder, with the route at 12 threads (port-route-7, 56 minutes of detailed route, 15.4 GB peak). With no ECO session, as before, its sign-off (port-signoff-19) failed slack and slew, where the old partition had passed:

.. code-block:: text

   fail setup/func/SS: -0.014951 ns (at least 0), _44247_/QN to u_queue_engine.retry[6][1]$_SDFFCE_PN0P_/D; 6 of 15761 endpoints miss
   fail hold/shift/SS: -0.012603 ns (at least 0), scan_in[1] to tx_data[0]$_SDFF_PP0_/SI; 1 of 15661 endpoints miss
   fail slew/func/SS: 35 pins over; worst _36187_/A 0.3424 ns (at most 0.32), _36183_/A 0.3423 ns (at most 0.32)

The route stage repairs in the functional mode on estimates, so the ECO stage now runs sessions on the extracted layout: slew at SS (a new session kind, ``repair_design`` with a 10% margin), hold at FF in func and at SS and FF in shift, setup sizing to 5 ps at SS and FF hold again, followed by the full route of every net (port-eco-9, 3,035 s). Slack then passed at every corner and mode (port-signoff-20), but slew failed at 31, 35 and 58 pins at SS, TT and FF, all on one net: net1126, a placement buffer (BUFx10) driving 94 loads, which reads 350.8 ps at its far loads on the extracted wire and 124.5 ps on placement estimates. ``repair_design`` judged it on the estimates and left it. The slew session therefore also splits every net with a load over the target on the extracted wire into groups of at most 24 loads, each behind its own buffer at the group's centre (port-eco-10: net1126 into 4 groups and three other nets, 3,593 s for the full route). Slew then passed with 296.4 ps worst at SS, and only shift hold at FF missed, by 0.045 ps at scan_in[1] into tx_data[0] SI (port-signoff-21).

That path read +8.63 ps in the flow's own FF session. Sign-off times an input port's delay from the mean clock arrival at the registers that the port reaches, 132.7 ps here, and the flow from the port's clock as the constraints give it, so the ECO sessions, which repair hold to 8 ps, saw nothing to repair. A hold swap stage (``flow/nhc_port/hold_swap.tcl``, run as the level's threshold swap stage) now times the routed layout at FF alone, since with both corners loaded the partition's tx clocks take the slow corner's latency up to the divider, and gives the last data cell of each hold path under its target a slower threshold flavour if setup through it keeps 60 ps at FF. Paths from input ports are repaired to 12 ps to cover the 8.7 ps that the two timers differ by there. On port-eco-10 it swapped one cell, input1493 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, which changes no wire (port-swap-1).

=============================== ================ ================ ================ ================
Figure                          port-signoff-19  port-signoff-20  port-signoff-21  port-signoff-22
=============================== ================ ================ ================ ================
layout                          port-route-7     port-eco-9       port-eco-10      port-swap-1
setup, func SS / TT / FF        -15.0 / +95.2 /  +10.4 / +94.6 /  +14.3 / +96.4 /  +14.3 / +96.4 /
                                +141.1 ps        +141.6 ps        +142.2 ps        +142.2 ps
hold, func SS / TT / FF         +7.0 / +3.7 /    +21.7 / +12.5 /  +21.3 / +12.3 /  +21.3 / +12.3 /
                                -1.0 ps          +5.9 ps          +6.3 ps          +6.3 ps
hold, shift SS / TT / FF        -12.6 / -10.3 /  +12.0 / +5.6 /   +12.0 / +5.2 /   +21.3 / +10.7 /
                                -11.0 ps         +1.0 ps          -0.045 ps        +2.9 ps
slew over 320 ps, SS / TT / FF  35 / 37 / 61     31 / 35 / 58     0 / 0 / 0        0 / 0 / 0
clock pin slew at TT            52.3 ps          51.8 ps          52.6 ps          52.6 ps
cell area, power (workload)     5,137.5 um2,     5,141.3 um2,     5,143.0 um2,     5,143.0 um2,
                                5.76 mW          5.76 mW          5.76 mW          5.76 mW
verdict                         FAIL, 25 pass    FAIL (slew)      FAIL (slack)     PASS, 27 pass
=============================== ================ ================ ================ ================

port-signoff-20 also failed its bench, coverage, gatesim and mutant checks, because the partition's run list still named the ring reset run, which had been merged into the ring run; the list now names the completions run in its place (commit fe90722), and port-signoff-21 and -22 ran with it.

port-signoff-22 (``signoff run signoff/nhc_port.toml -j 4 --record``) gives ``SIGNOFF PASS nhc_port: 27 passed``, and its figures are in ``runs/signoff.csv``, so its record check was not compared; the layout has not yet been signed off again against the committed record. Its mutant draw passed with survivors 14, 25 and 94, which are among those explained in ``runs/function.rst``. The scan shift simulation of the routed netlist shifts all four chains (5,289, 139, 2,172 and 169 flops), and the four-state reset simulation finds the 15 control outputs known in all 800 checked cycles.

The floorplan sizes the outline from the synthesized area at 58%, so the partition is now 137.376 x 71.28 um (9,792.2 um2) against 69.12 um before. The top was started on these views and had finished its placement, tree and global route when this record was written. It has not been routed or signed off on them.
