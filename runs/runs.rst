Runs
====

Every run that decided something, on 8 threads unless its record says otherwise, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. Slack is
setup with ideal clocks at placement and with propagated clocks and placement parasitics after the tree. Hold is
at the fast corner. Overflow is FastRoute's total after two extra iterations, and after the stage's own passes from G2 on. DRC is the detailed router's count of
violations. From G3 on, slack is from global-route parasitics, and for D2 from the extracted layout.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - utilisation
     - record
   * - S1
     - synthesis
     -
     -
     -
     -
     -
     - 13,645
     -
     - Trial synthesis
   * - S2
     - synthesis
     -
     -
     -
     -
     -
     - 13,697
     -
     - Trial synthesis
   * - P1
     - detailed placement
     - -363.0
     - -30,056
     - not run
     - not run
     - not run
     - 15,748
     - 66.9%
     - Placement on the planned outline
   * - P2
     - detailed placement
     - -7.9
     - -20.2
     - not run
     - not run
     - not run
     - 15,848
     - 67.2%
     - Placement on the planned outline
   * - P3
     - detailed placement
     - -75.8
     - -3,772
     - not run
     - not run
     - not run
     - 15,924
     - 51.1%
     - Placement on the outline sized from area
   * - P4
     - detailed placement
     - -18.6
     - -52.2
     - not run
     - not run
     - not run
     - 15,922
     - 51.1%
     - Placement with the builder's phase copy
   * - P5
     - detailed placement
     - -15.5
     - -1,315
     - not run
     - 22,244 (on T1)
     - not run
     - 15,951
     - 51.2%
     - Port buffers and the first clock trees
   * - T1
     - clock tree, repair
     - +11.8
     - 0
     - +1.1
     -
     - not run
     -
     - 54%
     - Port buffers and the first clock trees
   * - T2
     - clock tree
     - stopped
     -
     - -369 before repair
     -
     -
     -
     -
     - Port buffers and the first clock trees
   * - T3
     - clock tree, repair
     - +15.0
     - 0
     - -4.5
     -
     - not run
     -
     -
     - Port buffers and the first clock trees
   * - G1
     - global route on T1
     - stopped
     -
     -
     - not converging
     -
     -
     -
     - Global routing overflows
   * - P6
     - detailed placement
     - -23.2
     - -2,060
     - not run
     - 23,649
     - not run
     - 16,083
     - 51.4%
     - Global routing overflows
   * - P7
     - detailed placement
     - -24.2
     - -2,796
     - not run
     - 20,769
     - not run
     - 16,145
     - 51.5%
     - Global routing overflows
   * - T4
     - clock tree, repair
     - +7.4
     - 0
     - -0.5
     -
     - not run
     - 16,962
     - 53.7%
     - Port buffers and the first clock trees
   * - T5
     - clock tree (scratch, stopped)
     -
     -
     -
     -
     -
     -
     -
     - Port buffers and the first clock trees
   * - P8
     - detailed placement (scratch)
     - -23.7
     -
     - not run
     - 20,603
     - not run
     - 16,145
     - 51.5%
     - Global routing overflows
   * - P9
     - detailed placement (reverted)
     - -17.3
     - -2,082
     - not run
     - 21,834
     - not run
     - 16,119
     - 51.5%
     - Global routing overflows
   * - E1
     - early sign-off on P2
     -
     -
     -
     -
     -
     -
     -
     - lock, placement, sdc, constrained and exceptions pass
   * - F1
     - function sign-off
     -
     -
     -
     -
     -
     -
     -
     - Function runs
   * - F2
     - mutants with better tests
     -
     -
     -
     -
     -
     -
     -
     - Function runs
   * - F3
     - bench and mutants with the better tests
     -
     -
     -
     -
     -
     -
     -
     - Function runs
   * - M1, M2
     - protocol models
     -
     -
     -
     -
     -
     -
     -
     - Protocol models
   * - T6
     - clock trees with cloned host clock gates (scratch)
     - 11.1
     - 0.0
     - -2.2
     - not run
     - not run
     -
     -
     - Clock trees
   * - G2
     - global route, 30 rip-up passes (stopped in repair)
     - -441.4
     - -43,809
     - -234.1
     - 1,977
     - not run
     -
     -
     - Routing
   * - G3
     - global route, 3 rip-up passes
     - -74.0
     - -3,783
     - -75.4
     - 3,928
     - not run
     -
     -
     - Routing
   * - D1
     - detailed route, 40 iterations (stopped in the seventh)
     -
     -
     -
     - 3,928
     - 13,396
     -
     -
     - Routing
   * - D2
     - detailed route, 5 iterations, fill
     - -219.1
     - -16,347
     - -107.4
     - 3,928
     - 13,933
     - 16,962
     - 53.67%
     - Routing
   * - SO1
     - make signoff on D2
     - -219.1
     - -16,350
     - -107.4
     - 3,928
     - 13,933
     - 16,962
     - 53.67%
     - Sign-off run SO1
   * - P10
     - global placement on the data-flow floorplan, previous netlist; repair stopped
     - -279.6 before repair
     - -22,044
     - not run
     - not run
     - not run
     -
     -
     - Floorplan from the data flow
   * - P11
     - detailed placement on the data-flow floorplan
     - -39.4
     - -2,623
     - not run
     - not run
     - not run
     - 15,968
     - 51.2%
     - Floorplan from the data flow
   * - P12
     - global placement with a fence for the flit builder (rejected)
     -
     -
     - not run
     - not run
     - not run
     -
     -
     - Floorplan from the data flow
   * - T7
     - clock trunks, stopped after the tree
     -
     -
     - not run
     -
     - not run
     -
     -
     - Clock trunks
   * - T8
     - clock trunks and repair on P7's floorplan
     - +9.5
     - 0
     - +0.1
     -
     - not run
     - 17,163
     - 53.6%
     - Clock trunks
   * - T9
     - clock trunks on P11, stopped after the tree
     -
     -
     - not run
     -
     - not run
     -
     -
     - Clock trunks
   * - T10
     - clock trunks of equal-width groups and repair on P11 (not used)
     - +8.6
     - 0
     - -13.1
     -
     - not run
     - 17,062
     - 53.4%
     - Clock trunks
   * - T11
     - T8's trunks and repair on P11, then shift-mode hold repair
     - +9.0
     - 0
     - -8.5
     -
     - not run
     -
     -
     - Routing the data-flow floorplan
   * - G4
     - global route, 3 rip-up passes
     - -84.5
     - -2,636
     - -27.8
     - 116
     - not run
     -
     -
     - Routing the data-flow floorplan
   * - G5
     - global route, 30 rip-up passes
     - -84.5
     - -2,636
     - -27.8
     - 116
     - not run
     -
     -
     - Routing the data-flow floorplan
   * - G6
     - global route, 3 rip-up passes again, the input of D3
     - -92.6
     - -3,863
     - -28.7
     - 116
     - not run
     -
     -
     - Routing the data-flow floorplan
   * - D3
     - detailed route, stopped in the twelfth of 20 iterations
     -
     -
     -
     - 116
     - 235
     -
     -
     - Routing the data-flow floorplan
   * - D4
     - detailed route, 8 iterations, finished without the ECO
     - -182.5
     - -7,731
     - -25.7
     - 116
     - 663
     -
     -
     - Routing the data-flow floorplan
   * - E1
     - ECO on D4: repair, then detailed route stopped (broken wires, then a full global route)
     - -50.7 (estimate)
     - -580
     - +2.0
     -
     - 2,051,638 at 30% of the first pass
     -
     -
     - ECO and repair at global route
   * - E2
     - ECO on D4 with incremental guides, stopped at 10% of the first pass for memory
     - -50.7 (estimate)
     - -580
     - +2.0
     -
     -
     -
     -
     - ECO and repair at global route
   * - E3
     - ECO on D4 as E2, ended by the kernel at 27.5 GB in the router's first pass (20% reached, no violation yet)
     - -50.7 (estimate)
     - -580
     - +2.0
     -
     -
     -
     -
     - ECO and repair at global route
   * - SO2
     - make signoff on D4 (ECO=0)
     - -182.5
     - -7,731
     - -25.7
     - 116
     - 669 (routing check)
     - 16,901
     -
     - Sign-off run SO2
   * - P13
     - placement of the rebuilt layout (receive alignment change, commit f3e93e1)
     - -22.5
     - -2,184
     -
     -
     -
     - 16,027
     - 51.3%
     - ECO and repair at global route
   * - T12
     - clock trees of the rebuilt layout
     - -1.0
     - -1.0
     - -20.4
     -
     -
     -
     - 53%
     - ECO and repair at global route
   * - G7
     - global route of the rebuilt layout, no repair
     - -76.9
     - -2,992
     - -33.8
     - 81
     -
     -
     -
     - ECO and repair at global route
   * - G8
     - G7 with repair on global-route parasitics (scratch run)
     - -12.5
     - -21.4
     - -7.5
     -
     -
     -
     - 54%
     - ECO and repair at global route
   * - G9
     - the global-route stage with that repair (commit 3e2240c), detailed route D5 started from it
     - -25.7
     - -79.0
     - -7.5
     - 81 before repair
     -
     -
     -
     - ECO and repair at global route
   * - F2
     - bench run stopclock, seeds 1 to 20, on the RTL of f3e93e1 (all pass) and seeds 1 to 8 on the RTL before it
       (all fail: peer dropped flit 0)
     -
     -
     -
     -
     -
     -
     -
     - Design review, R30
   * - PD1
     - scratch global placement of the rebuilt layout with the CRC check's cells padded by a site each side,
       beside an unpadded twin: identical results, so the placer ignores padding on single cells
     -
     -
     -
     -
     -
     -
     -
     - Sign-off run SO2
   * - D5
     - detailed route of the rebuilt layout from G9, 8 iterations, finished without the ECO
     - -88.6
     - -3,112
     - -12.7
     - 81
     - 352
     - 17,024
     - 53.74%
     - ECO and repair at global route
   * - MP1
     - scratch probe of the elastic buffers' write count (12 bench runs, 20 stopclock seeds, +-244 ppm, rx_clk1
       stopped 8 us), peak 6 of 16; a stopped core clock fills the buffer and shows the surviving mutant
     -
     -
     -
     -
     -
     -
     -
     - README, open items
   * - SO3
     - make signoff on D5 (ECO=0), lock compared; eight checks that could not run in SO2 pass
     - -88.6
     - -3,112
     - -9.7 (func), -35.9 (shift output)
     - 81
     - 335 (routing check)
     - 17,024
     - 53.74%
     - Sign-off run SO3
   * - D6
     - detailed route of D5's global route (G9) with up to 30 iterations; iterations 0 to 7 repeat D5 exactly;
       stopped in iteration 14 for memory, no database written
     -
     -
     -
     - 81
     - 75 after iteration 13
     -
     -
     - Closing runs D6 to D8
   * - P14
     - placement with the hotspot strips (x 332 to 372 um, a third of the sites), commit 4ea5d34
     - -53.8
     - -2,196
     -
     -
     -
     - 16,071
     - 51.4%
     - Closing runs D6 to D8
   * - T13
     - clock trees with non-leaf clock nets estimated on M6 and the clock gates at ICGx3 in SLVT
     - +4.8
     - 0.0
     - -9.1
     -
     -
     -
     - 53%
     - Closing runs D6 to D8
   * - G10
     - global route of T13 with clock nets above the leaves on M6 and M7; stopped by the overflow bound
     - -5.8
     - -5.8
     - -2.5
     - 440 (201 on M6, 237 on M7)
     -
     -
     -
     - Closing runs D6 to D8
   * - G10b
     - G10 with those nets on M5 to M7 (scratch stage on 4 threads); D7 starts from it
     - -1.0
     - -2.7
     - -3.4
     - 216 (209 on M6), 2-D in 7 cells
     -
     -
     - 54%
     - Closing runs D6 to D8
   * - D7
     - detailed route from G10b, 28 iterations, finished without the ECO
     - -85.9
     - -2,040
     - -18.9
     - 216
     - 1
     - 16,963
     - 53.62%
     - Closing runs D6 to D8
   * - SO5
     - partial sign-off run on D7 (slack, electrical, lvs, drc; clocks unfinished)
     - -85.9
     - -2,040
     - -18.9 (func), -27.8 (shift output)
     -
     - LVS: no short, 851 untapped n-wells
     -
     -
     - Closing runs D6 to D8
   * - D8
     - D7 with the shift output-hold allowance: shift hold repair, global route G11 (-1.8 ps, hold +0.5 ps, overflow
       214), detailed route on 7 threads
     -
     -
     -
     - 214
     - 0 after 10 iterations
     -
     -
     - Closing runs D6 to D8
   * - SO6
     - partial sign-off run on D8 (LVS only), with make targets and m4_spacing
     - -83.9 (own extraction)
     - -2,187
     - -17.8 (own extraction)
     -
     - LVS passes
     - 16,949
     - 53.60%
     - Closing runs D6 to D8
   * - SO7
     - make signoff on D8 (ECO=0), SIGNOFF FAIL: routing and LVS pass, DRC only the macro-abstract M4.S.2 markers;
       slack, slew and core_clk open; shift output hold -52.0 ps at FF
     - -83.9
     - -2,187
     - -17.8; shift -52.0
     -
     - 94 M4.S.2 (macro abstracts)
     - 16,949
     - 53.60%
     - Closing runs SO7 to D9
   * - E4
     - ECO on D8: repair on its extraction (setup -22.7 ps estimated, hold +2.0 ps), then stopped at 20.0 GB in the
       router's first pass to keep SO7 and D9 alive
     - -22.7 (estimate)
     -
     - +2.0
     -
     -
     -
     -
     - Closing runs SO7 to D9
   * - T14
     - scratch clock-tree stage with sink clusters of 25; balance target 297.8 ps, not taken
     -
     -
     -
     -
     -
     -
     -
     - Closing runs SO7 to D9
   * - D9
     - D8's placement with core_clk's taps in pairs, trunk edges to 150 um and taps bypassed; global route with a
       30 ps setup margin (+7.6 ps, hold +1.9 ps, no overflow); detailed route on 7 threads, finished with ECO=0
     - -78.1 (own extraction)
     - -341
     - -14.3
     - 0
     - 0 after 22 iterations
     - 16,970
     - 53.64%
     - Closing runs SO7 to D9
   * - SO8
     - make signoff on D9 (ECO=0), SIGNOFF FAIL: routing, LVS and clocks pass, and the project's scripts except
       core_clk insertion (386.7 ps); core_clk skew passes; DRC only macro-internal M4.S.2; shift output hold
       -58.0 ps at FF
     - -78.1
     - -341
     - -14.3; shift -58.0
     -
     - 108 M4.S.2 (macro abstracts)
     - 16,970
     - 53.64%
     - Closing runs SO7 to D9
   * - D10
     - D9's tree with the shift-mode output-hold allowance at -40 ps (772 shift hold buffers, D9 531); global route
       +3.4 ps, hold +1.9 ps, no overflow; detailed route on 6 threads beside D9 and SO8; not finished
     - +3.4 (global route)
     - 0.0
     - +1.9
     - 0
     - 2 after 28 iterations
     -
     -
     - Closing runs SO7 to D9
   * - E5
     - ECO on D10 in three sessions: functional repair (setup -87.5 to -11.7 ps estimated, hold +2.0 ps), shift
       repair (347 hold buffers); the route session's first pass routed every net again (4.7 million violations
       at 80%) and was stopped
     - -11.7 (estimate)
     -
     - +2.0
     -
     - 4,747,957 at 80% of the first pass
     -
     -
     - Closing runs E5 to D11
   * - SO9
     - make signoff on D10 (ECO=0), SIGNOFF FAIL: routing fails on D10's 2 violations; clocks and LVS pass; shift
       output hold -31.7 ps at FF (SO8 -58.0 ps); core_clk insertion 388.6 ps
     - -87.5
     - -376
     - -14.1; shift -33.5
     -
     - 94 M4.S.2 (macro abstracts); 2 routing
     - 16,987
     - 53.67%
     - Closing runs E5 to D11
   * - D11a
     - D10's placement with core_clk's trunk on a wide rule and every late macro moved up; delivery queue macros
       3 and 4 45 ps early on global-route parasitics; stopped at the start of detailed routing
     - +6.3 (global route)
     - 0.0
     - +1.7
     - 116
     -
     -
     -
     - Closing runs E5 to D11
   * - D11
     - D10's placement with core_clk's trunk on a wide rule and macro moves taken back when they overshoot; global
       route with 152 of layer overflow (bound 250), setup +9.1 ps, hold -2.2 ps; detailed route on 8 threads in
       270 minutes; core_clk routed 272.3 to 333.8 ps at SS (scratch reading); the ECO in its session not ended
     - +9.1 (global route)
     - 0.0
     - -2.2
     - 152
     - 5 after 30 iterations
     -
     -
     - Closing runs E5 to D11
   * - SO10
     - make signoff on D11 (its route before the ECO, as ECO=0), SIGNOFF FAIL: routing and LVS fail on D11's 5
       violations; clocks pass; every target of make targets passes, core_clk insertion 333.8 ps; shift input hold
       -24.7 ps and output hold -7.3 ps at FF
     - -57.4
     - -491
     - -11.6; shift -24.7
     -
     - 94 M4.S.2 (macro abstracts); 5 routing
     - 16,933
     - 53.56%
     - Closing runs SO10, FS1, MM1, E6 and D12
   * - E6
     - D11's detailed route again at 8f87ef8 with the ECO in its session: 5 violations after 30 iterations, then
       23 slew and 560 hold buffers and setup repair (-57.4 to -13.3 ps, estimate), 1,722 nets changed; the
       router's second call kept the routed nets and went from 15,287 to 882 violations in six iterations; the
       session ended in its seventh, so no route or extraction after the ECO exists
     - -13.3 (estimate)
     -
     - +2.0 (estimate)
     -
     - 5, then 882 after the second call's sixth iteration (not ended)
     -
     -
     - Closing runs SO10, FS1, MM1, E6 and D12
   * - D12
     - D11's floorplan with the placement strips from x 296 um and shift-mode input and output hold allowances;
       global route with 112 of layer overflow (bound 250); not routed
     - -30.4 (global route)
     - -438
     - +1.3
     - 112
     -
     -
     -
     - Closing runs SO10, FS1, MM1, E6 and D12
   * - EL1
     - the ECO of commit f90af16 up to its route, on D11's route and E6's extraction (scratch, 4 threads):
       unchanged cells locked while the detailed placer ran, 633 cells moved, 1,525 nets changed (E6 1,722)
     - -9.5 (estimate)
     - -9.5
     - +2.0 (estimate)
     -
     -
     -
     -
     - Closing runs EL1 and D12's route
   * - D13
     - D12 with the timing-driven placement keeping none of its buffers (scratch, 4 threads): worst cut 62.7%
       at global placement (D12 68.6%), but setup after the placement repair -203.9 ps; stopped at the clock tree,
       change not kept
     - -203.9 (placement)
     - -139,982
     -
     -
     -
     -
     -
     - Closing runs EL1 and D12's route
   * - D12 route
     - D12's detailed route on 11 threads at f90af16: 0 violations after 13 iterations in 91 minutes; routed setup
       -115.1 ps before the ECO; the ECO's repair reached -30.6 ps (estimate) with 2,737 nets changed, and its
       second route was killed for memory in its second iteration, beside SO11
     - -115.1
     - -2,497
     - -22.2
     -
     - 0
     -
     -
     - Closing runs EL1 and D12's route
   * - SO11
     - make signoff on D12's route (before its ECO, as ECO=0), SIGNOFF FAIL: routing and LVS pass (their pending
       rows no longer match), slack, electrical and record open; core_clk insertion 357.5 ps fails make targets;
       10 of 12 project steps pass
     - -115.1
     - -2,497
     - -22.2; shift output -7.4
     -
     - 98 M4.S.2 (macro abstracts); 0 routing
     - 17,179
     - 54.05%
     - Closing runs EL1 and D12's route
   * - D14
     - D12's placement with the placement strips lifted while the tree builder runs (scratch, 4 threads): tap 6's
       last-level buffers beside their leaves, but its routed-estimate tail grew (latest register 342.2 ps against
       322.3 ps); global route with 127 of layer overflow; change not kept
     - -28.2 (global route)
     - -160
     - -25.4
     - 127
     -
     -
     -
     - Closing runs EL1 and D12's route
   * - D15
     - D12's placement with moved-up macro clock buffers beside their new driver (branch d15, 4 threads): tap 6's
       late tenth gone on the tree estimate (90th percentile 302.8 ps, was 316.0 ps), but replay macros 2 and 3
       stay 27.5 ps late (latest sink 328.9 ps); global route with 63 of layer overflow (D12 112), tap 6's
       latest register 304.2 ps (D12 322.3 ps); merged, not routed
     - -19.6 (global route)
     - -107
     - +2.0
     - 63
     -
     -
     -
     - Closing runs EL1 and D12's route
   * - D12R2
     - D12's detailed-route stage again at f90af16 on 11 threads: the same clean route, the ECO's repair, and its
       second route with 0 violations after 13 iterations in 44 minutes, but 202 of the repair's new nets left
       with no guide and no wire; extracted so, setup -65.1 ps in the flit encoder's CRC, hold -7.2 ps
     - -65.1
     - -2,480
     - -7.2
     -
     - 0
     -
     - 54%
     - Closing runs EL1 and D12's route
   * - EL2
     - the corrected ECO up to its route on D12's route and extraction (scratch, 8 threads): no net without wires
       and guides before the route, 3,865 nets to route again from their guides; the check after the route fails
       on D12R2's database (202 open nets) and passes on the route before the ECO
     -
     -
     -
     -
     -
     -
     -
     - Closing runs EL1 and D12's route
   * - D15R
     - D15's detailed route with the corrected ECO at 9f6d93a (11 threads): first route 0 violations after 12
       iterations (91 min), -103.2 ps and hold -11.9 ps before the ECO; the ECO's repair estimated -26.5 ps and
       +2.0 ps, changed 1,890 nets and left none open; second route 0 violations after 9 iterations (47 min);
       extracted after it (figures here)
     - -113.0
     - -2,384
     - -0.1
     -
     - 0
     - 27,213
     - 54%
     - Closing runs D15's route, D16, D17, D18 and SO12
   * - D16
     - D15's placement with a late macro's buffer tried beside the driver that it bypasses (scratch, 4 threads):
       replay macros 2 and 3 came 35.7 and 46.9 ps late there against 27.5 ps at their own level, so nothing
       changed; stopped in the tree stage, not kept
     -
     -
     -
     -
     -
     -
     -
     - Closing runs D15's route, D16, D17, D18 and SO12
   * - D17
     - D15's tree with the shift-hold stage timing the registers behind clock gates (branch d17, 4 threads): 3,481
       shift hold buffers (D15 2,301), host outputs timed; global route with 85 of overflow; merged, not routed
     - -45.0 (global route)
     - -795
     - -4.9
     - 85
     -
     -
     -
     - Closing runs D15's route, D16, D17, D18 and SO12
   * - D18
     - D17 with the tenth most critical nets routed resistance-aware at global route (branch d18, 4 threads):
       encoder paths gain, the CRC check's long nets keep 57.7% of their guides on M2 to M4; merged, not routed
     - -10.2 (global route)
     - -38
     - -9.1
     - 126
     -
     -
     -
     - Closing runs D15's route, D16, D17, D18 and SO12
   * - SO12
     - make signoff at 9f6d93a on D15 with its ECO: 23 of the command's checks pass; LVS fails (12 M2 wires not
       in the GDS) and DRC finds V1.M2.EN.2, M2 and M3 corner spacing and 4 block M4.S.2 markers from the ECO's
       route (R54); slack, electrical open; targets: every clock target met (core_clk 327.4 ps), SLVT share 25.9%
       fails; m4_spacing fails; IR, clocks and SDC pass; routing fails on corner spacing (R54); SIGNOFF FAIL
     - -113.0
     - -2,384
     - -0.06
     -
     - 0 (router)
     - 17,246
     - 54.19%
     - Closing runs D15's route, D16, D17, D18 and SO12
   * - SO12b
     - drc and lvs alone on D15's route before its ECO (scratch copy, 4 threads): LVS passes, DRC only the 86
       M4.S.2 markers inside three macros
     - -103.2
     - -1,696
     - -11.9
     -
     - 0 (router)
     -
     -
     - Closing runs D15's route, D16, D17, D18 and SO12
   * - R54a
     - probe on D15's route before its ECO (scratch, 2 threads): ``extract_parasitics`` rewrote every net's wires
       and dropped all 201,865 of the router's patches; the cause of R54, fixed at 2c80459
     -
     -
     -
     -
     -
     -
     -
     - Closing runs R54a, D18's route, D19, D19b and SO13
   * - D18R
     - D18's detailed route with the ECO at 2c80459 (11 threads): first route ended at iteration 27 with one M6 short,
       -82.6 ps and hold -20.1 ps before the ECO; the ECO (sizing-only setup repair, extraction in a child session)
       changed 686 nets, and its route ended with two M6 shorts at elastic buffer 1's macro 1 (R55); extracted
       after it (figures here)
     - -49.1
     - -320
     - -2.1
     -
     - 2
     - 27,277
     - 54%
     - Closing runs R54a, D18's route, D19, D19b and SO13
   * - D19
     - D18's shift-hold database with the global route stage's capacitance 1.2 times the platform's (branch d19, 4
       threads); corrected estimate -59.9 ps (TNS -1,256 ps), platform's values -7.1 ps (here); SLVT 25.56%; not
       routed
     - -7.1 (global route)
     - -13
     - -8.6
     - 123
     -
     -
     - 55%
     - Closing runs R54a, D18's route, D19, D19b and SO13
   * - D19b
     - D19 with a second setup pass and an SLVT budget (branch d19, 4 threads): all four attempts stopped with
       EST-0104 in the second setup repair, which follows the stage's legalisation and rerouting; the budget took
       SLVT from 25.57% to 23.00% at no cost on the estimate; no database
     -
     -
     -
     -
     -
     -
     -
     - Closing runs R54a, D18's route, D19, D19b and SO13
   * - SO13
     - make signoff at 2c80459 on D18 with its ECO: 23 of the command's checks pass; DRC and LVS fail on the pending
       rows of R54 with nothing left under them (now removed), DRC's only markers being the 96 M4.S.2 inside four
       macros ('tool:'); LVS and routing find one M6 short (R55); R54's
       markers are gone; setup -49.1 ps, hold -2.1 ps, shift output hold met; 20 slew pins; every target of
       ``make targets`` passes (SLVT 23.9%); m4_spacing passes; SIGNOFF FAIL
     - -49.1
     - -320
     - -2.1
     -
     - 1 (route check)
     - 17,311
     - 54.32%
     - Closing runs R54a, D18's route, D19, D19b and SO13
   * - D20
     - the flow from synthesis at 8373b59's RTL (port handshakes gated, APB toggles kept; 11 threads): 98,274 cells
       at synthesis, placement -89.1 ps (ideal clocks), tree +9.3 ps and hold -5.1 ps, global route -62.2 ps before
       its repair (figures here after it); core_clk skew over registers and macro pins 40.8 ps at SS
     - +13.6 (global route)
     - 0
     - +2.0
     - 94
     -
     -
     - 54%
     - Closing runs D20, its route, VT1, SO14 and SO15
   * - D20R
     - D20's detailed route with the ECO (12 threads): first route 0 violations after 14 iterations (52 min), -70.0
       ps and hold -18.4 ps before the ECO; the ECO added 7 slew and 174 hold buffers and resized 296 cells, 442
       nets changed; second route 0 violations after 10 iterations (20 min); extracted after it (figures here), 17
       slew pins
     - -30.5
     - -30.5
     - -7.5
     -
     - 0
     - 27,102
     - 54%
     - Closing runs D20, its route, VT1, SO14 and SO15
   * - VT1
     - threshold-voltage ECO on D20R (scratch copy, 11 threads, 4 min): 61 cells to SLVT on crc_ok's paths with
       registers kept, 9 slew drivers to SLVT, 4 hold cells to RVT; 10 slew pins; the stage (202bfeb) moves
       registers too and reaches +0.9 ps
     - -4.4
     - -4.4
     - +1.1
     -
     - 0
     -
     -
     - Closing runs D20, its route, VT1, SO14 and SO15
   * - SO14
     - make signoff at 202bfeb on D20 with its ECOs, recorded: 23 of the command's checks pass; routing, LVS and
       record fail only on pending rows with nothing under them (removed); DRC 82 M4.S.2 inside four macros
       ('tool:'); setup met in both modes at every corner; shift hold -12.0 ps at FF (snapshot index crossing);
       10 slew pins at SS; every target passes (SLVT 21.4%, core_clk 348.3 ps, skew 71.1 ps); views_check fails on
       rx_valid1; SIGNOFF FAIL
     - +0.9
     - 0
     - -12.0 (shift)
     -
     - 0 (route check)
     - 17,150
     - 53.99%
     - Closing runs D20, its route, VT1, SO14 and SO15
   * - SO15
     - make signoff at dcd346a on D20 with its ECOs, the threshold-voltage ECO now with a shift-mode pass (120 cells
       to RVT), recorded: 25 checks pass, DRC, slack and electrical open; shift hold -7.4 ps at FF on scan_in[1]
       (3 endpoints); the snapshot crossing met; 10 slew pins; views_check fails on rx_valid1; SIGNOFF OPEN
     - +0.9
     - 0
     - -7.4 (shift)
     -
     - 0 (route check)
     - 17,150
     - 53.99%
     - Closing runs D20, its route, VT1, SO14 and SO15
   * - F4
     - bench run stopclock with restarts of either forwarded clock at every beat around the far end's answer gap, from
       power-up and after a core reset: fails on the RTL of bf0901c, all 12 runs pass on e1b34cd; mutants 30 of 30
       and 19 of 20 (function runs at 4a529e9 and e1b34cd)
     -
     -
     -
     -
     -
     -
     -
     - Closing runs F4, D21, SO16, D22 and SO17
   * - D21
     - the flow from synthesis at 1575676's RTL (framing flags; 12 threads): 98,260 cells at synthesis, placement
       -17.7 ps (ideal clocks), tree +11.4 ps and hold -5.4 ps, global route -38.2 ps before its repair (figures
       here after it)
     - +11.0 (global route)
     - 0
     - -1.4
     - 110
     -
     -
     -
     - Closing runs F4, D21, SO16, D22 and SO17
   * - D21R
     - D21's detailed route with the ECO and the threshold-voltage ECO (12 threads): first route 0 violations after
       12 iterations (44 min), -80.6 ps before the ECO; the ECO added 10 slew and 218 hold buffers and resized 346
       cells; second route 0 after 10 iterations (22 min), -90.3 ps and 19 slew pins after it; the threshold-voltage
       ECO took 110 cells to SLVT and 294 to RVT (figures here after it), 14 slew pins, SLVT 21.40%
     - +4.7
     - 0
     - +1.0
     -
     - 0
     -
     -
     - Closing runs F4, D21, SO16, D22 and SO17
   * - SO16
     - make signoff at e1b34cd on D21 with its ECOs, recorded; the run ended, but its report and build folder were
       lost with the machine before they were read; verdict and open items not known
     -
     -
     -
     -
     -
     -
     -
     - Closing runs F4, D21, SO16, D22 and SO17
   * - D22
     - the same flow again from synthesis at e1b34cd in an empty build folder (12 threads): equal to D21 through
       the shift-mode hold repair; global route -52.4 ps before its repair (figures here after it)
     - +10.0 (global route)
     - 0
     - +2.0
     - 114
     -
     -
     -
     - Closing runs F4, D21, SO16, D22 and SO17
   * - D22R
     - D22's detailed route with the ECO and the threshold-voltage ECO (12 threads): first route 0 violations after
       22 iterations (63 min), -70.4 ps before the ECO; the ECO added 7 slew and 170 hold buffers and resized 347
       cells; second route 0 after 9 iterations (24 min), -121.3 ps and 25 slew pins (worst 481.4 ps, a BUFx4f
       that the ECO's slew repair put on a CRC step net) after it; the threshold-voltage ECO took 229 cells to SLVT
       and 120 to RVT (figures here after it), 17 slew pins, SLVT 21.42%
     - +1.2
     - 0
     - +0.4
     -
     - 0
     -
     -
     - Closing runs F4, D21, SO16, D22 and SO17
   * - SO17
     - make signoff at e1b34cd on D22 with its ECOs, recorded: 25 checks pass; slack fails on shift hold at TT
       (-3.3 ps, no pending row stood for it) and misses at FF (-11.1 ps, 3 endpoints) on scan_in[1]; DRC 92
       M4.S.2 inside five macros ('tool:'); 17 slew pins at SS, worst 471.6 ps; setup met in both modes at every
       corner; every target passes (SLVT 21.4%, core_clk 328.4 ps, skew 62.9 ps); views_check passes; SIGNOFF FAIL
     - +1.2
     - 0
     - -11.1 (shift)
     -
     - 0 (route check)
     - 17,220
     - 54.13%
     - Closing runs F4, D21, SO16, D22 and SO17
   * - SO17b
     - signoff run --only slack,electrical,drc at 51cdfc8 on D22 with the new pending rows: all three OPEN with
       SO17's figures; SIGNOFF PARTIAL
     - +1.2
     - 0
     - -11.1 (shift)
     -
     -
     -
     -
     - Closing runs F4, D21, SO16, D22 and SO17
   * - F5
     - bench tests requestrestart (8 trials) and farlate (12 power-ups) as bench runs of their own, at 4bd896c:
       every seed 1 to 12 of both fails on the RTL of f2f619b and seeds 1 to 30 pass on a56f28b's; bench 21 of 21,
       coverage, mutants 30 of 30 and 19 of 20 pass; design fails on 14 bench runs (at most 12)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F5, D23 and SO18
- Closing runs F6, D24 and SO19
   * - F5b
     - function subset at abdea0d, where stopclock runs both tests after its own trials: lock, design (12
       runs), bench 19 of 19, coverage and mutants (30 of 30, 19 of 20) pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F5, D23 and SO18
- Closing runs F6, D24 and SO19
   * - F5c
     - bench alone on the RTL of f2f619b with abdea0d's bench: stopclock seed 6 fails at 78.8 us in a far
       reset with rx_clk1 restarting 42.9 ns into the requests; the other 11 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F5, D23 and SO18
- Closing runs F6, D24 and SO19
   * - D23
     - the flow from synthesis at a56f28b's RTL (request-state guard; 12 threads): 98,442 cells at synthesis,
       placement -48.8 ps (ideal clocks), tree +7.3 ps and hold -10.4 ps, shift hold +3.9 ps after its repair,
       global route -99.3 ps before its repair (figures here after it)
     - +23.9 (global route)
     - 0
     - +2.2
     - 173
     - 
     - 
     - 
     - Closing runs F5, D23 and SO18
- Closing runs F6, D24 and SO19
   * - D23R
     - D23's detailed route with the ECO and the threshold-voltage ECO (12 threads): first route 0 violations
       after 14 iterations (56 min), -63.6 ps and hold -17.8 ps before the ECO; the ECO added 11 slew and 223 hold
       buffers and resized 335 cells; second route 0 after 12 iterations (35 min), -71.4 ps and 11 slew pins after
       it; the threshold-voltage ECO took 118 cells to SLVT and 386 to RVT (figures here after it), 8 slew pins,
       SLVT 20.29%
     - +4.1
     - 0
     - +0.6
     - 
     - 0
     - 
     - 
     - Closing runs F5, D23 and SO18
- Closing runs F6, D24 and SO19
   * - SO18
     - make signoff at abdea0d on D23 with its ECOs, recorded: 25 checks pass; slack open on shift hold from
       scan_in[1] (-10.3 ps at FF, 3 endpoints; -3.4 ps at TT, 2); electrical open on 7 slew pins at SS, worst
       377.2 ps at FF, all in the CRC step; DRC 80 M4.S.2 inside four macros ('tool:'); setup met in both modes at
       every corner; every target passes (SLVT 20.3%, core_clk 346.0 ps, skew 75.1 ps); views_check passes;
       SIGNOFF OPEN
     - +4.1
     - 0
     - -10.3 (shift)
     - 
     - 0 (route check)
     - 17,178
     - 54.05%
     - Closing runs F5, D23 and SO18
- Closing runs F6, D24 and SO19
   * - F6
     - function subset at 075b4c7, after the request gaps (ea1957c) and the bench that checks them: lock,
       design (12 runs), bench 19 of 19 (18.7 s), coverage 99.11% and 98.77%, mutants 30 of 30 and 19 of 20
       pass; SIGNOFF PARTIAL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - F6b
     - make two_ends and two_ends_bad_input at ea8b4b7: 12 start-ups and 12 restarts pass on the mended RTL;
       all 24 hang with both ends in request on a copy without the request gaps, and on abdea0d's replay_ctrl
       (seeds 1 to 6)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - F6c
     - bench on abdea0d's replay_ctrl (scratch): linkreset fails on a request in slot 65 of request, where
       slot 69 was due
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - M3
     - make model with the request gap: 13,051,444 states, no error, every cover hit; without the gap both
       ends stay misframed in request (4,802,613 states)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - D24
     - the flow from synthesis at ea1957c (request gaps; scan inputs held to 30 ps in the shift-mode hold
       stage; 12 threads): 98,341 cells, placement -75.4 ps, tree -22.9 ps, shift hold +1.8 ps after its
       repair (figures here after the global route's repair)
     - -5.8 (global route)
     - -7.5
     - +2.0
     - 213
     - 
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - D24R
     - D24's detailed route with the ECO and the threshold-voltage ECO of ea1957c: first route 0 violations
       after 11 iterations, -72.0 ps before the ECO; the ECO added 3 slew and 254 hold buffers and resized 217
       cells; second route 0 after 8 iterations, -24.7 ps; the threshold-voltage ECO stopped after 12 rounds
       (figures here after it); the command's slack check alone read the same and shift hold met
     - -10.7
     - -14.0
     - +1.1
     - 
     - 0
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - VT2
     - the threshold-voltage ECO of cf85c7a on D24's route (8 threads): ten paths an endpoint reach -2.9 ps,
       then two capture clock buffers to LVT; SLVT 23.07%, 6 slew pins
     - +1.1
     - 0
     - +0.4
     - 
     - 0
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - SO19
     - make signoff at cf85c7a on D24 with VT2, recorded: 25 checks pass, slack among them (shift hold met at
       every corner); clocks fail on 2 far clock sinks of rx_clk1 at TT (95.7 ps); electrical fails on 6 slew
       pins at SS and on the two emptied pending rows; DRC 92 M4.S.2 ('tool:'); every target passes (SLVT
       23.1%, core_clk 341.5 ps, skew 67.9 ps); SIGNOFF FAIL
     - +1.1
     - 0
     - +0.4
     - 
     - 0 (route check)
     - 17,240
     - 54.18%
     - Closing runs F6, D24 and SO19
   * - SO19b
     - signoff run --only clocks,electrical on D24 with the rewritten pending rows: both OPEN (clock slew at
       TT on 2 pins, 6 slew pins at SS), SIGNOFF PARTIAL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Closing runs F6, D24 and SO19
   * - G11
     - the flow from synthesis at e897e0f in an empty build folder to the global route, on 8 threads and on 4
       (equal to D24 of 12 threads at every stage: 213 of overflow, 180 on M6, over the bound of 0); then four
       scratch global routes of its shift-hold database: 50 rip-up passes end without overflow after ten, three
       leave 213, with or without the resistance cost
     - -7.1 (50 passes, before repair)
     - -7.1
     - -4.7
     - 0 (50 passes); 213 (3)
     - 
     - 
     - 
     - Closing runs G11 and D25
   * - D25
     - make signoff at 8033ff0 with the Makefile's settings (8 threads, bound 0) on G11's stages: global route
       with 50 passes, then the detailed route, ended in iteration 12 (57 violations after iteration 11, 82
       after 10, all at x 340 to 360 um, y 20 to 40 um); no sign-off result
     - +6.5 (global route)
     - 0
     - +2.3
     - 0
     - 57 (iteration 11)
     - 
     - 54%
     - Closing runs G11 and D25
   * - D26
     - make signoff at bd6bd99 from synthesis in an empty build folder with the Makefile's settings (8 threads,
       bound 0), clock trees with far sinks moved (10 moved, none left over 40 um): global route without
       overflow, then the detailed route, 2 violations after its last iteration (27), at elastic buffer 0's
       macro 3
     - -4.3 (global route)
     - -4.3
     - +2.3
     - 0
     - 2 (iteration 27)
     -
     -
     - Closing runs D26 and G12
   * - G12
     - D26's shift-hold database routed globally with M5 and M6 over every macro and its halo adjusted by 0.3
       (6 threads); ended in its repair
     -
     -
     -
     - 387 (265 on M6)
     -
     -
     -
     - Closing runs D26 and G12
   * - D27
     - make global_route at bed13eb from an empty build folder, then make signoff at 6869df5, with the
       Makefile's settings (8 threads, bound 0): stages to the global route equal to D26's; main route 2
       violations after iteration 27, at elastic buffer 0's macro 3; the ECO's route, with 92 nets around them
       cleared, 3 after iteration 18; the last route of the markers, 4
     - -4.3 (global route); -65.6 (routed, before the ECO); -63.1 (after it)
     - -4.3; -289.5; -298.9
     - +2.3; -9.3; -0.6
     - 0
     - 2 (main route); 3 (the ECO's route); 4 (the last)
     -
     -
     - Closing run D27

The run records, in the order of their runs, are titled:

- Trial synthesis (S1, S2)
- Placement on the planned outline (P1, P2)
- Placement on the outline sized from area (P3)
- Placement with the builder's phase copy (P4)
- Function runs (F1)
- Protocol models (M1, M2)
- Port buffers and the first clock trees (P5, T1 to T3)
- Global routing overflows in the west half of the strip (G1, P6 to P9)
- Global and detailed routing of the full design (G2, G3, D1)
- First whole sign-off run (SO1)
- Floorplan from the data flow (P10, P11)
- Clock trunks for core_clk and host_clk (T7 to T10)
- Routing the data-flow floorplan (T11, G4 to G6, D3, D4)
- Hand-off views (V1)
- ECO and repair at global route
- Sign-off run on the closing layout (SO2)
- Sign-off run on the rebuilt layout (SO3)
- Closing runs D6 to D8
- Closing runs SO7 to D9
- Closing runs E5 to D11
- Closing runs SO10, FS1, MM1, E6 and D12
- Closing runs EL1 and D12's route
- Closing runs D15's route, D16, D17, D18 and SO12
- Closing runs R54a, D18's route, D19, D19b and SO13
- Closing runs D20, its route, VT1, SO14 and SO15
- Closing runs F4, D21, SO16, D22 and SO17
- Closing runs F5, D23 and SO18
- Closing runs F6, D24 and SO19
- Closing runs G11 and D25
- Closing runs D26 and G12
- Closing run D27

The pictures ``place.png`` and ``layout.png`` are placement P11 and the routed layout of D27 with its ECOs (SO21),
with cells coloured by unit.
``signoff.csv`` holds the main figures of SO19, written by ``signoff run --record`` through
``make signoff SIGNOFF_ARGS=--record``.
