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

Eight mutants survived F1. The bench then gained a correctable error at each of the 256 byte positions with
correction on and off, a far die that holds its ACK for about 100 slots so the 64-flit window must close, and host
resets on each cycle of the queue-full decision. The second mutant run (F2) caught three more::

   PASS  bench        17 of 17 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 382 s
   mutants_percent 90.0, control_mutants_percent 90.0

Five survivors are left, and we judge each unobservable at the ports under the specification:

- the configuration copy taken during a core reset: the APB side sends the whole configuration again when the flag
  clears, so the core ends with the same values before the link can come up
- the APB core-in-reset flag's ``test_mode`` branch: ``test_mode`` is low in every functional run
- an inverted elastic-buffer write clock: address, data and enable are registered on the rising edge, so the word
  is stored half a cycle early and is only read after the pointer has crossed
- the elastic buffer's read pointer published three cycles early: the writer cannot reach the freed entry in that
  time unless the buffer holds 16 flits, which the link rules never allow
- the reset value of the capture valid: it only changes the beat count of flits of the old session, which the quiet
  state discards

These are reasoned, not proved, and stay listed as weaknesses of the bench.

Crossings on the placed netlist (C1)
------------------------------------

``signoff run --only crossings`` on P4's database, through a scratch configuration that pointed ``files.odb`` at
it, first listed 226 crossings without an entry. With the five entries now in the sign-off configuration (Gray
pointers, handshake toggles, the host and receive reset levels, the qualified handshake data, the reset pins)::

   PASS  crossings    7 of 7 items passed, 103 s
   note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

Better tests for the survivors (F3)
-----------------------------------

F2 left five survivors. F3 (``signoff run signoff/frt.toml --only bench,mutants``) ran after the bench gained three
checks written from the specification:

- a core reset that ends on a flit boundary with correction switched off, so that a configuration copy sent too
  early, or a receive beat counted from 1 after reset, shows in the error counters (survivors 6 and 102);
- APB accesses in test mode, where the reset pins act directly and STATUS must answer without PSLVERR once the core
  reset pin is high (survivor 7);
- a check in the two-clock macro models that the write inputs change only at rising edges of ``wclk`` (survivor 13).

::

   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 96 (control): rtl/elastic_buffer.sv:133: 'read_beat == 2'd3' stuck at 1, in the logic of u_elastic_buffer0.read_gray

Survivor 96 frees an elastic buffer slot up to three cycles early. The freed pointer only feeds the write side's
full flag, which matters only when the buffer holds all 16 flits, and within the specification the buffer never
comes near that (one flit read per slot, at most 244 ppm between the clocks). No test was found for it. The bench's
ten runs all pass. The macro models' timing check has been seen to fail only on the 64x64 model.
