Savaiite-FRT integration notes
==============================

``frt`` is a hardened block of 507.6 x 101.52 um in ASAP7, one flat level with 20 macros, routed on M2 to M7. The
chiplet carries four copies, one for each die-to-die link. Each copy stands along the die edge as a 5:1 strip with
its PHY to the south and the chiplet fabric to the north. These notes give what the chiplet level needs to place,
connect, clock, power and time the four copies.

The block is not signed off. The figures below come from run SO10, ``make signoff ECO=0 THREADS=7`` at commit
8f87ef8 on layout D11. D11 keeps the placement of D8 with new clock trees, and the trunk of ``core_clk`` runs on a
wide wire rule. D11 was finished without its ECO. Besides the sign-off command, SO10 wrote the hand-off views
described here (``make views``) and passed ``make targets``, ``make views_check`` and ``make scan_shift``. The
per-lane report was written from SO10's tables.

The sign-off command ends in SIGNOFF FAIL on these misses:

.. list-table::
   :header-rows: 1

   * - check
     - SO10 on D11
     - where
   * - routing and LVS
     - 5 router violations
     - CRC check's step logic, four M3 spacings to ``VSS`` and one M2 short, which LVS counts too
   * - setup at SS, functional mode
     - -57.4 ps, 47 endpoints
     - ``u_fec_decoder/fec_beat[368]_reg`` to ``u_crc_check/crc_ok_reg``
   * - hold at FF, functional mode
     - -11.6 ps, 269 endpoints (estimate)
     - into delivery queue macro 5 (``wdata_in[40]``)
   * - hold at TT, functional mode
     - -1.7 ps, 5 endpoints
     - ``u_fec_decoder/stage_q`` scan inputs
   * - input hold at FF, shift mode
     - -24.7 ps, 507 endpoints
     - ``pl_data[501]`` to ``u_tx_packer/in_word[501]_reg``
   * - input hold at TT, shift mode
     - -12.4 ps, 48 endpoints
     - ``pl_data[501]`` to ``u_tx_packer/in_word[501]_reg``
   * - output hold at FF, shift mode
     - -7.3 ps, 100 of 1,142 outputs
     - ``host_data[473]``
   * - slew
     - 22 pins over the 320 ps limit at SS, 4 at TT and 4 at FF
     - worst 348.6 ps at SS on ``u_host_packer/b_data[33]_reg/D``

Each figure names the run that measured it. Every timing figure that includes a path through a macro is an
estimate, because the macros have a typical view only (see Estimates).

Placing the copies
------------------

Each copy is placed with its south edge against its PHY, rotated as a whole where the link sits on another die
edge. The south pins follow the PHY's lane order with module 0 at the west end, so a mirrored copy only fits a
mirrored PHY. The abstract obstructs M1 to M7 over the outline, and the chiplet routes over the block on M8 and M9
only. Signal pins are reached from outside the edges. In the abstract of SO10 the obstruction ends at x = 506.52 um,
1.08 um short of the east edge, as the abstract writer leaves it. The chiplet must treat the whole outline as
blocked on M1 to M7. The views script now widens every obstruction to the outline, so the next views carry that
themselves.

The east edge has no pins, so the next copy can stand close to it. The west edge needs a channel for the APB and
test wiring.

Pins
~~~~

Signal pins are 0.024 x 0.24 um, on M5 on the north and south edges and on M4 on the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east or north to south
   * - south
     - module 0 band: for each lane l from 0 to 15, ``rx_data0[16l+15:16l]`` then ``tx_data0[16l+15:16l]``, each
       bus in bit order over the lane's width, with ``rx_valid0``, ``rx_clk0`` and ``tx_valid0`` at the band's
       centre; ``core_clk`` and ``core_rst_n`` in the centre channel; module 1 band laid out as module 0
   * - north
     - over the west (transmit) half, ``pl_data[0]`` to ``pl_data[511]``, then ``pl_valid`` and ``pl_ready``; over
       the east (receive) half, the host port in bit order, each group of ``host_data[64g+63:64g]`` followed by its
       check byte ``host_ecc[8g+7:8g]``, with ``host_valid``, ``host_ready``, ``host_clk`` and ``host_rst_n``
       between groups 3 and 4
   * - west
     - from the north: ``apb_clk``, ``apb_rst_n``, ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, each bus in bit order

This order is that of the current floorplan, which follows the data flow. The abstract that SO10 wrote for D11
(``frt.lef``) places its pins in this order on all three edges, with 1,094 pins on the north edge, 1,032 on the
south edge and 117 on the west edge. That LEF is the reference for pin positions until views of a later layout are
written.

The block is timed with a BUFx4 driving each input and a load of 3 fF on each output.

Clocks
------

All five clocks are asynchronous to each other. A forwarded clock may stop only while the far end sends no flit,
from before the last two rising edges ahead of the stop until after the restart, or with ``core_rst_n`` asserted
between the stop and the restart. The
block has its own clock trees, so the chiplet delivers each
clock to its pin and allows for the block's insertion delay. The arrival in the table is the mean latency from the
pin to the block's registers, which is the point from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source
     - period
     - mean arrival, SS / FF (SO10)
     - insertion and skew at SS (SO10)
   * - ``core_clk``
     - south, centre channel
     - PHY PLL
     - 1.0 ns
     - 281.0 / 193.0 ps
     - 333.8 ps, 61.6 ps
   * - ``rx_clk0``, ``rx_clk1``
     - south, centre of each module band
     - forwarded by the PHY
     - 1.0 ns
     - see Per-lane report
     - 175.0 ps (``rx_clk0``) and 201.0 ps (``rx_clk1``), at most 12.7 ps in a lane
   * - ``host_clk``
     - north, middle of the host pins
     - fabric PLL
     - 1.0 ns
     - 195.3 / 128.8 ps
     - 246.4 ps, 52.1 ps
   * - ``apb_clk``
     - west
     - APB bus
     - 10 ns
     - 69.1 / 44.9 ps
     -

The mean arrivals are those that the hand-off SDC of each corner carries. Insertion and skew come from
``make targets``, which measures them at every register and macro clock pin. On D11 every tree meets the
specification's insertion and skew limits at SS and at FF (SO10). The insertion limit is 350 ps, and the skew limit
of ``core_clk`` and ``host_clk`` is 80 ps. At FF ``core_clk`` has 233.7 ps of insertion and 48.4 ps of skew, and
``host_clk`` 166.9 ps and 42.5 ps.

In shift mode one test clock drives all five pins, and its mean arrival is 270.0 ps at SS and 184.5 ps at FF
(SO10). All these arrivals belong to D11 and will move with the next layout, whose hand-off SDC carries its own.

Port timing
-----------

The budgets are those of the Savaiite-FRT interface document, section Port timing. They count from the mean clock
arrival at the block's port registers, except for the receive data, which count from the forwarded clock at its
pin. A chiplet clock tree that is balanced to the block's mean arrival in the table above therefore sees the
budgets unchanged. At SS the port registers lie within 20.8 ps of that mean on ``core_clk`` and within 29.9 ps on
``host_clk`` (SO10).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget at the block's pins
   * - PHY receive
     - ``rx_data*``, ``rx_valid*``
     - ``rx_clkN`` at its pin
     - valid from 0.1 ns to 0.4 ns after the rising edge
   * - PHY transmit
     - ``tx_data*``, ``tx_valid*``
     - ``core_clk``
     - output delay 0.4 ns, hold 0
   * - protocol layer
     - ``pl_data``, ``pl_valid``
     - ``core_clk``
     - input delay 0.45 ns, hold 0
   * - protocol layer
     - ``pl_ready``
     - ``core_clk``
     - output delay 0.45 ns, hold 0
   * - host
     - ``host_data``, ``host_ecc``, ``host_valid``
     - ``host_clk``
     - output delay 0.45 ns, hold 0
   * - host
     - ``host_ready``
     - ``host_clk``
     - input delay 0.5 ns, hold 0
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 5 ns in and out, hold 0
   * - resets
     - ``core_rst_n``, ``host_rst_n``, ``apb_rst_n``
     - none
     - asynchronous, at most 1 ns to the synchronisers, no hold check
   * - scan
     - ``scan_in``, ``scan_out``, every other port in shift mode
     - test clock, 100 MHz
     - 2 ns in and out, hold 0

Clock uncertainty is 30 ps for setup and 10 ps for hold, with 5% OCV on cells and nets and 10% on the macros. The
hand-off SDC carries these, and the chiplet applies its own at its level.

Per-lane report
~~~~~~~~~~~~~~~

The document Savaiite-FRT per-lane interface timing gives every lane's forwarded-clock arrival at its capture
flops, the spread over its 16 flops and over each module, and its receive and transmit slack, at SS and FF. In SO10
every lane and both modules meet their budgets at both corners.

.. list-table::
   :header-rows: 1

   * - figure (SO10)
     - SS
     - FF
     - budget
   * - ``rx_clkN`` arrival at the capture flops
     - 138.5 to 198.9 ps
     - 82.7 to 123.7 ps
     -
   * - worst lane spread
     - 12.7 ps (module 0, lane 4)
     - 10.3 ps (module 0, lane 4)
     - 30 ps
   * - worst module spread
     - 36.5 ps (module 0)
     - 25.8 ps (module 0)
     - 80 ps
   * - worst receive setup, hold
     - 118.4 ps, 403.5 ps
     - 106.3 ps, 471.5 ps
     - 0
   * - worst transmit setup, hold
     - 199.5 ps, 93.9 ps
     - 371.4 ps, 33.1 ps
     - 0

Resets
------

The three resets are active low, asserted asynchronously and released through a two-flop synchroniser in each
domain. The specification sets no order between them, because the release of either ``core_rst_n`` or ``apb_rst_n``
copies the whole configuration to the core domain again.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - minimum length
   * - ``core_rst_n``
     - core, both receive domains, core side of the delivery queue; starts a link reset
     - 8 ns
   * - ``host_rst_n``
     - host and the host side of the delivery queue; the link stays up
     - 8 ns
   * - ``apb_rst_n``
     - APB registers, back to their defaults; the core domain keeps its configuration until the copy that is sent
       when the reset ends
     - 40 ns

Each minimum length covers four cycles of every clock that the reset reaches and the two-edge release, so it counts
running clocks. A core reset with a receive clock stopped still resets that receive domain at once, and its logic
clears on the first two edges after the clock restarts. A forwarded clock that stops while the far end sends must see
``core_rst_n`` asserted before it restarts, or the receive direction stays down. After such a restart the link
comes up one or two of the far end's gaps of four empty slots later, once both modules have seen an empty beat since
their reset and a slot start has found both elastic buffers empty. The block leaves request and answer only while its
modules are paired. Both states send such gaps every 64 slots, so after a restart among the far end's request
flits, or with a forwarded clock idle since power-up, the block is paired at the far end's next gaps, whether the
far end requests or answers.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

A simulator applies an asynchronous clear only on a falling pin, and at power-up the pins are low from the start,
so each reset synchroniser asserts on the first edge of its clock. Two registers then need care in a four-state
simulation of the block or of a chip that holds it:

- The request toggles of the configuration and snapshot handshakes clear at an ``apb_clk`` edge at which both the
  APB reset and the APB domain's view of the core reset are asserted. At power-up, hold ``core_rst_n`` and
  ``apb_rst_n`` low together over at least one ``apb_clk`` rising edge.
- The request identifier of ``replay_ctrl`` has no reset, by design. Deposit 0 or 1 into its flop after the first
  ``core_clk`` edge and before ``core_rst_n`` rises (``u_replay_ctrl/identifier_reg`` in the final netlist, whose
  cell model holds the complement in ``IQN``). A value given at time 0 is lost at that first edge, and
  ``tx_valid0``, ``tx_valid1`` and ``pl_ready`` go unknown once the link decides on its first request.

``make xcheck`` and ``make xcheck_gates`` run the block this way with both values of the identifier, its transmit
outputs looped back to its receive inputs, so that the link comes up on its own requests and answers.

The link
--------

Both copies of a link, one on each die, run the same rules. After a core reset ends, a copy sends reset requests
until the far copy answers, and the far copy answers until it receives the first flit of the new session. A copy
ignores every flit in the first 64 slots after it leaves core reset. The link is up about 65 + L slots after the
later of the two resets ends, where L = (R + 13) / 4 slots for a round trip of R cycles.

Flits that were not acknowledged before a link reset are lost, and protocol words already accepted stay in the TX
packer and are sent once the link is up. A loss burst or a far copy held in reset does not start a link reset. The
NAK and the replay timer recover the lost flits once the far copy's flits come back.

The round trip R must stay within the specification's limit of 239 core cycles (239 ns). It runs from beat 0 of a
flit in this copy's TX output register, across both link directions with their PHYs, capture and elastic buffers
and the far copy's 13-cycle pipeline, to beat 0 of the far copy's paired flit in this copy's elastic buffer read
register. Within that limit the 64-flit replay window sustains full rate, and ``REPLAY_TIMEOUT`` keeps its default
of 128 slots. Each copy's receive direction takes at most 14 core cycles of R, from the forwarded clock's rising edge
ahead of a beat's capture to that beat in the EB read register, so the PHYs and the channel have at most 198 ns for
both directions together (the specification, Round trip and derived limits).

Host back-pressure
------------------

The delivery queue holds 32 flits between ``core_clk`` and ``host_clk``. The host side drains one beat per
``host_clk`` cycle, the rate at which full-rate traffic fills the queue, so a backlog left by ``host_ready`` low
drains only in NOP and empty slots. When the queue is full, a flit in sequence is discarded and NAKed, and the far
copy replays it, so nothing is lost. ``QUEUE_DROP`` counts such flits. Each one costs a go-back-N replay of the link,
so the protocol layer's credits are expected to keep the queue from filling.

Scan
----

``test_mode`` and ``scan_en`` are low in functional operation. In shift mode the tester drives one 100 MHz test
clock on all five clock pins with ``test_mode`` and ``scan_en`` high. ``scan_en`` opens the clock gates through
their test pins, and ``test_mode`` bypasses the reset synchronisers, so the reset pins act directly.

There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``, each within one clock domain, so no lockup latch is needed.
The receive chains hold both edges, with their falling-edge capture flops at the head. The scan flop has only an
inverted output, so the polarity of a bit against ``scan_in`` changes at every flop of a chain. Chain numbers and
lengths are those of D11's scan stage. Earlier layouts (D2) assigned the chain numbers to other domains.

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - flops
   * - ``apb_clk``
     - 0
     - 74
   * - ``core_clk``
     - 1 to 4, 6 to 9, 11, 14
     - 13,861, from 1,384 to 1,391 a chain
   * - ``host_clk``
     - 10, 13, 15
     - 3,852, from 1,282 to 1,288 a chain
   * - ``rx_clk0``
     - 5
     - 541
   * - ``rx_clk1``
     - 12
     - 541

The 14 flops of the reset synchronisers are left out of the chains, which hold 18,869 flops in all. The chain list
with each flop's edge and polarity is written by the scan stage (``scan_chains.txt``). ``make scan_shift`` shifts a
pattern through every chain of the final netlist, and in SO10 all 16 chains of D11 shifted their pattern after
their full length.

Supply
------

The block's supply pins are its M7 straps, 47 for ``VDD`` and 47 for ``VSS`` in the abstract of SO10, each 0.544 um
wide and running the core height from y = 1.07 um to 100.45 um. They alternate every 5.4 um, so each net repeats
every 10.8 um. The chiplet's M8 grid is to reach them through V7 vias along their length.

The block holds a static drop of at most 3% of the supply on each rail, counted from its M7 straps. For that
analysis each fakeram_256x128 counts 3 mW and each fakeregfile 1.5 mW, since the macros have no power view. SO10
measured 1.49% (10.4 mV) on ``VDD`` and 1.47% (10.3 mV) on ``VSS``, both estimates. The chiplet's own drop down to
the M7 straps comes on top of this.

Hand-off views
--------------

``make gds`` writes the layout into ``build/frt/final/`` and ``make views`` the other views from the final database
into ``build/frt/views/``. ``make signoff`` writes them again on every layout.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``frt.gds``
     - layout, with the macros as their LEF outlines and pins
   * - ``frt.lef``
     - abstract with the signal pins, the M7 supply straps as pins, and one obstruction on each layer up to M7
   * - ``frt.v``, ``frt_pg.v``
     - gate netlist with the scan chains, and the same netlist with supplies, fillers and taps
   * - ``frt_slow.spef``, ``frt_fast.spef``
     - parasitics extracted at each corner, which differ only in their date because the platform has one rule set
   * - ``frt_slow.lib``, ``frt_fast.lib``
     - timing model of the functional mode at SS and at FF
   * - ``frt_func_slow.sdc``, ``frt_func_fast.sdc``, ``frt_shift_slow.sdc``, ``frt_shift_fast.sdc``
     - constraints of each mode for each corner

Each timing model is written in an OpenROAD session with its corner alone loaded. With several corners loaded, the
fast model takes the slow clock-to-output times and hides hold misses at the chiplet. The model is written from
the corner's functional SDC without ``set_driving_cell``, because the model would otherwise count the clock port's
driver into every arc, and the chiplet adds its own driver.

The committed constraints count port budgets from the register nearest the measured mean clock arrival, through a
helper of the sign-off command. The hand-off SDC files need no helper. They are generated from the final database
by a script, which adds the mean arrival at each corner to every budget, so each corner has its own file. In SO10
the mean arrival at SS is later than at FF by 88.0 ps on ``core_clk``, 66.5 ps on ``host_clk``, 24.2 ps on
``apb_clk`` and 85.5 ps on the test clock.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views_check`` reads a small parent level, which instantiates one ``frt`` with every port brought out under
its own name, with the abstract and each corner's model, and times it with that corner's functional SDC (the
block's inner exceptions left out). It compares the setup and hold slack at every port with the block's own slack
on its layout and parasitics from the same SDC. Clock ports and the test controls under case analysis have no port
timing and are not compared. ``make views_check_bad_input`` shows the check failing on a copy of the slow model
with 40 ps more setup on ``pl_valid`` (a difference of -37.8 ps in SO10).

The table gives the largest difference in SO10, model slack less block slack in ps, as setup / hold. A positive
figure means that the model promises more slack than the block has.

.. list-table::
   :header-rows: 1

   * - interface
     - SS, derates off
     - FF, derates off
     - SS, with derates
     - FF, with derates
   * - ``rx_data*``, ``rx_valid*``
     - -4.4 / +6.2
     - +1.2 / +1.7
     - +13.4 / +16.8
     - +6.9 / +8.6
   * - ``tx_data*``, ``tx_valid*``
     - +8.6 / +14.5
     - +7.2 / +8.8
     - +9.0 / +13.8
     - +7.5 / +8.3
   * - ``pl_data``, ``pl_valid``
     - +8.0 / -6.1
     - -2.6 / +3.4
     - +30.9 / +22.0
     - +18.2 / +15.3
   * - ``pl_ready``
     - +4.7 / +14.5
     - +2.0 / +8.6
     - +4.9 / +13.8
     - +2.1 / +8.1
   * - ``host_data``, ``host_ecc``, ``host_valid``
     - +5.9 / +17.8
     - +3.7 / +9.3
     - +6.2 / +16.8
     - +3.9 / +8.8
   * - ``host_ready``
     - +2.2 / +0.0
     - +1.0 / -0.1
     - +18.1 / +15.2
     - +9.7 / +9.1
   * - APB inputs
     - +4.4 / -3.3
     - -1.2 / +1.4
     - +26.3 / +11.6
     - +13.1 / +6.8
   * - ``apb_prdata``, ``apb_pslverr``
     - +5.8 / +15.8
     - +2.1 / +7.7
     - +6.1 / +15.0
     - +2.2 / +7.3
   * - ``apb_pready``
     - +5.6 / +92.3
     - +2.0 / +38.3
     - +5.9 / +87.6
     - +2.1 / +36.3

The check holds setup at every port and hold at every input to 15 ps with derates off, and in SO10 these agree
within 8.6 ps at both corners. What is left comes from the port edges. The model is written with ideal edges at its
pins, while the block sees the slew of a BUFx4 at each port.

Three differences are recorded and not held, and the chiplet has to allow for them:

- Hold at outputs. The model has one clock-to-output arc for each output, from the block's latest path, and the
  parent uses it for hold too. With derates off, hold at the outputs is therefore up to 17.8 ps optimistic on the
  other outputs (``host_valid`` at SS) and 92.3 ps at SS (38.3 ps at FF) on ``apb_pready``, whose earliest path is
  much shorter than its latest (SO10).
- OCV. ``write_timing_model`` sets the SDC's derates aside, so the model's setup and hold constraints carry none,
  and the parent's derates reach only its delay arcs. With derates on, the inputs read up to 30.9 ps more slack in
  the model than in the block (setup of ``pl_valid`` at SS in SO10), since the block's 5% reaches both the input
  paths and the long clock trees behind them.
- Resets. The block bounds the reset pins by ``set_max_delay`` to the synchronisers, which the model turns into a
  check arc against a clock. The two are not comparable, and the resets are timed by the 1 ns bound at the
  block's pins.

To see the block's own port timing at the chiplet, it can be timed flat with ``frt.v`` and the corner's SPEF. With
the models alone, the figures in the last two columns are margin to be kept at each interface.

Estimates
---------

The macros have a typical view only, which the flow and sign-off use at every corner with 10% of derate on each
side, and no power view. These figures are therefore estimates:

- the slack of every path that starts or ends at a macro (replay buffer, elastic buffers, delivery queue), in SO10
  and in the block's own timing, among them the hold miss of SO10 into delivery queue macro 5
- the static IR drop of SO10, whose macro currents come from the specification's power figures
