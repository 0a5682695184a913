Routing the data-flow floorplan (T11, G4 to G6, D3, D4)
=======================================================

The closing layout is built from placement P11 (transmit and receive halves apart, worst cut 65.3%), with the
clock trunks of T8 and a setup repair that skips buffer removal.

Clock trees (T11)
-----------------

T11 is the clock-tree stage of commit 5614779 on P11: T8's trunk script, unchanged but for
``-skip_buffer_removal`` on the two setup repairs. Without that flag the resizer stood still for more than ten
minutes on its first endpoint, the encoder's CRC register, as placement had done in P10::

   Iter | ... |   WNS   | ... | Viol Endpts | Worst
     0* | ... | -51.067 | ... |          84 | u_replay_ctrl/builder/encoder/crc_q...

With it, setup reached +9.0 ps and hold -8.5 ps with placement parasitics. The project's target scripts on the
tree's database, with placement parasitics and clock wire on M5, read at SS (FF):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ps)
     - skew or spread (ps)
   * - core_clk
     - 376.2 (257.2), over 350 at SS, latest at the delivery queue's write side
     - 75.0 (51.0)
   * - host_clk
     - 264.9 (164.2)
     - 58.7 (32.5)
   * - rx_clk0
     - 153.0 (100.1)
     - worst lane 12.3 (8.3), module 15.1 (13.3)
   * - rx_clk1
     - 190.2 (124.8)
     - worst lane 38.4 (24.5) in lane 0, over 30 at SS; module 58.3 (42.1)

SLVT was 22.9% of the cells and utilisation 53.50% after the tree and its repairs. The shift-mode hold repair that follows
the tree found 514 endpoints under hold in shift, worst -182.3 ps at the fast corner, and inserted 1,144 buffers,
which left +3.5 ps. T10, run ahead of it on the same
placement with groups of equal width and the taps moved after the tree, is in the clock-tree record; it was not
used, since routing had already started from T11.

Global route (G4 to G6)
-----------------------

.. code-block:: text

   Layer  Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
   M2       970730   407848     42.01%       2 /  0 /  10
   M4      1496213   565103     37.77%       2 /  0 /  55
   M6      1233190   418542     33.94%       4 /  0 /  45
   Total   7961888  2252209     28.29%       8 /  4 / 116

Three rip-up passes (G4) left 116 of overflow against 3,928 on the previous floorplan (G3). Of the 89 congested
GCells in the report, 73 lie at x 340 to 360 um, y 0 to 20 um, over and beside the second module 1 elastic buffer
column (x 341 to 350 um), where that buffer's read data and the syndrome nets of the FEC decoder run east and west
on M4 and M6 over the macro. Thirty passes (G5) left exactly the same 116 in the same place, so the stage went back
to three (G6) and the bound on the overflow that detailed routing may start from is 150, not 0. Setup with
global-route parasitics was -84.5 ps in G4 and G5 and -92.6 ps in G6 (TNS -3,863 ps), hold -27.8 and -28.7 ps. G4
and G6 ran the same inputs on the same ten threads and still differ by 8 ps, so this stage does not repeat exactly.
Global routing took under three minutes.

Detailed route (D3, D4)
-----------------------

D3 ran on 14 threads with at most 20 iterations.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations, D3
     - violations, D1 (previous floorplan)
   * - 0
     - 41,083
     - 54,803
   * - 1
     - 11,638
     - 23,192
   * - 2
     - 9,850
     - 23,355
   * - 3
     - 1,803
     - 14,619
   * - 4
     - 923
     - 13,933
   * - 5
     - 683
     - 13,396
   * - 6
     - 590
     -
   * - 7
     - 538
     -
   * - 8
     - 480
     -
   * - 9
     - 418
     -
   * - 10
     - 291
     -
   * - 11
     - 235
     -

The first iterations took 17 and 20 minutes, the third to eighth 3 to 11 minutes each. From the ninth on, the
violations left sat in few regions, so the router ran on one or two threads (iteration 11: 35 minutes of CPU in 23
minutes) and an iteration took 10 to 23 minutes. At iteration 11 the 538 violations of iteration 7 had become 235
(shorts, end-of-line keep-outs and metal spacing on M2 to M6), and nine more iterations at that pace would have
taken about three hours. D3 was stopped in its twelfth iteration, and the stage now stops after eight (D4), from
which the ECO stage's own route goes on.

D4 is the same route with eight iterations, on the same inputs and 14 threads. It did not repeat D3 exactly:

.. code-block:: text

   iteration   0       1       2      3      4      5     6     7
   D3       41,083  11,638  9,850  1,803    923    683   590   538
   D4       42,665  12,923 11,908  2,349  1,372  1,041   855   663

D4 took 90 minutes and left 663 violations, most of them end-of-line keep-outs, shorts and metal spacing on M2 to M6,
and cut spacing on V3 to V6::

   Viol/Layer     M2   V2   M3   V3   M4   V4   M5   V5   M6   V6
   CutSpcTbl       0    0    0   26    0   13    0    9    0    2
   EOL            16    0   15    0   15    0    4    0    7    0
   Metal Spacing  21    0   40    0   11    0    4    0    6    0
   Short          72   12   54    0   34    0   15    0   34    0
   eolKeepOut     66    0   58    0   78    0   24    0   27    0

The closing layout was finished from D4 without the ECO (``make finish ECO=0``). On its extracted parasitics the
finishing stage reports setup -182.5 ps (TNS -7,731 ps) at the slow corner and hold -25.7 ps at the fast corner,
against -92.6 and -28.7 ps with global-route parasitics (G6).

Not run here: DRC, LVS and the sign-off command on this layout; the ECO stage; routed figures of the clocks and of
slew.
