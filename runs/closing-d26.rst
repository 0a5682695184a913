Closing runs D26 and G12
========================

This record covers layout D26, which ``make signoff SIGNOFF_ARGS=--record`` builds from synthesis in an empty
build folder with the Makefile's settings (8 threads, global-route overflow bound 0), with the clock-tree stage that
moves far sinks to near leaves, and G12, a trial global route beside it. It states how far D26 had run when this
record was written.


The clock trees: far sinks
--------------------------

SO19 on D24 found two clock pins of ``rx_clk1`` over the 60 ps clock slew limit at TT (95.7 ps at
``u_rx_capture1/beat_data[85]_reg/CLK``, 61.3 ps at ``u_elastic_buffer1/write_gray[1]_reg/CLK``), each hung by the
tree builder's sink clustering on a leaf 80 to 100 um away. The clock-tree stage now checks every register clock
pin on a leaf of the tree builder after the trees are built and balanced: a sink more than 40 um from its leaf
buffer moves to the nearest leaf buffer of the same subtree whose output arrives within 10 ps of its own leaf's
(placement parasitics, slow corner), or, where none lies within 40 um, gets a buffer of its own at the same depth
(commit bd6bd99). Its report in ``cts.log`` on D26::

    before: leaf sinks farther than 20 um: 203, 30 um: 41, 40 um: 10, 60 um: 4, 80 um: 2
    far sinks moved to a nearer leaf: 10; given a buffer of their own: 0
    after: leaf sinks farther than 20 um: 194, 30 um: 31, 40 um: 0, 60 um: 0, 80 um: 0

The ten moves, distance to the old leaf buffer and to the new one:

.. list-table::
   :header-rows: 1

   * - sink
     - from
     - to
   * - ``u_elastic_buffer1/write_gray[1]_reg``
     - ``clkbuf_leaf_2_rx_clk1``, 86.7 um
     - ``clkbuf_leaf_1_rx_clk1``, 3.4 um
   * - ``u_rx_capture1/beat_data[85]_reg``
     - ``clkbuf_leaf_4_rx_clk1``, 99.2 um
     - ``clkbuf_leaf_31_rx_clk1``, 24.8 um
   * - ``u_rx_capture1/beat_data[80]``, ``[81]``, ``[87]_reg``
     - leaves 2 and 33 of ``rx_clk1``, 41.1 to 43.3 um
     - ``clkbuf_leaf_32_rx_clk1``, 1.9 to 4.0 um
   * - ``u_rx_capture0/beat_data[23]``, ``[27]_reg``
     - ``clkbuf_leaf_7_rx_clk0``, 74.5 and 74.3 um
     - ``clkbuf_leaf_2_rx_clk0``, 10.1 and 9.9 um
   * - ``u_host_packer/b_data[262]_reg``
     - a leaf of host_clk's gated tap 2, 42.0 um
     - another leaf of the same gate, 11.1 um
   * - ``u_replay_ctrl/builder/build_beat[202]_reg``, ``encoder/beat_q[491]_reg``
     - leaves of core_clk's taps 7 and 3, 44.1 and 43.7 um
     - leaves of the same taps, 4.2 and 3.1 um

The stages up to placement equal D24's and G11's (98,341 cells at synthesis, worst cut 65.3% at x 316.1 um after
placement, -75.4 ps and TNS -2,209.4 ps placed). After the trees and their repair: setup -22.9 ps, TNS -179.8 ps,
hold -4.3 ps (D24: -22.9 ps and -4.3 ps); shift-mode hold +1.8 ps after its repair.


D26: the global route
---------------------

The stage's 50 rip-up passes end without overflow on every layer after ten extra passes; wire length 1,534,066 um.
Before the stage's repair setup is -6.6 ps (TNS -10.8 ps) and hold -4.7 ps; after it -4.3 ps (TNS -4.3 ps) and
hold +2.3 ps. The stage ran from 15:31 to 16:05 on 2026-12-31 (make's run of the stages from the clock trees took 56
min 43 s).

In 20 um tiles, the global route's M6 guides span 4,202 um at x 340 to 360 um, y 20 to 40 um, where D25's route
left its last violations (4,492 um on D25, by a similar reading that clipped the guides to that window); the
fullest M6 tiles, about 6,000 um each, lie at y 40 to 60 um from x 300 to 360 um, between the elastic buffers and
the delivery queue (a scratch reading, not a committed script).


G12: a global route with less of M5 and M6 over the macros
----------------------------------------------------------

Over a macro, whose obstructions take M1 to M4, a net that crosses it horizontally has only M6. Beside D26, in a
second working copy, the same shift-hold database was routed globally with ``set_global_routing_region_adjustment``
of 0.3 on M5 and M6 over each macro and its halo (6 threads). After the 50 passes 387 of overflow were left, 265 of
it on M6, and FastRoute's final report gave M6 a resource of 13,512,171 against 1,233,190 without the regions, so
the regions did not act as the plain cut in capacity that was meant. The run was ended in its repair; it changed
nothing in the flow.


D26: the detailed route
-----------------------

Violations after each iteration (the router stopped after iteration 27)::

    iteration   0      1     2     3    4    5    6    7    8    9   10  11  12  13
    violations  41,551 8,708 7,006 518  235  154  139  99   59   59  56  56  9   8
    iteration   14  15  16  17  18  19  20  21  22  23  24  25  26  27
    violations  8   8   7   7   7   7   7   3   3   3   3   2   2   2

The route took 2 h 26 min 32 s (16:14 to 18:41 for the iterations) and peaked at 22.1 GB. The router's report after iteration 10 put 52 of its 56
markers at x 220 to 260 um, y 0 to 20 um (38 on M6), around elastic buffer 0's macro 3, and 2 in D25's window at x
340 to 360 um, y 20 to 40 um; that window held no marker in the report after iteration 20: the seven markers left then lay at the east pin edge of elastic
buffer 0's macro 3 (x 236.8 to 242.0 um, y 13.8 to 17.6 um), four on M4 against the macro's pins and supply and
three on M6. The two left after iteration 27 (a short and a spacing marker on M4 between ``read_data0[217]`` and
net ``u_elastic_buffer0/g_macro[3].ram/net20820`` and the macro's pins) go to the stage's reroute of the nets that
the markers name.

The stage then takes the wires off the nets that the router's report names and routes the layout again, up to three
times. The first such route began at 18:41; its pin access and first iteration took until 19:24 (18 violations
after iteration 0), and it ended at about 20:00 after 20 iterations with 3 markers, the two nets of before and
``u_fec_decoder/u_syndrome/_1090_``. The second began then.


Where the run stands
--------------------

When this record was written (20:05) the detailed-route stage was in its second reroute of the marked nets. The stage
writes its first database (``7_route_before_eco.odb``) only after the reroutes, so D26 has no routed database yet;
the route's ECO, the threshold-voltage ECO, the finishing stage, the stream, the views and the steps of ``make
signoff``, SO21 among them, have not run. Nothing here shows that a clean ``make signoff`` ends, or with which
verdict. The far-sink moves are measured on the placement's estimate only; no run has yet read clock slew on D26.
The last whole sign-off run stays SO19 on D24, and ``signoff/pending`` keeps its rows, the two clock slew rows
among them; they are to be taken out for the sign-off run on D26, whose clocks check is then the test of the moves.


CI
--

``.ci/run`` from a clean clone of commit bd6bd99 with an empty HOME passed its 11 steps in 1,813 s (30 min 13 s),
beside D26's detailed route on 8 threads.
