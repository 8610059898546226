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
good completion that never clears busy           survives: one bit for a slot that is never used at drive_limit 4; needs about 32 units through one drive (about 4 s of simulation)
carry into a counter's high half                 survives: needs 65,536 events of one counter (about 18 s of simulation)
discard in the same cycle as a good completion   survives: no directed sweep of the discard write around a retire yet
decoder entry index with back-to-back beats      survives: needs a completion entry decoded in consecutive cycles behind a backlog of more than 4 reads
================================================ =============================================================================

The four survivors are a known weakness of the bench, listed here until their tests exist.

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
