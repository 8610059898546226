Queue engine rules
==================

The queue engine of each partition keeps a slot table, an SQ map, the SQ tail, the CQ head and its expected phase, two doorbell flags and a held discard request. The interface specification gives the rules for each message. The rules below settle what it leaves open, mostly what happens when two requests meet on one slot, one SQ entry or one output in the same cycle. Both Murphi models in this folder check them, and each wrong alternative that was tried is a counterexample in the companion document.

Slot table
----------

Every slot holds busy, submitted, failed, generation, retry count and bank. A slot is free when busy is 0, pending when it is busy, not submitted and not failed, submitted when its current command is in the SQ, and failed when it waits for a discard.

The generation is 0 after a core reset and is incremented when the slot is written into the SQ, so the first command of slot ``s`` has the command ID ``{1, s}``. The generation of a free slot is kept, and the next command of that slot continues from it.

Five writers can change the table in one cycle. Each of them reads the table as it stood at the start of the cycle, and their targets are disjoint because each selects slots in a different state.

=============== ============================================= ===============================================
Writer          Selects                                       Writes
=============== ============================================= ===============================================
descriptor      the lowest free slot                          busy 1, submitted 0, failed 0, retry 0, bank
submission      the lowest pending slot                       submitted 1, generation + 1
retire          the submitted slot of a matching command ID   free, or submitted 0 with retry + 1, or failed
discard         the slot of the held request, if failed       free
enable edge     every pending or submitted slot               submitted 0
=============== ============================================= ===============================================

A slot that a retire frees is not free to a descriptor in the same cycle, so a descriptor and a completion never meet on one slot. The enable edge is applied after the other writers of its cycle, so it also returns a slot that a descriptor takes in that cycle to pending, which changes nothing.

A descriptor that arrives while ``control.enable`` is 0 or ``status.halted`` is 1 takes a slot and stays pending until the next enable edge. Such descriptors are normal, because ``unit_enable`` reaches the allocator a few cycles after the port halts. Dropping one would leave its bank owned by the drive with no slot, and the drive would stop taking units once its count reached ``drive_limit``.

Submission
----------

A descriptor and an error completion only make a slot pending. A single submission stage writes one SQ entry per cycle, for the lowest pending slot, while the port is enabled and not halted. It writes the slot number into the SQ map at the tail, increments the slot's generation, sets submitted, moves the tail and sets the SQ doorbell flag. A resubmission and a new descriptor therefore never share an SQ entry, and the resubmission gets the next generation. The resubmitted command takes a new SQ entry. Its previous entry stays in the map and is never read again, because the drive reads every entry once in each pass of the queue. The enable edge makes every busy slot that is not failed pending, and the stage submits them in slot order.

The port does not track the drive's SQ head. At most QUEUE_DEPTH entries can wait to be fetched, so QUEUE_ENTRIES must be larger than QUEUE_DEPTH, or a full queue would look empty to the drive.

Retire
------

Completion entries are ignored while ``control.enable`` is 0 or ``status.halted`` is 1, including the cycle in which the rising edge of ``control.enable`` takes effect. The head, phase and SQ tail written by that edge are seen from the next cycle on. An error completion clears submitted, and either increments the retry count or sets failed. The enable edge keeps retry counts and failed slots as they are.

A command ID matches only a submitted slot. Without this condition, a repeated completion of a command whose error completion has already been retired can free the bank of a pending or failed slot whose unit was never written.

Bank-free output
----------------

The port frees at most one bank per cycle. A good completion has priority. The discard request is held until a cycle in which no good completion is retired, and a request for a slot that is not failed is acknowledged without effect. The allocator counts a unit as held from the descriptor until it sees ``bank_free_valid``, so a descriptor never finds every slot busy while ``drive_limit`` is at most QUEUE_DEPTH.

Doorbells
---------

A doorbell carries the value of the tail or head register in the cycle in which the transmit assembler takes it. When the pointer moves in that same cycle, the flag stays set, so a later doorbell carries the new value. Setting the flag has priority over clearing it. A receive path reset and the enable edge clear both flags, and no doorbell is taken while the port is disabled or halted.

Restart
-------

After a receive path reset, software must write ``control.enable`` back to 1 only when every TLP that the drive sent for the deleted queues has reached the port, and the doorbells queued before the reset must have reached the drive before the queues are created again. Until the enable edge the port ignores old completion entries and serves old reads harmlessly. After it, an old entry at CQ entry 0 with phase 1 would advance the head, and the port and the drive would never agree on it again. An old read of the submission window would be served from the new SQ map.

Generation width
----------------

A stale or repeated command ID matches again once its slot has been submitted 2^12 = 4,096 more times. With four generations the models show that a repeat arriving within two later completions of the drive is harmless and one arriving after three is not, and with two generations a repeat after one later completion already matches. With good completions a slot is submitted at most once per unit transfer, 1.09 us at the transmit floor, so the 12-bit generation covers stale completions up to about 4.5 ms old. Error completions and retries shorten that time. The drive model of the testbench must repeat completions only within it.

Counters
--------

A completion entry that arrives while the port is halted or disabled is counted in ``count_stale``, as the Interface gives. The models leave the counters out.

Model runs
----------

``make model`` runs both models and ``make model-faults`` runs each wrong rule, which must fail. Neither is part of CI.

The message model (``nhc_queue_messages.m``) has the allocator, one queue engine, one drive and a pool of three banks, with QUEUE_DEPTH 2, three entries in each queue, four generations and a retry limit of 1. Messages are the descriptor, SQ doorbell, SQ entry read and its completion, data read answered with data or unsupported request, completion entry, CQ head doorbell, bank free, discard, receive path reset and restart. TLPs from the drive arrive in order through a receive path of two entries. The drive fetches between its SQ head and the doorbell, executes in any order, writes one CQ entry per command in CQ order, may fail or abort a command, and may repeat one completed command within one later completion. Ingest may take any free bank and a descriptor any free slot, which covers the lowest-first rules. One run adds a receive path reset, the other a TLP outside the drive's sequence (an old CQ entry written again, or a read of any bank). Both together (22 million states) take the liveness check past five minutes. Left out are more drives, the ring and counters, LBA and PRP contents, reads split into several TLPs, transmit order and latency, and core and ring resets.

The pipeline model (``nhc_retire_pipeline.m``) is the queue engine's registers cycle by cycle, with the allocator launching a unit as soon as the drive may take it, one receive path reset, and old completion entries offered up to the enable edge. Left out are data reads and the crossbar, the receive FIFO and decoder latency, the allocator's output register, transmit latency, ring timing, and the odd TLPs that the message model covers. Its deadlock check is the verifier's stuttering check: ingest may stop for good at any time and starts again only once the port has drained, so a state with nothing but idle cycles ahead is a hang.

Both models keep generations relative to each slot's current one, which is the specified counter up to renaming, and undefine every field of a free slot, an idle command and an empty message.

==================== ================================== ============ ========
Run                  Configuration                      States       Time
==================== ================================== ============ ========
queue_messages       receive path reset                 2,354,075    51 s
queue_messages_odd   TLPs outside the drive's sequence  3,190,860    84 s
retire_pipeline      receive path reset, old entries    8,096,006    71 s
==================== ================================== ============ ========

Times are wall-clock times with four threads on a shared 15-core machine, and vary by a few seconds from run to run. The 17 runs of ``make model-faults`` fail with the expected error within 12 seconds each, about 100 seconds in all.
