Function
========

Protocol models
---------------

``make model`` ran both Murphi models with four threads each. Every run ended with "No error found".

==================== ================================== ============ ========
Run                  Configuration                      States       Time
==================== ================================== ============ ========
queue_messages       receive path reset                 2,354,075    51 s
queue_messages_odd   TLPs outside the drive's sequence  3,190,860    84 s
retire_pipeline      receive path reset, old entries    8,096,006    71 s
==================== ================================== ============ ========

``make model-faults`` ran 17 wrong rules, and each failed with its expected error within 12 s. Among them, a CQ head that advances only on a matched command ID leaves the port and the drive disagreeing on the head, and the port hangs. The rules that the models settled are in the specification's queue engine rules.

Testbench
---------

``signoff run signoff/aizpute_nhc.toml --only lock,design,bench,mutants`` on a fresh clone (the CI command) passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        23 of 23 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 503 s

The workload run printed ``ingest_rate_pct 100.00``, ``unit_drain_ns 1936.0`` and ``banks 16``. The drain time is measured at the ports, from the SQ tail doorbell that announces a unit to the CQ head doorbell that follows its completion, so it is an upper bound on the time to the bank's return. The drive model completes each write 80 ns before the programmed 2.0 us.

Mutants caught 26 of 30 over all modules (85% needed) and 17 of 20 in control logic (70% needed) in the first run. Directed checks were then added for the survivors, and the same draw caught 29 of 30 and 17 of 20, with 39.4 s of simulation for the eleven runs. The bench's old check that rx ready is 0 during an rx reset could never fail, because edge events on ``rx_rst_n`` are missed in Verilator. It now takes the reset's fall and release from the pin's level at each tx_fclk edge.

================================================ =============================================================================
Survivor                                         Outcome
================================================ =============================================================================
rx reset term of the rx ready reset              caught: rx ready must be 0 from the 7th tx_clk edge after ``rx_rst_n`` falls
core reset term of the tx divider load           caught: every port's tx_fclk must rise on core_clk edges of one parity after each core reset
ownership bit of the foreign-bank check          caught: every port reads all 32 banks of the data window while idle and must get unsupported request
good completion that never clears busy           not among the survivors of the current draw
carry into a counter's high half                 caught by the counters run (`Survivors of the current draw`_)
discard in the same cycle as a good completion   caught by the errors run, through a discard that comes before the failure
decoder entry index with back-to-back beats      caught by the errors run (`Survivors of the current draw`_)
bank slices' reset never asserts                 survives: no reset that the Interface allows shows it
================================================ =============================================================================

Coverage
--------

``signoff run signoff/aizpute_nhc.toml --only coverage`` over the eleven runs of the bench above reached 99.71% of lines (1,388 of 1,392) and 99.17% of branches (600 of 605). The five branches that no run took were a CQ head that wraps, a served ring packet that waits behind passing packets, an unsupported request that meets a full return buffer, a descriptor that finds every slot busy, and a transmit queue that runs empty inside a completion. Three checks were added from the Interface, and the same command then reached 99.86% of lines (1,390 of 1,392) and 99.67% of branches (603 of 605). With the exclusion below it reached 100% of lines (1,390 of 1,390) and 99.83% of branches (602 of 603).

============================ ======= ============================================================================================
Check                        Run     Asserted
============================ ======= ============================================================================================
CQ wrap                      errors  After the restart every drive writes 33 completion entries at the CQ head that match no command, in two batches, and then one entry with the phase of the previous pass. The head must advance through the wrap with a CQ head doorbell, the expected phase must invert, all 34 entries must count as stale, ``cq_head`` of port 0 must read head 1 with phase 0, and the next good completion carries phase 0.
ring train                   ring    A read of node 5 is followed by 12 packets for node 9 on consecutive ring_clk cycles. The 12 must come out unchanged, in order and with done at 0, and the read must come out last, served, in the first empty slot.
unsupported-request burst    errors  Port 7's controller holds tx ready at 0 while 20 reads outside the windows arrive. Once ready returns, each must be answered with unsupported request in arrival order. The drive model now checks that order for every unsupported request of every run.
============================ ======= ============================================================================================

Each check failed on a locally patched copy of the RTL, which was not committed, and the bench before these checks passed on the same copies.

=================================================================== ======= ===============================================================================
Patch                                                               Run     First error
=================================================================== ======= ===============================================================================
expected phase kept at the CQ wrap                                  errors  traffic did not settle within 5000 ns (no CQ head doorbell for the 33rd entry)
ring node sends its served packet without waiting for an empty slot ring    ring: 12 of 13 packets of a train came out
a rejected request leaves a full return buffer without an entry     errors  unsupported request completion for tag 79 overtook the one for tag 72
=================================================================== ======= ===============================================================================

A deliberately wrong expectation, that the served packet leaves within 9.5 ns of the train's last packet, failed the ring run with "served packet left 10.0 ns after the train's last packet". The first patch also failed the register check with "cq_head after the CQ wrapped reads 00000100, expected 00000001".

One branch is excluded by a ``[[coverage.exclude]]`` in ``signoff/aizpute_nhc.toml``: the overrun flag of ``nhc_queue_engine``, set by a descriptor that finds all 16 slots busy. The top clamps ``drive_limit`` to QUEUE_DEPTH and counts a unit as held until the partition has freed its slot, so no input reaches it at the top level. The remaining branch, the transmit queue running empty inside a completion (``nhc_tx_assembler``, the else of ``if (count != '0)``), is not reached and not excluded. Once a completion starts with two beats queued, the completion generator adds one beat for every tx_clk cycle and holds at least a read latency of words, so the queue should not run empty, but no proof of this was run. The bench fails a gap inside a transmit TLP while the controller's ready is 1.

The mutant check of the new bench (``--only lock,design,bench,mutants``) passed with the same draw and result as before: 29 of 30 and 17 of 20, with the same four survivors.

Bench time
~~~~~~~~~~

The register ring takes about two thirds of the simulated time, because every run programs its ports and reads its final registers one access at a time. The ring master now presents a packet in the cycle after the previous one came out, one ring_clk cycle earlier than before, which the Interface allows since the previous packet has left the ring. No run retried a busy node more often than before, and the workload still prints ``ingest_rate_pct 100.00``, ``unit_drain_ns 1936.0`` and ``banks 16``. Wall time is the shortest of four runs of each binary, one after another on one core of a shared machine.

====================== =========== ========== =========== ==========
Run                    Before (us) Before (s) After (us)  After (s)
====================== =========== ========== =========== ==========
workload               26.41       2.51       25.62       2.51
stalls, seed 1         33.59       3.49       31.77       3.09
stalls, seed 2         34.25       3.40       32.75       3.31
pause                  32.92       3.51       32.19       3.17
reset_core             21.17       2.21       20.51       1.98
reset_rx               24.31       2.42       23.51       2.28
reset_ring             15.76       1.57       15.29       1.46
reset_all, seed 1      23.33       2.31       22.60       2.14
reset_all, seed 2      22.60       2.18       21.87       2.01
ring                   22.89       2.21       21.99       2.27
errors                 33.09       3.16       33.35       3.29
total                  290.27      28.97      281.40      27.51
====================== =========== ========== =========== ==========

Reset value of nlb
~~~~~~~~~~~~~~~~~~

The Interface gives ``nlb`` a reset value of 8000Fh (PRINFO with PRACT set), which the review's order requirement rests on, and the RTL reset it to 0000000Fh. The bench then expected the RTL's value, so no run failed on it. A bench that expects 8000Fh failed the ring run with "reset value of port register 10 (node 0 address 10) reads 0000000f, expected 0008000f". The RTL was corrected to the Interface (PRINFO resets to 1000b), and the bench's reset configuration and reference model now expect 8000Fh.

TLP cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~

The extra ring write of ``nlb`` in set-up moved the first all-reset pulse of reset_all seed 1, and the bench failed:

.. code-block:: text

   BENCH ERROR at 6417.750 ns: port 0: valid tx beat outside a TLP

``core_rst_n`` fell at 6414.616 ns. Port 0 had launched the start beat of a 35-DW CplD at 6406.750 ns, and the controller had its ready at 0 on the rx pins from 6401.5 to 6409.5 ns, so the TLP paused. The first tx_clk edge after the fall (6414.750 ns) launched a gap that the ready forced, the second (6416.750 ns) launched the TLP's second beat, and the third (6418.750 ns) cleared the pins. The Resets section allows tx valid up to the fourth edge, so the RTL was within the Interface. The monitor ended a TLP at any gap after the fall and so took the second beat for a beat outside a TLP. Two more checks were stricter than the Interface. Valid and rx ready had to be 0 from the third tx_clk edge after ``core_rst_n`` fell, where the Interface gives the fourth edge for valid and the seventh for ready, and rx ready from the sixth edge after ``rx_rst_n`` fell, where it gives the seventh.

The monitor now keeps a TLP open until the fourth tx_clk edge after the fall and drops it there without its end beat. Before that edge the usual framing rules apply, and a gap is failed only when a later beat of the same TLP shows that the reset did not cut it there. The reset bounds are counted in edges as the Interface gives them, and the checks after each release are unchanged. The Interface did not say what the controller sees of a TLP that a reset cuts, and its Resets section now does.

============================================ ============================ ======================
Run                                          Before                       After
============================================ ============================ ======================
``--only lock,design,bench``                 22 of 23 (reset_all seed 1)  23 of 23
reset_all, seeds 1 to 24, by hand            22 pass, seeds 1 and 18 fail 24 pass
reset_core, reset_rx, reset_ring, seeds 1-8  not run                      24 pass
============================================ ============================ ======================

Seed 18 failed with the same message at 6965.750 ns, in the same case of a gap at the first edge and a beat at the second. A counting copy of the new monitor, not committed, saw 80 of the 1,152 port resets of the 24 reset_all seeds cut a TLP.

Each check of the changed monitor failed on a locally patched copy of the RTL, which was not committed:

=============================================================================== =============== ============================================================================================
Patch                                                                           Run             First error
=============================================================================== =============== ============================================================================================
tx pins hold their beat for two tx_clk edges of reset (valid at the fourth)     reset_all, 1    port 2: valid tx beat outside a TLP (its end beat repeated at the third edge), then tx valid is 1 at tx_clk edge 4 after core_rst_n fell
rx ready bit at the tx pins held at 1 through the tx reset                      reset_core      rx ready is 1 at tx_clk edge 7 after core_rst_n fell
rx ready bit at 1 after the core release, while the tx synchronizer is in reset reset_core      tx valid 0 ready 1 before the core reset's release has passed its synchronizer
rx ready bit at 1 after the rx release, while the rx synchronizer is in reset   reset_rx        rx ready is 1 before the rx reset's release has passed its synchronizer
=============================================================================== =============== ============================================================================================

A copy whose tx pins leave the reset one tx_clk edge late, which the Interface allows, passed reset_core, reset_rx and both reset_all seeds with the new bench and failed reset_core with the old one ("tx valid 0 ready 1 during the core reset" at the third edge). A deliberately wrong threshold of 2 ns for a gap inside the reset window failed reset_all seed 1 with "gap inside a tx TLP although the controller's ready has been 1 since 6407.500 ns". The planted fault tx_valid_async_reset still failed reset_core with a tx parity error at 6,529.75 ns.

With the new monitor, ``--only lock,design,bench,mutants`` caught 29 of 30 mutants over all modules and 17 of 20 in control logic, the same draw and result as before, with the same four survivors.

Survivors of the current draw
-----------------------------

On commit 7c867a7 the CI command caught 29 of 30 mutants over all modules and 17 of 20 in control logic. The good completion that never clears busy was not among its survivors, survivor 11 (the bank slices' reset) was new, and survivors 91, 93 and 94 were the other three open rows of the table above. A check was written for each of those three from the Interface and the queue engine rules, and the same draw then caught 29 of 30 and 20 of 20. Each check failed on a copy of the RTL with its mutant applied by hand, which was not committed, and the bench before it passed on the same copy.

======== ======== =================================================================== ===========================================================================================
Survivor Run      Check                                                               First error on the mutant
======== ======== =================================================================== ===========================================================================================
91       counters ``count_parity`` of every port past 65,535, then a core reset       count_parity after the core reset (node 7 address 18) reads 00010000, expected 00000000
93       errors   a discard of port 7's slot before the slot fails                    failed before discard (node 7 address 13) reads 00000000, expected 00000001
94       errors   6 completion entries behind 20 reads while tx is held, every port   traffic did not settle within 5000 ns (port 6's CQ head doorbell announces 37 of 39 entries)
======== ======== =================================================================== ===========================================================================================

Mutant 91 keeps the high half of port 7's ``count_parity`` through a core reset, which shows only after the low half has carried. No counter can count faster than one event per rx beat, and a beat with a parity error is such an event on its own, with no set-up of the port and no answer on tx. The new counters run sends 65,540 one-beat writes with a DW parity error to every port, one on each rx_fclk edge. ``count_parity`` must then read 65,540 and ``count_unsupported`` 0 on every port, and ``count_parity`` must read 0 after a core reset of 32 cycles. The beats take 131 us, and the run 136 us of simulated time and 14.2 to 16.8 s of wall time in three runs.

Mutant 93 frees a failed slot of port 7 whenever the last discard named that slot, whether a discard is held or not. In the errors run port 7's software now discards a slot whose command has not failed, which the queue engine rules acknowledge without effect. The drive then fails that command on its first attempt and on both retries, so the slot must stay failed, with its bank, until a second discard. Port 7 joins ports 3 and 4 in the check of ``failed`` and ``status`` before that discard. A discard that meets a good completion in the same cycle is still not swept.

Mutant 94 loads the decoder's entry index in cycles without an action instead of the cycle with one. The index is still right when the two beats of a completion entry reach the decoder with a gap between them, which they always do at the rx rate. In the errors run every controller now holds its tx ready at 0 while 20 reads outside the windows and then 6 completion entries at the CQ head arrive. The unsupported request completions fill the return buffer and the request queue, the decoder stops reading the receive FIFO, and once the controller lets go the entries leave the FIFO on consecutive core cycles. Every entry at the head with the expected phase must advance the head, so each port's CQ head doorbell and ``cq_head`` must follow all six. This is the stall on both sides of a component that Protocols.Experimental.Hedgehog applies, here to the completion path. On the mutant four of port 6's entries were decoded back to back, and its head stopped two entries short ("cq_head after entries behind reads (node 6 address 1a) reads 00000005, expected 00000007").

Survivor 11 stays, because no reset that the Interface allows shows it. It removes the bank slices' own reset, so that a slice's registers are cleared only by their inputs. Each of those registers (owner copy, one-hot owner, chip enable, write, read, E2 read and return flag) is loaded in every cycle from the stage before it, the allocator's owner table, the partitions' request registers or the write fanout, and all of these are held in reset from the edge at which the slices' reset would act. The longest chain, from the owner's valid bit to the return flag, has five registers, so every slice register holds its reset value about ten cycles after ``core_rst_n`` falls. The Resets section of the Interface gives ``core_rst_n`` a minimum of 32 core_clk cycles, and ``test_mode`` is 0 in the func mode. In the meantime a read already in a slice reaches its port slice, whose own reset keeps ``rd_data_valid`` at 0, and a write already launched lands in a bank that the reset has returned to the pool. Ingest writes every row of that bank again before a descriptor names it (Stripe allocation), so the word is never read. Only a reset shorter than that minimum could show the mutant, and the bench applies none.

The errors run grew from 68 to 71 us. Wall times come from runs of the CI command and of ``--only lock,design,bench`` on a shared machine whose load changed between them, so the check times do not compare closely.

=============================== ============= ============
Figure                          Before        After
=============================== ============= ============
runs                            11            12
simulated time of all runs      328 us        467 us
wall time of all runs           37.7 s        50.7 to 55.3 s
bench check                     70 s          60 to 95 s
mutants check                   708 s         597 s
mutants caught, all             29 of 30      29 of 30
mutants caught, control         17 of 20      20 of 20
=============================== ============= ============

The command now notes "the runs took 55 s in all; over 40 s makes gatesim and mutants slow". The counters run alone takes 14 to 17 s, and no faster legal way to carry a counter was found, so the bench stays over the 40 s that the command asks for. The bench's declared time in ``design.json`` is 54 s.

``--only coverage`` over the twelve runs reached 100% of lines (1,414 of 1,414) and 99.83% of branches (605 of 606). The branch not taken is still the transmit queue running empty inside a completion (``nhc_tx_assembler``, the else of ``if (count != '0)``).

Allocation timing
-----------------

The Stripe allocation timing of the Interface is judged in every core_clk cycle by a checker that reads each partition's descriptor, ``unit_enable`` and bank-free pins and node 8's registers (the LBA write, ``unit_blocks``, ``drive_limit``, ``drive_units`` and the owner table). Probes bound into ``nhc_port`` and ``nhc_top_registers`` sample these signals at the falling edge of core_clk. In the pause run the testbench also writes ``lba_base``, ``unit_blocks`` and ``drive_limit`` aimed at cycles d - 4 to d + 1 of its descriptors, timed from the descriptor cycles that the probes report and from ring_clk edges. The rows are these:

=================================== ==========================================================================================
Row                                 Judged
=================================== ==========================================================================================
descriptor spacing                  at most one descriptor in a cycle, and at least three cycles between descriptors
shared descriptor bus               every port sees the bank, LBA and sequence number of port 0 from the first descriptor on
sequence number                     the k-th descriptor after a core reset carries k
owner from d - 1 to f + 3           the owner table against the descriptors and frees, and no descriptor of an owned bank
drive_units at d - 2 and f + 2      each drive's count in every cycle
lba_base against d                  the LBA of every descriptor, with the three cases of a write before, around and after d
unit_blocks against d               the LBA step when ``unit_blocks`` moved in d - 1 or later
drive_limit from d = w + 5          each drive that takes or is passed over for a descriptor, against the limit of d - 4
descriptor after unit_enable drops  no descriptor later than 5 cycles after ``unit_enable`` fell
ignored bank free                   a free of a bank without an owner, counted here and judged by the two rows above
=================================== ==========================================================================================

The checker is an own check, ``make allocation-check``, and is not part of the sign-off bench. The sign-off bench may not reach inside the dut, and the probes do. A top netlist also has no ``nhc_top_registers`` module, so in the gate-level runs that bind would be dropped without a message. The probes, the checker and the aimed writes are compiled only with ``NHC_ALLOCATION_CHECK``, which only this target defines, and without it the testbench preprocesses to exactly the text that it had before the checker. design.json lists no probe file. The target builds the testbench in Verilator from the RTL with the define, the cell functions of ``tests/cases/asap7_rtl_cells.sv`` and a run-time copy of the kit's bank model with its write corrected, and runs the ten runs of design.json that deliver descriptors, four at a time (ring and counters send no ingest traffic). A run fails on any checker message or other testbench error, on a last line other than ``BENCH PASS``, on an exit status other than 0, when it judges no descriptor, and after 300 s. A probe that never sampled also fails the run. On a scratch copy with the node 8 bind aimed at a module name that the design lacks, every run failed with "the node 8 probe never sampled nhc_top_registers". Logs are in ``build/allocation_check``, and CI runs the target.

On the present RTL the target passed in 67 s, 51 s of it the build, with no row fired over 307 descriptors. On a scratch copy of the tree with the RTL of 68e2664, the cycle before the descriptor copies (descriptors one cycle earlier), it failed all ten runs in 75 s::

  +test=workload: FAIL, 40 descriptors, rows fired: owner from d - 1 to f + 3 40 of 857120, drive_units at d - 2 and f + 2 40 of 214280
      10 checker messages, the first: BENCH ERROR at 10896.750 ns: allocation, owner from d - 1 to f + 3: bank 0 in cycle 10895: owner table empty, expected drive 0
  +test=pause: FAIL, 64 descriptors, rows fired: owner from d - 1 to f + 3 64 of 1107360, drive_units at d - 2 and f + 2 64 of 276840, lba_base against d 18 of 64, unit_blocks against d 1 of 2, drive_limit from d = w + 5 1 of 68
  allocation-check: FAIL, 10 of 10 runs (75 s)

Every run fired the owner row and the drive_units row once for each descriptor. The pause run also fired lba_base (writes at d - 2, d - 1 and d), unit_blocks (a write at d - 1) and drive_limit (a write at d - 4 that let the paused drive take the descriptor), and the testbench's own checks then saw ingest_ready fall although banks were free.

``--only bench`` passed 24 of 24 on the present RTL with the checker left out, and its runs took 68 s in all, against 81 s with the checker inside and 72 s before it.

================================== ================== ==================== =====================
Figure                             Checker in bench   Bench without it     allocation-check
================================== ================== ==================== =====================
bench items, present RTL           24 of 24           24 of 24             10 of 10 runs pass
wall time of the bench runs        81 s               68 s                 16 s, 4 at a time
RTL of 68e2664                     10 of 12 fail      not judged           10 of 10 fail
================================== ================== ==================== =====================

Not checked yet:

- The spacing, shared bus, sequence number, ignored free and late descriptor rows have not been seen to fail, because no faulty RTL has broken them.
- No run gives a descriptor at a port with ``unit_enable`` at 0, or a free of a bank from a port that does not own it. The ignored free row was met 0 times in every run.
- The rows for a unit start on a freed bank (``f + 4``) and the bank's return to the pool are not seen at these pins and registers, so they are not judged.

Partition mutants
-----------------

The partition's own draw (``signoff run signoff/nhc_port.toml --only lock,design,bench,mutants``, which mutates every nhc_port copy inside the top's bench) caught 21 of 30 mutants over all modules and 14 of 20 in control logic, against 26 of 30. The top's draw passed. Most survivors sat in logic that the bench never reached: slots above 3 (no drive held more than four units), a read of a register that was never read twice, reserved sideband bits that the controller model always sent as 0, and unmatched completion entries that all carried good status. The model also left a slot's generation unknown until its first command was seen, so a wrong generation after a core reset passed.

Five checks were added from the Interface and the queue engine rules, and ``--only lock,design,bench,mutants`` then caught 27 of 30 and 16 of 20 with the same draw (run ``build/h7/2``). The top's draw still passed with 29 of 30 and 17 of 20, as before (run ``build/h7/top2``). The partition's mutants check still fails, but only on its own pending row ``nhc_port:mutants:all``, under which nothing fails any more, so the row is to be removed. Each check failed on the mutant that it answers, run alone from its ``.log.cmd`` against the new bench.

================================================== ====== ======= =============================================================================
Check                                              Run    Mutant  First error on the mutant
================================================== ====== ======= =============================================================================
generation 0 after a core reset, +1 per submission errors 15, 23  slot 13 generation went from 0 to 1912 (23), slot 11 from 0 to 0 (15)
reserved sideband bits with noise, parity to match stalls 10      CplD for tag 13, expected tag 2 (the request was dropped as a parity error)
every written port register read a second time     ring   92, 101 port register 0a read again reads 00000000, expected fffffffc (92)
unmatched CQ entries with an error status          errors 26      status (node 1 address 02) reads 00000002, expected 00000000
whole pool shared by two paused drives             errors 0, 24   unexpected unsupported request completion (0), free_banks reads 0000000f (24)
================================================== ====== ======= =============================================================================

The reserved-bit noise is on every stalling link, so the sign-off caught mutant 10 first in reset_all, whose ports also stall.

In the whole-pool case the other ports are disabled, and two drives take units in turn until the pool is full. The drive that took the first unit has a limit of 16 and the other 7. The second drive then retires its units and is disabled, so the first takes five more units into odd banks and holds slots 0 to 13 with bank 7 in slot 12. Its slot 4 write fails with no retry left and is discarded. The case checks its own set-up, and each such check failed once on a copy of the bench that was not committed: a narrow limit of 6 gave "holds bank 5 in slot 12, the run needs bank 7", a failure moved to slot 5 gave "failed slots 0020, the run needs slot 4", a drive left paused gave "port 6 is still busy", and an owner check against the wrong ports gave "owner word 0 reads 0000000d". The mutant names give a slot array's bits from the top element down, so ``slot_bank[19]`` is a bit of slot 12 and ``slot_bank[59]`` a bit of slot 4.

The errors run grew from 35 to 68 us of simulated time. In ``build/h7/2`` the eleven runs took 31.8 s of wall time together, with the top's sign-off running beside them.

The bench then gained the counters run and two cases in the errors run (`Survivors of the current draw`_). On commit 8cb3b7f the partition's command caught 28 of 30 over all modules and 16 of 20 in control logic, with the same draw, in 523 s (run ``build/h2/port_mutants_before``). One mutant was set aside by rule (a clock gate's test pin) and two were proved equivalent. Mutant 17 is now caught by the errors run, through the discard that port 7's software writes before its slot fails:

.. code-block:: text

   BENCH ERROR at 19725.616 ns: ring: failed before discard (node 7 address 13) reads 00000000, expected 00000001

The mutant never clears the held discard request, so a discard that named a slot which had not failed frees that slot as soon as it fails. The same line came from a copy of the RTL with the mutant applied by hand, which was not committed. The partition's bench has eleven runs and leaves out the counters run, and mutant 17 is the only verdict of its draw that the new cases changed.

No check was added for the six survivors, because none of them changes what the ports show under a stimulus that the Interface allows. The table gives each reason with the section of the Interface that rules the stimulus out.

================================================= ===========================================================================================
Survivor                                          Reason
================================================= ===========================================================================================
14, bank 24 in slot 11's ownership compare        no bank 24 exists at NUM_BANKS = 16 (Parameters, Stripe allocation), and the bench cannot set the parameter
25 and 96, SQ or CQ doorbell first                the Interface gives no order between the two doorbell kinds (Doorbells, Transmit order)
94, completion entry shape                        shows only for a write to the completion window whose length field gives 4 DWs and whose beats do not match it, which is a malformed TLP (TLPs)
100, decoder in_tlp update                        shows only for a valid beat without start after the end beat of a TLP of two or more beats, with no reset or parity error between (The port bus)
108, slot 8 generation write in reset             shows only for a core reset that lasts one core_clk cycle inside the logic, against a minimum of 32 cycles (Resets)
================================================= ===========================================================================================

Mutant 100 leaves ``in_tlp`` set after the end beat of a TLP of two or more beats, and ``second_beat`` set after the second beat. After a reset or a parity error the decoder discards every beat up to the next start beat, and a start beat loads both registers again, so ``in_tlp`` matters only for a valid beat without start that follows a whole TLP. A TLP's first beat carries start, so a controller that sends whole TLPs never produces such a beat, and the Interface does not say what the block does with one. ``second_beat`` matters only in a completion entry of three or more beats, which a length of 4 DWs rules out. A copy of the bench that sends port 6 a two-beat write followed by one beat without start, and a copy of the RTL with the mutant, neither committed, confirmed the analysis. The mutant failed the errors run with "count_unsupported (node 6 address 17) reads 0000003e, expected 0000003d", and the unchanged RTL passed the same copy.

Mutant 108 lets the submission of slot 8 write the slot's generation in a cycle of core reset. From the second cycle of the reset the port is disabled, so nothing is submitted, and the reset writes generation 0 again. A copy of the reset_core run gave port 0 alone nine units, so that the ninth took slot 8, and timed a core reset to act in the cycle that submits it. With the mutant applied by hand, a print of slot 8's generation at its next submission read 0 after reset pulses of 32 cycles and of 2 ns, and 1 only after a pulse of 1 ns, which the synchronizer sees at a single core_clk edge. The 1 ns pulse also broke the rules of the Resets section on other outputs (``ingest_ready rose 1 cycles after the core reset ended``). Neither copy was committed, and the bench keeps no such case, since no core reset of the minimum length can fail it.

============================= ============================ ================================
Figure                        ``build/h7/2``               ``build/h2/port_mutants_before``
============================= ============================ ================================
mutants caught, all           27 of 30                     28 of 30
mutants caught, control       16 of 20                     16 of 20
survivors                     14, 17, 25, 94, 96, 100, 108 14, 25, 94, 96, 100, 108
mutants check                 not recorded                 523 s
simulated time of the 11 runs not recorded                 331 us
wall time of the 11 runs      31.8 s                       33.2 s
============================= ============================ ================================

A second run on the same sources (run ``build/h2/port_mutants_after``) gave the same verdicts and survivors in 532 s, with 33.7 s of wall time for the eleven runs. On the same commit the top's command caught 29 of 30 and 20 of 20 in 758 s, with survivor 11 alone, and its twelve runs took 48 s (run ``build/h2/top_mutants``). ``--only coverage`` reached 100% of lines (1,414 of 1,414) and 99.83% of branches (605 of 606), as before.

Planted faults
--------------

``signoff run --only faults`` planted three faults from the second review of the plan in copies of the project, and the bench caught each:

=================================== ==================== ===============================================================
Fault                               Caught by            First error
=================================== ==================== ===============================================================
head_only_on_match                  errors               38 errors after the first stale entry at the head
lane_gate_by_owner                  pause                unit 34 byte 0 on port 3 reads 36f6d77f, ingest sent 1632414a
tx_valid_async_reset                reset_core           tx beat with a parity error at 6,129.75 ns
=================================== ==================== ===============================================================

The third fault was caught by the tx parity check, not by the check that tx_data changes only at tx_fclk's rising edges, because the bench asserts core_rst_n on a core_clk edge, which is also a tx_clk edge.

Split read path
---------------

The split read path (commit 0607c85) was checked with ``signoff run signoff/aizpute_nhc.toml --only design,bench`` and then ``--only faults,coverage,mutants -j 4`` on the same working tree. All 24 bench items pass. Coverage is 100% of lines (1,460 of 1,460) and 99.84% of branches (617 of 618, the same else arm of the transmit assembler as before). The mutant draw moved with the new RTL and caught 29 of 30 over all modules and 19 of 20 in control logic. All four planted faults fail the bench, among them the new far_path_extra_cycle, which delays the far banks' words by one register in the return relay. Its first failures are the ``read_latency`` assertion of the top RTL in 7 of the 12 runs, and with the random traffic of the stalls run turned off (``+units=0``) the stalls run's alternating case alone still fails with data errors on all eight ports.

The stalls run now ends with every drive holding one unit in each half of the strip and reading the two in turn, one to six DWs at a time. In a scratch copy of the bench with a monitor on the partitions' request pins (not committed), each port changed half 1,120 to 1,174 times in that case with seed 1, every change four cycles after the request before it, since the completion generator spends three cycles between reads. No port can change half on consecutive cycles through its pins, so the case exercises the closest spacing that the partition issues.

======== ======= ========================================================= ======================================================================
Survivor Set     Mutant                                                    Outcome
======== ======= ========================================================= ======================================================================
12       all     the bank slices' reset stuck inactive                     stays: survivor 11 of the earlier draw, with the reason given above
103      control bank 3's near request stuck at 1                          stays: bank 3 then reads again, in each idle cycle, the word of the last
                                                                           request that its owner held, which returns in a cycle without a real
                                                                           word and carries the same data as that word. The completion generator
                                                                           fills its buffer from the return register at the fixed latency, so no
                                                                           port output changes. Applied by hand to a copy of the RTL (not
                                                                           committed), it fails the ``read_latency`` assertion in 10 of the
                                                                           12 runs, but mutants are simulated without assertions.
======== ======= ========================================================= ======================================================================

Completion headers and dropped reads
------------------------------------

The completions run checks every CplD and Cpl against the request that it answers, by the PCI Express Base Specification's completion rules as the drive model computes them from the request as sent: TC and attr, and the byte count and lower address from the length and the first and last DW byte enables. It covers all 16 first DW byte enables of one-DW reads in the submission window and in a bank, the Interface's 186-DW read with byte enables 1100b and 1111b at every payload size, TC 0 to 7 and every attr value on reads of the completion window, which are answered with unsupported request, and a 512-byte read of each port's bank sent just ahead of the unit's good completion entry, so that the slot frees the bank while the read is served.

============================== ====================================================== ====================================================
Run                            RTL before the fix (commit 5b536a0)                     RTL of commits c0ea087 and c93b2da
============================== ====================================================== ====================================================
completions, header fields     CplD DW0 4a000010 where 4a001010 is expected; a         pass
                               one-DW read with first DW BE 1000b gets byte count 4
                               and lower address A (1 and A + 3 expected); the
                               186-DW read gets byte count 744 (742 expected)
completions, freed bank        ``gen_read_check[0].read_latency`` stops the run at      pass, at least one word replaced on every port
                               15,339 ns
bench (12 runs)                11 of 12 pass                                          24 of 24 items pass (bench-rtl2)
============================== ====================================================== ====================================================

With the assertions compiled out of a scratch build, the completions run on the old RTL reported 1,758 errors: 941 on CplD DW0, 64 on Cpl DW0 and 753 on byte count or lower address, none on data. Each port's late read completed with 58 words replaced. The model's byte count rule failed the run when it was broken in a scratch copy of the bench.

The read check of the top first took ``$past`` of a net that combined the request with the owner copy, and in Verilator it read 1 where ``$past`` of the request alone read 0, so every bench run stopped on ``read_latency`` (bench-rtl). The expected word is now kept in a history register (c93b2da).

The bench allows twelve runs, so the ring reset run was merged into the ring run, which now ends with it, and the allocation timing check runs ``+test=ring`` in its place. In CI at commit 2a11e76 the allocation check passed all 11 of its runs, coverage passed with 2 of 892 points left out under the listed exclusion, and the mutant draw, which moved with the RTL, passed with two survivors: 13 (all), ``test_mode`` stuck at 1 in the logic of ``slice_reset``, which removes the bank slices' own reset as survivor 12 of the earlier draw did, and 105 (control), bank 3's near request stuck at 1, which is survivor 103 of the earlier draw. Both keep the reasons given above.

Last DW byte enables
--------------------

Survivor 27 of the partition's draw sets the decoder's case item ``4'b0001: last_skip = 2'd3;`` to never match. A read of two or more DWs whose last DW byte enable is 0001b then falls to the default, and every completion of it carries a byte count 3 too high. The partition's run list still named ``+test=reset_ring``, which the ring run took over when the completions run came in, so on 5bcebf9 ``signoff run signoff/nhc_port.toml --only lock,design,bench`` passed 15 of 16 items ("unknown test reset_ring"), and the partition's bench had no completions run at all. That entry is now ``+test=completions``, so the partition keeps eleven runs and still sees the ring reset at the end of ``+test=ring``.

At the top the drives' own reads in the completions run already leave out trailing bytes at random, and on a copy of the RTL with the mutant applied by hand (not committed) the old run failed with 194 errors, the first being "port 2: CplD of tag 27 at offset 0 has 64 bytes, byte count 61, lower address 03; expected 64, 58, 03". The run now also sends directed reads in the submission window and in the drive's bank. Each of the four contiguous last DW byte enables (0001b, 0011b, 0111b, 1111b) is sent behind each of the first DW byte enables 1111b, 1110b, 1100b and 1000b, in a read of 2 DWs and in a read of 72 DWs at offset 1F0h, which every payload size splits into two to four completions. That is 32 reads per window on every port, and the run grew from 17 to 18 us of simulated time. Six more lines hold the model's rules to the completion rules' figures for these shapes. With a wrong byte count of 286 in one of them, a scratch copy failed with "model: 288 bytes at 11f0 with byte enables 0001/1100 give byte count 283 and lower address 72 at offset 0, not 286 and 72".

============================================================ ================================================================================
Copy, ``+test=completions`` alone                            Result
============================================================ ================================================================================
present RTL                                                  BENCH PASS
mutant 27                                                    BENCH FAIL, 312 errors, the first "port 3: CplD of tag 26 at offset 0 has 8 bytes, byte count 8, lower address 00; expected 8, 5, 00"
mutant 27, drives' own reads with all bytes enabled          BENCH FAIL, 240 errors, the same first error
mutant 27, the same drives, bench before the directed reads  BENCH PASS
============================================================ ================================================================================

Both draws were then run on the new bench. The partition's draw catches mutant 27 in the completions run, and its six survivors are the ones explained in `Partition mutants`_. The top's draw catches the first DW counterpart (mutant 90, the case item for 1000b) in the same run, and its two survivors are the bank slices' reset and bank 3's near request, both explained above.

=============================== ============================== ===============================
Figure                          ``nhc_port``                   ``aizpute_nhc``
=============================== ============================== ===============================
bench items                     16 of 16                       24 of 24
mutants caught, all             28 of 30                       29 of 30
mutants caught, control         16 of 20                       19 of 20
survivors                       14, 25, 94, 96, 100, 108       13, 105
mutants check                   502 s                          818 s
simulated time of the runs      370 us (11 runs)               506 us (12 runs)
wall time of the runs           35.8 s                         42.9 s
=============================== ============================== ===============================
