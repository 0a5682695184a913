ECO and repair at global route
==============================

The ECO stage had never run on a routed database. E1 to E3 ran its functional session on the routed layout of D4
(commit 8cc9c97 and its successors), on 7, 6 and 6 threads, beside other runs.

Repair
------

Both runs read the D4 layout, extracted it, and repaired it on the extracted parasitics. The repair is the same in
both, step for step:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - slew and capacitance
     - 125 nets over their limits, worst 600.8 ps against 320 ps (the host clock gates' scan-enable pins)
     - 115 buffers, 10 cells resized
   * - hold, fast corner
     - -25.7 ps, 318 endpoints (delivery queue macro write data)
     - +2.0 ps, 383 buffers
   * - setup, slow corner
     - -182.5 ps, 107 endpoints (CRC check and encoder CRC registers)
     - -50.7 ps, 35 endpoints, by the resizer's own estimate of the changed nets
   * - cells
     -
     - 2,784 resized (610 up, 2,174 in threshold voltage only), 837 pin swaps, 15 clones

The resizer has no parasitics for a net it changes on an extracted database and says so (EST-0027), so the setup
figure after repair is an estimate until the layout is extracted again. Legalisation moved cells by 10.6 um at
most.

E1: the first route stopped
---------------------------

E1 took the wires off the nets of cells that had moved (1,518 nets) and ran the detailed router. Pin access took
12.5 minutes, and the router then stopped on wires that no longer met their pins::

   Error: checkConnectivity break, net tx_data1[98]
   INSTTERM: (INST/CELL/TERM/NET) u_tx_packer/_29244_ NOR2x1_ASAP7_75t_R Y u_tx_packer/_11942_

and the process ended with a segmentation fault. Resized cells have other pin shapes, pin swaps and clones move
loads from one net to another, and those nets had kept their wires. The stage now compares a signature of every
net (its pins, their cells' footprints, places and orientations) before and after the repair, and every net whose
signature changed loses its wires. A change of threshold voltage alone keeps the signature, since the flavours
share one layout. With that rule 3,414 nets lost their wires.

The second attempt of E1 then ran a full global route for guides, as the stage did. The detailed router's first
pass reported 2,051,638 violations at 30% and 26.7 GB of memory, growing, and it was stopped. A full global route
gives every net new guides, and the router routed every net again over its old wires.

E2: incremental guides
----------------------

E2 gives new guides only to the changed nets. The incremental global router starts before legalisation, each
changed net has one pin connected again so that the router hears of it, and the router ends after that. 3,927 nets
changed, and their wires were gone after the incremental route.

E2 ran through pin access (19 minutes on 6 threads) into the detailed router's first pass, which again swept the
whole design: 15.1 GB of memory at 10%, as a route from scratch does (D4: 9.3 GB at 10%, 16.4 GB at 30%). It was
stopped there, because the machine's memory was needed by the sign-off run SO2 beside it, so whether the old
wires of unchanged nets survive that pass is not known. Either way a repair after detailed routing costs a pass of
the router over the whole layout, about as long as the route itself.

E3 ran E2's script again on 6 threads, beside the rebuilt layout's detailed route on 8. The router's first pass
reached 20% with no violation reported, at 24.7 GB, and the kernel ended it at 27.5 GB to keep the other run
alive (it had been given the higher out-of-memory score for that). Its last lines were marker warnings near
x 410 um. A route from scratch of the whole layout (D4) used 16.4 GB at 30%, so a repair after detailed routing
on this layout needs the machine to itself, and at least as long as a full route.

Repair at global route instead (G8)
-----------------------------------

G8 is a scratch run of the global-route stage on the rebuilt layout (commit f3e93e1, placement with the new
receive alignment), with a repair on global-route parasitics added after the route: ``repair_design``, then setup
and hold repair, legalisation and an incremental global route.

.. list-table::
   :header-rows: 1

   * - step
     - setup, slow (ps)
     - hold, fast (ps)
     - time
   * - global route, before repair (G7)
     - -76.9 (TNS -2,992)
     - -33.8
     -
   * - slew repair, 8 nets, 14 buffers
     - -53.6
     -
     - 51 s
   * - setup repair, 101 buffers, 703 resized, 180 pin swaps, 3 clones
     - -12.5 (TNS -21.4)
     -
     - 491 s
   * - hold repair, 2 buffers
     -
     - -7.5
     - 435 s

The slew repair found 8 nets, while the report listed the clock gates' scan-enable pins at up to 401 ps: in the
functional mode the test controls are held by case analysis, and the resizer leaves their nets alone. The stage now
frees them for the slew repair, as the ECO stage does, and repairs with a 30% slew margin, since the extracted
slew of those pins on D4 was 1.5 times the global-route estimate (600 against 401 ps). The global-route stage
carries this repair from commit 3e2240c on, and the rebuilt layout's detailed route was started again from it.

The rebuilt layout (P13 to G9)
------------------------------

The receive-alignment change (commit f3e93e1) needs a new layout, which was built from synthesis on 8 threads with
the same floorplan and scripts, the clock nets named apart from their buffers, and G9's repair at global route:

.. list-table::
   :header-rows: 1

   * - run
     - figure
   * - synthesis
     - 98,087 cells (19.9% SLVT), 18,883 flops
   * - P13, placement
     - 111,660 cells, 16,027 um2, 51.3%, setup -22.5 ps with ideal clocks, worst cut 65.7% at x 326 um
   * - T12, clock trees
     - setup -1.0 ps, hold -20.4 ps with placement parasitics; shift-mode hold +3.6 ps after its repair
   * - G7, global route without repair
     - overflow 81 (116 in G6), setup -76.9 ps, hold -33.8 ps
   * - G9, global route with repair
     - 207 slew misses repaired with 327 buffers, setup -25.7 ps (TNS -79 ps), hold -7.5 ps, no slew or
       capacitance miss left on global-route parasitics

Its detailed route (D5) ran from G9 on 8 threads in 104 minutes. Its eight iterations left 40,495, 10,921, 9,359,
1,661, 721, 508, 458 and 352 violations, against 42,665, 12,923, 11,908, 2,349, 1,372, 1,041, 855 and 663 in D4.
D5 was finished without the ECO (commit cef7752) and read by the project's target script. No sign-off run has
judged it.

.. list-table::
   :header-rows: 1

   * - figure, slow corner (fast)
     - D4 (SO2, trunk parasitics partly dropped)
     - D5
   * - setup, extracted
     - -182.5 ps, TNS -7,731 ps
     - -88.6 ps (``u_crc_check/carry_q[61]_reg`` to ``crc_ok_reg``), TNS -3,112 ps
   * - hold, extracted
     - -25.7 ps
     - -12.7 ps
   * - core_clk insertion, skew
     - 318.4 ps, 102.1 ps
     - 412.0 ps (282.7 ps), 72.5 ps (56.7 ps)
   * - host_clk insertion, skew
     - 215.7 ps, 49.9 ps
     - 310.0 ps (190.8 ps), 101.4 ps (57.7 ps)
   * - rx_clk1 worst lane
     - 39.2 ps in lane 0
     - 12.8 ps in lane 5 (12.3 ps)
   * - lanes within 30 ps, lane slack
     - 31 of 32, all met
     - 32 of 32, all met at both corners
   * - SLVT share, utilisation
     - 22.9%, 53.50%
     - 21.3%, 53.74%

The clock figures of D5 are the first with every trunk net's parasitics, and they show that SO2's were short by
about 90 ps on core_clk and host_clk: the trunks' routed wire is slower than the M5 estimate that built them.
core_clk misses its 350 ps insertion and host_clk its 80 ps skew at the slow corner. The slew misses left after
finishing are on the CRC check's step logic (26 of the pins listed), where global-route parasitics read under the
limit.
