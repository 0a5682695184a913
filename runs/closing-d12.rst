Closing runs EL1 and D12's route
=================================

E6 showed the ECO's repair and a converging second route on D11, but the session ended before that route did.
This record covers the ECO's legalisation change (EL1, a scratch run) and D12's detailed route with the ECO in
its session.


EL1: the ECO's legalisation with the unchanged cells locked
-----------------------------------------------------------

In E6 the detailed placer legalised the repair's new cells with every other cell free to move, so some
neighbours moved too and their nets were routed again. The ECO now locks every placed cell that keeps its
footprint while the detailed placer runs, and places it again after (commit f90af16), as the ECO notes of the
sign-off command's closing help describe. It also aims setup 10 ps above zero, since the nets that the repair
changes are timed with no wire at all (EST-0027).

EL1 ran ``eco.tcl`` of commit f90af16 up to the detailed route, in a scratch session on 4 threads, on D11's
``7_route_before_eco.odb`` of E6 with E6's extraction read back (``eco_before.spef``). Its log:

::

   cells locked for the detailed placement: 113057 of 121560
   Total cells:                     633
   Diamond Move Success:            633 (100.00%)
   max displacement           10.9 u
   nets whose pins changed, moved or were resized: 1525
   pre-existing cells moved: 16

.. list-table::
   :header-rows: 1

   * - D11's route
     - E6 (nothing locked, setup margin 0)
     - EL1 (unchanged cells locked, setup margin 10 ps)
   * - slew buffers
     - 23
     - 23
   * - hold buffers, hold at FF (estimate)
     - 560, +2.0 ps
     - 560, +2.0 ps
   * - setup repair
     - 223 resized, 62 pin swaps, 2 clones, 1 buffer
     - 293 resized (239 in threshold voltage), 138 pin swaps, 4 clones, 1 buffer
   * - setup at SS (estimate, changed nets without wires)
     - -13.3 ps
     - -9.5 ps
   * - nets changed
     - 1,722
     - 1,525

The locked placement moved only the 633 new and resized cells, and the 16 pre-existing cells that moved are the
resized ones. The count of changed nets fell by 197, so most of E6's 1,722 came from the repair itself rather
than from moved neighbours. EL1 did not route, so its effect on the second route is not measured here. The
setup figure remains the resizer's estimate: the repair could not clear ``crc_ok_reg``, the same endpoint as in
E6.


D13: timing-driven placement without its buffers (stopped at the clock tree)
------------------------------------------------------------------------------

D12's worst path at global route (-30.4 ps) runs from the flit builder's ``local_phase[0]_reg`` through 13 buffer
levels to the flit encoder's CRC, by way of x 35 um and back to x 103 um, and 323 ps of it is buffers. The register
has 1,374 loads from x 5 to x 247 um (D11: the same loads through 9 levels). The trees are the timing-driven global
placement's: both of its passes keep the buffers that the resizer builds (``keep resizer changes at: 1``), the
first at an overflow of 0.63, and the setup repairs then added 153 rebuffers on top (D11: 34).

D13 ran D12's flow with ``-keep_resize_below_overflow 0`` on the global placement, so that the passes only weight
nets and the repair after global placement builds the trees on the settled cells (scratch branch on 4 threads
beside D12's detailed route, from D12's scan database). The worst cut fell, but timing after the placement
repair was far worse, so the run was stopped at the clock tree:

.. list-table::
   :header-rows: 1

   * - placement stage
     - D12 (buffers kept)
     - D13 (none kept)
   * - worst cut, global placement
     - 68.6%
     - 62.7%
   * - worst cut, placement
     - 68.9%
     - 64.7%
   * - buffers from the repair after global placement
     - 450 in 48 nets
     - 7,595 in 2,260 nets
   * - setup at SS, ideal clocks, before the setup repair
     - -324.4 ps, 642 endpoints (the flit encoder's CRC)
     - -961.4 ps, 5,986 endpoints (``u_tx_packer/tx_head_payload[996]_reg``)
   * - setup at SS after the placement repair (TNS)
     - -51.8 ps (-3.1 ns)
     - -203.9 ps (-140.0 ns)

Without the kept buffers the placer never sees the trees that the repair later adds, so 2,260 nets are buffered
where the placer had left their loads, and the setup repair cannot recover that. The change is not kept.

A count of every buffer tree with 150 sinks or more on D12's databases (a scratch script that walks each driver's
net through its buffers) then showed that D13's premise was only half right. The global placement's trees are
shallow, and the setup repairs deepen the critical ones:

.. list-table::
   :header-rows: 1

   * - D12, driver (sinks)
     - global placement
     - placement
     - global route
   * - ``u_replay_ctrl/builder/local_phase[0]_reg`` (574 before its inverters)
     - 5 levels, 34 buffers
     - 10 levels, 77 buffers
     - 11 levels, 106 buffers
   * - ``u_replay_ctrl/builder/_2808_`` (801)
     - 4 levels, 39 buffers
     - 7 levels, 133 buffers
     - 8 levels, 160 buffers
   * - ``u_tx_packer/_30008_`` (2,670)
     - 4 levels, 74 buffers
     - 4 levels, 74 buffers
     - 5 levels, 76 buffers

Each rebuffering of the setup repair puts the loads off the critical branch behind one more buffer, so the phase
register's critical loads end up many levels down. The cause is a register of about 1,400 loads across 240 um on
the flit encoder's CRC path. A copy of the phase register for each part of the builder would remove it, but that
is an RTL change and was not made here. D11 met setup on the same path at global route (+9.1 ps), and its routed
worst path was the CRC check's ``crc_ok`` instead.


D12's route: the detailed route with the ECO in its session
------------------------------------------------------------

D12 (commit eb00675, placement strips from x 296 um over the CRC patch) went on from its global route with
``make detail_route THREADS=11`` at commit f90af16, whose only flow change since eb00675 is the ECO's locked
legalisation (EL1). The router's iterations, against D11's first route in E6 (8 threads):

.. list-table::
   :header-rows: 1

   * - iteration
     - D12, violations
     - D12, minutes
     - D11 (E6), violations
   * - 0
     - 42,103
     - 22.9
     - 43,764
   * - 1
     - 10,222
     - 22.7
     - 13,288
   * - 2
     - 9,110
     - 17.4
     - 12,890
   * - 3
     - 972
     - 7.8
     - 3,249
   * - 5
     - 210
     - 2.0
     - 1,329
   * - 8
     - 54
     - 1.7
     - 844
   * - 12
     - 0
     - 2.6
     - 5 at the end of iteration 29

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:49:14, elapsed time = 01:31:04, memory = 19063.36 (MB), peak = 22411.32 (MB)

D12 routed clean in 13 iterations and 91 minutes, where D11 spent 5 hours and left 5 violations in the CRC patch.
The strips over the patch (R47) removed the tail, so this is the cover that R47 asked for.

The ECO then read the route's extraction. Before it, from ``eco.rpt``:

::

   routed layout, before the ECO:
   worst slack max -115.1
   worst slack min -22.2
   tns max -2497.2

Setup misses by 115.1 ps at the CRC check's ``crc_ok_reg``, against D11's 57.4 ps. A scratch report of the path
on the same extraction gives its parts: ``u_fec_decoder/fec_beat[227]_reg`` is clocked at 353.8 ps and
``crc_ok_reg`` at 268.6 ps (early, after derating), and two placement buffers at x 355 um drive 38.7 fF over
35 um to the first XOR of the CRC step at x 320 um (88.6 ps of wire, then a 194 ps XOR on a 76 ps slew). The
launch clock comes from core_clk's tap 6, whose third level below the tap takes 74 ps for a fanout of 13 and
whose leaf buffer stands 33 um from its driver, while ``crc_ok_reg`` hangs on tap 7 with the same four levels in
35 ps less. The same report on D12's global route, with the clock wires estimated as the clock stage estimates
them, already has that level at 66 ps and the launch 32 ps after the capture (321.0 against 288.6 ps), so the
skew is built into the tree below tap 6, and routing adds to it. Across core_clk's eight taps on that estimate
(a scratch script that walks each tap's tree to its clock pins and reads their arrival at SS):

::

   tap  0:  1741 pins, min  243.3  10%  275.6  median  283.3  90%  293.8  max  299.0
   tap  1:  1735 pins, min  276.1  10%  278.7  median  283.6  90%  285.3  max  291.1
   tap  2:  1734 pins, min  275.3  10%  280.4  median  282.7  90%  285.9  max  291.9
   tap  3:  1739 pins, min  252.4  10%  284.1  median  287.5  90%  290.5  max  300.3
   tap  4:  1733 pins, min  254.8  10%  282.5  median  284.5  90%  287.5  max  289.1
   tap  5:  1741 pins, min  251.6  10%  282.3  median  286.2  90%  288.5  max  299.5
   tap  6:  1746 pins, min  255.9  10%  285.7  median  294.4  90%  319.8  max  322.3
   tap  7:  1744 pins, min  245.8  10%  271.9  median  286.1  90%  291.4  max  302.4

Only tap 6 has a late tenth, about 30 ps behind the other taps' 90th percentiles: the branch under its
third-level buffer, which drives 13 leaf buffers over 33 um. The paths into the FEC decoder's beat registers have 149 ps or more of slack, and the worst path from
``crc_ok_reg`` misses by 16.6 ps (into the delivery queue's ``writing_reg``), so a later clock at ``crc_ok_reg`` is
no fix, while an earlier clock at the beat registers would be.

The repair on that extraction (locked legalisation, setup margin 10 ps):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew
     - 11 buffers in 11 nets
   * - hold at FF, 2 ps margin
     - 474 buffers for 394 endpoints
   * - setup
     - 708 cells resized (493 in threshold voltage), 782 pin swaps, 2 clones; -115.1 to -30.6 ps (estimate) at
       the flit encoder's ``crc_q[5]_reg``, 45 endpoints left
   * - legalisation
     - 115,679 of 124,202 cells locked, 653 moved, largest move 7.1 um
   * - nets changed
     - 2,737


SO11: whole sign-off run on D12's route, without the ECO
---------------------------------------------------------

The ECO's second route in D12's session was stopped by the kernel's out-of-memory killer during its second
iteration, at 12:25, while SO11 ran beside it (the router held 25 GB, and the command's bench and gate-level
builds ran several compilers and simulators at once):

::

   Out of memory: Killed process 24284 (openroad.bin) total-vm:25333984kB, anon-rss:24567684kB

That was a scheduling fault of this run, not of the flow: a routing session and a whole sign-off run do not fit
together in 47 GB. The stage was started again on the same 11 threads, with no sign-off run beside it (D12R2).

SO11 signs off D12's route as the route of ``ECO=0``, as SO10 did for D11: a copy of D12's build folder with
``7_route_before_eco.odb`` as ``7_route.odb`` and the stage's checksum written for ``ECO=0``, then ``make signoff
ECO=0 THREADS=4`` at commit 4f688dc, whose flow files equal f90af16's. The verdict:

::

   SIGNOFF FAIL frt (not signed off): 23 passed; failed: routing, lvs; open: drc, slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row frt:routing:*: remove the row
   fail pending/*: nothing fails under the pending row frt:lvs:*: remove the row

- Routing and LVS pass on D12: their only failures are the pending rows that no longer match a miss.
- DRC: 98 M4.S.2 markers, all inside the outlines of delivery queue macros 1 (40) and 3 (14) and replay macros 0
  (12) and 1 (32) by an own count of ``drc/violations.txt`` against the macros' placed boxes in ``final/frt.def``.
  The 'tool:' row stands.
- Slack, functional mode: setup -115.1 ps at SS from ``u_fec_decoder/fec_beat[227]_reg`` to ``crc_ok_reg`` (84
  endpoints, TNS -2.497 ns); hold -22.2 ps at FF into delivery queue macro 1's ``wen_in`` (267 endpoints) and
  -1.6 ps at TT.
- Slack, shift mode: hold -22.2 ps at FF on the same macro pin (283 endpoints), and output hold -7.4 ps at FF on
  ``host_data[469]`` with 106 of 1,142 outputs short. The TX packer's ``pl_data`` inputs are no longer the worst
  shift hold path (SO10: -24.7 ps); their own figure was not read out.
- Electrical: 9 pins over the slew limit at SS (worst 380.2 ps at ``u_crc_check/u_step/place23177/A``), 3 at TT
  and 2 at FF.
- Record: setup, hold and wire length differ from SO8's recorded figures by more than their tolerances, and the
  record was not renewed, since this is the route before its ECO.
- The clocks check passes. ``make targets`` fails core_clk insertion at SS, 357.5 ps against 350 ps at
  ``u_delivery_queue/write_beat[373]_reg`` (D11: 333.8 ps); skew is 74.3 ps at SS and 62.8 ps at FF, and every
  other target passes, the lanes 32 of 32 at both corners.
- 10 of the 12 project steps pass; targets and the command fail. Power 245.4 mW, IR drop 1.49%, utilisation
  54.05%, 115,845 placed cells, wire 1.357 m.

.. list-table::
   :header-rows: 1

   * - figure
     - SO10 (D11, no ECO)
     - SO11 (D12, no ECO)
   * - router violations
     - 5
     - 0
   * - setup at SS
     - -57.4 ps
     - -115.1 ps
   * - hold at FF
     - -11.6 ps
     - -22.2 ps
   * - shift output hold at FF
     - -7.3 ps (100 outputs)
     - -7.4 ps (106 outputs)
   * - pins over the slew limit at SS
     - 22
     - 9
   * - core_clk insertion at SS, skew
     - 333.8 ps, 61.6 ps
     - 357.5 ps, 74.3 ps


D14: the clock tree with the placement strips lifted (not kept)
----------------------------------------------------------------

The tree builder counts hard placement blockages as obstructions (``CTS-0201: 30 blockages from hard placement
blockages and placed macros will be used`` on D12, 20 macros and 10 from the strips). On D12 the two last-level
buffers of tap 6 that feed the late branch stood 35 and 38 um from their leaves (``clkbuf_4_14_0`` at 355.6, 52.6 um
for leaves at y 10 to 28 um), where no other tap has such a buffer inside the strips' box. D14 lifted the strips
for the call of ``clock_tree_synthesis`` alone and laid them again before legalisation, and went on from D12's
placement to global routing (scratch branch, 4 threads, beside D12R2).

Both buffers then stood beside their leaves (no tap 6 buffer more than 15 um from its leaves' centre at the last
level), but tap 6's late tail did not shrink once the clock nets were globally routed. Arrivals at SS by the same
tap script as above:

.. list-table::
   :header-rows: 1

   * - tap 6
     - D12, tree estimate
     - D14, tree estimate
     - D12, global route
     - D14, global route
   * - median
     - 299.5 ps
     - 300.8 ps
     - 294.4 ps
     - 298.3 ps
   * - 90th percentile
     - 316.0 ps
     - 307.5 ps
     - 319.8 ps
     - 330.0 ps
   * - latest
     - 318.3 ps
     - 322.0 ps
     - 322.3 ps
     - 342.2 ps

The other seven taps moved by a few picoseconds at most. At global route D14 had setup -28.2 ps (D12 -30.4 ps),
hold -25.4 ps on two scan inputs that the repair left (D12 +1.3 ps), and 127 of layer overflow, 118 of it on M6
(D12 112 and 100). The change is not kept.

A count of the clock nets' wire capacitance, placement estimate against global route (a scratch script reading
``report_net`` under both estimates), did not bear out a detour of tap 6's wires: its nets grow by 1.26 times
against 1.18 to 1.24 for the other taps. It found the cause instead. The second-level net that feeds the late
branch, ``clknet_2_3_0_core_clk_tap6_net``, driven from (338.3, 36.5) um, carries besides its four third-level
buffers the clock buffers of three delivery queue macros at y 96 um (``macro_clock_116528_buffer`` and two more),
which the tree stage had moved up to that level to clock the macros earlier (R46). The wire to them hangs on the
second level of the register tree, 22.6 fF before routing and 27.5 fF after on D12, and in D14, whose third-level
buffers moved 20 um further south, 25.5 and 33.4 fF. The registers below that net are the late tenth of tap 6.
On D12's global route, with the same tap script's estimate, that net takes 27.1 ps from its driver to the
third-level buffers and reaches them with a 90 ps slew, where tap 7's second-level net takes 8.4 ps with 43 ps:

::

   PIN clkbuf_2_3_0_core_clk_tap6_net/Y                207.1  slew  40.1
   PIN clkbuf_4_14_0_core_clk_tap6_net/A               234.2  slew  90.3
   PIN clkbuf_4_14_0_core_clk_tap6_net/Y               273.5  slew  34.4
   PIN macro_clock_116530_buffer/A                     238.7  slew 101.0
   PIN clkbuf_2_1_0_core_clk_tap7_net/Y                211.4  slew  35.7
   PIN clkbuf_4_5_0_core_clk_tap7_net/A                219.8  slew  43.1
   PIN clkbuf_4_5_0_core_clk_tap7_net/Y                254.1  slew  28.4


D15: moved-up macro clock buffers beside their new driver
---------------------------------------------------------

D15 (commit f4bf179 on branch d15, not merged) keeps D12's tree and places a macro clock buffer that
moves up the tree beside the driver of its new net, so that the wire to the macro hangs on the buffer's own net.
It went on from D12's placement on 4 threads beside D12R2. At the tree stage, on the placement estimate (same tap
script):

.. list-table::
   :header-rows: 1

   * - at SS, tree estimate
     - D12
     - D15
   * - tap 6: 90th percentile, latest
     - 316.0 ps, 318.3 ps
     - 302.8 ps, 310.7 ps (elastic buffer 1's macros)
   * - tap 5: 90th percentile, latest
     - 304.7 ps, 314.4 ps
     - 301.8 ps, 304.9 ps
   * - tap 7: 90th percentile, latest
     - 308.2 ps, 316.6 ps
     - 305.0 ps, 328.9 ps (replay macro 2's ``clk``)
   * - latest register of tap 7
     -
     - 311.5 ps

Tap 6's late tenth is gone on this estimate. Replay macros 2 and 3, though, are no longer moved up: beside the
second-level driver their buffers drive the whole way to the macros' pins, and the move left them 60.4 and 72.7 ps
late, so it was taken back and they stay 27.5 ps after their registers, at 328.9 and 327.7 ps. The insertion
target counts macro pins, so D15 as it stands moves the latest sink from a register to a macro. A buffer of more
drive for the long wire, or a feeder beside the driver with the macro's buffer left beside its pin, would answer
that, and neither was tried.

At global route D15 is better than D12 on every figure, so the change is merged (commit 70c96b7):

.. list-table::
   :header-rows: 1

   * - global route
     - D12
     - D15
   * - setup at SS, before and after the stage's repair
     - -79.5 ps, -30.4 ps
     - -50.2 ps, -19.6 ps
   * - TNS after the repair
     - -437.6 ps
     - -107.4 ps
   * - hold at FF after the repair
     - +1.3 ps
     - +2.0 ps
   * - layer overflow (M6)
     - 112 (100)
     - 63 (53)
   * - tap 6: 90th percentile, latest (tap script)
     - 319.8 ps, 322.3 ps
     - 294.2 ps, 304.2 ps
   * - latest core_clk sink of all taps
     - 322.3 ps (tap 6 register)
     - 315.1 ps (tap 7, replay macro)

D15 has not been routed. Its databases to global routing stay in its build folder for the next detailed route.


D12R2: the ECO's second route, with 202 nets left open
------------------------------------------------------

D12R2 ran D12's detailed-route stage again at commit f90af16 on 11 threads, with no sign-off run beside it. The
route repeated D12's first run exactly (the same violation count at every iteration, 0 after 13 iterations, 88
minutes), the ECO repeated its repair (2,737 nets changed), and the router's second call then finished:

.. list-table::
   :header-rows: 1

   * - second route, iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 12
   * - violations
     - 22,445
     - 2,594
     - 1,735
     - 378
     - 64
     - 9
     - 0

It took 44 minutes in all, pin access included, and no pin stopped it with DRT-1231 (``eco_drc.rpt`` is empty).
The route is not whole, though. The project's clock-target script refused to extract the finished database:

::

   Error: extract_spef.tcl, 28 build/frt/final/frt.odb has 202 unrouted signal nets (net33761), so it cannot be extracted

A scratch count on the stage's databases gives 0 nets without wires in ``7_route_before_eco.odb`` and 202 in
``7_route.odb``, every one a net that the repair created (outputs of its ``hold``, ``wire`` and ``load_slew``
buffers), with no guide either. The ECO started the incremental global router only after the repair, so the
router never heard of the repair's new nets, gave them no guides, and the detailed router, which routes only
guided nets and counts no open as a violation, left them open. The ECO now starts the incremental router before
the repair, as the ECO notes of the sign-off command's closing help order it, and fails its stage on any net that
has neither wires nor guides before the route, or no wires after it. The figures below are therefore not a
finished ECO: the 202 nets were extracted without wires.

From ``eco.rpt``, on the extraction of the routed layout before and after, both corners each read from its own
SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - the repair's estimate
     - after the ECO, extracted
   * - setup at SS
     - -115.1 ps (``crc_ok_reg``)
     - -30.6 ps
     - -65.1 ps (flit encoder ``crc_q[11]_reg``)
   * - TNS at SS
     - -2.497 ns
     -
     - -2.480 ns
   * - hold at FF
     - -22.2 ps
     - +2.0 ps
     - -7.2 ps (``u_fec_decoder/fec_beat[238]_reg``)
   * - pins over the slew limit at SS
     - 9
     -
     - 2 (worst 326.3 ps)
   * - design area
     - 27,145 um2
     -
     - 27,188 um2

The ECO cleared the CRC check's ``crc_ok`` path and most slew, but the flit encoder's CRC paths did not move:
``crc_q[11]_reg`` was at -61.4 ps before and is at -65.1 ps after, against the repair's -30.6 ps. The repair times
every net it changes with no wire (EST-0027), and on the encoder's paths, which run through the phase register's
deep buffer tree (D13), that estimate was 35 ps optimistic. Hold came out 9 ps short of the estimate for the same
reason, and the 202 open nets make both figures optimistic as well. The route of D12R2 is in D12's build folder
(``7_route.odb``), not committed, and was not signed off: a ``signoff run --only slack,electrical,clocks`` on it
was stopped once the open nets were found.


EL2: the ECO's guides with the incremental router started first
----------------------------------------------------------------

EL2 ran the corrected ECO (commit 3df0411) up to its detailed route, in a scratch session on 8
threads, on D12's ``7_route_before_eco.odb`` with its extraction read back. The repair was the same (2,737 nets
changed), and the new check before the route found no net without both wires and guides:

::

   nets whose pins changed, moved or were resized: 2737
   UNGUIDED 0

After the incremental router's end, 3,865 nets had guides and no wires, against 202 unguided open nets in D12R2,
which suggests that the router takes the wires off the nets that it routes again, as the ECO notes of the
closing help have them do, so the detailed route will route those nets from their guides. That was not traced. EL2 did not route, so that route is not
measured. The check after the route, run by itself on D12R2's database, fails as it must and passes on the route
before the ECO:

::

   Error: opencheck.tcl, 9 202 nets have no wires after the ECO's route, net33761 first
   no open nets
