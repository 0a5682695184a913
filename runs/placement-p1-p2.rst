Placement on the planned outline (P1, P2)
=========================================

Both runs place the full design (synthesis, floorplan, power grid, scan, global and detailed placement) on the
planned outline of 442.8 x 88.56 um, core 440.64 x 86.40 um, with 8 threads.

P1: worst path through the window compare
-----------------------------------------

P1 ended at a worst setup slack of -363 ps at the slow corner, with 120 failing endpoints, all at the CRC register
of the flit encoder. The path started at the replay controller's oldest-unacknowledged register, went through the
10-bit window compare, the builder's payload select with fanouts of 36 and 25, and then the CRC network::

   u_replay_ctrl/oldest[4]_reg/QN (SDFHx1_ASAP7_75t_L)            94.4
   ...builder/place15259/Y (BUFx6f_ASAP7_75t_L)     36 fanout    498.9
   ...builder/place15253/Y (BUFx2_ASAP7_75t_L)      25 fanout    601.7
   ...encoder/u_crc/_13407_/Y (XNOR2x1_ASAP7_75t_L)             1267.9
   u_replay_ctrl/builder/encoder/crc_q[57]_reg/D                1304.1
   slack (VIOLATED)                                             -363.0

The window can only change at the slot decision, two cycles before the builder reads it, so the flag is now a
register with exactly the same value. The place stage also gained ``repair_timing``.

P2: timing met, outline too small
---------------------------------

::

   cells 108490 (taps and tie cells included), standard cell area 15847.9 um2, macros 9737.7 um2
   utilisation 67.2% of the 38071.3 um2 core
   setup at the slow corner, placed, ideal clocks:
   worst slack max -7.9
   tns max -20.2

The worst endpoints are still the encoder's CRC register, now within 8 ps. The other clocks have margin: rx_clk0
+21 ps (the falling-edge capture), rx_clk1 +11 ps, host_clk +185 ps. The crossing bounds have about +400 ps. Scan
put 18,866 flops on 16 chains (core 10, host 3, apb 1, rx0 1, rx1 1).

The floorplan check passed every item but utilisation::

   FAIL utilisation 67.2% (target 53% on the final layout, at most 60% here)

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - utilisation
     - standard cell area (um2)
   * - P1
     - -363.0
     - -30,056
     - 66.9%
     - 15,748
   * - P2
     - -7.9
     - -20.2
     - 67.2%
     - 15,848

The plan set the core height from the replay columns and expected about 10,400 um2 of cells. The measured area
does not fit 53% there, so the core is now sized from area at 5:1 (P3). Global routing was not run on P2, so there
is no overflow figure for it.
