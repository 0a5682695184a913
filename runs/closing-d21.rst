Closing runs F4, D21, SO16, D22 and SO17
========================================

This record covers the mend of ``rx_align``'s pairing rule after a forwarded clock restarts (commit 1575676, R61),
the bench's restart sweep and the mutant draw on it (F4), the layout of the mended RTL from synthesis (D21) with
its route, ECO and threshold-voltage ECO, the whole sign-off run on it (SO16), whose report was lost, the same
flow again from synthesis in a new build folder (D22), the whole sign-off run on D22 (SO17), and the CI run.
In the run table, D21R and D22R name the detailed route, the route's ECO and the threshold-voltage ECO of each
layout.


F4: the restart sweep and the mutants
-------------------------------------

With one forwarded clock stopped and ``core_rst_n`` asserted within the stop, the far end answers this end's
requests with four empty slots every 64 slots while the stopped module sees nothing. Module 0 drains, module 1 is
held in reset, and a slot start in the far end's gap finds both buffers empty, which set ``rx_aligned``. When the
clock restarted as the gap ended, the module left reset on a later flit than its partner, or on beat 2 of a flit,
which ``rx_capture`` then numbered beat 0. No discard followed before the first pair was read, so the block went up
on a wrongly paired answer flit (answer flits are all alike and pass FEC and CRC), and every payload flit after it
failed. A clock idle from power-up while the far end requests reaches the same state.

The mend (commit 1575676): ``rx_capture`` sets a framing flag at its first empty beat after reset, the elastic
buffer carries it into the core domain masked by the receive reset, and ``rx_align`` clears ``rx_aligned`` while
either flag is low. A slot start with both buffers empty sets it only when both flags were high at an earlier slot
start, because the flag crosses one core cycle ahead of a flit finished just before the empty beat. ``rx_capture``'s beat
numbering is unchanged, so a module that leaves reset in mid-flit still decodes garbage until the next gap, which
the far-die model counts as stray flits.

The ``stopclock`` run now starts with one forwarded clock idle from power-up while the far die requests, and then
restarts each clock at every beat from 8 to 31 of the far die's answer gap (beats 0 to 15 are its four empty
slots), 48 times after the power-up resets with the clock stopped and 48 times after a core reset of 20 to 40 ns in
traffic. After every restart the link must come up and 16 more of the far die's payload words must reach the host
in order. The far die now runs on clocks of its own, so that it keeps sending on a module whose clock is stopped.
A garbage flit may count both as corrected and as a CRC error, so the counter check now bounds corrected plus
uncorrectable and CRC errors plus uncorrectable by the stray flits, each on its own; with no stray flit it is the
check it was.

.. list-table::
   :header-rows: 1

   * - bench run ``stopclock``, seed 6
     - result
   * - RTL before the mend (bf0901c) with the new bench
     - ``BENCH FAIL peer dropped flit 0 with only 0 flits waiting for the host, in trial: rx_clk1 idle from
       power-up resets, restart at beat 19 (at 6967.000 ns)``; the other 11 runs pass
   * - mended RTL (commit e1b34cd)
     - all 12 runs pass, 77 us of simulation in 3.2 s for ``stopclock``, 19.0 s for the 12 runs (``rtl_simulation_s``
       on a loaded machine)

Seeds 1 to 20 of ``stopclock`` pass on the mended RTL and fail on the earlier one (scratch runs). A scratch copy
that logged each miss and went on failed 13 of the 96 restarts on the earlier RTL, at beats 17 to 25 of either
module, idle and in traffic alike.

Restarts at beats 22 to 31 bring the link up two gap periods after the far end starts answering, not one. In one
traced case module 0's buffer had filled two flits while alone, and both were discarded at the third and fourth
slot starts of the next gap, so no slot start of that gap found both buffers empty. The specification now says one
or two gap periods.

The changed text of ``rx_align.sv`` moved the mutant draw onto the reset value of module 0's lone counter (mutant
17, its bit 1 stuck at 1: a lone flit is discarded at its first slot start instead of its third). Every run's module
skew was under 0.6 ns, so no flit of normal traffic was ever alone at a slot start, and it survived (function run at
commit 4a529e9, 29 of 30 and 19 of 20). The ppm run at -240 ppm, which had no skew, now skews module 1 by 1.6 ns,
well under a slot, and its drift moves the slot start through module 0's lead. Mutant 17 is caught there (commit
e1b34cd, 30 of 30 and 19 of 20). Survivor 97 in control is the known one, the elastic buffer's read pointer freed at
the first read beat.


D21: the flow from synthesis
----------------------------

The mend adds two framing registers and four synchroniser flops, so the layout was built again from synthesis, on
12 threads, at commit 1575676's RTL and constraints: ``make global_route THREADS=12``, which stopped on the
overflow bound of 0, and then ``make detail_route THREADS=12 GRT_MAX_OVERFLOW=250``, which ran the global route
again (the same result) and the route. The flow's scripts are D20's.

.. list-table::
   :header-rows: 1

   * - stage
     - D21
     - D20
   * - synthesis
     - 98,260 cells, 13,690.3 um2, SLVT 19.8%
     - 98,274 cells, SLVT 19.6%
   * - global placement, worst cut
     - 67.3% of the horizontal tracks at x 316.1 um
     -
   * - placement, ideal clocks
     - -17.7 ps, TNS -1,235.2 ps, utilisation 51.4%
     - -89.1 ps, TNS -1,137.5 ps, utilisation 51.4%
   * - clock trees, placement parasitics
     - +11.4 ps, hold -5.4 ps; +3.1 ps shift-mode hold after its repair
     - +9.3 ps, hold -5.1 ps
   * - global route, before its repair
     - -38.2 ps, TNS -340.5 ps, hold -14.5 ps
     - -62.2 ps, TNS -264.0 ps, hold -11.8 ps
   * - global route, after its repair
     - +11.0 ps, hold -1.4 ps, overflow 110 (101 on M6)
     - +13.6 ps, hold +2.0 ps, overflow 94 (85 on M6)
   * - first detailed route
     - 0 violations after iterations 0 to 11, 44 minutes, 1,342,292 um of wire
     - 0 after iterations 0 to 13, 52 minutes
   * - extracted, before the route's ECO
     - -80.6 ps into ``u_crc_check/crc_ok_reg``, TNS -163.5 ps, hold -18.6 ps at FF, 27 slew pins
     - -70.0 ps, hold -18.4 ps
   * - the route's ECO
     - 10 slew buffers on 16 nets, 218 hold buffers, 346 cells resized (50 larger, 296 in threshold voltage), 549
       nets changed; second route 0 violations after 10 iterations, 22 minutes
     - 7 slew buffers, 174 hold buffers, 296 resized, 442 nets; 0 after 10 iterations
   * - extracted, after the route's ECO
     - -90.3 ps (crc_ok; ``state_q[23]`` -28.7 ps), TNS -153.4 ps, hold -0.1 ps, 19 slew pins, worst 400.0 ps
     - -30.5 ps, hold -7.5 ps, 17 slew pins
   * - threshold-voltage ECO
     - 8 setup rounds, 104 cells and 6 slew drivers to SLVT, 2 hold cells and 292 shift-mode cells to RVT;
       setup +4.7 ps, hold +1.0 ps, 14 slew pins, SLVT 21.40%
     - +0.9 ps, hold +1.1 ps, 10 slew pins, SLVT 21.4%

The worst path before the threshold-voltage ECO runs from ``u_fec_decoder/fec_beat[199]_reg`` into the CRC step.
A BUFx4f that the global route's repair placed (``u_crc_check/u_step/wire33946``) drives 44.8 fF to eight loads,
and its slew of 100.7 ps at the driver reaches 381.3 ps at the first XNOR, 127.1 ps of wire delay, as in R53. The
route's ECO cut the slew pins from 27 to 19, but the worst rose from 379.8 to 400.0 ps and setup lost 9.7 ps. The
threshold-voltage ECO took the path cells to SLVT in eight rounds::

    setup round 0: 35 cells to SLVT, worst setup -60.9 ps
    setup round 2: 11 cells to SLVT, worst setup -14.5 ps
    setup round 5: 7 cells to SLVT, worst setup -4.9 ps
    setup round 7: 14 cells to SLVT, worst setup 4.7 ps
    slew round 0: 6 drivers to SLVT, 14 slew violations
    shift round 0: worst shift-mode hold -16.4 ps
    shift round 1: worst shift-mode hold -8.1 ps
    shift round 2: worst shift-mode hold -8.1 ps


SO16: sign-off on D21, report lost
----------------------------------

``make signoff THREADS=11 GRT_MAX_OVERFLOW=250 SIGNOFF_ARGS=--record`` ran at commit e1b34cd on D21 with its
ECOs. It finished and rewrote ``runs/signoff.csv``, but the machine was replaced before its report was read, and
the build folder went with it. The rewritten figures, never committed, were setup +4.7 ps, worst hold -7.7 ps,
cell area 17,212 um2, power 244.3 mW, 1.342 m of wire and 278 excepted endpoints. Its verdict and its open items
are not known, so no figure of the README rests on SO16.


D22: the same flow again from synthesis
---------------------------------------

The flow ran again from synthesis in a new, empty build folder at commit e1b34cd, whose RTL, constraints and flow
scripts are D21's: ``make vt_eco THREADS=12 GRT_MAX_OVERFLOW=250`` (15:19 to 18:00). Synthesis, placement, the
clock trees and the shift-mode hold repair gave D21's figures exactly: 98,260 cells and SLVT 19.8%, worst cut 67.3%
at x 316.1 um, -17.7 ps and TNS -1,235.2 ps at placement, +11.4 ps and hold -5.4 ps after the trees, +3.1 ps
shift-mode hold. The global route did not repeat, as G4 and G6 did not, and every stage after it differs.

.. list-table::
   :header-rows: 1

   * - stage
     - D22
     - D21
   * - global route, before its repair
     - -52.4 ps, TNS -404.7 ps, hold -9.7 ps
     - -38.2 ps, TNS -340.5 ps, hold -14.5 ps
   * - global route, after its repair
     - +10.0 ps, hold +2.0 ps, overflow 114 (102 on M6)
     - +11.0 ps, hold -1.4 ps, overflow 110 (101 on M6)
   * - first detailed route
     - 0 violations after iterations 0 to 21, 63 minutes, 1,343,785 um of wire
     - 0 after iterations 0 to 11, 44 minutes, 1,342,292 um
   * - extracted, before the route's ECO
     - -70.4 ps into ``crc_ok``, TNS -165.5 ps, hold -9.2 ps at FF, 29 slew pins, worst 355.5 ps
     - -80.6 ps, TNS -163.5 ps, hold -18.6 ps, 27 slew pins, worst 379.8 ps
   * - the route's ECO
     - 7 slew buffers on 15 nets, 170 hold buffers, 347 cells resized (50 larger, 297 in threshold voltage), 443
       nets changed; second route 0 violations after 9 iterations, 24 minutes, 1,344,187 um
     - 10 slew buffers on 16 nets, 218 hold buffers, 346 resized, 549 nets; 0 after 10 iterations, 22 minutes
   * - extracted, after the route's ECO
     - -121.3 ps (``crc_ok``; ``state_q[31]`` -57.3 ps), TNS -442.7 ps, hold -0.1 ps, 25 slew pins, worst 481.4 ps
     - -90.3 ps, TNS -153.4 ps, hold -0.1 ps, 19 slew pins, worst 400.0 ps
   * - threshold-voltage ECO
     - 9 setup rounds, 221 cells to SLVT for setup and 8 slew drivers, 2 hold cells and 118 shift-mode cells to
       RVT; setup +1.2 ps, hold +0.4 ps, shift-mode hold 0.0 ps in its own view, 17 slew pins, worst 471.6 ps,
       SLVT 21.42%
     - +4.7 ps, hold +1.0 ps, shift-mode hold -8.1 ps, 14 slew pins, SLVT 21.40%

The route's ECO made the worst slew worse, as it did on D15 and D21. Before it, ``u_crc_check/u_step/place22657``
(BUFx10) drove the net of eight XNOR inputs of the CRC step, 117 um across, with a slew of 324.5 ps at the far
load. The ECO's slew repair put a BUFx4f (``u_crc_check/u_step/wire33996``) behind it, which now drives those
eight loads (45.6 fF) alone: 481.4 ps of slew and 286.6 ps from the buffer's output to the input of
``_09812_``. The repair times a net that it creates with no wire at all (EST-0027, see the comment in
``flow/eco.tcl``), so a BUFx4f with eight pins and no wire looked enough to it. The threshold-voltage ECO cannot
change the cell's size, and its slew pass left 17 pins. This comes from a scratch probe that read
``7_route_before_eco.odb`` and ``7_route.odb`` with their extractions at the slow corner; no fix was tried in this
run.


SO17: sign-off on D22
---------------------

``make signoff THREADS=11 GRT_MAX_OVERFLOW=250 SIGNOFF_ARGS=--record`` at commit e1b34cd on D22 with its ECOs
(18:00 to 19:11, the command's own step 2,941 s). The finishing stage read setup +1.2 ps and hold +0.4 ps. Verdict
``SIGNOFF FAIL frt (not signed off): 25 passed; failed: slack; open: drc, electrical``. The 11 project steps all
passed; ``make signoff`` failed only on the command's step.

.. list-table::
   :header-rows: 1

   * - item
     - SO17 on D22
   * - slack
     - setup met in both modes at every corner, +1.2 ps at SS into ``crc_ok``; functional hold met, +0.4 ps at FF;
       shift-mode hold ``-0.011078 ns (at least 0), scan_in[1] to u_core_regs/counter[7][28]_reg/SI; 3 of 39620
       endpoints miss`` at FF and ``-0.003258 ns`` (1 endpoint) at TT. No pending row stood for TT, so the check
       failed; both now have rows. The path runs from the input port through ``hold32314`` (BUFx2, RVT),
       ``input1065`` (BUFx4, RVT) and ``scan_in_gate_1`` (AND2x2, LVT), 42.8 ps of data path against a capture clock
       38.8 ps later than the port's reference register at FF. The threshold-voltage ECO's shift-mode session had
       read 0.0 ps after its third round.
   * - electrical
     - 17 slew pins at SS, 10 at TT and FF, in both modes; worst 471.6 ps at ``u_crc_check/u_step/_09812_/A``
       (SS), 457.7 ps (TT), 456.7 ps (FF): the BUFx4f of the route's ECO traced under D22 above
   * - drc
     - 92 markers of M4.S.2, all inside delivery queue macros 1 (40) and 3 (14) and replay macros 0 (12), 1 (16)
       and 2 (10), by an own count of the markers against the macros' boxes in the final database (scratch
       script); 49,674 markers in the 15 rules that stock blocks break too, not judged
   * - passed
     - lock, size, structure, design, bench (19 items, ``rtl_simulation_s`` 25.3 s beside the other steps),
       placement, crossings, coverage (99.33% of lines, 99.02% of branches), equiv, mutants (30 of 30, 19 of 20 in
       control, survivor 97), gatesim, rtl (250 of 60,698 compare points on random cycles), lvs, power (244.4 mW
       at TT, estimate), grid, parasitics, corners, ir (1.49%, 10.5 mV), macros, constrained, clocks, exceptions,
       sdc, routing (1,344,187 um, 0 router violations), goals
   * - project steps
     - scan shift 16 of 16 chains; four-state RTL and gates pass; targets pass: SLVT 21.4%, utilisation 54.13%,
       core_clk 328.4 ps and skew 62.9 ps at SS (230.1 and 50.0 ps at FF), host_clk 247.9 and 42.9 ps, rx_clk0
       146.9 ps (lane 9.2 ps, module 15.4 ps), rx_clk1 207.6 ps (lane 19.1 ps, module 29.5 ps), 32 of 32 lanes at
       SS and FF; views check passes (``rx_valid1`` -3.9 ps in setup and +6.3 ps in hold at SS, against D20's
       -19.7 and +27.0 ps, not traced); ``m4_spacing`` passes; each bad input fails as it must

The figures went into ``runs/signoff.csv``; ``signoff/pending`` now holds SO17's figures, with a row for shift-mode
hold at TT and none for the views check, which passes.

SO17b: ``signoff run signoff/frt.toml --only slack,electrical,drc`` into a folder of its own, on the same database
with the new ``signoff/pending`` (commit 51cdfc8). The three checks read ``OPEN`` with the same figures, every miss
under its row, and ``SIGNOFF PARTIAL``; the other checks were not run.


CI
--

``.ci/run`` from a clean clone of commit e1b34cd with an empty HOME passed its 9 steps in 844 s (14 min 4 s),
beside D22's synthesis and placement on 12 threads. The function run inside it passed lock, design, bench (19
items, 94 s), coverage and mutants.
