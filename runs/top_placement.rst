Top placement
=============

The top (``make place-aizpute_nhc``) was placed on the planned strip of 1,188.9 x 190.1 um, with the eight partitions in a row on the south edge at a pitch of 147.3 um and 10.4 um channels, the bank pairs above them facing their channels, and the port slices in the crossbar band. Until the partition flow writes its own views, the partition is represented by an abstract of its power-grid database and by a budget Liberty view (150 ps from each core_clk pin to its register, tx outputs 620 to 645 ps after core_clk). Both are made in the build folder and are not part of the repository, so the figures below are estimates.

Synthesis of the top, with nhc_port kept as a black box, gave 28,056 cells (25,556 logic, 5,229 flops, 50 clock gates) on 3,735 um2.

Read path
---------

After the allocator and E1 changes in the RTL, the core_clk misses are the read path's two long hauls and the reset net.

.. code-block:: text

   gen_bank[1].u_slice.enable_q$_SDFF_PP0_/D          942.0 1653.5 -711.5 (VIOLATED)
   gen_port_slice[7].u_slice.data_q[47]$_DFF_P_/D     942.8 1671.6 -728.7 (VIOLATED)

Cause. The hauls from E0 to E1 and from E3 to E4 cross up to about 950 um. The repeaters that placement and its repair insert cost about 90 to 110 ps per 100 um, against the 40 ps per 100 um that the plan's budget assumes for strong repeaters on M6. Flattened synthesis also turns each port's chain of lane gates into trees and shares the request decode between distant banks, which works against the channel layout. With the registers left free, the placer pulled every bank register and port slice to the middle of the strip, which shortened the hauls (E0 to E1 at -132 ps, E3 to E4 at -68 ps after global routing) but broke the floorplan. Register regions beside each bank's pins and above each partition keep the floorplan and lengthen the hauls.

========================================= ================= ================= =================
Arrangement                               Wire length       E0 to E1          E3 to E4
========================================= ================= ================= =================
registers left free                       1.52 m            -132 ps           -68 ps
registers in their planned regions        1.79 m            -711 ps           -729 ps
========================================= ================= ================= =================

Global routing of the planned arrangement finished with no overflow, using 30.7% of M6 and 0.8% of M7. A timing repair on that route ran for 55 minutes without finishing and was stopped.

A further attempt kept the bank slices, lane gates and port slices as separate modules through mapping and buffered long nets on M6 every 130 um with strong buffers. It made E3 to E4 worse, because each lane became a real chain of 16 AO21 stages across the strip, while the flattened trees had been shallower. Its changes were not kept.

========================================= ========== ========== =============== ==========
Run (budget view of the partition)        E0 to E1   E3 to E4   core_clk TNS    Overflow
========================================= ========== ========== =============== ==========
before, global route                      -590.8     -611.3     -230,581        0
kept modules, M6 repeaters, global route  -357.1     -1,231.4   -324,415        0
the same, repaired, global route          -468.4     -833.7     -224,050        0
========================================= ========== ========== =============== ==========

The next steps are a lane built as a balanced tree of strong AND-OR cells placed along the channel row rather than a chain, or a bank slice kept as its own module with the lane left to synthesis, repeaters sized for the long hauls, and a reset register in each slice for the reset net (``core_reset_held``, 1,124 ps across the strip).

======== ============ ========== ============ ========= ==========
Run      Stage        WNS (ps)   TNS (ps)     Hold (ps) Overflow
======== ============ ========== ============ ========= ==========
top-1    4_place      -662.6     -770,166     +9.5      —
top-2    4_place      -1,881.0   -1,078,879   -4.7      —
top-3    4_place      -662.6     -871,447     -4.8      0 (global route)
======== ============ ========== ============ ========= ==========

top-1 used a stand-in for the partition made before its RTL existed. top-2 had E1's per-port compare, which synthesis shared between distant banks, so a request from port 7 reached bank 1 through gates placed near the middle of the strip. top-3 has the retimed allocator and E1. In all three the worst path is a tx output against tx_fclk, whose branch has no latency before the tree (the partition's own run shows the estimate that removes this). The hold misses come from an invented 20 ps hold on the budget view's scan pins.

.. image:: aizpute_nhc_place.png
   :width: 900
