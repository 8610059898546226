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

Mutants caught 26 of 30 over all modules (85% needed) and 17 of 20 in control logic (70% needed). The seven survivors were:

- a good completion that never clears the slot's busy bit (no run passed more than QUEUE_DEPTH units through one drive);
- the rx reset's own term in the rx ready reset;
- the core reset term in the tx divider's load;
- the bank ownership bit of the foreign-bank check;
- the carry into a counter's high half;
- a discard that no longer waits for a cycle without a good completion;
- an inverted condition in the decoder's entry index.

Each is being given a directed check. Until then they are listed as a weakness of the bench.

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
