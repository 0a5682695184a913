Global routing overflows in the west half of the strip (G1, P6 to P9)
=====================================================================

G1 is the stage ``global_route.tcl`` on the T1 clock-tree database, with the stage's own adjustments (M2 0.45,
M3 0.35, M4 to M7 0.15). FastRoute went into its extra iterations to remove overflow and took about a minute
each; after 15 of 60 iterations in 25 minutes the run was stopped as not converging. Shorter probes with two
extra iterations gave the overflow itself::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2       1050542   459245     43.72%      5 /  0 /  5419
   M4       1110378   536643     48.33%      7 /  0 / 15085
   M6        835454   466456     55.83%      4 /  0 /  1678
   Total    6435370  2279930     35.43%     18 / 10 / 22244

That probe had a flat adjustment of 0.25. Almost all of it is horizontal, on M2, M4 and M6, while the vertical
layers are lightly used (M5 19%, M7 3%). With M4 to M7 at 0.05 the overflow still was 11,691, so it is demand,
not derating.

The overflow map (sum of overflow per 50 x 20 um window, west to east, north row first) of the placement probe on
P7 shows where::

   y 80    0     0    14  2551  1936   997  1327   103    51     0     0
   y 60    0     0     0  1802   626   258   457    18    63     0     0
   y 40    0     0     6  1218    49    23    80     0    13     0     0
   y 20   12    18   181  3715   240    10   140    56     4    29     0
   y  0    1     0   231  3998    78    12    72    39     0     0     0

Cells per 50 um column in P7 put the cause in the TX path. The flit builder (with its CRC and syndrome trees) and
the TX packer sit in the west half, the decoder, CRC check and host packer in the east half::

   column (um)              0    50   100   150   200   250   300   350   400   450
   u_replay_ctrl/builder  566  1309  2659  7354  4826  1202   297    74   272   613
   u_tx_packer              0  3885  6977  4981  4543  5414  1031   115    28     0
   u_host_packer            0   279  1121   714  2310  4008  4121  3424  1686    48
   u_fec_decoder            0     2     1     1     1   873  4816  5028  1922     0

The column from 150 to 200 um holds the builder's XOR trees, and the 512-bit beats between the packer, the builder,
the west replay macros and the TX output registers of every lane cross it.

Two changes were tried against this, neither enough:

- P6 lowered the placement density floor from 0.62 to 0.48, just above the row fill of 41%. The overflow of a probe
  on the placement was 23,649 against 22,244, since the hot column is set by connectivity and not by density.
- P7 moved each delivery queue macro one lane west of its elastic buffer (R16 in the design review), which left M2
  and M4 about two thirds of the core height at every macro column. The overflow fell to 20,769, and the hot column
  stayed where it was.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS placed (ps)
     - overflow
   * - P5 / G1
     - port buffers, density floor 0.62
     - -15.5
     - 22,244 (after the tree)
   * - P6
     - density floor 0.48
     - -23.2
     - 23,649 (placement)
   * - P7
     - delivery queue one lane west
     - -24.2
     - 20,769 (placement)
   * - P8
     - detailed placement padding of the TX path and host packer
     - -23.7
     - 20,603 (placement)
   * - P9
     - global placement padding of every cell
     - -17.3
     - 21,834 (placement)

Two more placements tried to spread the builder's trees, again without effect:

- P8 (scratch) padded the cells of the builder, the TX packer, the TX merge and the host packer by one site on each
  side with ``set_placement_padding``, which only the detailed placer reads: 20,603.
- P9 padded every cell by one site in global placement (``-pad_left 1 -pad_right 1``, density floor 0.60): 21,834,
  with the same map. Its placed slack was -17.3 ps. The padding was taken out again, since it gained nothing.

Counting the nets whose pins lie on both sides of a vertical line gives the demand across the strip, from the
placed P7 database::

   x (um)   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400  425  450  475
   nets    150  639  991 1451 1733 2455 3188 3264 2349 2443 2157 2165 2128 2263 1827 2265 2355 1160  532

At 175 to 200 um about 3,200 nets cross. A macro column there leaves M2 and M4 over about 69 um of the height
and M6 over all of it, roughly 3,500 horizontal tracks after derating, before any local wiring of the XOR trees.
The west half is therefore limited by the cut itself, and spreading cells cannot cure it. What can:

- fewer nets east and west: the TX path writes every beat to replay macros at both ends of the strip and reads
  them back, and the TX packer's rotators are wide (it holds about 24,000 cells);
- no macro column across the span of the builder and the TX packer, or the builder placed where the cut is
  lowest.

Detailed routing was not started, since the flow starts it only from a global route without overflow. The
global route stage now stops after 30 extra iterations and fails when overflow remains.
