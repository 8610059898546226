Specification
=============

Aizpute-NHC is the record side of a recorder chip's storage front end. It takes a 256-bit valid/ready stream at one beat per core_clk cycle, which is 32 GB/s at 1.0 GHz, collects the stream in 8 KiB units held in a pool of single-port SRAM banks, and writes each unit to one of eight NVMe drives. For each drive the block is the NVMe host. It builds write commands, rings the drive's doorbells, serves the drive's reads of submission entries and data, and retires the drive's completions. The PCIe link and transaction layers are in eight root-port controllers outside the block, and each controller is attached by a pair of 144-bit source-synchronous buses. The block is built in ASAP7 with fakeram7_256x256 banks and is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for hold.

Ports, sideband bits, TLPs, registers, reset lengths and test modes are specified in the Interface and are not repeated here.

Levels
------

========= =========== ========================== ======= =============== ==========
Level     Module      Instances                  Routing Planned cells   Cell limit
========= =========== ========================== ======= =============== ==========
top       aizpute_nhc one strip                  to M7   18,000          36,000
partition nhc_port    u_port0 to u_port7, all R0 to M6   25,000 each     50,000
========= =========== ========================== ======= =============== ==========

The partition is hardened once and placed eight times, west to east, each facing its root-port controller. It holds no macro, and its index comes from the ``port_id`` strap, which is tied at the top. The top holds the bank pool, the stripe allocator, the write fanout, the read crossbar and node 8 of the register ring.

The planned size is 8 x 25,000 + 18,000 = 218,000 cells, counted at synthesis. The cell limits of the sign-off configuration are twice the estimates. Placed counts, which add repeaters, hold buffers and clock trees, are reported beside the synthesized counts. The parameters and the unit geometry are those of the Interface, and NUM_BANKS is set as described in `NUM_BANKS selection`_.

Top units
---------

Ingest
   ``ingest_data`` and ``ingest_valid`` are registered at the north pins. ``ingest_ready`` is driven by a register, and a two-entry skid buffer takes the beats that arrive while the registered ready catches up with a stall.

Stripe allocator
   The lowest-numbered free bank is taken at the first beat of each unit, so ingest can stall only at a unit boundary with no free bank. When the last beat is written, the unit is queued for a drive. The unit at the head of the queue goes to the next drive in round-robin order that is enabled and holds fewer units than its ``drive_limit``. The descriptor carries the bank, the drive's next LBA and the unit's 48-bit sequence number. At most one descriptor is issued every third cycle, so bank, LBA and sequence number travel on a shared bus, with a valid bit for each port. The bus is launched by one register copy for each half of the strip, at the middle of the pins of its four partitions, and both copies are loaded in the same cycle with the same descriptor, one cycle after the allocator has registered it, so that no launch register is more than about a quarter of the strip from a partition and no copy's input passes the drive's LBA multiplexer. A single launch register reached the far end across the whole strip and missed setup at SS (top-signoff-5), and copies loaded through the multiplexer in the issue cycle missed it at their inputs (top-signoff-6). A drive that reaches its limit is skipped, which bounds the banks that a paused drive can hold and keeps it from stalling the others.

Write fanout
   The ingest register feeds a west and an east launch register at the centre of the north band. Each drives 256 data bits, the row and the bank enables outward to its half of the banks. One bank is written per cycle, at the row given by the beat index (word[9:2]).

Read crossbar
   NUM_BANKS banks by eight ports, with 64-bit words and a fixed latency of READ_LATENCY cycles. A bank takes requests only from its owner port, so requests never contend. The strip is split at its centre into a west and an east half. Pair p lies in the west half when its column, ((2p + 1) x 8) / (2 x PAIRS) with PAIRS = (NUM_BANKS + 1) / 2, is below 4, which puts the first PAIRS / 2 pairs (rounded down) in the west half. For each port the half that it sits under is its near half (ports 0 to 3 west, 4 to 7 east) and the other is its far half. A request for a near bank is registered in that bank's channel together with the owner's port. A request for a far bank is registered in the port's request relay, which sits at the north end of the gap between the two middle pairs, level with the banks' address pins. The relay decodes the bank, all five bits of it, to one chip enable for each bank of the far half and drives them, the row and the word select along the north end of the macro row. Each bank's owner select takes the enable, row and select of its owner's relay, so that a far request from any other port is dropped at the bank.

   At E3 each bank holds its selected word and a return flag of one bit per port, which gates the word onto the owner's lane. The owner table alone cannot select the lane, because a port can own up to ``drive_limit`` banks, and several of them can hold a word in their output registers at once. Each port has a near lane, which collects the words of its near banks and ends in the port's slice above its partition, and a far lane, which collects the words of its far banks and ends in the port's return relay at the centre of the crossbar band. A lane is a chain of AND-OR stages, one in each pair's channel, and each stage ANDs the pair's words with their flags and ORs them into the passing lane. Each flag is held in four registers, one for each 16 bits of the word (the first also gates the valid bit), so that no flag register drives more than 17 lane gates. The slice and the relay both register at E4, and their OR goes to the partition. Every valid, flag and chip-enable register of the path is loaded every cycle and cleared by reset, and the slice and relay data registers are loaded every cycle from lanes that are zero without a flag, so the return bus is zero in every cycle without a word. Synthesis maps every bank slice, lane stage, slice and relay on its own before the top is flattened, so that no logic on the long-haul wires is shared between banks and a lane stays a chain with one stage for each pair.

Ring node
   Node 8 sits at the west end of the north band and holds the allocator settings, the drives' LBA bases and limits, the bank owner table and the top's counters.

Partition units
---------------

Receive capture (rx_fclk)
   The rx bus is registered at the pins, and valid beats are written into a 16-entry asynchronous FIFO with Gray-coded pointers, which is read on core_clk. The transmit stream's ready bit is taken from the pin register through its own two-flop synchronizer and never through the FIFO, because the rx bus can stay idle for long stretches. The receive ready is computed on the FIFO's write side and reaches the tx pin register through a two-flop synchronizer.

TLP decoder
   Requests are classified as the Interface gives. After any reset that clears the receive path, and after a parity error, the decoder discards beats up to the next start beat.

Queue engine
   QUEUE_DEPTH slots, one for each outstanding write. The command ID is ``{generation, slot}``, and the generation counts every submission of the slot, resubmissions included. A descriptor takes the lowest free slot, its slot number goes into the SQ map at the SQ tail, and the SQ tail doorbell is scheduled. Each 64-byte submission entry is built from the slot at the moment the drive fetches it. A completion entry is retired in one cycle (head and phase check, ID lookup, slot update). Every entry that arrives at the CQ head with the expected phase advances the head and phase and schedules the CQ head doorbell, whatever its ID and status, so an unmatched or failed entry cannot hang the port. A good completion then frees the slot and returns the bank to the top. An error status resubmits the slot with the next generation until ``retry_limit`` is reached, after which the slot is held as failed, with its bank, until software discards it.

Enable and halt
   A rising edge of ``control.enable`` clears the SQ tail, the CQ head and the halt, sets the expected phase to 1, and resubmits every kept slot that has not failed, with a new generation. A receive reset alone halts the port, because requests and completions in flight were lost. The drive's queues must then be recreated and the port restarted by clearing and setting ``control.enable``. A core reset clears the slots and the pool and leaves the port disabled.

Completion generator
   It splits each served read into completions of at most ``max_payload`` bytes, with data from the crossbar at one 64-bit word per cycle or from the submission-entry builder. A read of a bank that the port does not own is answered with Unsupported Request and never reaches the crossbar. The return buffer holds the five words in flight and the stall registers.

Transmit assembler
   It merges completions and doorbells, moves them from core_clk to tx_clk and drives the tx beats from pin registers. The tx domain has its own reset synchronizer on tx_clk, so tx outputs change only at tx_clk edges, also on reset.

Ring node
   Node ``port_id``, with the queue, window and doorbell addresses, the namespace ID, payload size, retry limit, enable and counters. Its ring ports are registered at the pins on both sides.

Read path
---------

====== ============================================= ============================================= ==========================================================
Edge   Near bank                                     Far bank                                      Registered
====== ============================================= ============================================= ==========================================================
E0     partition, north pins                         partition, north pins                         request valid, bank[4:0] and word[9:0]
E1     top, the bank's channel                       top, the port's request relay                 the owner's request and port, or the raw request
E2     SRAM, from the channel register               SRAM, from the relay through the owner select address and chip enable, inside the macro
E3     top, the bank's channel                       top, the bank's channel                       the 64-bit word selected from 256 by word[1:0], and the flag
E4     top, the port's slice                         top, the port's return relay                  the lane and its valid bit
E5     partition                                     partition                                     return data, from the OR of slice and relay
====== ============================================= ============================================= ==========================================================

A request launched by E0 at edge n is captured by E5 at edge n + 5, whichever bank it reads, so a port's words never meet on its return path: a far read at n and a near read at n + 1 reach E4 in the relay at n + 4 and in the slice at n + 5, and each E4 register is zero in the other's cycle. The completion generator serves one read at a time, and consecutive reads are at least four cycles apart, so in practice a port's bank changes between words no faster than that. A far read is judged by the owner that the bank held in the cycle of its E1, as a near read is in the channel, so a near and a far read that race a change of owner have the same outcome.

Each stage has one core_clk cycle. At SS, 1,000 ps less the 30 ps setup uncertainty, the 5% derates, clock-to-Q and setup leave about 850 ps, and logic plus wire is planned at 700 ps or less. The first layout pass measured 85 to 95 ps per 100 um for a repeated M6 haul and about 125 ps for each 147 um lane hop with its gate, on extracted parasitics, so a haul of the whole strip (about 950 um) cannot fit one cycle. Every haul below is at most about 630 um.

============ ================================================= ================================================================
Stage        Longest path                                      Planned delay at SS
============ ================================================= ================================================================
E0 to E1     partition 0 or 7 to its request relay, about      about 600 ps of wire and the partition's 30 ps pin share; the
             520 um across and 105 um up                       bank is decoded after the relay's register
E0 to E1     partition to a near bank's channel, about 550 um  about 520 ps of wire, plus the owner select and bank compare
E1 to E2     request relay to bank 0's or bank 15's address    about 500 ps of wire, plus the decode, the owner select and the
             pins, about 540 um along the macros' north end    SRAM's setup, about 560 ps
E2 to E3     SRAM access and word select                       218 ps access (typical view), 240 ps with the 10% derate,
                                                               about 330 ps in all
E3 to E4     far lane to the return relay, four stages and     about 520 ps
             about 520 um
E4 to E5     return relay to partition 0 or 7, about 520 um    about 480 ps of wire and the OR with the slice
============ ================================================= ================================================================

The SRAM clock pins are clocked with the top's registers and get no lead, because the far E1 to E2 path is a long haul and the lead of the first pass (70 ps) failed hold at FF on write data (-87.9 ps at bank 8, top-signoff-3). The fakeram inputs need 50 ps of hold, 55 ps with the typical-view derate, and this is met at FF by the placement of the channel registers and by delay cells on the short branches (the relays' branches to pairs 3 and 4, about 75 um, and the write data near the centre), not on the long ones.

Memories
--------

================================ ========= ===========================================================
Memory                           Level     Implementation
================================ ========= ===========================================================
bank pool                        top       NUM_BANKS fakeram7_256x256, single port, behind the SRAM wrapper
receive FIFO                     partition 16 entries of flip-flops, sized from the ready latency
slot table, SQ map               partition flip-flops, 16 slots and QUEUE_ENTRIES map entries
return buffer, skid buffers      both      flip-flops
================================ ========= ===========================================================

The fakeram view is typical only, so every figure that rests on it is an estimate.

Clocks, resets and modes
------------------------

============ ================================== ======== ================== ==============================================
Clock (SDC)  Source                             Period   Uncertainty (hold, Target
                                                         setup)
============ ================================== ======== ================== ==============================================
core_clk     pin, chip clock generator          1.0 ns   10, 30 ps          skew 100 ps across the hierarchy, insertion 600 ps
pN_rx_fclk   pin, forwarded with the rx bus     2.0 ns   10, 60 ps          per port insertion 350 ps, skew 80 ps
tx_clk       core_clk / 2, divider in each port 2.0 ns   10, 30 ps
pN_tx_fclk   tx_clk, forwarded on the output    2.0 ns   10, 60 ps          insertion 700 ps from the core_clk pin
ring_clk     pin                                10 ns    10, 300 ps
============ ================================== ======== ================== ==============================================

In the partition the forwarded clocks are named ``rx_fclk`` and ``tx_fclk``. The rx inputs are timed against the rx_fclk edge at the pin, since the interface is source synchronous. The clocks of different pins are asynchronous to each other, and tx_clk is related to core_clk with a fixed phase.

The crossings are:

- rx_fclk to core_clk by the receive FIFO
- rx_fclk to tx_clk for the transmit ready bit, from the rx pin register through a two-flop synchronizer
- rx_fclk to tx_clk for the receive ready, from the FIFO's write side through a two-flop synchronizer
- ring_clk to core_clk and back by a request and acknowledge handshake with held data
- core_clk to tx_clk as related clocks of fixed phase
- every reset by a synchronizer in each domain that it clears

Every clock domain has its own reset (``core_rst_n``, ``ring_rst_n`` and one ``pN_rx_rst_n`` for each port). ASAP7 scan flops have no reset pin, so logic takes a synchronized reset synchronously. Each reset pin is sampled by two plain flip-flops in every domain that it clears, and both its assertion and its release act at a clock edge of that domain. These synchronizers and the stages of the data synchronizers are the only flops outside the scan chains. Every handshake output (ingest ready, the ready and valid bits of the tx sideband, the ring node's output) is driven by a register that goes to 0 at the first edge at which the synchronized reset is seen, and the logic behind it is held in reset from the following edge. A transfer accepted at that edge is therefore dropped by the reset rather than taken in it, and outputs never change between clock edges. In the top this following edge loads several registers from the synchronizer at once, one for the ingest, write fanout and ring node, one each for the allocator and the top's registers, and one for each bank slice and port slice, so that every copy reaches its own loads within the cycle. The allocator's registers for the partitions' inputs take the copy of their port's slice. The tx divider runs free with no reset. A reset of either side of the receive FIFO clears both pointers through a synchronizer, and the receive ready stays 0 until both sides are out of reset. The minimum reset lengths are those of the Interface.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1, every clock pin runs at 10 ns, the divider is bypassed by a clock mux so that tx flops shift on core_clk, every clock gate is open, and ``test_mode`` holds the synchronized resets inactive. Scan is full, and a chain never mixes clock domains. Scan ports are declared in the RTL of both levels.

Floorplan
---------

The block is a strip of about 6:1, 1,090 x 182 um, between the capture block to the north and the root-port controllers to the south. From south to north it holds five bands.

============== ============ =============================================================================
Band           Height (um)  Contents
============== ============ =============================================================================
edge           2            top stubs from the south pins to the partitions
partition row  55           eight partitions of 125 x 55 um with 10 um channels, each under its controller
crossbar band  22           eight port slices (near-lane E4), one above each partition, and the eight
                            return relays (far-lane E4) at the centre, clear of the clock trunk
macro row      84 + 2 x 2   eight bank pairs with 2 um halos, one pair above each partition
north band     15           ingest pins and registers at the centre, write launch registers, allocator,
                            top ring node at the west end
total          182
============== ============ =============================================================================

The eight request relays sit in the gap between the two middle pairs, at the north end of the macro row, level with the banks' address and enable pins. The gap is about 41 um wide at 16 banks and about 12.7 um at 20 banks, where the relays' region grows down the gap to keep its area. The figures below are the plan's first sizing; the built outline of each level is given in the README.

The width is 8 x 125 um of partitions, 7 x 10 um of channels and 10 um at each end, which is 1,090 um, so the slice pitch is 135 um. Each slice holds a partition, its port slice and a bank pair. A fakeram7_256x256 is 33.25 x 84 um with its pins on one edge. In each pair the west macro is mirrored (MY) and the east one is placed R0, so that both pin edges face a 40 um channel that holds E1 to E3 and the lane gates. A pair is then 2 x 33.25 + 40 = 106.5 um wide, and 28.5 um remain between neighbouring pairs.

With 12 or 20 banks the pairs are spread evenly along the row. Ten pairs with 2 um outer halos need 10 x 110.5 = 1,105 um, so 20 banks fit the 1,090 um strip only with pair channels of at most 38.5 um and no gap between pairs, or with a wider strip.

The partition outline is sized from the scan-inserted placed area at 58% utilization. The planned outline of 125 x 55 = 6,875 um² holds 3,990 um² of placed cells at 58%. That is about 50% at synthesis, because the scan swap adds about 9% (each flop grows from 1.08 to 1.35 um wide, and flops take about a third of the area) and taps and repair add about 6% more (0.50 x 1.09 x 1.06 = 0.58). Once the first scan-inserted partition is placed, the outline is set to its placed area divided by 0.58. The channels between partitions are 10 um, under the 12 um limit.

M5 and M7 are vertical. The partitions route up to M6 with their power pins on M6, and the top routes to M7, whose straps join the partitions' M6 straps. The top routes nothing horizontal above the partitions, so its long horizontal wires use M6 over the macro row and M2, M4 and M6 in the crossbar and north bands. The partition's south pins are on M5 in the controller's order: the rx group to the west with rx_fclk at its centre, and the tx group to the east with tx_fclk at its centre. Inside the partition, receive capture and the FIFO write side are placed in the south-west, the tx pin registers and the divider in the south-east, and the queue engine and completion generator between them, close to the north pins. Scripts find macros, partitions and pins by query and place them by these rules.

Wires at a vertical cut
~~~~~~~~~~~~~~~~~~~~~~~

The top's horizontal tracks at any vertical cut are those of M6 over the crossbar band, the macro row and the north band, 22 + 88 + 15 = 125 um at a 64 nm pitch, which is 1,953 tracks. The top's M6 straps must leave at least 1,600 of them, so they may take up to about 18%. The wires that can cross one cut are:

============================= ============================================== =========
Group                         Derivation                                     Wires
============================= ============================================== =========
return lanes                  8 ports x (64 data + valid), near and far      about 715
                              lanes together at the worst cut
read requests                 8 ports x 16 to the relays and near banks,     128 to 176
                              and relay enables, rows and selects
write fanout                  256 data, 8 row, up to 10 bank enables         274
descriptors                   one bus a half, 5 + 48 + 48, and 8 valid bits  109
bank free, unit enable        8 x 6 + 8                                      56
owner table to the channels   4 bits a bank, 16 banks                        64
scan chains                   4 partitions x 4 chains, in and out            32
total                                                                        about 1,310
============================= ============================================== =========

The total is an upper bound, since not every group reaches its maximum at the same cut, and it uses about 82% of 1,600 tracks (about 1,355 wires at 20 banks). The worst cut is near x = 500 um, where the near lanes of the west ports and the far lanes of the east ports run side by side. The return lanes, requests and write fanout grow little with the bank count. Per-port descriptor buses (8 x 102 wires) would not fit, which is why the four partitions of each half share their half's bus. A copy's input and its output to the partitions of its half run side by side only between the copy and the allocator.

Clock tree
----------

core_clk enters at the north centre. A hand-placed trunk runs down to the crossbar band and then west and east to eight slice taps. Each tap drives its partition's core_clk pin and a local tree for the top's flops and SRAMs in that slice, whose insertion matches the partition's internal insertion. The SRAM clock pins hang on the register tree with no lead. In each partition the divider is fed by an early branch from the core_clk pin. The tx_clk tree drives the tx pin registers, and tx_fclk is taken from the same tree's leaf through a branch whose delay matches the registers' clock-to-Q plus about 25 ps, so that the data lead the clock slightly. Each rx_fclk has its own tree from its pin to the capture registers, and ring_clk runs along the strip from the west edge.

====================================== =========== ===========
core_clk insertion at SS               Budget (ps) Target (ps)
====================================== =========== ===========
trunk, core_clk pin to the slice tap   200
partition tree, or the top's local     250
tree matched to it
taps and pin stubs                     100
total                                  550
total with the 5% derate               578         600
====================================== =========== ===========

The first layout pass measured 406 ps for the trunk, in stages of 75 to 100 um of minimum-width wire at 45 to 56 ps each, so the trunk is built on wide wire (M6 and M7 take 160 nm and more in their width tables) with SLVT drivers, and held to 200 ps at every tap.

====================================== =========== ===========
tx_fclk insertion at SS                Budget (ps) Target (ps)
====================================== =========== ===========
core_clk trunk                         200
branch to the divider                  60
divider, its inverter and bypass mux   150
tx_clk tree                            100
matched branch to tx_fclk              95
pin stub                               20
total                                  625
total with the 5% derate               660         700
====================================== =========== ===========

The divider path is built of SLVT cells. The partition's side of this budget (branch, divider, tx_clk tree, matched branch and stub, 425 ps) measured 532 to 644 ps on the first pass, so each of its terms is reported at SS in the partition's tree stage and held to its figure.

Timing budgets
--------------

Transmit window
~~~~~~~~~~~~~~~

Every tx data bit must change within 100 ps of tx_fclk at the pins. The check subtracts the uncertainty, so a bit may lag tx_fclk by at most 100 − 60 = 40 ps and lead it by at most 100 − 10 = 90 ps, with 5% derates on both paths, at SS and at FF. From the tx_clk leaf the data path is the register's clock-to-Q and a 30 ps stub, and the clock path is the 95 ps matched branch and a 30 ps stub. The register's clock-to-Q at SS is 56 to 92 ps, depending on its size and load.

============================== ========================================================== ========== =======
Case at SS                     Arithmetic                                                 Result     Limit
============================== ========================================================== ========== =======
lag, slow register             1.05 x (92 + 30) − 0.95 x (95 + 30)                        9 ps lag   40 ps
lead, fast register            1.05 x (95 + 30) − 0.95 x (56 + 30)                        50 ps lead 90 ps
============================== ========================================================== ========== =======

The paths up to the tx_clk leaf are common to data and clock and cancel. Even with the derates the bits spread by about 60 ps among themselves, within the 100 ps allowed between any two of them. FF delays are shorter, and the same arithmetic scales down with them.

The controller samples tx_data on the falling edge of tx_fclk, 1,000 ps after the rising edge, with 0.6 ns setup and 0.3 ns hold. Data that settle 100 ps after the rising edge and stay until 100 ps before the next one leave 1,000 − 100 − 600 = 300 ps of setup margin and 1,900 − 1,000 − 300 = 600 ps of hold margin at the pins, which also bounds the duty-cycle error and flight-time mismatch that the chip may add.

Receive inputs
~~~~~~~~~~~~~~

rx_data arrives 0.5 to 1.0 ns after the rx_fclk edge at the pin and is captured on the next rising edge. With the 350 ps insertion target, setup leaves 2,000 − 60 − 1,000 + 0.95 x 350 = 1,273 ps for the pin-to-register path and setup. Hold leaves 500 − 1.05 x 350 − 10 = 122 ps plus the path delay for the register's hold time.

Ready latencies
~~~~~~~~~~~~~~~

The receive FIFO lowers its ready when fewer than 12 of its 16 entries are free, so at least 11 are free when ready falls. One beat may be in the rx pin register, and the controller may send 4 more after ready falls at the pins, so ready must reach the tx pins within 11 − 4 − 1 = 6 cycles of the write that crossed the threshold. The ready register, a synchronizer of up to 3 cycles and the tx pin register take 5, which leaves one entry spare. In the other direction the block may send 6 tx beats after the rx pin register captures a 0. The synchronizer takes up to 3 tx_clk cycles, so the transmit pipeline between the stop point and the pins may hold at most 3 beats.

Port budgets
~~~~~~~~~~~~

At the top, the ingest ports have 450 ps of input and output delay, which leaves 1,000 − 450 − 30 = 520 ps between the pins and the ingest registers beside them. The ring ports have 4 ns.

Every partition port towards the top is registered on both sides. The partition keeps at most 150 ps between a core_clk port and its register, and the top gets the rest of the 850 ps stage budget, for example 700 ps for the E0 to E1 haul. On a ring hop between partitions, each partition keeps at most 4 ns less the 0.3 ns uncertainty between its ring register and its pin (input and output delays of 6 ns at the partition), so a hop takes at most 2 x 3.7 = 7.4 ns plus the 10 um channel against 9.7 ns. In shift mode the top's ports have 40% of the 10 ns period outside the block, as the specification's limits give, and the partition's scan ports have input and output delays of 6 ns like its ring ports.

Power and threshold voltage
---------------------------

Static IR drop is limited to 3% of the supply per rail, split into 1% for the partition and 2% for the top, since their drops add. At the 0.70 V typical supply that is 7 mV and 14 mV. Each macro is assumed to draw 6 mW, so the pool draws 96 mW at 16 banks (72 mW at 12, 120 mW at 20), spread along the macro row. The top's drop is measured from its M7 pins, and the chip's own grid above them is outside this budget.

SLVT cells are at most 32% of the cells in each level and overall. At the estimates that is 8,000 cells in a partition, 5,760 in the top and 69,760 in all.

Throughput
----------

A unit is 256 beats, filled in 256 ns at one beat per cycle. With units striped over eight drives, each drive receives one every 8 x 256 ns = 2,048 ns, about 2.05 us, or 4 GB/s a drive. The drain time is a latency, from the SQ tail doorbell to the bank's return to the pool, and the workload sets it to 2.0 us x NUM_BANKS / 16. Drives keep up to QUEUE_DEPTH commands in flight, so throughput does not depend on the drain time. A bank is held while its unit fills and drains, and a new unit starts every 256 ns, so about (256 ns + drain time) / 256 ns banks are in use.

========= ============ ================ ==============================================
NUM_BANKS Drain time   Banks in use     With one drive paused at drive_limit 4
========= ============ ================ ==============================================
12        1.5 us       6.9              10.9
16        2.0 us       8.8              12.8
20        2.5 us       10.8             14.8
========= ============ ================ ==============================================

One paused drive therefore never stalls ingest at any accepted bank count. Two paused drives at the default limit need 16.8 banks at 16, so they stall ingest unless ``drive_limit`` is lowered to 3 (14.8 banks).

A port's transmit bus carries a unit's data in completions of ``max_payload`` bytes, each with a 3-DW header, in beats of 4 DWs at 2 ns. This bounds the drain time from below.

============ ================== =========== =========== ===========
max_payload  Completions a unit DWs each    Beats each  Time a unit
============ ================== =========== =========== ===========
128 bytes    64                 35          9           1,152 ns
256 bytes    32                 67          17          1,088 ns
512 bytes    16                 131         33          1,056 ns
============ ================== =========== =========== ===========

With a 256-byte payload the floor is about 1.09 us a unit, below the 1.5 us drain time at NUM_BANKS = 12. The entry fetch (5 beats) and two doorbells add a few beats. The transmit time also limits how many drives may pause. While some drives are skipped, the others receive units more often, and a drive keeps up only while its units arrive no faster than its transmit bus can serve them. With five drives left, each takes a unit every 1.28 us, which it can serve. With four left it is every 1.02 us, which it cannot, whatever the pool holds.

The workload must sustain one ingest beat per cycle (``ingest_rate_pct`` of 100), and its mean drain time scaled to 16 banks must lie between 1,800 and 2,000 ns.

NUM_BANKS selection
-------------------

NUM_BANKS is set within 12 to 20 from the first synthesized counts, to the value whose total comes nearest 218,000 cells. The total is eight partitions and the top, and the top grows linearly with the bank count. With P the partition's count, T the top's count at 16 banks and B the top's cells for each bank, NUM_BANKS is 16 + (218,000 − 8P − T) / B, rounded and limited to 12 to 20. At 20 banks the floorplan needs the narrower pair channels given under `Floorplan`_.

=========================================== =================== ==================
Figure (synthesis of the committed RTL)     Logic cells         All cells
=========================================== =================== ==================
partition (P)                               23,929              25,962
top at 16 banks (T)                         26,636              29,032
top at 12 banks                             22,663              24,604
top cells for each bank (B)                 993                 1,107
total at 16 banks, 8P + T                   218,068             236,728
=========================================== =================== ==================

Logic cells leave out buffers and ties, as the sign-off tool counts a synthesized netlist against its cell limits. By that count the total at 16 banks lies 0.03% above 218,000, and the formula gives 15.93. By the count of all cells it lies 8.6% above, and the formula gives 12. The top's own count moved by about 1,100 logic cells between revisions of its RTL during timing work, which is more than a bank, so the choice was left to the RTL freeze. The counts above are those of the frozen RTL, and by logic cells NUM_BANKS is 16.

Protocol model
--------------

The NVMe queue protocol between queue engine and drive, and bank ownership between allocator, queue engine and crossbar, are model-checked in Murphi before the queue engine's RTL is written. One model covers the messages (descriptor, doorbells, entry fetch, data reads, completion write, bank free, stale, mismatched and error completions) with a queue depth of 2 and three units. The other covers the retire pipeline cycle by cycle, with its slot table, CQ head and phase. They check ownership (no bank written while owned, none freed twice), data (a drive reads only its own unit), order (phase, and doorbells only after their entries are ready) and deadlock. ``make model`` runs them outside CI.

Protocol model findings
~~~~~~~~~~~~~~~~~~~~~~~

Both models pass (2.4 million, 3.2 million and 8.1 million states in three runs of about a minute each), and every wrong rule that was tried fails them. The rules that the models settled are part of this specification and are given in the document "Queue engine rules": how the five writers of the slot table meet in one cycle, the single submission stage that makes a retry take a new SQ entry with the next generation, descriptors taken while the port is halted, completions ignored while it is disabled, one bank free per cycle with a good completion ahead of a discard, doorbell flags that a pointer move keeps set, the restart rule for software, and the reach of the 12-bit generation (about 4.5 ms of stale completions). Rules that were tried and failed are recorded as counterexamples beside the models, and each is a directed case of the testbench's ``errors`` and reset runs.

Verification
------------

The testbench is written from this specification and the Interface by an author other than the RTL's. It has a drive model behind a root-port controller model for each port, checks every stream (ingest, and rx and tx of each port) against a model under random stalls on both sides, and checks that each unit reaches its drive at its LBA with its sequence number and no lost, duplicated or extra beat. The drive model rejects an entry with NSID 0 or a bad PRP.

=========================== ==========================================================================================
Run                         Covers
=========================== ==========================================================================================
``+test=workload``          ingest held valid at the stated drain time, printing ``ingest_rate_pct``, ``unit_drain_ns`` and ``banks``
``+test=stalls``            random stalls on every stream, ready changes on idle rx beats, then every drive reading a unit in each half of the strip in turn, a few DWs at a time
``+test=pause``             a drive paused longer than the pool could absorb, ingest at one beat per cycle
``+test=reset_core``        core reset alone in mid-traffic, and an access in the first cycle after it
``+test=reset_rx``          one port's receive reset alone in mid-TLP, halt and restart
``+test=reset_all``         every reset together at the minimum length, from a random state
``+test=ring``              register accesses through every node, then a ring reset alone with a packet in flight
``+test=errors``            foreign bank, stale and mismatched completions, wrong phase, error status, retries, discard
``+test=counters``          ``count_parity`` of every port past its low 16 bits, then cleared by a core reset
``+test=completions``       TC, attributes, byte count and lower address of every completion against its request, for every first DW byte enable at length 1, for every contiguous last DW byte enable behind four first ones at length 2 and in a read split by the payload size, in both windows, then a read of a bank that its slot frees while the read is served
=========================== ==========================================================================================

The Stripe allocation timing of the Interface is judged in every core_clk cycle by an allocation checker, which reads the partitions' allocator pins and node 8's registers through probes bound into the design. The probes reach inside the design, so the sign-off testbench leaves them out. ``make allocation-check`` builds the testbench with them (``NHC_ALLOCATION_CHECK``) from the RTL and runs every run above that delivers descriptors, and CI runs it. In that build the pause run also writes ``lba_base``, ``unit_blocks`` and ``drive_limit`` in the cycles from ``d - 4`` to ``d + 1`` of its descriptors.
