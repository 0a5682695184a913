Closing runs SO10, FS1, MM1, E6 and D12
=======================================

SO10 signs off D11 finished without its ECO: the wide core_clk trunk meets the insertion target, and the shift-mode
misses shrink. FS1 asks whether the router, in a session of its own, keeps a routed database's wires, and MM1
whether one session can time and repair both modes. E6 runs D11's detailed route again with the ECO in its
session. D12 takes the two fixes that SO10 and E6 point to up to global routing. The figures below were read from the runs' logs and
reports.

SO10: whole sign-off run on D11
-------------------------------

D11's detailed route (commit 9f2d22f) wrote ``7_route_before_eco.odb`` with 5 violations, and its session ended
inside the ECO. SO10 takes that database as the route of ``ECO=0``: a copy of D11's build folder, with the database
copied to ``7_route.odb`` and the stage's checksum written for ``ECO=0`` at commit 8f87ef8, whose detailed-route
script differs from 9f2d22f's only in how often it writes its violation report. It then ran ``make signoff ECO=0
THREADS=7`` there (finish, GDS, views and the twelve steps), beside E6's route on 8 threads. The command ran 6,248
s and ended ``SIGNOFF FAIL``; 11 of 12 steps passed, all but the command::

    SIGNOFF FAIL frt (not signed off): 23 passed; failed: routing, lvs, record; open: drc, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

- routing fails on the route's 5 violations, all in the CRC check's step logic: four M3 spacings to VSS at x
  303.8 and 309.2 um and one M2 short (``u_crc_check/u_step/_01115_`` to ``u_crc_check/u_step/net22835`` at
  305.2, 45.5 um). lvs fails on that short alone.
- record fails because the run's slack is better than the recorded figures of SO8 by more than 20 ps (setup
  -57.4 ps against -78.1 ps, hold -24.7 ps against -58.0 ps). ``runs/signoff.csv`` keeps SO8's figures, since D9
  is still the only finished layout that routes clean.
- clocks passes (22 of 22), and so do lock, size, structure, design, equiv, coverage, bench, crossings, grid,
  mutants, gatesim, placement, macros, rtl, parasitics, corners, power (243.2 mW at TT, an estimate),
  constrained, exceptions, sdc, IR drop and goals.
- drc: 94 M4.S.2 markers inside the macro abstracts, as in SO5, SO7 and SO9; the 'tool:' row, tried again, stands.
- electrical: 22 pins over the 320 ps slew limit at SS (worst 348.6 ps at ``u_host_packer/b_data[33]_reg/D``),
  4 at TT and 4 at FF (worst 339.5 ps), in the CRC check's step logic and on placement buffers.
- slack, functional mode: setup -57.4 ps at SS from ``u_fec_decoder/fec_beat[368]_reg`` to ``crc_ok_reg`` (47
  endpoints, TNS -0.491 ns); hold -11.6 ps at FF into delivery queue macro 5's ``wdata_in[40]`` (269 endpoints)
  and -1.7 ps at TT (5 endpoints).
- slack, shift mode: hold -24.7 ps at FF from the input ``pl_data[501]`` to ``u_tx_packer/in_word[501]_reg`` (507
  endpoints) and -12.4 ps at TT (48); output hold -7.3 ps at FF on ``host_data[473]`` with 100 of 1,142 outputs
  short (SO9: -31.7 ps with 498).
- ``make targets`` passes every target. core_clk insertion 333.8 ps at SS at ``u_fec_decoder/fec_beat[326]_reg``
  over 13,875 registers and 20 macro pins (350 ps allowed; SO9 388.6 ps, SO8 386.7 ps) and 233.7 ps at FF; core_clk
  skew 61.6 ps at SS and 48.4 ps at FF; host_clk 246.4 ps and 52.1 ps; every lane meets its spread, receive and
  transmit slack at SS and FF.

The setup miss is the clock's more than the logic's (the command's ``timing/func/SS/setup.rpt``). ``fec_beat[368]_reg`` is clocked at 332.1 ps at SS, near the
latest of core_clk's registers, and ``crc_ok_reg`` at 260.0 ps, near the earliest, so the path starts 72 ps
behind; its data path, nine XNOR levels of the CRC step, a buffer across 40 um and the compare's AND tree, takes
949 ps. The shift-mode input miss has the same kind of cause. The command times the ``pl_data`` inputs from the
test clock at a reference register, ``u_tx_merge/tx_data0[41]_reg`` on core_clk's tap 1 (164.5 ps at FF), while
``u_tx_packer/in_word[501]_reg`` sits on tap 4, behind the trunk buffer ``core_clk_trunk1_2``, which takes 47.3 ps
at FF against 16.7 ps for tap 1's ``core_clk_trunk1_0``, and is clocked at 218.8 ps. The TX packer's input
registers lie on taps 0 to 4 (130, 84, 73, 164 and 61 of them). The shift-mode repair after the tree worked on the tree's estimate,
on which the two taps came out closer.

A scratch reading compared core_clk's trunk on D11's tree estimate (``5_cts.odb``, placement parasitics with the
clock wires at M6's resistance, as the clock stage balances them) with the routed extraction (``eco_before.spef``),
at SS, at each tap's first buffer:

.. list-table::
   :header-rows: 1

   * - tap
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - estimate (ps)
     - 170.4
     - 174.3
     - 174.7
     - 174.5
     - 179.8
     - 180.0
     - 165.2
     - 165.9
   * - routed (ps)
     - 164.1
     - 167.6
     - 170.3
     - 170.0
     - 194.5
     - 194.5
     - 157.1
     - 155.7

Taps 4 and 5, both behind ``core_clk_trunk1_2``, come out 14.5 ps later than estimated, and the other six 4 to 10 ps
earlier, so the routed taps spread over 38.8 ps where the estimate spread them over 14.8 ps. The difference starts
on the edge from ``core_clk_trunk2_1`` to ``core_clk_trunk1_2`` (73 um), which routes 16.6 ps slower than its
estimate while every other trunk edge routes 0.4 to 4.0 ps faster. In the extraction, the net of
``core_clk_trunk2_1`` has 3,982 ohm of segment resistance and 27.5 fF over 146 um of driver-to-load distance, 27
ohm and 0.19 fF per um, where the other trunk nets have 16 to 17 ohm and 0.13 to 0.15 fF per um, which points to a
detour of about one and a half times around the centre of the strip, near the global route's M6 overflow; the
routed wire itself was not drawn or read.

Next steps that SO10 points to: the ECO of E6 for slew, functional hold and setup; a shift-mode hold repair on
global-route parasitics, or on the extraction in the detailed-route session; and the last trunk edges, whose
delays differ by 30.6 ps at FF between taps 1 and 4.

FS1: a fresh session's route of an unchanged routed layout
----------------------------------------------------------

The router keeps a net's wires in its first three iterations when the net arrives routed (its incremental mode),
so a session of its own might route only what an ECO changed. E5 had not shown that, since it changed nets first.
FS1 is a scratch session at commit 8f87ef8 on 7 threads that read D11's routed database (114,055 routed nets, each
with its guides, and 25 nets without wires) and called ``detailed_route -droute_end_iter 0``
with no change at all. Pin access took 8 min 20 s. Track assignment then laid 512,366 vertical and 395,581
horizontal wires, every guide of the layout, and the first iteration reported no violation at 10% and 20% of its
windows but had grown to 19.3 GB when it stopped::

    [ERROR DRT-1231] Pin u_tx_packer/queue_word\[1\]\[471\]_reg/SE does not have access point

That pin belongs to a net that the run did not touch. A session of its own therefore cannot route D11 again even
with nothing changed, which agrees with E5, and the ECO stays in the detailed-route session (R44). Taking the wires
off each net that stops the router with DRT-1231, as the ECO does, was not tried here, since the router had by
then already grown to the size of a full route.

E6: D11's detailed route again, with the ECO in its session
------------------------------------------------------------

E6 is ``make detail_route THREADS=8`` at commit 8f87ef8 in D11's build folder, whose detailed-route checksum
changed with the report step of commit cf911af, so the stage ran again from D11's global route with the ECO after
it. Its counts matched D11's iteration for iteration as far as they were read (43,764 after the first, 972 after
the eighth, 844 after the ninth, 383 after the eleventh). The violation reports that the stage now writes every fifth
iteration show where the route's long tail is spent:

.. list-table::
   :header-rows: 1

   * - after iteration (the router's count, from 0)
     - violations
     - in x 300 to 325 um, y 40 to 60 um
     - middle 80% of them
   * - 5
     - 1,329
     - 1,244
     - x 302.4 to 309.8 um, y 40.8 to 55.1 um
   * - 10
     - 383
     - 375
     - x 303.0 to 309.7 um, y 43.0 to 54.0 um

Nearly every violation from the sixth iteration on lies in one patch of about 8 by 15 um in the CRC check, just west
of the placement strips (x 332 to 372 um), where the last five of D11 and the two of D10 also lie. The patch holds
CRC check cells at 58% of its area, as do the patches 12 um to either side (55% and 57%), while the strips hold 31%.
The trunk buffer ``core_clk_trunk2_1`` stands 5 um south of it (305.9, 35.4 um), and its net, on the wide rule,
is the one that routed about one and a half times its span. Whether its wide wires are what makes this patch the
one that does not clear was not shown.

The route ended at 07:57 after 30 iterations with the same 5 violations as D11 (5 hours 14 minutes, slower than
D11's 4 hours 24 minutes beside SO10, D12 and two CI runs). The ECO then ran in the session, its first complete
repair on a routed layout, from ``eco.rpt`` and the stage log:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - routed layout, before the ECO
     - setup -57.4 ps at SS (TNS -0.491 ns), hold -18.5 ps at FF, 22 pins over the slew limit
   * - slew
     - 23 buffers in 25 nets
   * - hold, with the test controls free, 2 ps margin
     - 560 buffers, 485 endpoints to +2.0 ps (the resizer's estimate)
   * - setup
     - 223 cells resized (201 in threshold voltage), 62 pin swaps, 2 clones, 1 buffer; -57.4 to -13.3 ps at
       ``crc_ok_reg`` (estimate); the resizer could not repair the rest
   * - nets whose pins changed, moved or were resized
     - 1,722, given guides by the incremental global router

The repair timed the nets that it created or changed without parasitics (``EST-0027: no estimated parasitics.
Using wire load models``, with no wire load model set), so its figures are optimistic until the extraction after
the route. The router's second call in the session did pin access again for the whole layout (10 min 28 s) and laid 512,840
vertical and 395,689 horizontal track-assignment wires, as FS1 did, but its first iteration kept the routed nets:
5 violations at 10% and 20% of its windows, and 4,612 at 30% (23.5 GB), where FS1 had stopped with DRT-1231 and
E5 had counted millions. Its counts after each iteration were 15,287, 3,289, 2,462, 1,377 and 1,036 (D11's own
route: 43,764 after the first and 1,329 after the sixth), then 882 after the sixth. Its first two iterations took
16 and 15 minutes, the next four 2.5 to 4.5 minutes each. The session ended during its seventh iteration, of at most
21, and every run stopped with it: ``7_route.odb`` was never written, and the ECO's extraction after the route was
never made. E6 thus shows the repair and a converging second route, not a finished one.


MM1: both modes in one session
------------------------------

The ECO repairs the functional mode only, since each stage's session has held one mode's constraints, and SO10's
remaining shift misses are hold misses of the routed layout. OpenSTA in this OpenROAD has modes and scenes
(``set_mode``, ``read_sdc -mode``, ``define_scene``), so MM1, a scratch session at commit 8f87ef8 on 4 threads, read
D11's routed database and extraction with ``frt_func.sdc`` as mode ``func`` and ``frt_shift.sdc`` as mode
``shift``, in four scenes of mode and corner. Its timing did not match SO10's:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - MM1
     - SO10
   * - hold, functional mode, FF
     - -183.6
     - -11.6
   * - setup, functional mode, SS
     - -120.4
     - -57.4
   * - hold, shift mode, FF
     - -183.6
     - -24.7

The worst hold path in both modes runs from ``pl_data[501]`` with an input external delay of 0 from an ideal
launch clock, where the constraints time each port from the clock at a reference register through
``-reference_pin``; under ``read_sdc -mode`` those port budgets did not take effect. The hold repair that followed
was stopped, since it worked on wrong constraints. One session per mode stays. Since a session of its own cannot
route (FS1), the shift-mode misses of the routed layout are left to the shift-mode repair before routing, which
needs a margin for the difference between the tree's estimate and the routed tree (24.7 ps at FF on D11).

D12: placement strips over the CRC patch and shift-mode allowances
------------------------------------------------------------------

D12 is ``make global_route THREADS=8 GRT_MAX_OVERFLOW=250`` at commit eb00675, from D11's scan stage: the
placement strips begin at x 296 um instead of 332 um (R47), and the shift-mode repair after the tree holds the
``pl_data`` inputs to a 30 ps input-hold allowance and the host and APB outputs to 50 ps instead of 40 ps (R48).
Synthesis ran again under its new script and gave D11's netlist byte for byte, so the floorplan, grid and scan
stages were kept.

.. list-table::
   :header-rows: 1

   * - step
     - D11
     - D12
   * - global placement: worst cut
     - 66.9% at x 316.1 um
     - 68.6% at x 316.1 um
   * - placement: utilisation, setup (ideal clocks)
     - 51.4%, -53.8 ps (TNS -2.196 ns)
     - 51.5%, -51.8 ps (TNS -3.108 ns)
   * - after the tree and its repair: setup, hold
     - +9.7, -9.1 ps
     - -13.7, -3.6 ps
   * - shift-mode repair: before, after, hold buffers
     - -149.8, +3.2 ps, 795
     - -147.2, -1.2 ps, 2,316
   * - global route: overflow of the first pass
     - 152 (146 on M6)
     - 112 (100 on M6)
   * - global route before its repair: setup (TNS), hold
     - -63.3 ps (-2.211 ns), -12.8 ps
     - -79.5 ps (-0.696 ns), -17.8 ps
   * - after the repair: setup (TNS), hold
     - +9.1 ps, -2.2 ps
     - -30.4 ps (-0.438 ns), +1.3 ps

A scratch session with the shift-mode constraints alone on D12's global-route parasitics (no allowance) gives a
worst hold of +1.3 ps, into delivery queue macro 5, and +39.1 ps from ``pl_data`` into the TX packer, where D11's
global route gave -2.2 ps and its routed layout -24.7 ps. The 1,521 extra hold buffers are the price of the input
allowance. D12's worst setup after the global route's repair is in the flit encoder's CRC (``crc_q[5]``, -30.4 ps)
and then ``crc_ok`` (-23.0 ps). The encoder sits in the transmit half, away from the strips. Its worst path on D12
starts at the flit builder's phase register ``u_replay_ctrl/builder/local_phase[0]_reg``, whose buffer tree runs
from x 213 um west to x 35 um and back to the encoder at x 147 to 199 um before the XNOR levels, and arrives at
1,247.9 ps against 1,181.3 ps for the same endpoint on D11's global route (+35.3 ps there). Global placement moved
that tree with the strips; the change does not touch the transmit half otherwise. Whether the strips shorten the detailed route's tail can only be seen by routing D12,
which has not been started.

