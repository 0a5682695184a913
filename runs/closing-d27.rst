Closing run D27
===============

This record covers layout D27: ``make global_route`` at commit bed13eb in a build folder that began empty, then
``make signoff`` at commit 6869df5 on make's checkpoints of those stages, both on 8 threads with no setting on make's
command line. The stages up to the global route have the same inputs at bd6bd99 (D26), bed13eb and 6869df5; the
route stage's scripts changed in dc9db2b (the route is written after the router's iterations, and the neighbourhoods
of its last markers are cleared and routed with the ECO's changed nets), and commit 6869df5 takes the two clock slew
rows of SO19 out of ``signoff/pending``. It states how far D27 had run when this record was written.


The stages up to the global route
---------------------------------

``make global_route`` ran from 22:27 on 2026-12-31 to 23:46 (8 threads) and gave the same figures as D26 at every
stage: worst cut 65.3% at x 316.1 um, 112,390 cells and -75.4 ps (TNS -2,209.4 ps) placed; the clock-tree stage
moved the same 10 far sinks (none left over 40 um) and read -22.9 ps, TNS -179.8 ps, hold -4.3 ps; shift-mode hold
+1.8 ps after its repair; the global route ended without overflow on every layer, with setup -4.3 ps (TNS -4.3 ps)
and hold +2.3 ps after its repair. ``make signoff`` began at 23:46 and took the stages up to the global route from
make's checkpoints.


The main route
--------------

The router's iterations gave the same counts as D26's, iteration by iteration, and ended after iteration 27 with 2
violations on M4, 1 h 56 min 18 s from the start of the router (pin access 7 min 47 s, iteration 0 24 min 53 s,
iteration 1 25 min 2 s, iteration 2 15 min 31 s), 1,338,686 um of wire::

    iteration   0      1     2     3    4    5    6    7    8    9   10  11  12  13
    violations  41,551 8,708 7,006 518  235  154  139  99   59   59  56  56  9   8
    iteration   14  15  16  17  18  19  20  21  22  23  24  25  26  27
    violations  8   8   7   7   7   7   7   3   3   3   3   2   2   2

The stage wrote the route (``7_route_main.odb`` and ``7_route_before_eco.odb``) at 01:52. Its two markers::

    Metal Spacing  u_elastic_buffer0/g_macro[3].ram/net20820 and the macro, (241.972, 17.424) - (242.005, 17.448) um, M4
    Short          read_data0[217] and the macro,              (241.957, 14.496) - (241.972, 14.520) um, M4

Read in that database (a DEF written from it in a scratch session): the macro, a ``fakeregfile_64x64`` mirrored
about y, has its east edge at x 242.072 um and its pins there as 24 nm squares on M4 every 96 nm (``rdata_out``,
``wdata_in`` and the rest). Each of the two nets runs an upright M5 wire on a track inside the macro's outline, at x
241.980 um (``read_data0[217]``, from its pin ``rdata_out[25]`` at y 13.30 um up to y 14.51 um) and at x 242.028 um
(``net20820``, from y 10.00 to 17.44 um, to its pin ``wdata_in[16]``), and drops a via from M5 to M4 there; the via's
M4 enclosure lies inside the macro and meets its M4 obstruction. The M5 tracks just outside the edge carry the other
pins' nets.


The route's ECO
---------------

On the extraction of the routed layout: setup -65.6 ps (TNS -289.5 ps), hold -9.3 ps, 50 pins over the slew
limit, worst 356.9 ps at ``u_replay_ctrl/builder/build_beat[149]_reg/D``. The ECO inserted 11 slew buffers and 147
hold buffers and resized 354 cells (51 larger, 302 in threshold voltage); 399 nets changed. Before its route, the
neighbourhoods of the main route's two markers were cleared: 92 signal nets lost their wires (the two named nets,
the macro's ``read_data0`` and ``beat_data0`` nets beside them, and others). The ECO's route took 1 h 1 min 8 s and
ended after iteration 18 with 3 markers, 1,338,786 um of wire::

    iteration   0      1     2    3    4   5   6   7   8   9   10  11 .. 18
    violations  11,163 1,062 816  178  64  59  59  10  10  5   3   3 .. 3

The same two markers as the main route's, at the same places, and a short on M6 between ``read_data0[235]`` and
``u_fec_decoder/u_syndrome/net21029`` at (241.861, 15.424) - (242.195, 15.456) um, on the same pin edge. The stage's
one more route of the cleared neighbourhoods (120 signal nets) began at 03:14.


The last route of the markers
-----------------------------

The stage cleared 120 signal nets around the ECO's three markers and routed them again (03:14 to 04:06, 51 min 31 s,
20 iterations)::

    iteration   0    1   2   3   4   5   6 .. 13  14  15  16 .. 19
    violations  237  31  54  54  16  16  12 .. 12  9   6   4 .. 4

Four markers are left, 1,338,819 um of wire: the same two of the main route, the M6 short of the ECO's route, and a
metal spacing marker on M4 between ``beat_data0[192]`` and the macro at (241.972, 18.000) - (242.005, 18.024) um,
all on the same pin edge of elastic buffer 0's macro 3. On the extraction after the route's ECO: setup -63.1 ps
(TNS -298.9 ps) at ``u_crc_check/crc_ok_reg/D``, then the flit builder's ``crc_q`` registers from -30.6 ps; hold
-0.6 ps; 19 pins over the slew limit, worst 413.7 ps at ``u_replay_ctrl/builder/build_beat[399]_reg/D``. The ECO's
setup repair sizes cells only, and moved the worst slack by 2.5 ps (D24: from -72.0 to -24.7 ps).


The threshold-voltage ECO and the finishing stage
-------------------------------------------------

``vt_eco`` (04:20 to 04:35) read the routed layout at -63.1 ps (TNS -298.9 ps) and hold -0.6 ps, with 7 slew
violations by its own count::

    setup round 0: 44 cells to SLVT, worst setup -13.3 ps
    setup round 1: 21 cells to SLVT, worst setup -6.8 ps
    setup round 2: 13 cells to SLVT, worst setup -3.8 ps
    setup round 3: 12 cells to SLVT, worst setup -3.5 ps
    setup round 4: 12 cells to SLVT, worst setup -1.7 ps
    setup round 5: 23 cells to SLVT, worst setup -1.3 ps
    setup round 6: 13 cells to SLVT, worst setup 0.9 ps
    slew round 0: 2 drivers to SLVT, 7 slew violations
    hold round 0: 6 cells to RVT, worst hold 1.8 ps
    shift round 0: worst shift-mode hold -0.9 ps
    shift round 1: worst shift-mode hold 0.3 ps
    SLVT share 22.71%

Seven slew pins are left, worst 389.6 ps at ``u_replay_ctrl/builder/build_beat[399]_reg/D``, six of them in the
replay controller. The finishing stage (to 04:35) read setup +0.9 ps, hold +1.8 ps, TNS 0 on the extracted
final layout, 27,202 um2 of design area, 54% utilisation. The picture ``layout.png`` is this database, drawn by
the recipe of ``make image_final`` (``flow/unit_map.tcl`` and ``flow/unit_image.py``) into a scratch folder beside the
running ``make signoff``.


SO21: the sign-off steps of ``make signoff``
--------------------------------------------

The stream and the hand-off views followed the finishing stage (04:35 to 05:04); the command's step and the
project's steps then began side by side at 05:04. The project's 13 steps all passed: scan shift and its bad
input, the four-state RTL and gate simulations, the two-end bench and its bad input, the targets and their bad
input, the views check and its bad input, and ``m4_spacing`` and its bad input. The targets on D27::

    PASS slvt_share 22.7%, 26538 of 116897 standard cells
    PASS utilisation 54.17%
    PASS core_clk_insertion slow 319.2 ps; core_clk_skew slow 44.5 ps; fast 224.3 ps and 38.8 ps
    PASS host_clk_insertion slow 239.8 ps; host_clk_skew slow 48.2 ps; fast 154.3 ps and 29.9 ps
    PASS rx_clk0_insertion slow 150.7 ps; lane spread 9.1 ps; module spread 9.6 ps
    PASS rx_clk1_insertion slow 197.4 ps; lane spread 14.8 ps; module spread 26.7 ps
    PASS lane_receive_slack and lane_transmit_slack, slow and fast: 32 of 32 lanes

The command's checks, as they had ended when this was written::

    PASS lock, size, structure, design (14 items), placement, bench (19), coverage, equiv, crossings, mutants,
         gatesim (24), lvs (7), parasitics, slack (39 of 39), corners, rtl, grid
    OPEN drc: 92 markers of M4.S.2 under the 'tool:' row; the deck ran on 113 of the die's 561 windows
    FAIL electrical: 7 of 13 items; slew at TT 4 pins and at FF 5 pins over 320 ps (no pending row), worst
         350.9 ps at u_replay_ctrl/builder/build_beat[399]_reg/D (TT) and 347.4 ps at place17785/A (FF); at SS 7
         pins, worst 389.6 ps, under the SS rows, the same in shift mode

The LVS check passed although the router's report names a short on M6 between ``read_data0[235]`` and
``u_fec_decoder/u_syndrome/net21029``; whether the two wires overlap or only lie too close was not read.

The verdict
-----------

At 06:07 the command had also passed power (7 of 7), macros (15 of 15), constrained (19 of 19), clocks (22 of
22, with no pending row for clock slew: every clock pin within 60 ps in both modes at SS, TT and FF), exceptions
(3 of 3), sdc (26 of 26) and ir (2 of 2). It ended at 06:17 with goals and record passed and routing failed (5 of 6
items; rules/Metal_Spacing/M4 among the router's markers, the first at ``beat_data0[192]`` and the macro at 241.988,
18.012 um)::

    SIGNOFF FAIL frt (not signed off): 26 passed; failed: routing, electrical; open: drc; not applicable: frozen,
    antenna, rebuilt, levels, faults

``make signoff`` printed ``13 passed, 1 failed`` and exited 2: a clean ``make signoff`` ran to its verdict. The
figures were not written to ``runs/signoff.csv``, since ``SIGNOFF_ARGS=--record`` would be a setting on make's
command line.
