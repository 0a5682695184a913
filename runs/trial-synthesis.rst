Trial synthesis (S1, S2)
========================

The first synthesis of the full RTL (S1) gave 96,628 standard cells and 13,645 um2, against the plan's 50,000 cells
and 9,200 um2. SLVT took 36.4% of the cells, over the cap of 25%.

::

   standard cells 96628 (plan about 50,000), macros 20
   standard cell area 13644.7 um2, macro area 9539.9 um2
   flops 18878 (reset synchronisers 14), clock gates 7
   SLVT  35182 cells  36.4%

The CRC, syndrome and SEC-DED trees had been mapped with SLVT. Synthesis now maps them without SLVT (S2), which also
takes the window fix of the replay controller (see placement P1).

::

   standard cells 98054 (plan about 50,000), macros 20
   standard cell area 13696.8 um2, macro area 9539.9 um2
   flops 18880 (reset synchronisers 14), clock gates 7
   buffers 7331, inverters 14159, ties 24
   LVT   35493 cells  36.2%
   RVT   43004 cells  43.9%
   SLVT  19480 cells  19.9%

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - S1
     - S2
   * - standard cells
     - about 50,000
     - 96,628
     - 98,054
   * - flops
     - about 12,700
     - 18,878
     - 18,880
   * - standard cell area (um2)
     - about 9,200
     - 13,645
     - 13,697
   * - SLVT share
     - at most 25%
     - 36.4%
     - 19.9%

The count is far above the plan. ``FEC_DEPTH`` stays at 6 for latency, and the design is neither padded nor cut,
so the planned size is corrected to the measured one and the outline is sized from it (placement P3). Where the
cells go, by unit at S2 (cells):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - note
   * - ``u_tx_packer``
     - 24,329
     - about 5,800 flops: input queue, 236-byte assembly buffer and head register, so the head is ready one
       cycle after it is taken
   * - ``u_replay_ctrl``
     - 18,430
     - contains the flit builder and its CRC and FEC encoder
   * - ``u_host_packer``
     - 17,275
     - about 3,800 flops in the pipelined 64-byte rotator and the word registers
   * - ``u_fec_decoder``
     - 12,472
     - 3,072 staging flops at depth 6 and the correction flags
   * - ``u_crc_check``
     - 8,145
     - one 576-input XOR network per CRC bit
   * - other units
     - about 9,000
     -

About 14,000 inverters come from the ASAP7 flops, which have only an inverted output. The two packers hold the
largest share beyond the plan's estimate, and are the first place to look for area.
