Scan shift and reset simulations
================================

Both simulations run on the netlist that OpenROAD writes from a level's latest database, in Icarus 13 with the kit's cell models. At the top, the partition's own netlist is simulated in each of the eight instances and the kit's model stands in for each bank. The kit has models of its RVT cells only, so every cell is simulated by its RVT twin. Each flop model is wrapped with 20 ps from the clock to QN, so that a shift does not depend on the order of events inside a zero-delay clock edge. The bank model is read from a run-time copy without its specify block, which Icarus does not parse in SystemVerilog mode and which holds only zero delays.

================================= ================================ ==========================================
Target                            Script                           What must hold
================================= ================================ ==========================================
``make scan-sim-LEVEL``           ``flow/py/scan_sim.py``          every chain returns its pattern after
                                                                   exactly its length, uninverted
``make xsim-LEVEL``               ``flow/py/reset_sim.py``         no control output is unknown after any
                                                                   reset
``make dft-faults``               both, on a broken netlist copy   each run fails with the expected message
================================= ================================ ==========================================

Scan shift
----------

The testbench (``tests/cases/scan_shift_tb.sv``) holds ``scan_en`` and ``test_mode`` at 1, drives every clock pin at the shift constraints' 10 ns in phase, and leaves the functional inputs and resets open. Each chain gets its own random markers, one bit in eight set, for twice the longest chain plus 64 cycles, so that a pattern longer than any chain goes in and comes out whole. A chain passes when every output bit from cycle L on equals the input bit L cycles earlier. L is the number of scan flops whose clock pin traces back to the chain's clock in the netlist (through buffers, inverters and clock gates, and the tx clock mux for chain 1), and it must equal the length in the stitch report. Every scan flop of the level must fall on one of the chains' clocks.

Chain lengths, from the netlists of the partition's ``5_cts.odb`` and the top's ``5_cts.odb``, both agreeing with their stitch reports:

=========== ============== ========== ==================================
Chain       Clock          Flops      Stitch report
=========== ============== ========== ==================================
4N+0        core_clk       5,212      5,212, no inverter
4N+1        tx_clk         139        139, inverter ahead of scan_out
4N+2        rx_fclk        1,964      1,964, no inverter
4N+3        ring_clk       169        169, inverter ahead of scan_out
32          core_clk       5,049      5,049, inverter ahead of scan_out
33          ring_clk       172        172, no inverter
=========== ============== ========== ==================================

Each partition holds 7,484 scan flops and the top 5,221, so the top's 34 chains hold 65,093.

==================== ============================= ========== ======== =================
Run                  Netlists                      Cycles     Result   Simulation time
==================== ============================= ========== ======== =================
dft-scan-port-1      nhc_port 5_cts                10,488     4 of 4   742 s
dft-scan-port-2      nhc_port 5_cts                10,488     4 of 4   465 s
dft-scan-port-3      nhc_port 5_cts                10,488     4 of 4   547 s
dft-scan-top-1       aizpute_nhc 4_place, with     10,488     34 of 34 5,846 s
                     nhc_port 5_cts in each port
dft-scan-top-2       aizpute_nhc 5_cts, with       10,488     34 of 34 5,632 s
                     nhc_port 5_cts in each port
dft-scan-port-4      nhc_port 6_final (routed)     10,488     4 of 4   505 s
dft-scan-top-3       aizpute_nhc 5_cts, with       10,488     34 of 34 5,746 s
                     nhc_port 6_final in each port
==================== ============================= ========== ======== =================

At the top, chains 0 to 31 run from the top's scan pins through each instance's chain ports and the partition's netlist inside it. Every top run shifted all 34 chains:

.. code-block:: text

   aizpute_nhc: 10488 shift cycles, compiled in 43 s, simulated in 5632 s
   pass chain 31 (ring_clk): 169 flops, pattern returned uninverted
   pass chain 32 (core_clk): 5049 flops, pattern returned uninverted
   pass chain 33 (ring_clk): 172 flops, pattern returned uninverted
   aizpute_nhc: 34 of 34 chains shift

Run dft-scan-port-1 shifted a dense random pattern and the later runs the sparse markers, which shortened the partition's run, since the functional logic behind the flops switches less. The top's 4_place database of run dft-scan-top-1 has since been replaced by a new placement and tree, and run dft-scan-top-2 repeats the check on it. The partition's database was rebuilt between runs 1 and 3, with the same chain lengths.

.. code-block:: text

   nhc_port: 7484 scan flops, core_clk 5212, tx_clk 139, rx_fclk 1964, ring_clk 169
   nhc_port: the stitch report agrees on 4 chains
   nhc_port: 10488 shift cycles, compiled in 5 s, simulated in 547 s
   pass chain 0 (core_clk): 5212 flops, pattern returned uninverted
   pass chain 1 (tx_clk): 139 flops, pattern returned uninverted
   pass chain 2 (rx_fclk): 1964 flops, pattern returned uninverted
   pass chain 3 (ring_clk): 169 flops, pattern returned uninverted

Reset
-----

The testbench (``tests/cases/reset_tb.sv``) holds ``scan_en`` and ``test_mode`` at 0 and every functional input at 0, and runs core_clk at 1.0 ns, each rx_fclk near 2.0 ns with its own phase and drift, and ring_clk at 10 ns. All resets are asserted from power-up for the longest minimum of the Interface (8 ring_clk cycles), then each reset is applied alone at its own minimum (core 32 core_clk cycles, ring 8 ring_clk cycles, rx 16 rx_fclk cycles for each port in turn). After each release the outputs are sampled at every falling core_clk edge, starting 8 core_clk cycles after the release (the Interface's bound for ingest_ready) and lasting 200 cycles.

The judged outputs are ``ring_out_*`` (each field), ``ingest_ready``, ``tx_fclk`` and the tx sideband's valid, start, end and ready bits of each port and, in the partition, ``rd_req_valid``, ``unit_enable`` and ``bank_free_valid``. Data outputs that travel with a valid bit and have no reset (the tx payload, dwords and parity, ``rd_req_bank``, ``rd_req_word``, ``bank_free_bank``) are reported but not judged.

==================== ============================= ============ ================== ==========================
Run                  Netlists                      Checked      Unknown control    Unknown data outputs
                                                   cycles       outputs
==================== ============================= ============ ================== ==========================
dft-xsim-port-1      nhc_port 5_cts                800          0 of 15            rd_req_bank, rd_req_word,
                                                                                   bank_free_bank in every
                                                                                   checked cycle
dft-xsim-top-1       aizpute_nhc 4_place, with     2,200        6 of 48            none
                     nhc_port 5_cts in each port
dft-xsim-top-2       aizpute_nhc 5_cts, with       2,200        6 of 48            none
                     nhc_port 5_cts in each port
dft-xsim-port-2      nhc_port 6_final (routed)     800          0 of 15            as dft-xsim-port-1
dft-xsim-top-3       aizpute_nhc 5_cts, with       2,200        6 of 48            none
                     nhc_port 6_final in each port
==================== ============================= ============ ================== ==========================

The partition passes, placed and routed. The top fails on the ring outputs, in both of its databases and with either partition netlist:

.. code-block:: text

   reset_tb: ring_out_write unknown at 176.000 ns, after the power-up reset
   reset_tb: ring_out_write unknown in 2020 of 2200 checked cycles
   reset_tb: ring_out_done unknown in 2020 of 2200 checked cycles
   reset_tb: ring_out_error unknown in 2020 of 2200 checked cycles
   reset_tb: ring_out_node unknown in 2020 of 2200 checked cycles
   reset_tb: ring_out_addr unknown in 2020 of 2200 checked cycles
   reset_tb: ring_out_data unknown in 2020 of 2200 checked cycles
   reset_tb: 48 control outputs checked in 2200 cycles, 6 of them unknown
   FAIL aizpute_nhc: 6 of 48 control outputs unknown after reset

Cause. The output register of ring node 8 (``nhc_top_ring_node``) resets its valid bit only. Its write, done, error, node, address and data fields load only with a passing or served packet, so after reset they are unknown (in the netlist, ``ring_addr``, ``ring_data``, ``ring_node`` and ``ring_error`` are enable flops without reset). Every partition's ring node copies these fields from its ring input whenever it holds no packet, so they reach ``ring_out_*`` eight ring_clk cycles later. After the ring reset alone the partitions' nodes clear their fields, which is why 180 of the checked cycles are known, until the unknown fields pass through again. ``ring_out_valid`` stays known. The Interface has the ring reset clear every node's ring registers, which node 8's fields do not. A fix is to clear them on the ring reset as the partition's node does. The RTL is unchanged here, and the miss stands.

In the top's ``5_cts.odb``, 165 cells of the clock tree (the trunk, tap and spine buffers of ``core_clk`` and ``ring_clk`` and 104 delay buffers) share their names with their output nets, which Verilog does not allow, so Icarus stopped on the written netlist. The scripts rename such cells in the simulated copy only. Distinct names would have to come from the top's tree script.

After the ring node fix
~~~~~~~~~~~~~~~~~~~~~~~

Ring node 8 now clears the write, done, error, node, address and data fields of its output register on the ring reset, as the partitions' nodes do. In the top's new synthesis ``ring_addr``, ``ring_data``, ``ring_node``, ``ring_error`` and one bit of ``ring_top_out``, which the old netlist held in enable flops without reset (``$_DFFE_PP_``), are enable flops with a synchronous reset (``$_SDFFE_PP0P_``). When run top-xsim-2 started, the top's latest database was still the tree on the old RTL (``5_cts.odb``), so each run named its netlist with ``--netlist``:

.. code-block:: text

   python3 flow/py/reset_sim.py --level aizpute_nhc --netlist build/aizpute_nhc/1_synth.v

Run top-xsim-2 simulated the synthesized netlist, whose flops are plain and whose scan ports are wired straight through as in the RTL. Run top-xsim-3 simulated the netlist written from the new ``3_pdn.odb``, in which every flop but the eight synchronizer flops has been swapped for its scan twin. Both took the routed partition's netlist (``6_final.odb``) in every instance, and neither has a clock tree.

==================== ========================================= ============ ================== ==================
Run                  Netlists                                  Checked      Unknown control    Unknown data
                                                               cycles       outputs            outputs
==================== ========================================= ============ ================== ==================
dft-xsim-top-3       aizpute_nhc 5_cts (old RTL), with         2,200        6 of 48            none
                     nhc_port 6_final in each port
top-xsim-2           aizpute_nhc 1_synth (fixed RTL), with     2,200        0 of 48            none
                     nhc_port 6_final in each port
top-xsim-3           aizpute_nhc 3_pdn (fixed RTL, scan        2,200        0 of 48            none
                     flops), with nhc_port 6_final
==================== ========================================= ============ ================== ==================

.. code-block:: text

   aizpute_nhc: netlist build/aizpute_nhc/1_synth.v
   nhc_port: netlist of build/nhc_port/6_final.odb, simulated in every instance
   aizpute_nhc: compiled in 35 s, simulated in 105 s
   reset_tb: 48 control outputs checked in 2200 cycles, 0 of them unknown
   pass aizpute_nhc: 48 control outputs known in all 2200 checked cycles

The ring outputs are now known after every reset, and the other 42 control outputs stay known as before. The placed, tree and routed databases of the fixed RTL have not been simulated yet, and ``make xsim-aizpute_nhc`` will take the latest of them once the flow has rebuilt it.

Seen to fail
------------

``make dft-faults`` breaks a copy of the partition's netlist in three ways, and each run must fail with its message. The scan faults act on the middle scan flop of the netlist's order, ``u_queue_engine.g_slot[5].stored[7]``, which is on chain 0.

==================== =============================================================== ==========================================
Run                  Fault                                                           Result
==================== =============================================================== ==========================================
scan_cut             its SI tied to 0                                                chain 0 fails, 4,648 wrong bits, the output
                                                                                     follows no delay of the input
scan_swap            its SI net swapped with that of ``stored[80]``                  chain 0 fails, it returns the pattern after
                                                                                     4,566 cycles, so 646 flops were cut out
reset_disconnected   QN of ``u_core_reset_sync.stage2`` disconnected                 7 of 15 control outputs unknown
                                                                                     (``rd_req_valid``, ``unit_enable``,
                                                                                     ``tx_fclk`` and the four tx sideband bits)
==================== =============================================================== ==========================================

Both scripts also fail when they cannot run: a missing netlist, a netlist without the level's ports (compile error), or one whose chains differ from the stitch report were each seen to end with exit 1.

Routed netlists
---------------

The same targets were run on the final databases of port-eco-4 and top-route-4 (``make xsim-nhc_port xsim-aizpute_nhc scan-sim-nhc_port``):

=================== ============================================================ ==============================
Run                 Result                                                       Time
=================== ============================================================ ==============================
reset, nhc_port     15 control outputs known in all 800 checked cycles            compiled 5 s, simulated 5 s
reset, aizpute_nhc  48 control outputs known in all 2,200 checked cycles, with    compiled 42 s, simulated 144 s
                    the partition's routed netlist in every instance
scan, nhc_port      4 of 4 chains shift (7,484 flops), 10,488 shift cycles        compiled 5 s, simulated 460 s
scan, aizpute_nhc   34 of 34 chains shift: the 32 chains of the eight instances   compiled 40 s, simulated 5,200 s
                    and the top's own 2 (5,075 and 172 flops), 10,488 shift
                    cycles, each pattern returned uninverted
=================== ============================================================ ==============================

The top's scan shift (``make scan-sim-aizpute_nhc``) ran later, on the same final databases. Its log ends:

.. code-block:: text

   pass chain 32 (core_clk): 5075 flops, pattern returned uninverted
   pass chain 33 (ring_clk): 172 flops, pattern returned uninverted
   aizpute_nhc: 34 of 34 chains shift

The top of top-signoff-2 (lane stages in their channels, ingest select copies, 5,262 scan flops: 5,090 on core_clk and 172 on ring_clk) was shifted again through its routed netlist with the partition of port-eco-7 in every instance (top-dft-2): 34 of 34 chains shift, chain 32 with 5,090 flops, in 87 minutes of Icarus, and the reset run finds the 48 control outputs known in all 2,200 checked cycles.

The fakeram model warned on 100 lines that its write enable was unknown while its chip enable was 1. The banks' enables come from scan flops, which hold unknown values until the pattern reaches them, and the banks themselves are not in the chains.

Routed partition of port-route-6
--------------------------------

``make scan-sim-nhc_port xsim-nhc_port dft-faults`` ran on the netlist of the partition's ``6_final.odb`` (port-route-6, the layout of port-signoff-18). Its 7,484 scan flops fall on the four chains of the stitch report (core_clk 5,212, tx_clk 139, rx_fclk 1,964, ring_clk 169), and every chain returned its pattern uninverted after exactly its length in 10,488 shift cycles (542 s in Icarus). The reset run knew all 15 control outputs in all 800 checked cycles. The three planted faults failed as they must: a cut chain and a swapped pair with "FAIL chain", and a disconnected reset with "control outputs unknown after reset".

Simulator
---------

Verilator 5.046 was also tried for the scan shift. It reads the kit's models, built the partition in 223 s, shifted it in 44 s and agreed with Icarus on every known output bit. At the top it spent 13.5 minutes turning the design into 675 MB of C++, even with the partition kept as one module, so Icarus serves both levels and both simulations.

Without the 20 ps flop delay, the partition's chains 1 and 3 also shifted correctly over 600 cycles in Icarus. The delay is a guard against event order, not the fix of a seen failure.

Not covered
-----------

- The simulation has no delays, so shift timing and hold are left to static timing in the shift mode. A chain that shifts here can still miss hold, as the routed partition does in the shift mode at SS in run port-signoff-1. Capture (``scan_en`` at 0 with ``test_mode`` at 1) was not simulated, and there are no test patterns.
- The reset runs have no traffic. Resets in mid-traffic and the first access after each reset are the bench's checks on the RTL.
- The faults were planted in the partition only. At the top, chains 32 and 33 and the chain ports of the eight instances were shifted, but no top fault was run.
