Closing runs F5, D23 and SO18
=============================

This record covers the guard of the request and answer states on ``rx_aligned`` (commit a56f28b, R62), the bench
tests of restarts in the far end's request stream and of a far die released late after power-up, run alone (F5),
folded into the bench run ``stopclock`` (F5b) and run on the RTL before the guard (F5c), the layout of the guarded
RTL from synthesis (D23) with its route, ECO and threshold-voltage ECO (D23R), the whole sign-off run on it (SO18),
and the CI run. D23 lays out both mends of the receive pairing, the framing flags of ``rx_align`` (R61) and this
guard, in one layout.


The fault and the guard
-----------------------

A forwarded clock that restarts while the far end sends request flits, after a core reset of this end or from a
clock idle since power-up, releases its receive domain in the middle of the far end's stream. The far end sends no
empty slot while it requests, so the module's framing flag stays low and ``rx_aligned`` stays 0, and the module's
first whole flit pairs with its partner's flit two slots older. Request flits are all alike, so such a pair passes
FEC and CRC. The request state's step to answer and the answer state's step to up did not consult ``rx_aligned``;
only the step on an answer flit did. The block therefore entered answer and went up on mispaired flits. In up the
far end sends no empty slot, so the modules stayed two flits apart and no payload flit of the far end passed FEC
and CRC again, until the next core reset.

The guard (commit a56f28b, ``rtl/replay_ctrl.sv``): the request state leaves for answer, and the answer state for
up, only while ``rx_aligned`` is set; a flit is taken (delivered, acknowledged) only in up, or in answer while
``rx_aligned`` is set. In answer, a good NOP, payload or request of another identifier seen while the modules are
not paired takes the end back to request through reset, with its request identifier inverted, so that the far end
answers with its four empty slots every 64 slots, where both buffers drain and the pairing is framed again. The
step from up to answer keeps no guard. Two ends of this design that are both unpaired in request wait for each
other; no bench run has two such ends.

The bench trace of one failing trial on the RTL before the guard (``requestrestart`` seed 7, scratch trace of F5's
failing run; link states 1 request, 3 answer, 2 up)::

    [2042.100] far reset 2: rx_clk1 stopped, core reset of 18.016 ns after 167.696 ns, far reset of 28.225 ns
               after 599.049 ns, restart 42.857 ns into its requests
    [2235.500] TRACE link_state 1 rx_aligned 0
    [2935.500] TRACE link_state 3 rx_aligned 0
    [3411.500] TRACE link_state 2 rx_aligned 0
    BENCH FAIL peer flit does not follow the link rules at its fixed latency: slot 822: saw NOP field none,
    expected field NAK 0/1 ... (at 3420.000 ns)


F5, F5b and F5c: the bench tests
--------------------------------

Two bench tests were added (commit 4bd896c). ``requestrestart`` runs 8 trials: one forwarded clock stops in
traffic, ``core_rst_n`` is low for 8 to 40 ns within the stop, the far end is reset about 600 ns after the core
reset while this end listens in request, and the clock restarts 20 to 200 ns into the far end's requests, both
modules in turn. ``farlate`` runs 12 power-ups with one forwarded clock idle, the far die released 0.3 to 2 us after
the block and the clock starting 20 to 200 ns into its requests. After each, the link must come up and the far
end's payload must reach the host in order.

F5 (function subset at commit 4bd896c, with both tests as bench runs of their own): bench 21 of 21, coverage
99.11% of lines and 98.77% of branches, mutants 30 of 30 and 19 of 20 in control (survivor 98, the elastic buffer's
``read_gray``, the known one). The design check failed: ``14 runs (at most 12)``. Scratch runs: seeds 1 to 12 of
both tests, 24 runs, all fail on the RTL of f2f619b, before the guard; seeds 1 to 30 of both pass on a56f28b's.

The two tests now run at the end of the bench run ``stopclock``, which keeps the bench at twelve runs; each can
still run alone by ``+test=requestrestart`` or ``+test=farlate`` (commit abdea0d).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - F5b: ``signoff run --only lock,design,bench,mutants,coverage`` at abdea0d
     - lock, design (14 of 14 items, 12 bench runs), bench 19 of 19, coverage and mutants (30 of 30, 19 of 20,
       survivor 98) pass; SIGNOFF PARTIAL, the other checks not run
   * - F5c: ``signoff run --only bench`` on the RTL of f2f619b with abdea0d's bench
     - ``fail run/test=stopclock,seed=6,verilator+rand+reset+2: BENCH FAIL peer flit does not follow the link
       rules at its fixed latency: slot 18417 ... in trial: far reset 1: rx_clk1 stopped, core reset of 25.600 ns
       after 318.980 ns, far reset of 15.114 ns after 600.409 ns, restart 42.887 ns into its requests (at
       78791.000 ns)``; the other 18 items pass


D23: the flow from synthesis
----------------------------

The guard changes ``replay_ctrl``'s logic, so the layout was built again from synthesis at commit a56f28b's RTL,
whose constraints and flow scripts are D22's: ``make finish THREADS=12 GRT_MAX_OVERFLOW=250`` (20:50 to 23:23 on
2026-12-29).

.. list-table::
   :header-rows: 1

   * - stage
     - D23
     - D22
   * - synthesis
     - 98,442 cells, 13,696.2 um2, SLVT 19.8%
     - 98,260 cells, SLVT 19.8%
   * - global placement, worst cut
     - 67.7% of the horizontal tracks at x 316.1 um
     - 67.3%
   * - placement, ideal clocks
     - -48.8 ps, TNS -1,367.3 ps, utilisation 51.4%
     - -17.7 ps, TNS -1,235.2 ps
   * - clock trees, placement parasitics
     - +7.3 ps, hold -10.4 ps; +3.9 ps shift-mode hold after its repair
     - +11.4 ps, hold -5.4 ps; +3.1 ps
   * - global route, before its repair
     - -99.3 ps, TNS -844.5 ps, hold -5.7 ps
     - -52.4 ps, TNS -404.7 ps, hold -9.7 ps
   * - global route, after its repair
     - +23.9 ps, hold +2.2 ps, overflow 173 (166 on M6)
     - +10.0 ps, hold +2.0 ps, overflow 114 (102 on M6)
   * - first detailed route
     - 0 violations after iterations 0 to 13, 56 minutes, 1,337,381 um of wire
     - 0 after iterations 0 to 21, 63 minutes, 1,343,785 um
   * - extracted, before the route's ECO
     - -63.6 ps, TNS -68.1 ps, hold -17.8 ps at FF, 11 slew pins, worst 345.2 ps
     - -70.4 ps, TNS -165.5 ps, hold -9.2 ps, 29 slew pins, worst 355.5 ps
   * - the route's ECO
     - 11 slew buffers on 12 nets, 223 hold buffers, 335 cells resized (59 larger, 276 in threshold voltage), 564
       nets changed; second route 0 violations after 12 iterations, 35 minutes, 1,337,739 um
     - 7 slew buffers, 170 hold buffers, 347 resized, 443 nets; 0 after 9 iterations, 24 minutes
   * - extracted, after the route's ECO
     - -71.4 ps, TNS -146.6 ps, hold +0.6 ps, 11 slew pins, worst 378.3 ps
     - -121.3 ps, TNS -442.7 ps, hold -0.1 ps, 25 slew pins, worst 481.4 ps
   * - threshold-voltage ECO
     - 4 setup rounds, 115 cells to SLVT for setup and 3 slew drivers, 386 shift-mode cells to RVT; setup +4.1 ps,
       hold +0.6 ps, shift-mode hold -5.3 ps in its own view after its third round, 8 slew pins, worst 377.2 ps,
       SLVT 20.29%
     - +1.2 ps, hold +0.4 ps, shift-mode hold 0.0 ps, 17 slew pins, worst 471.6 ps, SLVT 21.42%

The worst setup path after the threshold-voltage ECO ends at the flit builder's CRC register
(``u_replay_ctrl/builder/encoder/crc_q[28]_reg``, +4.1 ps), with ``crc_ok`` at +4.7 ps. The eight slew pins left are
all in the CRC check's step logic, worst 377.2 ps at ``u_crc_check/u_step/_11424_/A``. The route's ECO again made
the worst slew worse (345.2 to 378.3 ps), though less than on D22; the threshold-voltage ECO can only make drivers
SLVT.


SO18: sign-off on D23
---------------------

``make signoff THREADS=11 GRT_MAX_OVERFLOW=250 SIGNOFF_ARGS=--record`` at commit abdea0d on D23 with its ECOs
(01:23 to 02:26 on 2026-12-30; the stream and the hand-off views first, then the command's own step, 2,911 s,
beside the project's steps, and beside the CI run below for its first 12 minutes). The finishing stage read setup
+4.1 ps and hold +0.6 ps. Verdict ``SIGNOFF OPEN frt (not signed off): 25 passed; open: drc, slack, electrical``:
every miss stood under a pending row, so nothing failed. The 11 project steps all passed, and ``make signoff``
ended ``12 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - item
     - SO18 on D23
     - SO17 on D22
   * - slack
     - setup met in both modes at every corner, +4.1 ps at SS into ``u_replay_ctrl/builder/encoder/crc_q[28]_reg``;
       functional hold met, +0.6 ps at FF; shift-mode hold ``-0.010336 ns (at least 0), scan_in[1] to
       u_core_regs/counter[5][31]_reg/SI; 3 of 39623 endpoints miss`` at FF and ``-0.003421 ns`` (2 endpoints) at
       TT, on the path of SO17 (``hold31814``, BUFx2 RVT; ``input1065``, BUFx4 RVT; ``scan_in_gate_1``, AND2x2
       LVT) into another register of the same counter bank
     - setup +1.2 ps; hold +0.4 ps; shift hold -11.1 ps at FF, -3.3 ps at TT
   * - electrical
     - 7 slew pins at SS and FF, 8 at TT, in both modes, all in the CRC check's step logic; worst 372.2 ps (SS),
       371.4 ps (TT), 377.2 ps (FF) at ``u_crc_check/u_step/_11424_/A``. Three pins are loads of ``net22259``,
       nine XNOR inputs driven by the BUFx12f ``place22276``, three of ``u_crc_check/u_step/net33249``, driven by
       the BUFx3 ``u_crc_check/u_step/wire33266``, and one, 0.1 ps over at SS, of ``net24648`` (a BUFx16f)
     - 17 pins at SS, 10 at TT and FF, worst 471.6 ps
   * - drc
     - 80 markers of M4.S.2, all inside delivery queue macros 1 (40) and 3 (14) and replay macros 1 (16) and 2
       (10), by an own count of the command's markers against the macros' boxes in the final database (scratch
       script); the deck ran on 113 of the die's 561 windows; 50,510 markers in 17 rules that stock blocks break
       too, not judged
     - 92 M4.S.2, inside five macros
   * - passed
     - lock, size, structure, design (12 bench runs), bench (19 items, ``rtl_simulation_s`` 21.3 s beside the
       other steps), placement, crossings, coverage (99.11% of lines, 98.77% of branches), equiv, mutants (30 of
       30, 19 of 20 in control, survivor 98), gatesim, rtl (248 of 60,704 compare points on random cycles), lvs,
       power (243.8 mW at TT, estimate), grid, parasitics, corners, ir (1.49%, 10.5 mV), macros, constrained,
       clocks, exceptions, sdc, routing (1,337,739 um, 0 router violations), goals
     - the same 25
   * - project steps
     - scan shift 16 of 16 chains; four-state RTL and gates pass; targets pass: SLVT 20.3%, utilisation 54.05%,
       core_clk 346.0 ps and skew 75.1 ps at SS (247.6 and 64.4 ps at FF), host_clk 280.9 and 78.6 ps at SS (173.1
       and 44.3 ps at FF), rx_clk0 150.5 ps (lane 12.9 ps, module 16.1 ps), rx_clk1 206.4 ps (lane 14.6 ps,
       module 28.6 ps), 32 of 32 lanes at SS and FF; views check passes; ``m4_spacing`` passes; each bad input
       fails as it must
     - all pass; core_clk 328.4 ps and skew 62.9 ps, host_clk 247.9 and 42.9 ps, SLVT 21.4%

The clock targets are met with less margin than on D22: core_clk insertion 346.0 ps and host_clk skew 78.6 ps at
SS, against limits of 350 and 80 ps. Why D23's trees came out later than D22's was not traced.

The figures went into ``runs/signoff.csv``. ``signoff/pending`` now holds SO18's figures under the same keys; the
checks were not run again with the rewritten rows.


CI
--

``.ci/run`` from a clean clone of commit abdea0d with an empty HOME passed its 9 steps in 742 s (12 min 22 s),
beside the stream, the hand-off views and the first minutes of SO18 on 11 threads. The function run inside it
passed lock, design, bench, coverage and mutants in 224 s. The commits after abdea0d change documents, run records,
``signoff/pending`` and the layout picture only. A second run from a clean clone of commit 50f74fa, on an
otherwise idle machine, passed its 9 steps in 766 s (12 min 46 s).
