Sign-off run on the rebuilt layout (SO3)
======================================

SO3 is ``make signoff ECO=0 THREADS=6 SIGNOFF_ARGS=--record`` at commit fc380d0 on the routed database of D5
(the rebuilt layout from the receive-alignment RTL, with timing repair at global route, 352 detailed-routing
violations after eight iterations), finished without the ECO. It ran from a second worktree whose parent folder
holds the locked limits, so the lock comparison ran this time and passed. It shared the machine with detailed
route D6 and the placement of D7. The command's last check, routing, ended 89 minutes after the command started,
which followed GDS and the hand-off views.

Verdict
-------

::

   SIGNOFF FAIL frt (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
   parasitics; open: routing, drc, lvs, slack, clocks, electrical

The eight failed checks fail on one line each: ``nothing fails under the pending row ...: remove the row``. Their own
items all pass, now that no cell is named like a net. Those rows are removed from ``signoff/pending``, so the next
run counts them as passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, design, bench, coverage, grid, mutants, placement, corners, macros, exceptions, constrained,
       sdc, goals
     - pass
     - die 51,532 um2, cell area 17,024 um2, 98,010 synthesised cells; mutants survivor 97 as before
   * - rtl, structure, crossings, equiv, gatesim, power, ir, parasitics
     - pass (failed only on their pending rows)
     - rtl: 252 of 60,677 compare points rest on 20,000 random cycles (the CRC check's ``crc_ok`` and state), not a
       full proof; power 243.2 mW at TT on the workload run (macros 136.3 mW, clock 27.2 mW, leakage 2.9 mW, an
       estimate, since the macros' power is only what their Liberty states); IR drop 1.49% on VDD and 1.48% on VSS
   * - slack
     - open
     - setup -88.6 ps at SS, ``u_crc_check/carry_q[61]_reg`` to ``crc_ok_reg``, 89 endpoints, TNS -3.11 ns; hold
       -9.7 ps at FF (elastic buffer 0's read enable into its macro), -0.8 ps at TT; shift: hold -21.0 ps at FF
       (``pl_data`` to the TX packer's input register), output hold -35.9 ps at FF on ``host_data`` (535 of 1,142
       endpoints)
   * - electrical
     - open
     - 40 pins over the 320 ps slew limit at SS, worst 397 ps, all in the CRC check's step logic
   * - clocks
     - open
     - 6 of 18,883 clock pins over the 60 ps slew at TT, worst 79.2 ps at ``u_host_packer/c_data[62]_reg/CLK``
   * - routing
     - open
     - 335 lines in the command's own check, at x 341 um (the second module 1 elastic buffer's pin edge) and
       x 360 um (delivery queue macro 4's south-west corner)
   * - lvs
     - open
     - 48 shorts at the same two places, VDD to signal nets among them
   * - drc
     - open
     - M4.S.2, 70 markers in 113 of 561 windows, at the M4 pins of delivery queue macros 1 and 3 (x 289 and
       330 um) and replay macro 1 (x 44 um); the congested patch had none in the windows drawn

The project's steps beside the command:

- ``scan_shift``: pass, 16 of 16 chains shift their pattern after their full length.
- ``scan_shift_bad_input``: failed with an index error before it planted anything. It cut chain 5 at its flop 700,
  and the rebuilt layout's chain 5 holds 541 flops. The planting now cuts the chain at its middle (commit ef7ab34);
  on D5's final netlist the check then fails on the cut chain and on the wrong length, as it must.
- ``xcheck``, ``xcheck_bad_input``, ``xcheck_gates``: pass.
- ``targets``: fail on ``core_clk_insertion`` (412.0 ps at SS) and ``host_clk_skew`` (101.4 ps at SS); SLVT share
  21.3%, utilisation 53.74%, outline 5:1 and every lane's spread and slack at both corners pass.
- ``views_check`` and its bad input: pass; the model and the block agree within 15 ps on every port held to it.

Causes read from the reports
----------------------------

- Shift-mode output hold. In shift, every clock pin carries the test clock, and the port budget counts from the
  mean arrival at all port registers, which the core_clk registers dominate. host_clk's registers clock about 80 ps
  earlier at FF (``host_data[463]_reg`` at 119 ps against the reference register's 198 ps), so the host outputs
  change before the mean. The flow's shift-mode hold repair after the tree left 3.6 ps of slack on placement
  estimates; the routed core_clk trunk came out later than its estimate, and the gap opened.
- core_clk insertion. The path to the latest register (D5, SS): 156 ps through the root, two trunk levels and
  their repeaters, 68 ps through the balance buffer and the wire to tap 6, 19 ps in the tap, and 145 ps in the tree
  builder's four levels below it. The trunk and the upper levels route on M4 and M5, and their routed wire is slower
  than the M5 estimate at which the tree was balanced (354 ps).
- host_clk skew. The latest register sits behind ``gate_word``'s clone at tap 4, an ICGx1 in RVT, whose output
  reached 123 ps of slew and 63 ps of delay at SS.
- Slew and setup in the CRC check. Its worst path crosses two gates that drive 43 fF and 17 fF (239 and 212 ps of
  slew): wires detoured through the congested patch, longer than their global routes.
