Closing runs SO7 to D9
=====================

SO7 is the first whole sign-off run on D8, the layout that routed with no violation. Beside it, E4 tries the ECO
stage on D8's routed database, and D9 rebuilds the layout from the clock trees on with a new core_clk trunk.
The figures below were read from the runs' logs and reports.

SO7: whole sign-off run on D8
-----------------------------

SO7 is ``make signoff ECO=0 THREADS=8 SIGNOFF_ARGS=--record`` at commit 69fe4e7, on D8's finished database, whose
flow inputs are those of commit 236b309 (only documents changed between them). It rewrote the hand-off views, ran
``signoff run signoff/frt.toml`` (5,295 s) and the project's scripts side by side, and renewed
``runs/signoff.csv``. It ended ``SIGNOFF FAIL``, 9 of 12 steps passed::

    SIGNOFF FAIL frt (not signed off): 23 passed; failed: routing; open: drc, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

- lock, size, structure, design, placement, bench, equiv, coverage, crossings, grid, gatesim, mutants, lvs, rtl,
  power (243.1 mW at TT, an estimate), parasitics, corners, constrained, exceptions, IR drop (VDD 1.49%, VSS 1.47%,
  an estimate), macros, sdc and goals pass. LVS passes, as in SO6.
- routing: every item of the layout passes; the one failing item is the pending row ``frt:routing:*``, under which
  nothing fails any more. The row is removed.
- drc: the same 94 markers as SO5, all M4.S.2 inside the kit's macro abstracts, on 113 of the die's 561 windows.
  The 'tool:' row was tried again and stands; ``make m4_spacing`` passes on D8's GDS and fails on its planted stub.
- electrical: 21 pins over the 320 ps slew limit at SS, worst 349.3 ps at ``u_crc_check/u_step/_09857_/B``, and 2
  at TT (320.1 ps), all in the CRC check's step logic, in both modes.
- slack, functional mode: setup -83.9 ps at SS, ``u_fec_decoder/fec_beat[215]_reg`` to ``u_crc_check/crc_ok_reg``,
  85 endpoints and -2.187 ns in all; hold -17.8 ps at FF into ``u_delivery_queue/g_macro[1].ram`` (``waddr_in[5]``),
  172 endpoints.
- slack, shift mode: output hold -52.0 ps at FF, -35.7 ps at TT and -9.3 ps at SS on ``apb_prdata[6]`` (495
  endpoints at FF), and hold -21.3 ps at FF from ``pl_data[511]`` into ``u_tx_packer/in_word[511]_reg`` (549
  endpoints). The output-hold allowance that D8 added to the shift-mode repair had the wrong sign: a port's hold
  requirement is the reference arrival less its minimum output delay, so +40 ps eased the repair's requirement by
  40 ps, and the miss grew from SO3's 35.9 ps to 52.0 ps. The allowance is now -40 ps (commit 4c29585); no layout
  has been built with it yet.
- clocks: clock slew passes (SO3 had 6 pins over 60 ps at TT). Port-register skew fails for core_clk: the TX merge's
  ``tx_data1[227]_reg`` is clocked at 379.4 ps against the mean of 324.4 ps at SS, 54.9 ps against 50 ps, and 8 of
  1,030 port registers are over; 51.5 ps at TT.
- ``make targets``: core_clk insertion 406.7 ps and skew 94.8 ps at SS, as SO6; every other target passes, the
  lanes 32 of 32 at SS and FF. ``make targets_bad_input`` stopped before its verdicts: the clock layer setting
  that D7 added to the target sessions was read inside a procedure without being declared global. Fixed in commit
  061ce17; run again on D8, the check fails on every planted miss, as it must.
- The per-lane document (Savaiite-FRT per-lane interface timing) is renewed from SO7's tables (``checks/lane_document.py``, run with
  ``--run SO7 --layout-run D8``).

E4: the ECO stage on D8, stopped
--------------------------------

E4 is ``make eco THREADS=4`` at commit 69fe4e7 in a copy of D8's build folder. The functional session read D8's
extraction (setup -83.9 ps, hold -17.8 ps, TNS -2,187 ps) and repaired:

- slew: 16 buffers on 18 nets;
- hold: 311 buffers, from -24.1 ps (TNS -653.7 ps, 292 endpoints) to +2.0 ps;
- setup: 399 cells resized (284 of them to a faster threshold voltage), 273 pin swaps and 2 clones, from -83.9 ps
  to -22.7 ps and from 85 endpoints to 2, as timed on the old extraction of the nets that it did not change.

Of the 1,683 nets whose pins changed, none still had wires when the script came to take them off, and the detailed
router then assigned tracks for the whole design (509,071 upright and 391,781 level wires), which suggests a full
route rather than an incremental one. Pin access took 19 minutes on 4 threads beside SO7 and D9. The run was
stopped in its first iteration at 20.0 GB, when the machine had 1 GB left, so that SO7 and D9 could go on. The
stage still has not completed on a routed database; whether its route is incremental is not settled.

D9: core_clk trunk in pairs
---------------------------

D9 is D8's placement with a new clock-tree stage and a larger setup margin at global route (commit 3441d50), built
by ``make finish THREADS=7``.

Cause, read from D8's routed tree (own script, the flow's extraction at SS). Each tap's registers have nearly the
same arrival, but the taps spread: their mean arrivals were 322.4, 336.1, 337.4, 328.1, 340.9, 341.6, 376.2 and
391.5 ps, against 306.0 to 326.3 ps estimated after the tree. The last trunk level ``core_clk_trunk1_1`` drove taps
4 to 7 over about 264 um of wire with 57.3 ps of slew, and the wire to tap 7, 123 um, took 63 ps: tap 7's input
arrived at 225.6 ps against 168.4 ps estimated. Two repeaters stood on edges of 70 to 100 um, and each tap drove only
the tree builder's first buffer (1.4 fF), a level without drive.

Changes:

- core_clk's taps are joined two at a time (fanouts 2, 2, 2), host_clk's as before (4, 2).
- A trunk edge gets a repeater only beyond 150 um instead of 70 um. On M6, 150 um of wire costs about 23 ps at the
  slow corner (11.9 ohm and 0.176 fF a micron), a BUFx16f repeater 28 to 32 ps with its wires (D8's path).
- After the tree builder, a tap without clock gates whose only load is the tree's first buffer is removed, and that
  buffer is fed from the trunk; 8 taps were bypassed.
- Global-route repair keeps 30 ps of setup margin instead of none (D8: -1.8 ps there, -83.9 ps routed).

After the tree, on placement estimates, the eight tap means lie within 294.9 to 301.7 ps (D8's tree: 304.8 to
326.3 ps), the latest register at 318.0 ps, and the balance target fell from 319.8 to 299.9 ps. The path to a
register now reads: port 5.7, root buffer 22.6, three trunk levels 44.4, 48.9 and 37.4 ps (each drives two wires of
50 to 100 um), then four levels of the tree builder, 39.1, 34.9, 45.2 and 29.2 ps. The three trunk levels cost what
D8's two levels and two repeaters cost; the gain is in the removed tap and in the shorter wire per driver.

T14, a scratch run of the clock-tree stage on 4 threads with ``-sink_clustering_size 25
-sink_clustering_max_diameter 50``, cut the tree builder's levels below a tap from four to three (70 clusters
instead of 199), but the balance target only moved from 299.9 to 297.8 ps and a replay macro's clock pin came out at
339.1 ps (317.2 ps in D9). It was stopped after the tree and not taken.

Global route (D9): setup -62.8 ps before repair (D8: -72.7 ps), then +7.6 ps at SS and hold +1.9 ps at FF after it,
with 194 buffers, 2,501 cells resized (2,289 of them to a faster threshold voltage) and 440 hold buffers. The
route ends with no overflow (D8: 214, 207 of it on M6). ``GRT_MAX_OVERFLOW`` is 0 again (commit 0a02d17). On
global-route parasitics, the worst core_clk pair of the skew report starts at a register clocked at 355.1 ps (D8:
374.4 ps).

D9: detailed route and finish
-----------------------------

The route on 7 threads took 161 minutes (peak 21.3 GB), D10's route running beside it for the last 80. Its counts
after each iteration: 42,282, 11,562, 10,488, 2,054, 1,148, 848, 598, 420, 394, 320, 100, 32, 25, 25, 3, 2, 2, 2,
1, 1, 1 and 0 after the 22nd (D8: 0 after the 10th). ``make finish`` started the ECO stage, which was stopped at
once (E4 had shown that its route does not fit beside another run), and the layout was finished with ``ECO=0``.

On the finishing stage's own extraction, D9 reads setup -78.1 ps at SS with TNS -341.3 ps (D8: -83.9 and -2,187.4),
hold -14.3 ps at FF (D8: -17.8), and 24 pins over the slew limit at SS, worst 382.4 ps in the CRC check's step logic
(D8: about 20, worst 349 ps).

core_clk once routed (own script, the same extraction, SS): the tap means lie within 318.1 to 359.6 ps (D8: 322.4 to
391.5), and the registers within 312.3 to 376.3 ps (D8: 311.9 to 406.7). The trunk came out slower than estimated,
level by level: the second trunk level's inputs at 104.9 and 106.0 ps (89.0 estimated), the first level's at 147.2
to 167.6 ps (124.6 to 130.8), and the tree builder's first buffers at 197.5 to 222.8 ps (165.2 to 180.0). The root
and the top trunk buffer match their estimates within 2 ps, so the gap lies in the 50 to 100 um trunk wires, about
15 ps for each edge, which the M6 estimate underrates.

The ``crc_ok`` path (-78.1 ps) launches from ``u_crc_check/state_q[6]_reg`` at 368.9 ps and is captured at 301.5 ps,
67 ps of skew against it; its data path is an inverter driving 23.9 fF (193.8 ps of slew) and nine XNOR levels. A
later clock at ``crc_ok_reg`` is no way out: the paths that ``crc_ok`` starts reach ``replay_active_reg`` and the
delivery queue's ``writing_reg`` with -5.1 and -2.8 ps.

SO8: whole sign-off run on D9
-----------------------------

SO8 is ``make signoff ECO=0 THREADS=6 SIGNOFF_ARGS=--record`` on D9's finished database at commit 3441d50, with
``signoff/pending`` and ``checks/target_session.tcl`` taken from the main line (the pending rows after SO7, and the
fix of R43). D10's detailed route ran beside it. The command ran 6,342 s and ended ``SIGNOFF FAIL``; 11 of 12
steps passed, all but ``make targets``::

    SIGNOFF FAIL frt (not signed off): 24 passed; failed: clocks; open: drc, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

- clocks: every item of the layout passes, core_clk's port-register skew included (D8: 54.9 ps against 50 ps); the
  one failing item is the pending row ``frt:clocks:*``, under which nothing fails any more. The row is removed.
- routing passes, 6 of 6; IR drop (VDD 1.49%, VSS 1.47%), power (243.3 mW at TT, an estimate), macros, sdc,
  constrained and exceptions pass. ``runs/signoff.csv`` now holds SO8's figures.

- lock, size, structure, design, placement, bench, equiv, coverage, crossings, grid, gatesim, mutants, lvs, rtl,
  power, parasitics and corners pass.
- drc: 108 M4.S.2 markers, every one within the outline of a macro (delivery queue macro 1: 40, replay macro 1:
  32, delivery queue macro 3: 14, replay macro 0: 12, replay macro 2: 10), counted by a scratch script against the
  macros' boxes. ``make m4_spacing`` passes on D9's GDS.
- electrical: 24 pins over the slew limit at SS (worst 382.3 ps), 8 at TT and 5 at FF, all in the CRC check's
  step logic.
- slack, functional mode: setup -78.1 ps at SS, ``u_crc_check/state_q[6]_reg`` to ``crc_ok_reg``, 28 endpoints and
  -0.341 ns in all (D8: 85 and -2.187 ns); hold -14.3 ps at FF into delivery queue macro 1's ``waddr_in[5]``, 208
  endpoints. The macro's hold time is 50 ps and its write clock arrives 58 ps after the launching register at FF.
- slack, shift mode: output hold -58.0 ps at FF on ``apb_prdata[7]`` (D9 was built with D8's allowance, whose sign
  was wrong), hold -31.8 ps at FF from ``u_apb_regs/snapshot_index[0]_reg`` into ``u_core_regs/snapshot[20]_reg``
  (661 endpoints), and -8.4 ps at TT into a delivery queue pointer synchroniser.
- ``make targets``: core_clk insertion 386.7 ps at SS, at elastic buffer 1 macro 0's ``rclk`` (D8: 406.7 ps), a
  miss; core_clk skew 74.4 ps at SS and 62.4 ps at FF, registers from 312.3 to 386.7 ps, which passes (D8: 94.8 and
  86.8 ps). host_clk 254.1 ps and 59.6 ps; the forwarded clocks and all 32 lanes pass at SS and FF; SLVT share
  23.6% (D8: 22.1%, at most 25%), utilisation 53.64%, 16,969.6 um2 of cells, 113,579 cells.
- scan shift, four-state runs, views check, m4_spacing and every bad input pass.

D10: the shift-mode allowance with its sign fixed
-------------------------------------------------

D10 is D9's clock-tree database carried on at commit 50a5e5c, where the shift-mode output-hold allowance is a
minimum output delay of -40 ps (R41). Its shift-mode repair inserted 772 hold buffers (D9: 531) and left +3.2 ps;
its global route on 5 threads reads setup +3.4 ps and hold +1.9 ps with no overflow. Its detailed route started on
6 threads beside D9's route and SO8, with a raised OOM score so that the kernel would end it first. It ended
after 28 iterations and 215 minutes (peak 21.2 GB) with 2 violations, both M3 spacing to VSS at x 309.2 um in the
CRC check's step logic (counts 41,847, 11,231, 9,820, 2,289, 1,184, 901, 631, 481, 463, 351, 162, 103, 25, 23,
19, 13, 13, 12, 12, 4, 4, 3 and then 2 for six iterations). D10 was not finished, streamed or signed off.

Next steps that these runs point to
-----------------------------------

- core_clk insertion: the trunk wires route about 15 ps an edge slower than their M6 estimate; a wider rule on the
  trunk nets, or the estimate taken from the layers that they route on, is the next thing to try, judged on a
  routed layout, since the global router's estimate does not see a rule's width.
- Hold into the macros: delivery queue macro 1's write clock arrives 58 ps after its launching register at FF after
  routing, beyond the 2 ps margin of the repair at global route.
- ``crc_ok``: a placement region that keeps the CRC check together, or a pipeline stage, which changes ACK/NAK
  timing that the specification fixes.
- The ECO stage: find whether its detailed route can be kept to the changed nets, on a machine with room for it.
