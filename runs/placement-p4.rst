Placement with the builder's phase copy (P4)
============================================

P4 reruns synthesis and placement after the flit builder took its own copy of the slot phase (P3's worst path).
Outline and settings are those of P3.

::

   standard cells 97753 (plan about 50,000), macros 20
   cells 109357 (taps and tie cells included), standard cell area 15922.0 um2, macros 9737.7 um2
   utilisation 51.1% of the 50220.5 um2 core
   setup at the slow corner, placed, ideal clocks:
   worst slack max -18.6
   tns max -52.2

Global placement ended at -198.8 ps, and repair brought it to -18.6 ps, within 2% of the 1.0 ns period. The four
failing endpoints are still the flit encoder's CRC register::

   u_replay_ctrl/builder/encoder/crc_q[14]_reg/D   -18.59 (VIOLATED)
   u_replay_ctrl/builder/encoder/crc_q[3]_reg/D    -14.22 (VIOLATED)
   u_replay_ctrl/builder/encoder/crc_q[59]_reg/D   -11.49 (VIOLATED)
   u_replay_ctrl/builder/encoder/crc_q[1]_reg/D     -5.29 (VIOLATED)

What limits them is the payload select and beat mux ahead of a ten-level XOR network in one cycle. The other
clocks have margin: rx_clk0 +19.6 ps and rx_clk1 +27.9 ps on the falling-edge capture, host_clk +151 ps. Every item
of the floorplan check passed, with SLVT at 17.2% of the cells.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - utilisation
   * - P3
     - -75.8
     - -3,772
     - 64
     - 51.1%
   * - P4
     - -18.6
     - -52.2
     - 4
     - 51.1%

Not run: clock trees, global routing (so no overflow figure), hold, and the fast corner.
