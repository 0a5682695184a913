Sign-off run on the closing layout (SO2)
=======================================

SO2 is ``make -j3 signoff THREADS=7 ECO=0 SIGNOFF_ARGS=--record`` at commit 8cc9c97 on the routed database of D4
(the data-flow floorplan, T11's trunks, 663 detailed-routing violations), finished without the ECO, since the ECO
on that database did not complete (runs E1, E2). Its RTL is the one before the receive-alignment change, so the
bench run ``stopclock`` still fails in it. It ran from a second worktree of the repository, beside which there is
no copy of the locked limits, so the command's lock comparison was not applicable and the limits were read from
``signoff/frt.limits.toml`` only. Its longest check, routing, took 84 minutes.

Verdict
-------

::

   SIGNOFF FAIL frt (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
   parasitics; open: bench, coverage, mutants, routing, drc, lvs, slack, clocks, electrical

Eight checks could not judge the layout at all, for one cause. The clock script named each trunk, tap and delay
buffer's output net like the buffer itself (``core_clk_tap5`` was both), and 85 cells shared a name with a net.
Yosys stops on the written netlist (``Cannot add cell `\clock_delay_218219_2' because a signal with the same name
was already created``), which stopped rtl, structure, crossings, equivalence, the gate simulation of the final
netlist, power and IR drop. The SPEF readers took the nets' nodes (``core_clk_tap5:10``) for pins of the cells
and dropped them (STA-1652), so 84 nets have partial parasitics, all of them clock trunk nets. The clock figures
below therefore lack part of the trunks' wire. The clock script now names its nets apart (commit 09ca07b), and the
finishing stage stops on any cell named like a net (commit a2b39ae).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - size, design, placement, grid, macros, corners, constrained, exceptions, sdc, goals
     - pass
     - die 51,532 um2, cell area 16,901 um2, 97,739 synthesised cells
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
     - could not run
     - a cell named like a net stops Yosys
   * - parasitics
     - fail
     - 84 clock trunk nets with partial parasitics, same cause
   * - bench, coverage, mutants, gatesim (synthesised netlist)
     - open
     - the ``stopclock`` run fails on this RTL
   * - slack
     - open
     - setup -182.5 ps (func, SS, ``u_fec_decoder/fec_beat[178]_reg`` to ``u_crc_check/crc_ok_reg``), 112 endpoints,
       TNS -7.73 ns; hold -25.7 ps (FF, delivery queue macro write data), 225 endpoints
   * - electrical
     - open
     - 396 pins over the 320 ps slew limit at SS, worst 600 ps on the host clock gates' scan-enable pins
   * - clocks
     - open
     - 3 of 18,882 clock pins over the 60 ps slew at TT, worst 60.3 ps; port registers within their band
   * - routing
     - open
     - 669 lines in the command's own check, shorts on M2 to M6 (196), end-of-line and cut spacing, all at x 324 to
       360 um, y 14 to 61 um
   * - drc
     - open
     - M4.S.2 (84), M5 and M6 spacing (4 each), V4 to V6 spacing, in 113 of 561 windows
   * - lvs
     - open
     - 100 shorts, VDD and VSS to signal nets among them, at the same place

Every routing, DRC and LVS miss lies in one patch, at x 324 to 360 um and y 14 to 61 um. That is between delivery
queue pair 2/3 (x 305 to 355 um, the worst cut of P11) and the second module 1 elastic buffer column (x 341 to
350 um, where global routing overflowed), over the CRC check's step logic and the FEC decoder. The review
proposes moving that pair; the rebuilt layout (G7) reduced the overflow there from 116 to 81 without it.

The patch is not denser in cells than its surroundings. Counting D4's placed cells by unit (the map behind the
layout picture), standard cells cover 44.7% of the patch, 46.3% of the same band west of it and 44.7% east of
it. What differs is the logic: 70% of the patch's cell area is the CRC check's step logic (528 of 756 um2), an XOR
network over the whole beat, whose nets are long and many for its area. Spreading that logic, or giving its
region more routing room, is the next thing to try at global route. A scratch run (PD1) padded the CRC check's
cells by one site on each side before global placement (8,201 named, of which about a hundred registers with
brackets in their names were not matched), beside an unpadded twin. The two global placements
came out identical, to the unit of wire length (HPWL 1,068,394,924 in both), so the placer does not read padding
given to single cells, and a region or a partial blockage over the patch is needed instead.

Project scripts
---------------

``make signoff`` counted 4 of its 10 steps passed (the four-state simulation of the RTL and the bad inputs of
the four-state, target and views scripts). The scan shift simulation and the four-state simulation of the gates
stopped on the same duplicate names. The views check lost its run to two steps writing one checksum file at once
(fixed in commit e6040f2). The target script measured, with the partial trunk parasitics above:

.. list-table::
   :header-rows: 1

   * - target
     - slow corner
     - fast corner
     - limit
   * - core_clk insertion
     - 318.4 ps
     - 211.2 ps
     - 350 ps
   * - core_clk skew
     - 102.1 ps (miss), registers from 216.4 to 318.4 ps
     - 70.7 ps
     - 80 ps
   * - host_clk insertion, skew
     - 215.7 ps, 49.9 ps
     - 132.5 ps, 30.9 ps
     - 350 ps, 80 ps
   * - rx_clk0 insertion, worst lane, module
     - 157.4 ps, 12.1 ps, 18.6 ps
     - 105.1 ps, 9.6 ps, 18.6 ps
     - 350, 30, 80 ps
   * - rx_clk1 insertion, worst lane, module
     - 196.3 ps, 39.2 ps in lane 0 (miss), 56.5 ps
     - 130.8 ps, 25.2 ps, 42.0 ps
     - 350, 30, 80 ps
   * - lane receive and transmit slack
     - 32 of 32 lanes met
     - 32 of 32 lanes met
     - met

The routed layout reads core_clk insertion 58 ps under the placement estimate of T11 (376.2 ps). Some of that may
be the trunk wire that the readers dropped, so the figure stays unconfirmed until a layout without the name clash
is measured.
