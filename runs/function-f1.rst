Function runs (F1)
==================

``signoff run signoff/frt.toml --only lock,design,bench`` and then ``--only bench,mutants,coverage`` on the full
RTL, with the ten bench runs.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        17 of 17 items passed, 91 s
   figures: bench_tx_cycles_per_flit=4 bench_rx_cycles_per_flit=4
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 334 s

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - F1
   * - TX cycles per flit (workload run)
     - at most 4.0
     - 4.00
   * - RX cycles per flit (workload run)
     - at most 4.0
     - 4.00
   * - lines covered
     - 90%
     - 99.3% (842 of 848)
   * - branches covered
     - 90%
     - 98.1% (371 of 378)
   * - mutants caught
     - 85% of 30
     - 86.7%
   * - control mutants caught
     - 70% of 20
     - 80.0%

Two faults were found on the way and fixed in the RTL:

- After an APB reset every access hung, because the slave only took a transfer in its setup phase and the setup
  phase fell inside the two-edge reset release. The slave now takes the first selected cycle that it has not
  served, and the interface states the two wait states.
- The mutant tool's first run without a mutant failed on the power-up check of ``pl_ready``: the reset pins start
  low with no falling edge, so an asynchronous clear has nothing to act on until the first clock edge. The bench now
  starts that check two edges later at power-up only; every later reset keeps the first-edge check.

Eight mutants survived F1 and are being answered with better tests: the correction-enable bit inverted in the
decoder, the configuration copy during a core reset, the APB core-in-reset flag stuck, an inverted elastic-buffer
write clock, the elastic buffer's read Gray pointer published early, the 64-flit window stuck open, the reset value
of the capture valid, and the host-reset term of the queue-full decision.
