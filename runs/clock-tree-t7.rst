Clock trunks for core_clk and host_clk (T7 to T10)
===================================================

core_clk reaches about 13,900 registers and 20 macro clock pins across the whole 507 um strip from one pin at
the south edge, and host_clk reaches 3,856 registers, seven clock gates and the delivery queue's read side from
one pin at the north edge. Until T6 both trees were the tree builder's own, and the last sign-off on the routed
layout read 386 ps of core_clk insertion, 480 ps of host_clk insertion with 192 ps of skew, host port registers up
to 55 ps from their mean and 30 host clock pins over the 60 ps clock slew at TT.

Cause
-----

The tree builder clusters the sinks and joins the clusters by a binary H-tree over the whole sink region, so the
507 um strip takes nine to ten buffer levels of 30 to 40 ps each. On host_clk the seven gates sit beside the pin
and are clocked at about 80 ps. Each gate then gets a tree of its own over most of the strip (four to five
levels), while the 216 free registers get two to three, and the tree builder balances the two only coarsely.

Fix
---

The stage now builds a trunk for each of the two clocks by script, and runs the tree builder below its taps only
(``clock_tree_synthesis -clk_nets``). Everything is found by query: the clock port, the registers on it, and the
clock gates on it with their registers.

- The registers are split by x into eight groups of equal count (T8, and the committed stage) or of equal width
  (T10). Each group gets a tap buffer (BUFx16f, SLVT) at its centre. T8 joins the taps in pairs by buffers at
  their midpoints up to one root at the pin; T10 joins them four at a time under a trunk buffer and those two
  under one buffer at their centre. A trunk edge longer than 70 um gets repeaters.
- On host_clk each tap drives one clone of each clock gate that has registers in its group, and a BUFx4 for the
  free registers. Every gate keeps its own instance at the tap where it has the most registers. Gated and free
  registers then sit at the same depth, and each clone drives only the registers of its own group.
- The tree builder moves each tap buffer onto the first buffer of its subtree. T8 places each tap halfway between
  its trunk buffer and the centre of its registers beforehand; T10 moves it back halfway towards its trunk buffer
  after the tree, which split up to 100 um of wire that broke the clock slew limit.
- The tree builder does not balance listed nets against each other. Each subtree head is levelled against the
  latest head of its clock by mean register arrival, with BUFx2 delay buffers (SLVT, LVT or RVT by the gap)
  placed in front of it. The target stays fixed across the rounds.
- The macros' clock pins are still taken off before the tree and hung on the register tree afterwards, with
  their levelling, repair at both corners and the reports as before. rx_clk0, rx_clk1 and apb_clk are listed
  by their port nets. On the earlier floorplan their trees came out with the same latencies as in the stage's
  previous run.

T8 on the earlier floorplan is nine cells from pin to register on core_clk (root, centre, repeater, quarter,
tap, four in the subtree) and eight to nine on host_clk (root, centre, repeater, quarter, tap, gate or free
buffer, two to three in the subtree), plus up to two delay buffers. A core_clk path of T8 at the slow corner, with
placement parasitics and clock wire on M5::

   core_clk_root/Y                 BUFx16f   26.8
   core_clk_trunk2_0/Y             BUFx16f   59.7   (246, 40)
   core_clk_repeater1_582814_1/Y   BUFx16f   93.0
   core_clk_trunk1_0/Y             BUFx16f  128.1   (137, 49)
   core_clk_tap0/Y                 BUFx16f  175.7   (41, 50), 96 um of wire
   clkbuf_0_core_clk_tap0/Y        BUFx12   201.8
   clkbuf_leaf_83_core_clk_tap0/Y  BUFx8    318.0
   u_tx_packer/tx_head_payload[510]_reg/CLK 318.3

Runs
----

T7 joined 16 core taps in pairs. It was 11 to 13 cells deep, clocked core_clk registers at 325 to 378 ps at the
slow corner, and the levelling ran away: it chased the latest head of each round, and every buffer that
overshot raised the target for the others. It was stopped after the tree. T8 uses eight taps and a fixed target.
Its first run, with trunk edges up to 150 um, read 286 to 322 ps on core_clk and 249 to 280 ps on host_clk at the
slow corner, with 3,971 hold buffers after repair. But six trunk pins were at 81 ps of slew at TT, and the run
was lost in its last step, because the script was edited while the tool was still reading it. The second T8
run, with repeaters every 70 um, is the one committed. T9 and T10 ran on the new floorplan, where the host pins,
the delivery queue and the host packer stand in the east half. T9 (groups of equal count, taps moved after the
tree) was stopped after the tree: the east group spanned x 367 to 489 um, and its subtree clocked
``u_tx_packer/tx_head_payload[1209]_reg`` at 355 ps. T10 splits the registers into groups of equal width, which
brought the latest core_clk head from 340.9 ps to 320.1 ps. T10 was committed, but the closing layout had already
been routed from T11, which is T8's script with the setup repair skipping buffer removal on the same placement (see
the routing record), so the stage was set back to that script. T10's equal-width groups and tap placement are the
next step for the trees.

Figures at the slow and fast corners are from the project's clock script with placement parasitics (``insertion``,
``skew``), which estimates clock wire at the platform's 51 ohm/um. Slew is at TT, from the stage's M5 estimate,
over every pin of the clock nets and every register clock pin. Setup, hold and hold buffers are the stage's
report after repair. T4 is the last run of the tree builder's own tree.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - core_clk insertion, slow / fast (ps)
     - core_clk skew, slow / fast (ps)
     - host_clk insertion, slow / fast (ps)
     - host_clk skew, slow / fast (ps)
     - port registers from mean, worst (ps)
     - clock pins over 60 ps at TT
     - setup / hold after repair (ps)
     - hold buffers
   * - T4
     - earlier
     - 410.8 / 300.3
     - 69.5 / not recorded
     - 436.3 / 321.9
     - 162.0 / 145.7
     - not measured
     - not measured
     - +7.4 / -0.5
     - 6,721
   * - T7
     - earlier
     - stopped after the tree
     -
     -
     -
     -
     -
     -
     -
   * - T8
     - earlier
     - 383.5 / 291.4
     - 65.2 / 65.8
     - 337.6 / 243.1
     - 71.9 / 67.1
     - 17.1
     - 5 (worst 68.4)
     - +9.5 / +0.1
     - 4,161
   * - T9
     - new
     - stopped after the tree
     -
     -
     -
     -
     -
     -
     -
   * - T10
     - new
     - 391.7 / 290.8
     - 45.5 / 47.2
     - 327.2 / 222.3
     - 76.8 / 61.1
     - 26.6
     - 11 (worst 72.2), all on one rx_clk1 net
     - +8.6 / -13.1
     - 5,200

With clock wire on M5, as the stage and global routing (M4 to M7 for clocks) see it, the registers are clocked
as follows (midway between early and late latency):

.. list-table::
   :header-rows: 1

   * - run
     - core_clk, slow (ps)
     - host_clk, slow (ps)
     - core_clk, fast (ps)
     - host_clk, fast (ps)
   * - T8
     - 266 to 297
     - 233 to 281
     - 181 to 206
     - 150 to 183
   * - T10
     - 284 to 320
     - 221 to 265
     - not measured
     - not measured

T10 added 66 delay buffers, 37 clock gate clones and 30 trunk buffers. Cell area after repair is 17,062 um2, and
utilisation is 53.4%.

Open
----

- core_clk insertion fails the project's clock script at the slow corner (391.7 ps in T10), while the stage's own
  estimate puts the latest register at 320 ps. The script estimates clock wire at the platform's 51 ohm/um, and
  most of the trunk's delay is wire. Global routing puts clock nets on M4 to M7 (19 to 20 ohm/um on M4 and M5),
  so the routed figure is expected nearer the stage's. That is unchecked until the layout is routed and
  extracted.
- T10's hold slack is -13.1 ps on scan inputs of the host packer. Hold repair ran before the final legalisation,
  which also moves the trunk and delay buffers that the script placed. Legalising the trunk before the tree
  builder runs should remove this, and has not been tried.
- On the new floorplan rx_clk1 misses its lane spread (38.0 ps in lane 0) and module spread (88.7 ps) at the
  slow corner, and its leaf net ``clknet_2_2__leaf_rx_clk1`` holds all 11 clock pins over 60 ps at TT. That tree
  is the tree builder's own, built with the same settings as before, and no run of the earlier script on the new
  floorplan exists to compare with.
- rx_clk0 lane 13 fails at 36.6 ps in T8 on the earlier floorplan, exactly as in T4.
- Not run: sign-off's equivalence check on the netlist with cloned clock gates, and the sign-off clocks check,
  which needs the routed layout.
