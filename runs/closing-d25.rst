Closing runs G11 and D25
=========================

This record covers the global route that stopped a clean ``make signoff`` (G11), and the layout that ``make
signoff`` builds from an empty build folder with the Makefile's settings once the global route has its default
rip-up passes (D25), as far as it had run when this record was written, and the CI run.


The fault
---------

From a clean checkout of commit e897e0f, ``make signoff`` stopped at the global route::

    global route overflows by more than 0
    make: *** [Makefile:136: build/frt/6_global_route.odb] Error 1

The Makefile starts detailed routing only from a global route without overflow (``GRT_MAX_OVERFLOW ?= 0``). The
global-route stage gave the router three rip-up passes, after which every layout since D11 kept layer overflow
(D24: 213). Those layouts were built with the bound raised on make's command line (``GRT_MAX_OVERFLOW=250``), which
no clean run gives, and D20 to D24 also on 11 or 12 threads against the Makefile's 8.


G11: the global route again, and with more passes
-------------------------------------------------

The flow ran from synthesis at commit e897e0f in an empty build folder on the Makefile's 8 threads, and beside it
in a second folder on 4 threads, up to the global route, with ``GRT_MAX_OVERFLOW=99999`` so that the database
stayed for study (02:35 to 03:55 on 2026-12-31; the 4-thread run was stopped after its first global route). Both
gave D24's figures exactly, which D24 had on 12 threads: 98,341 cells at synthesis, worst cut 64.8% at x 316.1 um,
-75.4 ps and TNS -2,209.4 ps at placement, -22.9 ps and hold -4.3 ps after the trees, shift-mode hold +1.8 ps after
its repair, and from the global route 213 of layer overflow, 180 of it on M6 (Max H 2 a cell), then -5.8 ps and
hold +2.0 ps after the stage's repair. With the bound of 0 the rule fails there, as it did on the two machines.

FastRoute's two-dimensional congestion report of that route lists 36 grid cells (0.57 um square) with 44 of
overflow, all at x 341 to 349 um in the CRC check and the FEC decoder's syndrome logic. The layer overflow on M6
was not located cell by cell: the congestion heat map needs the GUI (``GUI-0072``).

Four global routes of the 8-thread run's ``5_shift_hold.odb`` in scratch sessions (2 threads each), the first route
of the stage only, without its repair:

.. list-table::
   :header-rows: 1

   * - rip-up passes, resistance cost
     - overflow (M6)
     - setup at SS, hold at FF, before repair
     - run time
   * - 3, with (the stage until now)
     - 213 (180)
     - -98.0 ps (TNS -213.1 ps), -6.3 ps
     - 3 min 16 s
   * - 3, without
     - 213 (180)
     - -97.3 ps, -15.6 ps
     - 2 min 26 s
   * - 50, with
     - 0 after ten passes
     - -7.1 ps (TNS -7.1 ps), -4.7 ps
     - 13 min 43 s
   * - 50, without
     - 0 after ten passes
     - -92.6 ps (TNS -1,025.1 ps), -26.6 ps
     - 7 min 21 s

The stage now gives the router its default of 50 passes and keeps the resistance cost (commit 8033ff0). The
Makefile's bound stays at 0.


D25: make signoff from an empty build folder
--------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 8033ff0, with the Makefile's settings (8 threads, overflow bound
0), from 04:02 on 2026-12-31 in the build folder of G11's 8-thread run, whose stages up to the shift-mode hold
repair have the same inputs and were kept. The global-route stage ran again (04:02 to 04:31):

.. list-table::
   :header-rows: 1

   * - global route
     - D25 (50 passes)
     - D24 and G11 (3 passes)
   * - overflow
     - 0 on every layer, after ten extra passes (14 min 21 s)
     - 213, 180 on M6
   * - wire length
     - 1,534,431 um
     - 1,534,380 um
   * - before the stage's repair
     - -7.1 ps, TNS -7.1 ps, hold -4.7 ps at FF
     - -98.0 ps, TNS -213.1 ps, hold -6.3 ps
   * - after the stage's repair
     - +6.5 ps, TNS 0, hold +2.3 ps
     - -5.8 ps, TNS -7.5 ps, hold +2.0 ps

The rule's bound of 0 passed and the run went on into the detailed route, which converges slowly. Its
violations after each iteration::

    iteration   0      1     2     3    4    5    6    7    8    9   10  11
    violations  40,554 8,884 7,174 653  207  171  145  113  111  106  82  57

Iterations 0 to 3 took 28, 31, 23 and 11 minutes, iterations 4 to 8 three to four minutes each, and iterations 9 and
10 eight and twelve minutes, mostly on one thread, since every violation left lies in one window. The router's
report after iteration 10 puts all 82 at x 340 to 360 um, y 20 to 40 um, in the CRC check's step logic beside the
west edge of elastic buffer 1's macro 1: 33 shorts and 18 end-of-line keep-out markers on M6, 6 cut-spacing markers
on V5 and 25 others on M3 to M6, among the nets ``u_crc_check/u_step/net23651`` (20 markers), ``net20494`` (15) and
``u_crc_check/state_next[23]`` (11). The global route's two-dimensional congestion of G11 lay in the same strip, x
341 to 349 um. The route runs to at most 29 iterations, and the stage then routes the marked nets again, up to three
times.


In that window the global route's M6 guides span 4,492 um on D25's global-route database, against 3,538 um in G11's
3-pass route (before its repair; 4,547 um in G11's 50-pass route), counting each guide box by its longer side
clipped to the window (a scratch reading, not a committed script); M2 to M5 change by less than a sixth. The extra
passes moved about a thousand microns of that window's wiring onto M6, where the router's markers now lie. Whether
fewer critical nets drawn to the upper layers, a placement strip over that window, or a cap on M6 there would let
the route converge was not tried. Iteration 11 took 41 minutes on one thread and left 57 violations. The run was
ended at 07:37, in iteration 12, since it could not reach sign-off within the session.

Where the run stands
--------------------

The detailed route of D25 was ended in iteration 12, so SO20, the sign-off command and the project's steps on D25,
has no result: the route's ECO, the threshold-voltage ECO, the finishing stage, the stream, the views and the steps
of ``make signoff`` had not started. Nothing here shows that a clean ``make signoff`` now ends, or with which
verdict; it shows that it passes the global route's bound, which stopped it before. The last whole sign-off run
stays SO19 on D24, whose global route had 213 of overflow.

If the route ends with markers left after its reroutes, the command's ``routing`` check reads them, and they are a
miss with their count.


CI
--

``.ci/run`` from a clean clone of commit 8033ff0 with an empty HOME passed its 11 steps in 1,549 s (25 min 49 s),
beside D25's global-route stage on 8 threads. The flow through global placement took 1,361 s on
4 threads, and the function run (lock not applicable in a clone outside the project's folder; design, bench,
coverage and mutants passed) 396 s. CI stops at global placement and does not reach the global route.
