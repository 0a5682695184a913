Placement on the outline sized from area (P3)
=============================================

P3 places the same netlist as P2 on a core of 368 rows in place of 320: die 507.6 x 101.52 um, core 505.44 x
99.36 um. Every item of the floorplan check passed once the check took the core height from the flow::

   PASS outline die 507.60 x 101.52 um (aspect 5.000), core height 99.36 um
   PASS utilisation 51.1% (target 53% on the final layout, at most 60% here)
   PASS slvt_share 19561 of 109531 cells SLVT (17.9%, at most 25%)

The longer strip cost timing. Global placement ended at -212 ps, and repair brought it to::

   worst slack max -75.8
   tns max -3771.9

All 64 failing endpoints are the flit encoder's CRC register again. The path now starts at the shared slot counter,
whose fanout reaches every core unit across the strip::

   u_slot_counter/slot_phase[1]_reg/QN (SDFHx1_ASAP7_75t_L)        59.7
   place18058/Y (BUFx12f_ASAP7_75t_SL)                             235.1
   u_replay_ctrl/builder/_3550_/Y (AO21x2_ASAP7_75t_SL)             320.3
   ...encoder/u_crc/_15431_/Y (XNOR2x1_ASAP7_75t_SL)                989.5
   u_replay_ctrl/builder/encoder/crc_q[61]_reg/D                  1015.8
   slack (VIOLATED)                                                -75.8

About 250 ps of it is the distribution of the slot phase. The builder now keeps its own copy of the phase, counted
from the same reset (P4).

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilisation
     - WNS (ps)
     - TNS (ps)
   * - P2
     - 442.8 x 88.56
     - 67.2%
     - -7.9
     - -20.2
   * - P3
     - 507.6 x 101.52
     - 51.1%
     - -75.8
     - -3,772

Global routing was not run, so there is no overflow figure.
