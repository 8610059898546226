Hold through the partitions' views
==================================

Flat timing of clean-5's routed levels (flat-routed-10) missed FF hold by up to 8.2 ps on the ring between partitions (``u_port2`` ``ring_out_data[14]`` into ``u_port3``'s ``u_ring_node.held_data[14]``), while the top's sign-off, which times each partition by its view, read no hold miss on those paths. Run view-hold-1 asks why, on a small case that can be timed both ways, ``flow/study/view_hold/run.sh``.

The case is a block of five DFFHQNx1 registers with a clock root and two branches, one of one buffer and one of three. Its output ``dout`` comes from a register on the short branch, ``dout2`` is the OR of a register on each branch, and its inputs reach registers on the long branch, ``din`` through one buffer. The top joins two copies, ``u_a`` to ``u_b`` through one buffer, with ``u_b``'s clock one buffer later. Both levels use the partition's constraint pattern: FF RVT cells, 5% early and late derates on cells and nets, 10 ps of hold uncertainty, propagated clocks and no drivers in the view's session. The view is written by ``write_timing_model`` in a session of its own, as ``flow/common/views.tcl`` writes the partition's.

=============================== ========= ========= ================= =========================
Hold slack in ps                flat      view      view, arcs x 1.1  view, 10% of latency
=============================== ========= ========= ================= =========================
``u_a/dout`` into ``u_b/din``   +2.10     +6.19     +1.00             +0.76
``u_a/dout2`` into ``u_b/din2`` -17.75    +9.68     +3.41             +4.24
=============================== ========= ========= ================= =========================

How the view is formed
----------------------

The view's arcs were read against ``search/MakeTimingModel.cc`` of OpenSTA (the version that OpenROAD 26Q2 carries lies between the 2023 and 2026 sources that were read; the functions below are the same in both):

- the session's constraints are swapped out before the arcs are measured (``makeSaveSdc``, ``swapSdcWithBackup``), so the arcs carry no derate, no port delay and no driver, and the clock pin is timed with a zero slew;
- the hold arc of an input (``MakeEndTimingArcs::visit``) is the capture clock's latency inside the block, less the earliest data arrival, plus the library hold, kept as one scalar and taken as the worst over every register that the input reaches;
- an output's clock-to-output arc (``findClkedOutputPaths``) keeps only the latest arrival, so a second, earlier register into the same output is dropped;
- the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs feed latency and skew reports only; with propagated clocks they take no part in a hold check (removing them left both slacks as they were).

On the first path the view reads 4.09 ps better than flat timing. The capture latency inside ``u_b`` is 55.79 ps flat against 51.56 ps in the arc: 2.58 ps of that is the late 5% that the top cannot apply to a check arc, and 1.65 ps is the top's 5.2 ps clock slew against the zero slew of the view's session, which largely cancels where both ends are copies of one view. The path inside ``u_b`` is 11.31 ps flat against 10.39 ps in the arc (0.92 ps the other way), and the launch arc is derated at the top as a cell delay, so it matches flat timing to 0.78 ps. The second path adds the dropped early register of ``dout2`` (27.4 ps). In the RTL, ``ring_out_data`` and ``bank_free_valid`` each come from one register, so that term should be small on the partitions' outputs, and the ring hops' gap is the first kind: about 5% of the receiving partition's clock latency and input path at FF.

Two ways of taking the lost derate back at the top were timed. ``set_timing_derate -cell_check -early`` on the block's instances scales their hold arcs (51.90 to 57.09 ps at 1.1) and leaves setup as it was, but it scales the arc, which is the latency less the path inside, and the derate is lost on their sum. On the partition's ring input at FF (its tree rebuilt at commit be75e52, on placement parasitics) the latency to ``u_ring_node.held_data[14]`` is about 85 ps from the pin and the path inside 52.0 ps, so flat timing takes about 6.9 ps more than the view there, while an arc of about 41 ps scaled by 1.1 gives 4 ps. A hold uncertainty on the blocks' clock pins raised by 10% of the view's latest internal latency (``max_clock_tree_path``) bounds both terms while the path inside is no longer than the latency, and reads +0.76 ps on the first path against +2.10 ps flat. An uncertainty set on a pin replaces its clock's own at that pin rather than adding to it (set with ``-hold`` only, the pin lost the clock's 30 ps of setup uncertainty), so the pin takes the clock's setup uncertainty again and its hold uncertainty plus the share.

What follows
------------

The top's ECO stage now raises the hold uncertainty at the partitions' clock pins in its fast sessions by 10% of each pin's latest latency in the FF view (``ECO_PARTITION_HOLD_SHARE``), so that its hold repair at FF sees the ring hops about as flat timing does. Its fast shift sessions repair hold to 12 ps (``ECO_SHIFT_HOLD_MARGIN_PS``), since the stage's full route took 9 ps from the scan hop into ``u_ingest.pin_data_q[247]`` after the session had met it at 5 ps, and shift paths have hundreds of picoseconds of setup to spare. Neither has yet run on the top.

Not checked here: the partition's own views and the flat and view reports of the ring hops themselves, since clean-5's build folder was lost with the machine that held it; the SS corner; the transmit arcs that ``flow/py/view_arcs.py`` adds. The miss at ``u_port4``'s ``bank_free_valid`` into ``u_allocator.free_valid_q[4]`` (-0.3 ps flat) is a path out of a partition into a top register, where no derate is lost, and the case does not explain it.
