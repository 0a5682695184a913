Closing runs F6, D24 and SO19
=============================

This record covers the request state's empty slots (commit ea1957c, R63), the bench, model and two-end bench runs
that show the hang and its mend (F6, F6b, F6c, M3), the layout of the mended RTL from synthesis with the scan
inputs' hold allowance in the shift-mode hold stage (D24, R64), its route, ECO and threshold-voltage ECO (D24R,
VT2), the whole sign-off run on it (SO19), and the CI run.


The fault and the mend
----------------------

A module's framing flag rises only at an empty beat, and ``rx_aligned`` rises only at a slot start with both
buffers empty after both flags were high. Since R62 the request state steps to answer or up only with
``rx_aligned`` set. In request an end sent a flit in every slot, and a clock-compensation slot needs a receive slot
without a flit, which a misframed pair never leaves. So only the far end's answer gaps could frame a module that
left reset among the far end's flits. Two ends of this design that both had such a module in request waited for
each other for ever. Two cases within the specification's limits reach this state:

- a start-up with one of A's forwarded clocks idle while B leaves its reset later, so that A's module and both of
  B's modules leave reset among the other end's requests;
- a restart of module 0's forwarded clock in each direction after core resets of both ends in traffic.

The mend (commit ea1957c, ``rtl/replay_ctrl.sv``): the request state sends empty slots as the answer state does.
Its entry slot stays empty, slots 1 to 4 of every 64 after it are empty, and every other slot carries the request.
The ignoring slots are still the 64 after the entry slot, and the empty slots restart the clock-compensation count.
An end in request or answer now frames and pairs the far end's modules whatever state the far end is in.


F6, F6b, F6c and M3: bench, two-end bench and model
----------------------------------------------------

The sign-off bench's far die sends the same request gaps, and its monitor checks the block's request gaps slot
for slot and judges the ignoring slots from the entry slot (commit 075b4c7). The two-end bench (``make two_ends``,
commit ea8b4b7) links two instances of the block through delay lines and runs the two cases above, 12 trials each.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - F6: ``signoff run --only lock,design,bench,mutants,coverage`` at 075b4c7
     - lock, design (14 of 14 items, 12 bench runs), bench 19 of 19 (``rtl_simulation_s`` 18.7 s), coverage
       99.11% of lines and 98.77% of branches, mutants 30 of 30 and 19 of 20 in control (survivor 98, the elastic
       buffer's ``read_gray``, the known one); SIGNOFF PARTIAL, the other checks not run
   * - F6b: ``make two_ends`` and ``make two_ends_bad_input`` at ea8b4b7
     - start-up 12 of 12 and restart 12 of 12 pass on the mended RTL, longest link-up 536.9 ns against a bound of
       892 ns; build and run 50 s from clean. On a copy of ``replay_ctrl`` whose request sends no empty slots, 12
       of 12 and 12 of 12 fail: ``link not up within 880.0 ns of the start of A's rx_clk0 (A in request, B in
       request)``. Scratch runs: seeds 2 to 16 pass on the mended RTL (360 trials); on abdea0d's ``replay_ctrl``
       seeds 1 to 6 fail every trial with both ends in request
   * - F6c: bench on abdea0d's ``replay_ctrl`` (scratch)
     - ``linkreset``: ``BENCH FAIL peer sent a request in slot 65 of its request state after 0 empty slots, not
       in slot 69``; ``workload`` fails the same way
   * - M3: ``make model`` and one-constant variants
     - message model 13,051,444 states in 101 s, no error, every cover hit, with the new covers "misframed end
       framed by a request gap" and "both ends misframed in request"; without the request gap it fails in 33 s
       (4,802,613 states), both ends misframed in request for ever; pipeline model 89,324 states, no error

In the bench's seeds 1 to 20 of the link tests, the first far-die empty slot after a restart among its requests
was its answer gap 749 times and a request gap 31 times, and every run passed.


D24: the flow from synthesis
----------------------------

The mend changes ``replay_ctrl``'s logic, so the layout was built again from synthesis at commit ea1957c, whose
shift-mode hold stage also gives the scan inputs the 30 ps input hold allowance of ``pl_data`` (R64):
``make finish THREADS=12 GRT_MAX_OVERFLOW=250`` (09:44 to 11:54 on 2026-12-30).

.. list-table::
   :header-rows: 1

   * - stage
     - D24
     - D23
   * - synthesis
     - 98,341 cells, 13,688.7 um2, SLVT 19.9%
     - 98,442 cells, 13,696.2 um2, SLVT 19.8%
   * - global placement, worst cut
     - 64.8% of the horizontal tracks at x 316.1 um
     - 67.7%
   * - placement, ideal clocks
     - -75.4 ps, TNS -2,209.4 ps, utilisation 51.5%
     - -48.8 ps, TNS -1,367.3 ps
   * - clock trees, placement parasitics
     - -22.9 ps, hold -4.3 ps; +1.8 ps shift-mode hold after its repair (3,608 hold buffers)
     - +7.3 ps, hold -10.4 ps; +3.9 ps
   * - global route, after its repair
     - -5.8 ps, TNS -7.5 ps, hold +2.0 ps, overflow 213 (180 on M6)
     - +23.9 ps, hold +2.2 ps, overflow 173
   * - first detailed route
     - 0 violations after iterations 0 to 10, about 49 minutes, 1,346,474 um of wire
     - 0 after 0 to 13, 56 minutes
   * - extracted, before the route's ECO
     - -72.0 ps, TNS -289.8 ps, hold -17.7 ps at FF, 10 slew pins, worst 350.8 ps
     - -63.6 ps, hold -17.8 ps, 11 slew pins
   * - the route's ECO
     - 3 slew buffers on 4 nets, 254 hold buffers, 217 cells resized (23 larger, 194 in threshold voltage), 551
       nets changed; second route 0 violations after 8 iterations, about 25 minutes, 1,346,733 um
     - 11 slew buffers, 223 hold buffers, 335 resized, 564 nets
   * - extracted, after the route's ECO
     - -24.7 ps, TNS -195.1 ps, hold +1.1 ps, 9 slew pins, worst 351.7 ps
     - -71.4 ps, hold +0.6 ps, 11 slew pins

The run went on from global route into detailed routing at -5.8 ps in one ``make finish``. The route's ECO left
-24.7 ps, which the threshold-voltage ECO then had to close.


D24R and VT2: the threshold-voltage ECO
---------------------------------------

D24R is the threshold-voltage ECO as it stood at ea1957c. Its setup rounds took one path for each failing
endpoint and stopped after twelve rounds with ``u_crc_check/crc_ok`` at -10.7 ps. Its path had many LVT cells
left, since the CRC check's XOR tree has many paths within a picosecond of each other and each round moved only
the worst. The command's slack check run alone on D24R (scratch, ``--only slack``) agreed: setup -10.7 ps at SS,
3 endpoints; functional hold +1.1 ps at FF; shift-mode hold met at SS (+19.2 ps), TT (+8.4 ps) and FF (+1.1 ps).

VT2 (commit cf85c7a, ``make finish THREADS=8``, 15:30 to 15:48) takes ten paths an endpoint for up to 30 rounds.
That reached -2.9 ps, where the flit builder's CRC registers ``crc_q[13]`` (-2.9 ps) and ``crc_q[43]``
(-0.3 ps) had every cell of their paths SLVT. The capture register's clock arrived 34 ps before the launch
register's. A new step moves the clock buffer of such a register off SLVT, kept only if the endpoint gains, no
setup path falls below the worst before it and hold stays at or above zero::

    setup round 14: 24 cells to SLVT, worst setup -2.9 ps
    capture clock round 0: clkbuf_leaf_132_core_clk_tap4_net to L, endpoint u_replay_ctrl/builder/encoder/crc_q[13]_reg/D 1.9 ps
    capture clock round 0: clkbuf_leaf_44_core_clk_tap5_net to L, endpoint u_replay_ctrl/builder/encoder/crc_q[43]_reg/D 4.0 ps
    shift round 1: worst shift-mode hold 0.0 ps
    SLVT share 23.07%

.. list-table::
   :header-rows: 1

   * - after the threshold-voltage ECO
     - VT2
     - D24R
     - D23R
   * - setup at SS
     - +1.1 ps
     - -10.7 ps
     - +4.1 ps
   * - hold at FF
     - +0.4 ps
     - +1.1 ps
     - +0.6 ps
   * - slew pins, worst
     - 6, 335.5 ps
     - 6
     - 8, 377.2 ps
   * - cells to SLVT for setup, slew; to RVT for shift hold
     - 342, 4; 42
     - 161, 4; 42
     - 115, 3; 386
   * - SLVT share
     - 23.07%
     - 22.91%
     - 20.29%

The six slew pins left are five in the CRC check's step logic and the D pin of
``u_delivery_queue/write_beat[376]_reg``, worst 335.5 ps there. The threshold-voltage ECO can only make drivers
SLVT. The two clock buffers moved to LVT make their leaves later (``crc_q[13]`` gained 4.8 ps at SS), and the
skew and insertion targets were judged again in SO19.


SO19: sign-off on D24
---------------------

``make signoff THREADS=10 GRT_MAX_OVERFLOW=250 SIGNOFF_ARGS=--record`` at commit cf85c7a on D24 with VT2's
threshold-voltage ECO (15:54 to about 17:10 on 2026-12-30; the stream and the hand-off views first, then the
command's own step beside the project's steps, and beside the CI run below). Verdict ``SIGNOFF FAIL frt (not signed
off): 25 passed; failed: clocks, electrical; open: drc``. The 13 project steps passed; ``make signoff`` ended
``13 passed, 1 failed``, the failed step being the command.

.. list-table::
   :header-rows: 1

   * - item
     - SO19 on D24
     - SO18 on D23
   * - slack
     - every item met in both modes at every corner: setup +1.1 ps at SS, +80.5 ps at TT, +74.7 ps at FF; hold
       +0.4 ps at FF, +5.3 ps at TT, +15.3 ps at SS, the same in shift mode, where ``scan_in`` now holds
     - setup +4.1 ps; hold +0.6 ps; shift hold -10.3 ps at FF and -3.4 ps at TT from ``scan_in[1]``
   * - clocks
     - ``fail slew/func/TT: 95.68 ps (at most 60), u_rx_capture1/beat_data[85]_reg/CLK; 2 of 18892 pins over``,
       the same in shift mode. The other pin is ``u_elastic_buffer1/write_gray[1]_reg/CLK`` (61.3 ps). The tree
       builder put each on a leaf far from it: ``beat_data[85]`` at x 332 um on ``clknet_leaf_4_rx_clk1``, whose
       BUFx8 stands at x 431 um with its other loads at x 438 to 451 um, and ``write_gray[1]`` at x 207 um on
       ``clknet_leaf_2_rx_clk1``, driven from x 290 um. Neither cell has moved since the tree (read in
       ``5_cts.odb``, ``5_shift_hold.odb`` and ``7_route_before_eco.odb``)
     - passed
   * - electrical
     - 6 slew pins at SS in both modes, none at TT or FF: worst 335.5 ps at
       ``u_delivery_queue/write_beat[376]_reg/D``, then 333.6 ps at ``u_crc_check/u_step/_11960_/B`` and three
       more in the CRC step. The pending rows of TT and FF still stood from SO18 and failed as empty
     - 7 pins at SS and FF, 8 at TT, worst 377.2 ps
   * - drc
     - 92 markers of M4.S.2, the first at x 330.6 um, y 95.2 to 96.4 um; not counted against the macros' boxes
       this time; the deck ran on 113 of the die's 561 windows; 48,124 markers in 16 rules that stock blocks break
       too, not judged
     - 80 M4.S.2, all inside four macros by an own count
   * - passed
     - lock, size, structure, design (12 bench runs), bench (19 items), placement, crossings, coverage, equiv,
       mutants, gatesim, rtl (252 of 60,704 compare points on random cycles), lvs, power (244.4 mW at TT,
       estimate), grid, parasitics, corners, ir (1.47%, 10.3 mV), macros, constrained, exceptions, sdc, routing
       (1,346,734 um, 0 router violations), goals, slack
     - the same, without slack
   * - project steps
     - scan shift, four-state RTL and gates, the two-end bench and its bad input pass; targets pass: SLVT 23.1%,
       utilisation 54.18%, core_clk 341.5 ps and skew 67.9 ps at SS (243.1 and 62.1 ps at FF), host_clk 248.0 and
       50.6 ps at SS, rx_clk0 154.4 ps (lane 9.5 ps, module 10.8 ps), rx_clk1 228.3 ps (lane 15.6 ps, module
       29.5 ps), 32 of 32 lanes at SS and FF; views check and ``m4_spacing`` pass; each bad input fails as it must
     - all pass; core_clk 346.0 ps and skew 75.1 ps

The project's clock targets count insertion and skew, not slew, so the two far sinks were seen only by the
command. Moving each to a near leaf changes the clock wiring and needs the route's ECO, which was not run in this
session: both clock slew items stand under new pending rows, the TT and FF slew rows were removed, and the SS rows
and the DRC row carry SO19's figures. SO19b ran the command's clocks and electrical checks alone with the
rewritten rows (``signoff run --only clocks,electrical``, 20:47 to 21:16): ``OPEN electrical 11 of 13 items
passed`` and ``OPEN clocks 20 of 22 items passed``, verdict SIGNOFF PARTIAL. The whole command was not run again.

The figures went into ``runs/signoff.csv``.


CI
--

``.ci/run`` from a clean clone of commit b9c2795 with an empty HOME passed its 11 steps in 932 s (15 min 32 s),
beside SO19 on 10 threads. The function run inside it passed design, bench, coverage and mutants in 218 s (lock
is not applicable in a clone outside the project's folder), and the two-end bench took 47 s and its bad input
50 s. The commits after b9c2795 change documents, run records, ``signoff/pending`` and the layout picture only.
