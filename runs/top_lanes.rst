Return lanes and the ingest select at the top
=============================================

After top-route-8 the top's two worst path families at global route were the return lanes (bank 15 to port 0's slice, -182.9 ps) and the ingest skid buffer's output select (-171.8 ps). This record covers the changes that followed and the runs that decided them. Slack is at SS with the flow's estimates, as in the run table.

Ingest select
-------------

In top-route-8 the skid buffer's empty flag (``u_ingest.skid_count_q`` through one AND2) selected all 256 bits of the beat ahead of ``u_write_fanout.data_q``. The route stage's slew repair buffered that net as a chain of 15 BUFx16f in series along the 270 um of the ingest row, each driving about 20 multiplexers and the next buffer:

.. code-block:: text

   -170.2 ps  u_ingest.skid_count_q[0] -> u_write_fanout.data_q[239]
     64.9  837.3 v _21180_/Y (AND2x2_ASAP7_75t_SL)
     66.8  904.1 v load_slew58603/Y (BUFx16f_ASAP7_75t_R)
     ...   (13 more BUFx16f)
     64.9 1639.5 v wire58591/Y (BUFx16f_ASAP7_75t_R)

The RTL now registers the bypass and read selects in eight copies, one for each 32 bits of the beat (``gen_select`` in the ingest), and keeps the copies from being merged. Synthesis keeps all 16 flops. The bench passes on the new RTL (23 of 23 runs, 100% ingest rate). On the global route of top-route-10 the worst path from the select and count flops ends at a clock gate's enable with +14.8 ps, and the worst into ``data_q`` has +380.5 ps.

Lane stages
-----------

The crossbar's plan puts each pair's lane stages in the pair's channel, so that each stage also serves as the repeater of a hop of about 147 um (the pair pitch). The floorplan left them free, and the placer gathered the stages of the end pairs at their neighbours': in top-cts-7 the median x of pair 6's and pair 7's stages was 820 um, where pair 5's channel is, against channel centres at 965.5 and 1,113 um. A lane has 520 stage-to-stage nets a hop and only 144 bank inputs, so wire length is shortest with the stages together. Bank 15's words and flags then crossed about 300 um before the first stage.

Four changes were tried, each judged at placement or global route:

================ ==================================================== ========== ========== ==========
Run              Change                                               Placement  Tree       Global route
================ ==================================================== ========== ========== ==========
top-cts-7        (reference, stages placed freely)                    -266.8     -326.9     -182.9 (top-route-8)
top-cts-8        stages held to a 6 um strip in each channel           -233.6     -319.4     -229.3 (top-route-9)
top-11           and hop nets held from buffering, drivers upsized    failed     —          —
top-12           and signal wire estimated as M6, no other change     -463.8     —          —
top-cts-9        strips, M6 estimate and one BUFx12f beside each hop  -22.8      -50.8      -135.8 (top-route-10)
================ ==================================================== ========== ========== ==========

With the stages in their channels the hops became regular, but the slew repair put three BUFx4f on each 147 um hop, about 155 ps a hop (top-cts-8). The kit estimates signal wire at 32 ohm/um, while the resistance-aware route puts the long hauls on M6 at about 12 ohm/um, so the repair sized for a wire three times as resistive as the one it got. Holding the hop nets from buffering with their drivers at full size (top-11) made the placement's estimate worse (-450 ps) and stopped the setup repair with ODB-0372 (it tried to disconnect a pin of a held net). With the M6 estimate alone (top-12) the repair left the hops unbuffered, and an AO221x2 then took about 125 ps to drive one. In top-cts-9 every stage that drives a hop gets one BUFx12f beside it, 3,665 in all, and the top estimates signal wire as M6 in the placement and tree stages:

.. code-block:: text

   top-cts-9, placement, worst path (ideal clocks)
     28.7  172.2 v lane_repeater_468/Y (BUFx12f_ASAP7_75t_L)
     92.8  265.1 v gen_pair[1].gen_lane[7].u_lane.cell_78/Y (OR3x1_ASAP7_75t_R)
     35.2  300.3 v lane_repeater_924/Y (BUFx12f_ASAP7_75t_L)
     ...
                             -22.8   slack (VIOLATED)

The tree of top-cts-9 has 118.4 ps of skew across the hierarchy (mean 705.6 ps at the top's registers) and hold +3.5 ps, with 3,265 hold buffers. Its global route (top-route-10) has no overflow, M6 at 48.4%, and -135.8 ps (TNS -40,976 ps) after the slew and hold repair, with hold -4.3 ps at SS.

Remaining paths at global route
-------------------------------

Two families remain in top-route-10. A request from port 6 to bank 0's E1 register crosses about 820 um through nine RVT BUFx16f at about 70 ps each (-135.8 ps). On the lanes each hop now costs its repeater (about 31 ps) and an AO221x1 stage (about 80 ps into 3 fF), which gives -123.4 ps from bank 15 to port 0. Both are on the cells' drive and flavour rather than on the wire: the repair's strong RVT buffers and the stages left at x1.
