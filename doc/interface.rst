Interface
=========

Aizpute-NHC takes a 256-bit record stream, stores it in 8 KiB units in a pool of SRAM banks and writes every unit to one of eight NVMe drives. For each drive it is the NVMe host: it builds write commands, rings the drive's doorbells, serves the drive's reads of submission entries and data, and retires the drive's completions. The drives sit behind eight PCIe root-port controllers outside the block. This document gives everything that is seen at the ports and registers of the top (``aizpute_nhc``) and of the partition (``nhc_port``). A testbench needs nothing else.

Parameters
----------

============= ======= ==================================================================
Name          Value   Meaning
============= ======= ==================================================================
NUM_BANKS     16      banks in the pool, 12 to 20 accepted
NUM_PORTS     8       drives and partitions, fixed
QUEUE_DEPTH   16      outstanding writes per drive (slots)
QUEUE_ENTRIES 32      entries of each drive's submission and completion queue
READ_LATENCY  5       core_clk cycles from a partition's read request to its return data
============= ======= ==================================================================

A unit is 8 KiB: 256 ingest beats of 256 bits, 1,024 words of 64 bits. Byte ``b`` of a unit is bits ``8*(b%32)+7 : 8*(b%32)`` of beat ``b/32``. Word ``w`` is bytes ``8w`` to ``8w+7``, so it is bits ``64*(w%4)+63 : 64*(w%4)`` of beat ``w/4``. All multi-byte values in memory (entries and data) are little-endian.

Top ports
---------

``N`` is 0 to 7. Inputs are sampled and outputs launched on the rising edge of the named clock.

===================== ===== ======== ========== =========================================
Port                  Dir   Width    Clock      Meaning
===================== ===== ======== ========== =========================================
core_clk              in    1                   core clock, 1.0 GHz
core_rst_n            in    1        async      core reset, active low
ingest_data           in    256      core_clk   record stream data
ingest_valid          in    1        core_clk   record stream valid
ingest_ready          out   1        core_clk   record stream ready
pN_rx_fclk            in    1                   receive clock of port N, 500 MHz, forwarded
pN_rx_rst_n           in    1        async      receive reset of port N, active low
pN_rx_data            in    144      pN_rx_fclk receive bus of port N
pN_tx_fclk            out   1                   transmit clock of port N, core_clk / 2
pN_tx_data            out   144      pN_tx_fclk transmit bus of port N
ring_clk              in    1                   register ring clock, 100 MHz
ring_rst_n            in    1        async      register ring reset, active low
ring_in_valid         in    1        ring_clk   ring packet present
ring_in_write         in    1        ring_clk   1 for a write, 0 for a read
ring_in_done          in    1        ring_clk   packet already served
ring_in_error         in    1        ring_clk   served with an error
ring_in_node          in    4        ring_clk   target node, 0 to 8
ring_in_addr          in    8        ring_clk   register address (32-bit words)
ring_in_data          in    32       ring_clk   write data, or read data once served
ring_out_*            out   as above ring_clk   the same fields after the last node
scan_en               in    1                   scan shift enable, 0 in func mode
test_mode             in    1                   test mode, 0 in func mode
scan_in               in    34                  scan chain inputs
scan_out              out   34                  scan chain outputs
===================== ===== ======== ========== =========================================

Scan chain ``4N+0`` to ``4N+3`` are partition N's core_clk, tx_clk, rx_fclk and ring_clk chains. Chain 32 is the top's core_clk chain and chain 33 the top's ring_clk chain.

Partition ports
---------------

The partition has the same names for its own interfaces (``rx_fclk``, ``rx_rst_n``, ``rx_data``, ``tx_fclk``, ``tx_data``, ``ring_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``) and the following ports towards the top. Scan ports are ``scan_in[3:0]`` and ``scan_out[3:0]`` (core_clk, tx_clk, rx_fclk, ring_clk).

===================== ===== ===== ==================================================================
Port                  Dir   Width Meaning
===================== ===== ===== ==================================================================
port_id               in    3     strap, the port's index, tied at the top
rd_req_valid          out   1     crossbar read request (edge E0)
rd_req_bank           out   5     bank of the request
rd_req_word           out   10    64-bit word within the unit
rd_data_valid         in    1     return word present, on the pins from edge n + 4 and captured at n + 5 for a request at n
rd_data               in    64    return word, zero when rd_data_valid is 0
unit_valid            in    1     one-cycle descriptor of a unit given to this drive
unit_bank             in    5     bank that holds the unit
unit_lba              in    48    starting LBA on the drive
unit_seq              in    48    sequence number of the unit in the record stream
unit_enable           out   1     the port takes descriptors (enabled and not halted)
bank_free_valid       out   1     one-cycle notice that a bank returns to the pool
bank_free_bank        out   5     the bank that is freed
===================== ===== ===== ==================================================================

All partition ports towards the top are on core_clk. Every output of the partition is driven by a register, and every input is registered inside the partition before it is used, except ``port_id``, which is constant.

Record stream
-------------

A beat is transferred at a rising edge of core_clk at which ``ingest_valid`` and ``ingest_ready`` are both 1. ``ingest_ready`` is driven by a register. The stream has no framing: beats are counted from the end of the core reset, and every 256 consecutive beats form one unit. Unit ``k`` (counted from 0 after reset) gets sequence number ``k``.

The source may raise and drop ``ingest_valid`` in any cycle, and ``ingest_data`` is ignored while ``ingest_valid`` is 0. ``ingest_ready`` is 0 only in these cases:

- the core reset is active, or its release has not yet reached the ready register (below);
- a unit is about to start and no bank is free, in which case up to three beats of that unit can be taken before ready falls, and they wait in the skid buffer until a bank is free;
- the skid buffer is full (never in normal operation, because the bank write path takes one beat every cycle).

With a bank free at every unit boundary the block takes one beat in every cycle. ``stall_cycles`` counts the cycles in which ``ingest_valid`` is 1 and ``ingest_ready`` is 0, except the cycles in which the core reset holds ``ingest_ready`` at 0, up to its first rise after the release.

Stripe allocation
-----------------

At the first beat of a unit the lowest-numbered free bank is taken. When the last beat of the unit is written, the unit is queued for a drive. The queued unit at the head goes to the next drive in round-robin order, after the drive that took the previous unit, that has ``unit_enable`` at 1 and holds fewer units than its limit (node 8 register ``drive_limit``). A drive holds a unit from its descriptor until the partition frees the bank. The round-robin pointer starts so that unit 0 goes to drive 0. With every drive enabled and none at its limit, unit ``k`` goes to drive ``k mod 8``. A unit waits in its bank while no drive can take it, and ingest goes on while banks are free, so a paused drive never stops another drive. A paused drive holds at most ``drive_limit`` banks. At 16 banks and the default limit of 4 one paused drive leaves enough banks for the rest. Two paused drives need limits of 3 or less.

The descriptor carries the bank, the drive's next LBA and the sequence number. The drive's next LBA starts at the drive's ``lba_base`` and grows by ``unit_blocks`` at each descriptor. At most one descriptor is issued every third cycle over all ports, so the top drives a shared descriptor bus (``unit_bank``, ``unit_lba``, ``unit_seq``), and a partition reads it only in a cycle in which its own ``unit_valid`` is 1. The bus has one launch register copy for each half of the strip (``u_port0`` to ``u_port3``, and ``u_port4`` to ``u_port7``). Both copies are loaded in the same cycle with the same descriptor, one cycle after the allocator has registered it, so from the first descriptor on every partition sees the same bus, and the timing below holds for every port. The top records the drive as the bank's owner one cycle before the descriptor reaches the partition and clears the owner when the partition frees the bank. A bank free from a port that does not own the bank is ignored. A partition must take a descriptor that arrives up to 5 cycles after it drops ``unit_enable``.

The allocator's timing is given below in core_clk cycles. Cycle ``d`` is the cycle in which a descriptor's ``unit_valid`` is 1 at the partition's pins, cycle ``f`` the cycle in which a ``bank_free_valid`` is 1 there, and cycle ``w`` the cycle in which node 8 makes a register write in the core domain. A register written in cycle ``w`` holds its new value from cycle ``w + 1``. The owner table (``owner``) names the drive from cycle ``d - 1`` and drops it from cycle ``f + 3``, when the bank also returns to the pool. Where two requests meet on one bank, drive count or register, the outcomes are:

======================================================== ============================================================================
Case                                                     Outcome
======================================================== ============================================================================
bank free and unit start on one bank                     A freed bank can be taken by a unit start from cycle ``f + 4``, because the
                                                         lowest free bank is registered one cycle after the pool. A bank is never
                                                         taken in the cycle in which it returns, and the first write of the new unit
                                                         reaches the macro one edge after the last read that the old owner can make.
unit start while no bank is free                         Ingest stalls at the unit's first beat, and the start takes the first bank
                                                         that the pool holds, from cycle ``f + 4`` of that bank's free.
two frees of one bank                                    Only the owner's free counts. A second free of the bank in the cycle after
                                                         the first, or any later free while the bank has no owner, is ignored.
descriptor and bank free of one drive                    When the allocator counts both in one cycle, the drive's unit count
                                                         (``drive_units``) stays as it was. It counts a descriptor in cycle ``d - 2``
                                                         and a free in cycle ``f + 2``.
``lba_base`` written in cycle ``d - 3`` or earlier       The descriptor carries the written value, and the next LBA is the written
                                                         value plus ``unit_blocks``.
``lba_base`` written in cycle ``d - 2`` or ``d - 1``     The descriptor carries the LBA from before the write. The increment is lost
                                                         in both halves, so the next LBA is the written half with the other half as
                                                         it stood before the descriptor.
``lba_base`` written in cycle ``d`` or later             The descriptor carries the LBA from before the write. The next LBA is the
                                                         written half with the other half incremented.
``unit_blocks`` written in cycle ``d - 1`` or later      The descriptor of cycle ``d`` advances its drive's LBA by the old value, and
                                                         later descriptors by the new one.
``drive_limit`` written                                  The new limit applies to every descriptor with ``d`` at ``w + 5`` or later,
                                                         so at most one descriptor is issued under the old limit after the write.
======================================================== ============================================================================

A write of ``lba_base`` for one drive never changes another drive's LBA. Software writes ``lba_base`` while the drive's port is disabled, where no descriptor can meet it.

Read crossbar
-------------

A partition reads a word of a bank by a request from its request register (edge E0). A request launched at core_clk edge ``n`` is captured by the partition's return register at edge ``n + READ_LATENCY``, with ``rd_data_valid`` at 1, so the word is on the ``rd_data`` pins from edge ``n + 4`` (E4). One request can be issued in every cycle. A bank serves only requests from its owner, so requests never contend. A request for a bank that the port does not own is dropped by the top and returns nothing (``rd_data_valid`` stays 0). The partition checks ownership when it takes a read (Windows, below), so it issues such a request only while it is still serving a read of a bank whose slot has since been freed.

Each bank's 64-bit output word is gated by a per-port return flag that travels with the request from E1 to E3, never by the owner table alone, because a port can own up to ``drive_limit`` banks and several of them can hold a word in their output registers at once. The latency is the same for every bank, near or far (Specification, Read path), so a port's words reach ``rd_data`` in the order of its requests, one in each cycle at most, and ``rd_data`` is zero in every cycle in which ``rd_data_valid`` is 0.

Where requests can meet on one bank the outcomes are:

============================================== ================================================================================
Case                                           Outcome
============================================== ================================================================================
request for a bank that the port does not own  dropped at the bank, near or far; nothing returns
request for a bank at or above NUM_BANKS       no bank matches all five bank bits; nothing returns
write of a bank and a read of it in one cycle  the write wins at the macro and the read is dropped with its flag (a bank is
                                               written only while it has no owner, so only a foreign request can meet a write)
read in the cycle of a change of owner         served if the port owned the bank in the cycle of the read's E1 (two cycles
                                               after the descriptor or bank free reaches the top, because the channel keeps a
                                               registered copy of the owner), dropped otherwise, for near and far banks alike
reset of the top's core domain                 every valid, flag and enable register of the path is cleared; words in flight
                                               are lost and ``rd_data_valid`` stays 0 until a new request
near and far request for one bank, one E0      both are judged by the same copy of the owner, so at most the owner's request is
                                               served, and the other is dropped
requests of one port in consecutive cycles     each request returns its own word in its own cycle, whichever half of the strip
                                               each bank is in
============================================== ================================================================================

The bank's channel keeps a copy of the owner table two cycles behind it, and a near request is judged by that copy in its E0 cycle, a far request by the same copy one cycle later in the bank, which comes to the same owner. A port's request is therefore served when its E0 cycle lies between cycle ``d + 1`` of the bank's descriptor and cycle ``f + 4`` of its bank free, with ``d`` and ``f`` as under Stripe allocation. A read dropped at the bank gives the partition no word, and the completion generator then fills that word's place in its completion with the last word that the port received (Windows, below).

The port bus
------------

Each direction of each port is a 144-bit source-synchronous bus. Bits 127:0 carry four doublewords (DW) of a TLP and bits 143:128 are the sideband.

======= ========== ========================================================================
Bit     Name       Meaning
======= ========== ========================================================================
128     valid      the beat carries TLP doublewords
129     start      first beat of a TLP
130     end        last beat of a TLP
132:131 dwords     number of valid DWs in the beat minus 1, counted from DW0; 3 on every beat but the last
133     ready      ready of the stream in the opposite direction (rx ready on tx, tx ready on rx)
138:134 reserved   0 when sent, ignored when received
139     side_par   even parity over bits 138:128
143:140 dw_par     bit 140+i is the even parity over DW i (bits 32i+31 : 32i)
======= ========== ========================================================================

DW ``i`` of the beat is bits ``32i+31 : 32i``. A TLP's DW ``n`` is in beat ``n/4`` at position ``n%4``. Header DWs use the bit numbering of the PCI Express Base Specification's header figures, with byte 0 in bits 31:24. Payload DW ``k`` holds memory bytes ``4k`` to ``4k+3``, byte ``4k`` in bits 7:0. Parity bits are sent on every beat, including idle beats. The ready bit is meaningful on every beat, valid or not.

Receive (rx) bus
~~~~~~~~~~~~~~~~

``rx_data`` is launched by the controller on the rising edge of ``rx_fclk`` and captured by the block on the next rising edge, with an input delay of 0.5 ns minimum and 1.0 ns maximum from the rx_fclk edge at the pin. One beat is carried in every rx_fclk cycle in which ``valid`` is 1. The beats of a received TLP may be separated by idle beats. A beat with a parity error, idle beats included, is counted (``count_parity``), and the TLP that contains it or that it falls inside is dropped, up to the next start beat. A beat that arrives while the receive FIFO is full, which only a controller that breaks the ready latency can cause, is lost. The TLP that contained it is then dropped up to the next start beat without being counted.

Transmit (tx) bus
~~~~~~~~~~~~~~~~~

``tx_data`` and ``tx_fclk`` are launched together by the tx_clk domain, the data on the rising edge of tx_clk. At the pins every data bit changes within 100 ps of the rising edge of ``tx_fclk``. The controller samples ``tx_data`` on the falling edge of ``tx_fclk`` with 0.6 ns setup and 0.3 ns hold. ``tx_fclk`` runs whenever core_clk runs, also in reset.

Ready latencies
~~~~~~~~~~~~~~~

Each ready is a stop signal. When it falls, the sender may still send a bounded number of beats, and the receiver must take them.

=============== ======================= ========================================================================
Stream          Ready carried in        After ready falls at the receiver's pins, the sender sends at most
=============== ======================= ========================================================================
rx (to block)   tx_data bit 133         4 further valid beats (the controller's obligation)
tx (from block) rx_data bit 133         6 further valid beats (the block's obligation), counted in tx beats from the first rx_fclk edge that captures the 0
ingest          ingest_ready            0 (a plain valid/ready handshake)
=============== ======================= ========================================================================

The block keeps its rx ready at 0 while fewer than 12 of the 16 receive FIFO entries are free, as seen by the FIFO's write side, and while either side of the FIFO is in reset. A sender that starts again when ready rises must see ready at 1 on the beat that it sends.

TLPs
----

The block and the controller exchange TLPs as defined in the PCI Express Base Specification. The block uses the following subset. Fields not named are sent as 0 and ignored on receipt.

Header fields
~~~~~~~~~~~~~

======= ========================================================================================
DW      Fields
======= ========================================================================================
DW0     fmt 31:29, type 28:24, TC 22:20, TD 15, EP 14, attr 13:12, length 9:0 (DWs, 0 means 1,024)
DW1 req requester ID 31:16, tag 15:8, last DW BE 7:4, first DW BE 3:0
DW1 cpl completer ID 31:16, status 15:13 (0 successful, 1 unsupported request), byte count 11:0
DW2 cpl requester ID 31:16, tag 15:8, lower address 6:0
DW2/3   address: a 3-DW header has address 31:2 in DW2; a 4-DW header has address 63:32 in DW2 and address 31:2 in DW3
======= ========================================================================================

=========== ======= ========= =========================================================
TLP         fmt     type      Use
=========== ======= ========= =========================================================
MRd         000/001 00000     drive reads submission entries or data (3-DW or 4-DW header)
MWr         010/011 00000     drive writes completion entries; block writes doorbells
Cpl         000     01010     block answers a read with unsupported request
CplD        010     01010     block returns read data
=========== ======= ========= =========================================================

Received TLPs are classified as follows.

- MRd inside the submission window or the data window is served (below).
- MRd elsewhere, and every other non-posted request (I/O, configuration, locked or atomic requests), gets a Cpl with status unsupported request, the request's requester ID and tag, and byte count 4. It is counted in ``count_unsupported``.
- MWr inside the completion window is a completion entry (below).
- Every other posted TLP (MWr elsewhere, messages) and every completion is dropped and counted in ``count_unsupported``.
- A TLP with EP set is dropped and counted in ``count_unsupported``, with a Cpl unsupported request if it is non-posted.

After any reset that clears the receive path, and after a parity error, the decoder discards beats up to the next start beat.

Windows
~~~~~~~

Windows are given by registers of the partition's ring node. A window's base must be aligned to the window's size rounded up to a power of two.

=================== ===================== ===================================================
Window              Base register         Size
=================== ===================== ===================================================
submission queue    sq_base               QUEUE_ENTRIES x 64 bytes (2 KiB)
completion queue    cq_base               QUEUE_ENTRIES x 16 bytes (512 bytes)
data                data_base             32 x 8 KiB (256 KiB), bank ``b`` at offset ``b * 8192``
=================== ===================== ===================================================

A read must lie within the submission window, or within one bank of the data window, else it is answered with unsupported request. A read that lies in both the submission window and the data window, which only overlapping bases allow, is served from the submission window. A read of the submission window may cover several entries. A read of a bank that the port does not own (no slot of the port holds it, in any state) is answered with unsupported request and never reaches the crossbar. Whole DWs are returned, and the byte count and lower address of the completions follow the read's byte enables as the PCI Express Base Specification gives.

Ownership is checked once, in the cycle in which the completion generator takes the read, and it follows the slots one cycle late. A read taken while a slot holds the bank is served in full even if the slot is freed meanwhile. Its words go on being read from the crossbar, and any word that the top drops because the bank has left the port (Read crossbar) is replaced in the completion by the last word that the port received. A drive reads a unit's data before it completes the write, so this happens only to a drive that reads a bank after its completion entry.

Completions
~~~~~~~~~~~

A served read is answered by one or more CplD TLPs, in address order. The first carries the bytes up to the next multiple of the maximum payload size (``max_payload``), each later one carries ``max_payload`` bytes, and the last the remainder. Each CplD carries the byte count still to be sent up to the last enabled byte of the read, including its own payload, the lower address bits 6:0 of its first byte (the first enabled byte in the first CplD), and the completer ID from ``completer_id``. Every completion, the Cpl of a request answered with unsupported request included, carries the TC (DW0 22:20) and attr (DW0 13:12) of its request. Completions of different reads are never interleaved. Reads are served in arrival order.

Doorbells
~~~~~~~~~

A doorbell is an MWr of one DW (first DW BE 1111, last DW BE 0000) with the requester ID ``completer_id`` and tag 0, to ``sq_doorbell`` (payload: the new SQ tail) or ``cq_doorbell`` (payload: the new CQ head). A 3-DW header is used when the address is below 4 GiB. Doorbells of one kind are merged: if the pointer moves again before the doorbell is sent, one doorbell carries the latest value. A doorbell carries the pointer as it stands in the cycle in which the transmit assembler takes it. If the pointer moves in that same cycle, the doorbell carries the value before the move and stays pending, so a second doorbell carries the new value. While both kinds are pending they are sent in turn. A doorbell is sent only after the entries that it announces are built, and the head doorbell only after the entry that it frees is retired.

Transmit order
~~~~~~~~~~~~~~

At each TLP boundary a pending doorbell is sent ahead of the queued completions. TLPs are sent whole, without gaps between the beats of one TLP except those that the tx ready forces.

NVMe queues
-----------

Each drive has one I/O submission queue and one I/O completion queue of QUEUE_ENTRIES entries each, created by software through the controller before the port is enabled. The block keeps QUEUE_DEPTH slots, one for each outstanding write.

Slots and command IDs
~~~~~~~~~~~~~~~~~~~~~

A descriptor takes the lowest free slot. Each slot holds its bank, LBA, sequence number, a 12-bit generation and a retry count. The generation counts every submission of the slot, including resubmissions. The command ID (CID) is ``{generation[11:0], slot[3:0]}``. A descriptor that finds no free slot is dropped and flagged (``status.overrun``, which stays set until a core reset). The top never sends one, because a drive's limit is at most QUEUE_DEPTH.

Submission
~~~~~~~~~~

A submission writes the slot's number into the SQ map at the SQ tail, moves the tail (modulo QUEUE_ENTRIES) and schedules the SQ tail doorbell. When the drive reads SQ entry ``i``, the entry is built from the slot in map entry ``i`` as it stands at that moment.

========== ============================================================
Entry DW   Contents
========== ============================================================
0          opcode 01h (write) in 7:0, PSDT 0 (PRP), CID in 31:16
1          NSID (``nsid``)
2, 3, 4, 5 0 (no metadata pointer)
6, 7       PRP1 = data_base + bank x 8192
8, 9       PRP2 = PRP1 + 4096
10, 11     SLBA
12         NLB (``nlb``, 0-based) in 15:0, PRINFO (``prinfo``) in 29:26
13         0
14         initial logical block reference tag (ILBRT) = sequence number bits 47:16
15         logical block application tag (LBAT) = sequence number bits 15:0 in 15:0, mask (LBATM) FFFFh in 31:16
========== ============================================================

The full 48-bit sequence number is carried in the reference and application tags, so a namespace formatted with protection information type 3 stores it with every block. Playback can restore the recorded order only on such a namespace. On a namespace without protection information the drive ignores both tags, and the order cannot be restored from the drives alone.

Completion retire
~~~~~~~~~~~~~~~~~

A completion entry is an MWr of 4 DWs to ``cq_base + 16 j``. DW3 holds the CID in 15:0, the phase tag in 16 and the status field in 31:17 (status code 24:17, status code type 27:25, DNR 31). The block keeps a CQ head and an expected phase, which is 1 after enable. Each arriving entry is handled in one cycle:

1. If ``j`` is not the CQ head, or the phase differs from the expected phase, nothing changes and ``count_stale`` is incremented.
2. Otherwise the head advances (modulo QUEUE_ENTRIES, the expected phase inverting at each wrap) and the CQ head doorbell is scheduled, whatever the CID and status.
3. If the CID does not match a submitted slot (slot ``cid[3:0]`` busy, its generation equal to ``cid[15:4]``, and submitted), the entry is stale: ``count_stale`` is incremented and no slot changes.
4. If the status code and type are both 0, the slot is freed, its bank is freed to the top (``bank_free_valid``), and ``count_good`` is incremented.
5. Otherwise ``count_errors`` is incremented and ``status.error`` is set. If the slot's retry count is below ``retry_limit`` the slot is resubmitted with the next generation and its retry count incremented. Otherwise the slot is held as failed, with its bank, until software discards it (``discard`` register), which frees the slot and the bank.

A completion entry that is not 4 DWs long is dropped and counted in ``count_unsupported``.

Enable, halt and restart
~~~~~~~~~~~~~~~~~~~~~~~~

``control.enable`` starts at 0. Software sets it once both queues exist on the drive. While enabled and not halted the port drives ``unit_enable`` to 1 and takes descriptors. On a rising edge of ``control.enable`` the SQ tail and CQ head go to 0, the expected phase to 1, ``status.halted`` to 0, and every busy slot that is not failed is resubmitted in slot order, with a new generation. Reads of the data window and of the submission window are served whether the port is enabled or not. While the port is disabled or halted, completion entries change nothing and are counted in ``count_stale``. A doorbell that the transmit assembler took before the port was halted or disabled is still sent, and no further doorbell is taken.

A reset of the port's receive path alone (``rx_rst_n``) sets ``status.halted``, because completions and requests in flight are lost. A receive reset that is still held when a core reset ends sets ``status.halted``. A halted or disabled port drops ``unit_enable``. A descriptor that still arrives takes a slot and is submitted when the port is next enabled. A halted port keeps its slots and banks. Software recovers it by deleting and creating both queues on the drive, then writing ``control.enable`` to 0 and back to 1, which resubmits the kept units.

Where requests meet on one slot, one SQ entry or the bank-free output, the outcomes are:

================================================================== ============================================================================
Case                                                               Outcome
================================================================== ============================================================================
descriptor beside a retire or a discard                            The descriptor takes the lowest slot that was free at the start of the
                                                                   cycle, never a slot that the retire or discard frees in it.
submission beside a retire                                         A submission takes a pending slot and a retire matches only a submitted one,
                                                                   so they never meet on one slot.
good completion beside a held discard                              The completion frees its slot and bank. The discard waits for the next cycle
                                                                   without a good completion, so ``bank_free_valid`` carries one bank in each
                                                                   cycle. Completion entries are at least two cycles apart, so a discard waits
                                                                   at most one cycle.
error completion beside a held discard                             Both take effect in the cycle, since an error completion frees no bank.
discard of a slot that is not failed                               The request is taken and does nothing.
completion entry in the cycle of the enable edge                   The entry is ignored and counted in ``count_stale``, because the port is not
                                                                   yet enabled in that cycle. The new head, phase and tail apply from the next
                                                                   cycle.
enable edge beside a receive reset                                 The port stays halted, while the edge still clears the tail, head and
                                                                   doorbells and makes the kept slots pending. An edge while the receive reset
                                                                   is held, or in the cycle in which it ends, leaves the port halted, so
                                                                   software sets ``control.enable`` again after the reset has ended.
enable edge beside a descriptor or a discard                       The descriptor's slot is pending and is submitted after the edge. The
                                                                   discard is served.
fetch of an SQ entry in the cycle of its submission or the next    The entry is built from the slot that the map held before, because the map
                                                                   is written one cycle after the submission. The doorbell that announces the
                                                                   entry leaves later.
slot or setting that changes while an entry is fetched             Each 64-bit word of the entry is built as its turn in the read comes, so the
                                                                   words can come from before and after the change.
================================================================== ============================================================================

Registers
---------

The register ring is a chain of nodes: the top's node 8 at the west end, then partitions 0 to 7 from west to east. A packet enters at ``ring_in_*``, passes node 8 and nodes 0 to 7, one ring_clk cycle for each node, and leaves at ``ring_out_*``. A node serves a packet whose ``valid`` is 1, ``done`` is 0 and ``node`` is its own number. It holds the packet (the ring carries ``valid`` 0 after it) until the access has been made in the core_clk domain, then sends it on with ``done`` at 1 and, for a read, the register's value in ``data``. ``error`` is set for an address that has no register, in which case a write changes nothing and a read returns 0. A packet for another node passes unchanged. A packet that comes out with ``done`` at 0 found no node of its number or found its node busy, and must be sent again.

The ring master must wait for each packet to come out before sending the next. If it does not, a packet for a node that is busy passes through with ``done`` at 0, and a served packet waits in its node until the ring slot behind it is empty.

A write to a read-only register changes nothing and is not an error. The ring takes packets from the fourth ring_clk edge after ``ring_rst_n`` is released, and ``ring_out_valid`` is 0 while the ring is in reset. A write that its node made before a core reset acts is cleared by the reset even if its packet comes out after it. Only an access that the reset cuts short is made again, after the reset. Registers keep their values through a ring reset, and return to their reset values on a core reset. A ring reset loses a packet that a node holds, but the node's access may already have been made in the core domain, so a write that is sent again has the same effect. Counters are 32 bits, wrap, and are cleared only by a core reset. A counter read returns every event up to two core_clk cycles before the cycle in which the node makes the access. ``count_unsupported`` counts two events in a cycle in which the decoder and the completion generator each report one. Reading has no side effect.

Partition registers (nodes 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ================= ===== ======== ==================================================================
Addr  Name              Acc   Reset    Fields
===== ================= ===== ======== ==================================================================
00h   id                R     —        7:0 port_id, 15:8 QUEUE_DEPTH, 23:16 QUEUE_ENTRIES
01h   control           RW    0        0 enable
02h   status            R     0        0 halted, 1 error (an error completion since enable), 2 overrun, 3 failed slot present
03h   nsid              RW    1        namespace ID
04h   sq_base_lo        RW    0        submission window base 31:0 (bits 10:0 read as 0)
05h   sq_base_hi        RW    0        submission window base 63:32
06h   cq_base_lo        RW    0        completion window base 31:0 (bits 8:0 read as 0)
07h   cq_base_hi        RW    0        completion window base 63:32
08h   data_base_lo      RW    0        data window base 31:0 (bits 17:0 read as 0)
09h   data_base_hi      RW    0        data window base 63:32
0Ah   sq_doorbell_lo    RW    0        SQ tail doorbell address 31:0 (bits 1:0 read as 0)
0Bh   sq_doorbell_hi    RW    0        SQ tail doorbell address 63:32
0Ch   cq_doorbell_lo    RW    0        CQ head doorbell address 31:0 (bits 1:0 read as 0)
0Dh   cq_doorbell_hi    RW    0        CQ head doorbell address 63:32
0Eh   max_payload       RW    0        1:0 code, 128 x 2^code bytes (3 reads as 2)
0Fh   completer_id      RW    0        15:0 ID for completions and doorbells
10h   nlb               RW    8000Fh   15:0 NLB of every write, 19:16 PRINFO (reset value: PRACT set)
11h   retry_limit       RW    2        1:0 resubmissions of a failed write
12h   discard           W     —        writing ``1 << 8 | slot`` discards a failed slot, other values do nothing
13h   failed            R     0        15:0 one bit for each failed slot
14h   count_good        R     0        good completions
15h   count_errors      R     0        error completions
16h   count_stale       R     0        completion entries ignored (not at head, wrong phase, or unmatched CID)
17h   count_unsupported R     0        TLPs answered with unsupported request or dropped
18h   count_parity      R     0        beats with a parity error
19h   sq_tail           R     0        4:0 SQ tail
1Ah   cq_head           R     0        4:0 CQ head, 8 expected phase
===== ================= ===== ======== ==================================================================

The ring writes the registers of access RW and ``discard``, and the logic writes the status fields and counters, so no register is written by both. A ring write of a setting while the port is in use takes effect where the logic reads the setting:

============================================== ================================================================================
Register                                       Read by the logic
============================================== ================================================================================
``control.enable``                             in every cycle, and a rising edge acts in the cycle after the write
``nsid``, ``data_base``, ``nlb``, ``prinfo``   for each 64-bit word of a submission entry, as the drive's read of it is served
``sq_base``, ``cq_base``, ``data_base``        at the header beat of each received TLP, to classify it
``max_payload``                                at the start of each completion of a served read
``completer_id``                               as each completion header and each doorbell leaves for the transmit queue
``sq_doorbell``, ``cq_doorbell``               in the cycle in which the doorbell is taken
``retry_limit``                                at each error completion
``discard``                                    once, as a request held until it is served
============================================== ================================================================================

Top registers (node 8)
~~~~~~~~~~~~~~~~~~~~~~

======== =============== ===== ========= ========================================================================================================
Addr     Name            Acc   Reset     Fields
======== =============== ===== ========= ========================================================================================================
00h      id              R     —         7:0 NUM_BANKS, 15:8 NUM_PORTS
01h      unit_blocks     RW    16        15:0 LBA increment of one unit
02h      status          R     0         0 a completed unit is waiting for a drive, 1 ingest stalled for a bank since reset
03h      free_banks      R     NUM_BANKS 5:0 banks in the pool
04h      units_lo        R     0         units that have taken a bank, bits 31:0 (the next sequence number)
05h      units_hi        R     0         units that have taken a bank, bits 47:32
06h      stall_cycles    R     0         cycles with ingest_valid at 1 and ingest_ready at 0, except while the core reset holds ingest_ready at 0
08h+2d   lba_base_lo(d)  RW    0         drive d's next LBA, bits 31:0
09h+2d   lba_base_hi(d)  RW    0         drive d's next LBA, bits 47:32
18h+d    drive_limit(d)  RW    4         4:0 most units drive d may hold, 1 to 16 (0 is taken as 1, above 16 as 16)
20h+d    drive_units(d)  R     0         4:0 units drive d holds
28h+b/8  owner(b)        R     0         4 bits a bank (b%8 gives the nibble): 3 valid, 2:0 port
======== =============== ===== ========= ========================================================================================================

Writing ``lba_base_lo(d)`` or ``lba_base_hi(d)`` sets that half of the drive's next LBA, which reads back as it grows, and Stripe allocation gives the outcome of a write that meets a descriptor for the drive. ``drive_limit`` reads back the clamped value. ``units_lo``, ``units_hi``, ``free_banks``, ``drive_units``, ``owner`` and the next LBA read back up to two cycles after the event that changes them. ``units_lo`` and ``units_hi`` are not read together, so software reads high, low and high again.

Clocks
------

========== ============================ ======= =====================================================
Clock      Source                       Period  Notes
========== ============================ ======= =====================================================
core_clk   pin                          1.0 ns  the whole core of both levels
rx_fclk    pin of each port             2.0 ns  receive capture and the FIFO write side only
tx_clk     core_clk / 2 in each port    2.0 ns  transmit pin registers, divider free-running, never reset
tx_fclk    tx_clk, forwarded on the pin 2.0 ns
ring_clk   pin                          10 ns   ring registers of every node
========== ============================ ======= =====================================================

The clocks of different pins are asynchronous to each other. tx_clk is related to core_clk with a fixed phase.

Resets
------

Every clock domain has its own reset. Each reset pin is synchronized in every domain that it clears by two flip-flops, and both its assertion and its release act at a clock edge of that domain. No port takes a transfer while the logic behind it is in reset. Each handshake output is driven by a register that goes to 0 at the first edge at which the synchronized reset is seen, and the logic behind it is held in reset from the following edge, so that a transfer accepted at that edge is dropped by the reset rather than taken in it. Because the synchronizer takes two edges, a transfer can still complete at the first three edges after the reset pin falls. Such a transfer is dropped by the reset. Handshake outputs reach 0 within these bounds after their reset pin falls: ``ingest_ready`` and ``ring_out_valid`` by the third edge of their own clock, tx valid by the fourth tx_clk edge after ``core_rst_n`` falls, and the rx ready bit in ``tx_data`` by the seventh tx_clk edge after ``rx_rst_n`` or ``core_rst_n`` falls, because it crosses from the rx_fclk domain. The tx_clk divider is never reset, but it is loaded once in the first core_clk cycle after a core reset ends, so that its phase is known, which stretches one low phase of ``tx_fclk`` to 2 ns when the divider had the other phase. Outputs of the tx domain change only at tx_clk edges, also on reset.

A TLP that is being sent on tx when ``core_rst_n`` falls can stop without its end beat. It can stop at any tx_clk edge up to the fourth and is never continued. The beats sent before it stops follow the usual rules, including gaps that the tx ready forces. The controller must discard a TLP whose end beat has not been sent by the fourth edge, and the first valid beat after the reset is a start beat.

============ ===================================== ================================================================================
Reset        Minimum length                        What it clears
============ ===================================== ================================================================================
core_rst_n   32 core_clk cycles, with rx_fclk      core_clk and tx_clk logic of both levels: pool, owner table, allocator, slots, queues, counters and registers, the
             running                               FIFO read side and, through a synchronizer, its write side. ingest_ready stays 0 for at least 3 and at most 8 cycles after the release.
pN_rx_rst_n  16 rx_fclk cycles, with core_clk      port N's capture registers and FIFO write side and, through a synchronizer, the FIFO read side and the decoder.
             running                               Sets status.halted. Slots, banks and registers are kept.
ring_rst_n   8 ring_clk cycles, with core_clk      every node's ring registers and its ring-side handshake. A packet in flight is lost. Registers keep their values.
             running
============ ===================================== ================================================================================

Applied together, every reset must last the longest of these. test_mode holds every synchronized reset inactive, so that scan shift and capture see no reset.

Test modes
----------

============ ======== ========= ===============================================================
Mode         scan_en  test_mode Clocks
============ ======== ========= ===============================================================
func         0        0         as above
shift        1        1         every clock pin at 10 ns; tx registers clocked by core_clk through the divider bypass; every clock gate open
============ ======== ========= ===============================================================

Every flip-flop except the reset synchronizers and the data synchronizers' stages is on a scan chain, and a chain holds the flip-flops of one clock domain only.
