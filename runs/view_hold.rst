Hold through the partitions' views
==================================

Flat timing of clean-5's routed levels (flat-routed-10) missed FF hold by up to 8.2 ps on the ring between partitions (``u_port2`` ``ring_out_data[14]`` into ``u_port3``'s ``u_ring_node.held_data[14]``), while the top's sign-off, which times each partition by its view, read no hold miss on those paths. Run view-hold-1 asks why, on a small case that can be timed both ways, ``flow/study/view_hold/run.sh``.

The case is a block of five DFFHQNx1 registers with a clock root and two branches, one of one buffer and one of three. Its output ``dout`` comes from a register on the short branch, ``dout2`` is the OR of a register on each branch, and its inputs reach registers on the long branch, ``din`` through one buffer. The top joins two copies, ``u_a`` to ``u_b`` through one buffer, with ``u_b``'s clock one buffer later. Both levels use the partition's constraint pattern: FF RVT cells, 5% early and late derates on cells and nets, 10 ps of hold uncertainty, propagated clocks and no drivers in the view's session. The view is written by ``write_timing_model`` in a session of its own, as ``flow/common/views.tcl`` writes the partition's.

============================== =========== =========== ==================
Hold slack in ps               flat        view        view, arcs x 1.1
============================== =========== =========== ==================
``u_a/dout`` into ``u_b/din``  +2.10       +6.19       +1.00
``u_a/dout2`` into ``u_b/din2`` -17.75     +9.68       +3.41
============================== =========== =========== ==================

How the view is formed
----------------------

The view's arcs were read against ``search/MakeTimingModel.cc`` of OpenSTA (the version that OpenROAD 26Q2 carries lies between the 2023 and 2026 sources that were read; the functions below are the same in both):

- the session's constraints are swapped out before the arcs are measured (``makeSaveSdc``, ``swapSdcWithBackup``), so the arcs carry no derate, no port delay and no driver, and the clock pin is timed with a zero slew;
- the hold arc of an input (``MakeEndTimingArcs::visit``) is the capture clock's latency inside the block, less the earliest data arrival, plus the library hold, kept as one scalar and taken as the worst over every register that the input reaches;
- an output's clock-to-output arc (``findClkedOutputPaths``) keeps only the latest arrival, so a second, earlier register into the same output is dropped;
- the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs feed latency and skew reports only; with propagated clocks they take no part in a hold check (removing them left both slacks as they were).

On the first path the view reads 4.09 ps better than flat timing. The capture latency inside ``u_b`` is 55.79 ps flat against 51.56 ps in the arc: 2.58 ps of that is the late 5% that the top cannot apply to a check arc, and 1.65 ps is the top's 5.2 ps clock slew against the zero slew of the view's session, which largely cancels where both ends are copies of one view. The path inside ``u_b`` is 11.31 ps flat against 10.39 ps in the arc (0.92 ps the other way), and the launch arc is derated at the top as a cell delay, so it matches flat timing to 0.78 ps. The second path adds the dropped early register of ``dout2`` (27.4 ps). In the RTL, ``ring_out_data`` and ``bank_free_valid`` each come from one register, so that term should be small on the partitions' outputs, and the ring hops' gap is the first kind: about 5% of the receiving partition's clock latency and input path at FF.

``set_timing_derate -cell_check -early`` on the block's instances scales their hold arcs (51.90 to 57.09 ps at 1.1) and leaves setup as it was. At 1.1 the view reads both paths below flat timing's first figure (+1.00 against +2.10 ps), but not the second path's dropped register. A clock uncertainty on the blocks' clock pins does not serve: set with ``-hold`` only, it replaced the clock's own setup uncertainty at that pin (30 ps lost) and its hold uncertainty (10 ps) rather than adding to them.

What follows
------------

The top's ECO stage now scales the partitions' hold arcs by 1.1 in its fast sessions (``ECO_PARTITION_HOLD_DERATE``), so that its hold repair at FF sees the ring hops about as flat timing does. Its fast shift sessions repair hold to 12 ps (``ECO_SHIFT_HOLD_MARGIN_PS``), since the stage's full route took 9 ps from the scan hop into ``u_ingest.pin_data_q[247]`` after the session had met it at 5 ps, and shift paths have hundreds of picoseconds of setup to spare. Neither has yet run on the top.

Not checked here: the partition's own views, its ring_clk and core_clk latencies at FF, and the flat and view reports of the ring hops themselves, since clean-5's build folder was lost with the machine that held it; the SS corner; the transmit arcs that ``flow/py/view_arcs.py`` adds. The miss at ``u_port4``'s ``bank_free_valid`` into ``u_allocator.free_valid_q[4]`` (-0.3 ps flat) is a path out of a partition into a top register, where no derate is lost, and the case does not explain it.
