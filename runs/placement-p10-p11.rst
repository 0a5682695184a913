Floorplan from the data flow (P10, P11)
=======================================

The first full pass (P7 to D2) could not route the TX datapath. Its north pins stood in byte order, each 64-bit
group of ``pl_data`` next to the same group of ``host_data``, so both packers spread over the whole strip and met the
flit builder's CRC and syndrome trees in the middle. We now count the nets that cross each vertical line of a placed
database, every 5 um, against the horizontal tracks (M2, M4, M6) that the macros and the supply grid leave on that
line (``report_cuts``, written at global and at detailed placement). On P7 the worst line carried 82% of its tracks:

.. code-block:: text

          x    nets  tracks  share
      181.1    3343    4060  82.3%
      186.1    3356    4290  78.2%

The new floorplan puts the transmit units and the ``pl_*`` pins in the west half and the receive units, the delivery
queue macros and the ``host_*`` pins in the east half, each bus in bit order. The replay pairs were already split by
module (macro k holds lanes 8k to 8k+7), so they stay where they were. The delivery queue macros stand in pairs, back
to back, in the gaps between the module 1 elastic buffer columns, so that no vertical line crosses two macros.

P10 is global placement of the previous netlist on the new floorplan, and P11 the same floorplan with the netlist
that carries the request and answer link reset. P11 is the placement that the closing layout is built from.

Cut count
---------

Every fourth line of the reports (``place_cuts.rpt`` of P7, ``global_place_cuts.rpt`` and ``place_cuts.rpt`` of
P11):

.. list-table::
   :header-rows: 1

   * - x (um)
     - P7 placed
     - P11 global placement
     - P11 placed
   * - 106.1
     - 1,594 of 5,416 (29.4%)
     - 1,618 of 5,416 (29.9%)
     - 1,658 of 5,416 (30.6%)
   * - 146.1
     - 2,259 of 5,654 (40.0%)
     - 1,702 of 5,654 (30.1%)
     - 1,742 of 5,654 (30.8%)
   * - 186.1
     - 3,356 of 4,290 (78.2%)
     - 2,516 of 4,290 (58.6%)
     - 2,531 of 4,290 (59.0%)
   * - 226.1
     - 2,484 of 4,060 (61.2%)
     - 1,245 of 5,416 (23.0%)
     - 1,271 of 5,416 (23.5%)
   * - 266.1
     - 2,278 of 5,416 (42.1%)
     - 1,039 of 5,416 (19.2%)
     - 1,055 of 5,416 (19.5%)
   * - 326.1
     - 2,105 of 5,416 (38.9%)
     - 2,638 of 4,060 (65.0%)
     - 2,651 of 4,060 (65.3%)
   * - 346.1
     - 2,268 of 4,290 (52.9%)
     - 2,581 of 4,290 (60.2%)
     - 2,599 of 4,290 (60.6%)
   * - 406.1
     - 2,451 of 5,416 (45.3%)
     - 1,563 of 5,416 (28.9%)
     - 1,585 of 5,416 (29.3%)
   * - worst
     - 82.3% at 181.1
     - 65.0% at 316.1
     - 65.3% at 316.1

The centre line now carries about 1,000 nets instead of 2,300. The worst line moved into the receive half, at delivery
queue macros 2 and 3 (x 312 to 331), where the FEC, CRC and host packer traffic peaks at about 2,650 nets and the
macro pair takes a third of M2 and M4. It is 5 points over the 60% that the specification aims at. The review of the
revised floorplan found the same line and proposes moving that pair out of x 305 to 355 um; the global route of the
closing layout (run G4) decides whether it is needed.

Timing at placement
-------------------

In P10 the resizer stopped on its first endpoint, the encoder's CRC register, for more than 20 minutes::

   Iter | Removed Buffers | ... |    WNS   | ... | Viol Endpts | Worst
     0* |               0 | ... | -279.557 | ... |         637 | u_replay_ctrl/builder/encoder/crc_q\[29\]_reg/D

The path runs from the builder's slot phase through the payload select, which gates 512 bits spread over the TX
packer's head registers, into the CRC tree. Each of its long select wires cost 120 to 140 ps. With buffer removal
skipped (``-skip_buffer_removal``) the same database reached -150 ps in three minutes, and that option is now in the
stage. P11 started repair at -187.4 ps and ended it at -29.8 ps; detailed placement left -39.4 ps with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - standard cell area (um2)
     - utilisation
   * - P7
     - placed
     - -18.6
     -
     -
     - 15,922
     - 51.1%
   * - P10
     - global placement, repair stopped
     - -279.6 before repair
     - -22,044
     -
     -
     -
   * - P11
     - placed
     - -39.4
     - -2,623
     - 111,173
     - 15,968.1
     - 51.2%

The picture of P11 (``runs/place.png``) shows the transmit units in the west half (TX packer in orange, replay
controller with the builder in red) and the receive units in the east (FEC decoder in green, CRC check in olive, host
packer in purple). ``tx_merge`` (magenta) lies along the south rows, half of it at the east end by replay macros 2
and 3.

Not checked at this stage: hold, clock trees and routing, which follow in T8, G4 and D3.

A fence for the builder (P12, rejected)
---------------------------------------

Since the long select wires of P10 ran from the builder's mux cells, which sat among the TX packer's head registers,
to its CRC tree, we tried an exclusive region for the 15,220 builder cells (2,435 um2 at 55%, 63 x 70 um around
x = 200 um) in the global placement of P11's netlist. The packer's 1,888 head bits then had to reach the fence from
all sides, and the cut west of it rose to 81.4% (3,493 nets on 4,290 tracks at x = 141 um), as high as P7's. The fence was not
kept; P11's repair reached -29.8 ps without it.
