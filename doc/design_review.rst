Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and received only the requirements and the plan. They worked concrete cases through it and recomputed its budgets, and each finding below was checked against the plan and the kit's views before the plan was fixed. A second review of the plan followed the changes that the Interface made to the architecture, and two more followed the first layout pass, which showed that a haul of the whole strip does not fit one cycle at SS. A status stays open until the run that covers the finding has passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 16 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - ASAP7 scan flops have no reset pin, so the logic sees core_rst_n only two or three edges after it falls. Meanwhile ingest_ready and the ring acknowledge stay high and beats are taken in reset. A divider held in reset stops tx_clk, so the tx flops never see their reset.
     - A two-flop reset synchronizer in every domain, outside the scan chains. Handshake outputs are registers that drop at the first edge at which the synchronized reset is seen, and the logic is reset one edge later (assertion is synchronized too since S5). The divider runs free, and the tx domain synchronizes core_rst_n on tx_clk.
     - ``+test=reset_core``, ``reset_rx``, ``reset_all``, ``ring`` (its ring reset) (nothing accepted from the asserting edge on, an access in the first cycle after release), sign-off crossings and gate-level bench
     - bench runs pass; crossings and the gate-level bench pass in the partition's sign-off (port-signoff-2 on) and in the top's (top-signoff-2 to top-signoff-4)
   * - R2
     - high
     - A reset of one side of the receive FIFO. After p3_rx_rst_n alone the write pointer is 0 and the read pointer 18, so the decoder reads 14 stale entries. After a core reset alone full never asserts and unread entries are overwritten. The rx ready stays high while capture is in reset.
     - Either reset clears both pointers through a synchronizer. The rx ready stays 0 until both sides are out of reset. The decoder discards beats up to the next start beat.
     - ``+test=reset_rx`` and ``reset_core`` in mid-TLP and in each cycle of a FIFO transfer
     - passed in the bench
   * - R3
     - high
     - The tx ready bit rides in the rx sideband, but only valid beats pass the FIFO. The rx bus is about 97% idle during a data burst, so a ready rise on an idle beat is never seen and the port deadlocks with reads in flight. Even when seen, ready acts about three beats late.
     - The ready bit has its own two-flop synchronizer from the pin register. Each ready is a stop signal with a stated latency, the FIFO threshold allows for it, and the bench's stream models follow the same rule.
     - ``+test=stalls`` (ready changed on idle rx beats), sign-off crossings
     - passed in the bench and in the partition's sign-off crossings (port-signoff-2)
   * - R4
     - high
     - The submission entry had no NSID, so every write completes with Invalid Namespace, and retire ignored the status. Units were reported drained while nothing was recorded. LBA Out of Range at the end of a namespace goes unseen in the same way.
     - NSID from a ring register in DW1. Retire checks the status, and an error is counted, flagged on the ring and retried (S3). The drive model rejects NSID 0.
     - ``+test=errors`` (error status), ``+test=workload`` (drive model checks every entry)
     - passed in the bench
   * - R5
     - medium
     - Command ID equal to the slot index. Slot 3 retires and is reused for bank 2. A stale completion for CID 3 at the head with the current phase then retires the new command before the drive has fetched it, and bank 2 is refilled while the drive still reads it.
     - CID is {generation, slot}. A slot retires only on a full match with good status. Since S2 an unmatched entry at the head advances the head but changes no slot.
     - protocol model, ``+test=errors`` (stale completion)
     - passed in the model and the bench
   * - R6
     - medium
     - Strict k mod 8 striping with one drive paused. Its units keep arriving every 2.05 us and hold their banks, so 16 banks are gone after about 14 us and ingest stalls for every drive. Garbage-collection pauses last far longer.
     - The allocator skips a drive that holds its drive_limit of units (default 4). The sequence number travels in the command so that the order can be restored (48 bits since S1). With no drive held back the order stays k mod 8.
     - ``+test=pause`` (longer than the old bound, ingest_rate_pct at 100)
     - passed: drive 2 paused 15 us held 4 banks, ingest 100.00%
   * - R7
     - medium
     - With NUM_BANKS = 20 and a 2.5 us drain, a drive model that runs one command at a time takes a unit every 2.5 us against one every 2.05 us, and ingest settles at 82%.
     - Drain time is a latency from doorbell to bank free, and the drive models keep up to QUEUE_DEPTH commands in flight. The transmit floor of about 1.09 us a unit is stated in the Specification.
     - ``+test=workload`` and its figures against the throughput goals
     - passed: ingest 100.00%, drain 1,936 ns
   * - R8
     - high
     - M5 and M7 are vertical, so long horizontal wires have only M6 over the macro row, and the bands. Sixteen bank buses (1,024 wires), requests (128) and a write bus doubled between the quarter points (512) make 1,664 wires against about 1,860 tracks, over 100% after straps, and 1,920 wires at 20 banks.
     - Per-port return lanes of AND-OR stages in the channels (512 data wires whatever the bank count) and write launch registers at the centre (256 wires at any cut). The Specification counts at most 1,183 wires against 1,600 tracks.
     - floorplan and placement runs (top global route overflow), the Specification's track count
     - passed: global route without overflow (M6 46.4% in top-route-12, 35.2% on the split read path in top-route-25), detailed routing with 0 violations (top-route-12) and DRC 0 (top-signoff-3)
   * - R9
     - high
     - With tx_fclk a plain copy of the tx_clk leaf, data lag it by a flop's clock-to-Q (56 to 92 ps at SS, about 79 ps with derates) against the 40 ps left after the 60 ps uncertainty. Padding the clock branch pushes tx_fclk insertion past 700 ps on the old budget.
     - The tx_fclk branch matches clock-to-Q plus about 25 ps, so data lead slightly. The insertion budget is split again with the divider on an early branch, 645 ps or 677 ps derated.
     - flat timing per-port report at SS and FF, sign-off timing (tx_fclk insertion)
     - tx window passes on all eight ports at SS and FF in flat timing (flat-routed-3: lead margin 1.6 ps, lag margin 18.3 ps at SS); tx_fclk insertion misses at SS (938.2 to 1,050.5 ps, flat-routed-3), open under T1
   * - R10
     - medium
     - Sizing the partition at 58% from synthesis ignores the scan swap (+9%), taps and growth to routing, so placement starts near 64%. The strip height left out the macro halos.
     - Outline from the scan-inserted placed area at 58%, about 50% at synthesis. Strip about 1,090 x 182 um.
     - CI floorplan check (utilization), floorplan and placement runs
     - open: 57.25% placed (port-place-2), which the CI floorplan check passes; 69.05% routed with taps, tree, hold buffers and ECO (port-signoff-8), which floorplan-report fails (flat-routed-3)
   * - R11
     - medium
     - Ring ports at 4 ns in and out leave 5.7 ns inside each partition, so a hop between two partitions needs 11.4 ns against 9.7 ns. Scan at 40% has the same gap.
     - Ring ports are registered at the pins, and the partition's port budgets are split so that the two shares on a hop fit one period (3.7 ns each).
     - sign-off timing and flat timing in func and shift
     - open: flat timing has run in func and shift (flat-routed-1 to flat-routed-3); in flat-routed-1 the ring hop from port 2 to port 3 missed hold by 25.9 ps at FF
   * - R12
     - low
     - The fakeram inputs need 50 ps of hold. At about four buffers an input that is 8,500 to 21,000 hold buffers, plus about 9,000 repeaters, against 18,000 cells planned for the top.
     - SRAM clock pins about 70 ps early, so hold needs no buffers. Placed counts are reported beside the synthesized count that sets NUM_BANKS.
     - sign-off timing (hold at the SRAM pins), placement runs (placed count in the run table)
     - open: with the 70 ps lead, hold at the SRAM inputs missed by 87.9 ps at FF on bank 8's write data in sign-off (top-signoff-3); the split read path drops the lead (T2), and its tree stage met hold at the SRAM inputs at SS with 3,011 hold cells, most of them there (top-cts-25)

The first review also worked through and found sound the unit geometry (row = word[9:2] = beat index), the 16-bit request, the five edges of the read path, the SRAM read stage (about 330 ps), the two-entry ingest skid, bank reuse after retire (data reads precede the completion), PRP1 and PRP2 over 8 KiB, the controller's falling-edge margins, core_clk insertion (578 ps derated), the 10 um partition channels, 291 south pins against 2,541 M5 tracks, the 1% plus 2% IR split, and clock names that can be constrained in both modes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 16 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - S1
     - high
     - The application tag held 16 bits of the sequence number, which wrap after 65,536 units (16.8 ms), so a long pause makes the order ambiguous. A drive also stores the tag only on a namespace with protection information.
     - Fixed in part. The full 48-bit sequence number goes into the reference and application tags and wraps only after 2^48 units (about 2.3 years). Restoring the order still needs namespaces formatted with protection information type 3, which stays an integration requirement and a stated limitation.
     - ``+test=errors`` and ``+test=workload`` (tags checked in every entry). The namespace requirement is not covered by a test.
     - partly fixed: the namespace requirement stays a limitation
   * - S2
     - high
     - An error or a mismatched completion at the head left the CQ head behind. Every later entry was then stale, and the port hung.
     - Fixed. Head and phase advance for every entry at the head with the expected phase, whatever its ID and status.
     - ``+test=errors`` (mismatched CID at the head, followed by good entries across a CQ wrap)
     - passed; planted fault head_only_on_match caught by errors
   * - S3
     - high
     - A failed write held its bank forever, so repeated errors drained the pool.
     - Fixed. The slot is retried with a new generation up to retry_limit and then held as failed until a discard through the ring frees it and its bank.
     - ``+test=errors`` (error status, retries, failure, discard)
     - passed in the bench
   * - S4
     - high
     - A reset of one domain left the block and the drive with different queue states (tail, head, phase and commands in flight).
     - Fixed. An rx reset halts the port. Software recreates the queues and restarts the port by clearing and setting control.enable, and the kept units are resubmitted. A core reset leaves the port disabled.
     - ``+test=reset_rx``, ``+test=reset_core``
     - passed in the bench
   * - S5
     - medium
     - Asynchronous reset assertion changed tx pins at any moment, including inside the controller's sampling window around the falling edge of tx_fclk.
     - Fixed. The reset synchronizers synchronize assertion as well as release, handshake outputs drop through their pin registers, and the logic is reset one edge later.
     - ``+test=reset_all``, and a timing check that tx pins change only at tx_clk edges (the bench samples at falling edges)
     - passed; planted fault tx_valid_async_reset caught by reset_core
   * - S6
     - high
     - The return lanes ORed the words of every bank that a port owned, so a port holding several banks with words in their output stage read a mix of them.
     - Fixed. A per-port return flag is pipelined with the request from E1 to E3 and gates the lanes.
     - ``+test=pause`` (a drive holding several banks)
     - passed; planted fault lane_gate_by_owner caught by pause

Review of the revised read path and clock budgets
-------------------------------------------------

After the first layout pass (top-signoff-3, flat-routed-3) the plan's read path, clock tree and floorplan were revised, and a reviewer worked cases through the revision before it was adopted. The plan was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 16 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - T1
     - high
     - The tx_fclk budget of the revised plan summed to 675 ps, about 709 ps with the derate, and left out the divider's inverter and bypass mux. The partition's side (branch, divider, tx_clk tree, matched branch, stub) measured 532 to 644 ps on the first pass against 325 ps planned, so even a 200 ps trunk and a 150 ps divider leave the worst port near 764 ps.
     - One budget line with every term (Specification, Clock tree): trunk 200, branch 60, divider with inverter and mux 150, tx_clk tree 100, matched branch 95, stub 20, 625 ps and about 660 ps derated. Each partition-side term is reported at SS in the partition's tree stage and held to its figure.
     - per-port report of tx_fclk insertion at SS and FF in flat timing (``make port-report``); the partition's tree report of each term
     - open: 850.3 to 875.9 ps at SS in flat-routed-5 on the wide-wire trunk and port-eco-7's partition; the reworked partition's side reads 483.1 ps at its tree stage (port-cts-8)
   * - T2
     - high
     - With the 70 ps SRAM clock lead and the SRAM's 50 ps setup, a far request relayed from the centre of the crossbar band (537 um across and 95 um up to bank 0's or bank 15's address pins at the north end of the pin edge) uses 717 to 780 ps of the 850 ps stage, leaving 52 to 133 ps for clock skew against 179 ps measured.
     - Request relays at the north end of the gap between the middle pairs, level with the address pins, so the vertical leg moves into E0 to E1, and the bank decoded to per-bank chip enables in the relay. No SRAM clock lead (``CTS_SRAM_LEAD_PS`` is 0); hold at the SRAM inputs by register placement and delay cells.
     - setup of the far E1 to E2 paths at SS and hold at every SRAM input at FF, in sign-off and flat timing
     - open: the far E1 to E2 paths are met at SS (+86.6 ps at global route, top-route-26; no read-path endpoint in top-signoff-5's 84 setup misses); hold at the SRAM inputs misses at FF (V8)
   * - T3
     - high
     - The floorplan still gave 125 x 55 um partitions, which the routed cell area would fill to 69% to 83%. Meeting 58% by widening them to about 163.5 um puts port 0 609 um from the centre and the far request near 725 um, up to 20 ps over the stage before any skew.
     - Partitions keep their 137.4 um width and grow only in height, up to about 71 um (strip about 1,192 x 201 um). The die_area_um2 goals bound both levels.
     - the floorplan check in CI (partition width, haul from the end ports to the relays) and the die_area_um2 goals of sign-off
     - partly met: the floorplan check holds the width and the haul to the relays (498.1 and 525.7 um, fails on a copy 5.184 um wider); the reworked partition keeps 137.376 um and grows to 69.12 um (9,495.4 um2, port-signoff-12)

The review also found sound a port reading bank 15 and then bank 2 on the next cycle (words at E5 in consecutive cycles, no overlap), the worst cut (704 return, 128 request and 256 write wires plus the allocator buses), lane stages at 12 and 20 banks (under 560 ps) and near-path SRAM hold at FF.

Review of the split read path
-----------------------------

Before the RTL of the split read path was written, a reviewer who had no part in it received the requirements, the revised plan and the Interface, read no RTL, testbench or script, and worked cases through the change: far then near reads on consecutive cycles, an owner change between units, resets in mid-read, the shift mode, 12 and 20 banks, the worst cut and the budget of every edge. Its arithmetic uses the plan's coordinates and measured wire delays, and nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 16 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - V1
     - high
     - Port 0 reads far bank 12 at edge n and near bank 2 at n + 1. If the return relay were clock-gated by its lane's valid bit, it would still hold the first word and its valid bit at n + 5, when the slice captures the second, and the partition would take their OR. From a random start a gated, unreset channel register could also read a bank every cycle.
     - Every valid, flag and chip-enable register of the path is loaded every cycle and cleared by reset. The slice and relay data registers are loaded every cycle from lanes that are zero without a flag, so the return bus is zero without a word.
     - ``+test=stalls`` (each drive reads a near and a far unit in turn, about 1,100 half changes a port, every word checked); assertions ``read_latency`` and ``read_idle`` in the top (returned valid equals the request valid four cycles earlier, data zero without valid) in every bench run; planted fault far_path_extra_cycle; gate-level bench from random starts
     - bench passes; far_path_extra_cycle fails the bench in 7 of 12 runs
   * - V2
     - medium
     - A far request that no owner check stops: port 0 requests bank 12, owned by port 5, and if the E2 flag did not come from the owner select, port 0 would get port 5's word. A far read judged by the owner at E2 rather than E1 would be dropped where a near read racing the same owner change is kept. A relay that decoded only bank[3:0] would take bank 24 for bank 8.
     - Each bank's owner select hears only its owner's relay, and the flag comes from the owner's index. Far reads are judged by a copy of the owner one cycle late, which is the owner of their E1 cycle, as near reads are. The relay compares all five bank bits. A write wins at the macro and drops the read with its flag. The outcomes are in the Interface, Read crossbar.
     - ``+test=errors`` (a drive reads a bank that its port does not own; answered with Unsupported Request before the crossbar); assertion ``read_latency``
     - the foreign and out-of-range requests are stopped by the completion generator, so no bench run drives one into the crossbar; the top-level cases rest on the RTL alone
   * - V3
     - medium
     - The far E0 to E1 haul from port 0's north pins to the relay is about 630 um (521 um across, 108 um up), 535 to 599 ps of wire, and with the decode and the partition's pin share up to 679 ps against 700 ps, before skew between the end and centre taps.
     - The relay registers the raw request (valid, bank, row, select) and decodes the bank after its register, on E1 to E2, which has about 140 ps more room.
     - SS setup of the request-to-relay paths of ports 0 and 7, at placement, global route and sign-off
     - met: the haul to the relay had +243.0 ps at global route (top-route-25) while the decode after the register cost the haul to the far banks 40 ps, so the decode moved ahead of the register (a35ffb5); then +201.5 ps to the relay and +86.6 ps from it (top-route-26), and no read-path endpoint misses in top-signoff-5
   * - V4
     - low
     - The plan's units and read path put the request relays at the north end of the gap between the middle pairs, while its floorplan table puts them in the crossbar band; built to the table, E1 to E2 would be about 617 um.
     - One site throughout: request relays at the north end of the middle gap, return relays at the centre of the crossbar band (Specification, Floorplan). The floorplan script places them in regions of their own.
     - floorplan report of the relay regions; the CI floorplan check
     - fixed in the documents and the floorplan script
   * - V5
     - medium
     - At 14 or 18 banks (7 or 9 pairs) the middle pair's channel sits on the centre line, and odd bank counts leave a pair with one macro, so the halves and the relay site are not defined.
     - The split follows the pair's column: pair p is west when ((2p + 1) x 8) / (2 x PAIRS) is below 4, which is the first PAIRS / 2 pairs rounded down. At 7 pairs bank 6 is west and bank 7 east, the halves hold 6 and 8 banks, and the relays sit in the gap west of the centre pair. A lone macro is always in the east half.
     - elaboration of the top at every bank count from 12 to 20 (Verilator lint with BANKS overridden, no errors)
     - passed for 12 to 20; the floorplan has been built at 16 banks only
   * - V6
     - medium
     - At 20 banks ten pairs at 119.2 um pitch with 40 um channels leave about 12.7 um between pairs, so a relay region sized for 16 banks does not fit the gap.
     - The request relays' region takes the gap's width less the halos and grows down the gap to keep its area. The pair channel and strip width are unchanged.
     - the floorplan script at 16 banks; 20 banks not built
     - open at 20 banks, not built
   * - V7
     - low
     - A flag drives 65 lane gates; four copies leave one at 17. Yosys merges flops with the same inputs unless they are kept, which would put one flop back on all 65 gates.
     - Four copies, each gating 16 bits, the first also the valid bit, so at most 17 gates a copy. The copies are marked keep.
     - count of flag flops in the synthesized netlist; sign-off fanout and slew
     - met: 32 flag registers a bank, 512 in all, in the synthesized netlist of top-signoff-5, each driving at most 17 lane gates by construction; sign-off judges no fanout, since neither Liberty nor the SDC limits it
   * - V8
     - low
     - Write-data hold at FF without the lead is not shown. Removing the lead recovers only the lead itself from the first pass's -87.9 ps at bank 8, and delay cells on the shared write bus would slow the 530 um haul to bank 0.
     - Hold cells only on the short branches near the centre (banks 6 to 9), counted by the route and ECO stages.
     - FF hold at wd_in, addr_in and ce_in of banks 6 to 9, SS setup at wd_in of banks 0 and 15
     - open: without the lead the write data into bank 7 miss hold by 158.7 ps at FF in top-signoff-5, which ran no ECO; the top's ECO stage is in the flow but not yet run through make
   * - V9
     - low
     - The Interface gave rd_data_valid as "edge E4, READ_LATENCY cycles after the request", while the word is on the pins from n + 4 and captured at n + 5, and it gave no outcome for a write and a read meeting at one bank.
     - The row now reads "on the pins from edge n + 4, captured at n + 5", and the outcomes where requests meet on one bank are tabled in the Interface, Read crossbar.
     - the V2 assertion and the stalls case
     - fixed in the documents

The review found sound back-to-back far reads (one request a cycle, one relay a port), a write of a new unit while an old read is in flight (the last legal read reaches the macro before the earliest write, which needs at least two edges between bank free and the write), core and rx resets in mid-read, the first access after each reset, the shift mode, the worst cut at 16 banks (about 1,260 to 1,310 wires against 1,600 M6 tracks, about 1,355 at 20 banks), E1 to E2 (about 563 ps), the far lane (about 517 ps), E4 to E5 (about 565 ps), the near E0 to E1 haul (about 600 ps with the owner select) and hold from the relays at FF, where only the branches to pairs 3 and 4 are short enough to need delay cells.
