Savaiite-FRT integration notes
==============================

``frt`` is a hardened block of 507.6 x 101.52 um in ASAP7, one flat level with 20 macros, routed on M2 to M7. The
chiplet carries four copies, one for each die-to-die link. Each copy stands along the die edge as a 5:1 strip with
its PHY to the south and the chiplet fabric to the north. These notes give what the chiplet level needs to place,
connect, clock, power and time the four copies.

The block is not signed off. The figures below come from two runs on the same routed layout (run D2):

- SO1 is ``make signoff`` on that layout, with the sign-off command and the project's target scripts.
- V1 is ``make views``, ``make views_check`` and ``make lane_document`` on that layout, which wrote and checked the
  hand-off views described here.

A figure with no run named was not measured. Every timing figure that includes a path through a macro is an
estimate, because the macros have a typical view only (see Estimates).

Placing the copies
------------------

Each copy is placed with its south edge against its PHY, rotated as a whole where the link sits on another die
edge. The south pins follow the PHY's lane order with module 0 at the west end, so a mirrored copy only fits a
mirrored PHY. The abstract obstructs M1 to M7 over the whole outline, and the chiplet routes over the block on M8
and M9 only. Signal pins are reached from outside the edges.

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

The block is timed with a BUFx4 driving each input and a load of 3 fF on each output.

This order is that of the current floorplan, which follows the data flow. The layout of run D2, from which the V1
views were written, still has the earlier north edge: each 64-bit group of ``pl_data`` stood beside the same group
of ``host_data`` and its check byte, with ``host_clk`` and the handshakes at the centre. The south and west edges
are unchanged. The views are written again from the next layout, and its LEF is the reference for pin positions.

Clocks
------

All five clocks are asynchronous to each other. The block has its own clock trees, so the chiplet delivers each
clock to its pin and allows for the block's insertion delay. The arrival in the table is the mean latency from the
pin to the block's registers, which is the point from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source
     - period
     - mean arrival, SS / FF (V1)
     - insertion and skew at SS (SO1)
   * - ``core_clk``
     - south, centre channel
     - PHY PLL
     - 1.0 ns
     - 324.5 / 211.8 ps
     - 386.1 ps, 57.8 ps
   * - ``rx_clk0``, ``rx_clk1``
     - south, centre of each module band
     - forwarded by the PHY
     - 1.0 ns
     - see Per-lane report
     - 179.3 ps, 20.3 ps in a lane
   * - ``host_clk``
     - north, middle of the host pins
     - fabric PLL
     - 1.0 ns
     - 324.2 / 210.6 ps
     - 480.0 ps, 191.9 ps
   * - ``apb_clk``
     - west
     - APB bus
     - 10 ns
     - 65.7 / 41.6 ps
     -

The ``core_clk`` and ``host_clk`` trees miss the specification's insertion limit of 350 ps at SS, and ``host_clk``
misses its skew limit of 80 ps (SO1). In shift mode one test clock drives all five pins, and its mean arrival is
310.6 ps at SS and 202.7 ps at FF (V1). All these arrivals belong to the layout of run D2 and will move with the
next one, whose hand-off SDC carries its own.

Port timing
-----------

The budgets are those of the Savaiite-FRT interface document, section Port timing. They count from the mean clock
arrival at the block's port registers, except for the receive data, which count from the forwarded clock at its
pin. A chiplet clock tree that is balanced to the block's mean arrival in the table above therefore sees the
budgets unchanged.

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
flops, the spread over its 16 flops and over each module, and its receive and transmit slack, at SS and FF. In V1
every lane and both modules meet their budgets at both corners.

.. list-table::
   :header-rows: 1

   * - figure (V1)
     - SS
     - FF
     - budget
   * - ``rx_clkN`` arrival at the capture flops
     - 141.2 to 178.6 ps
     - 83.7 to 120.7 ps
     -
   * - worst lane spread
     - 20.3 ps (module 0, lane 13)
     - 22.6 ps (module 0, lane 13)
     - 30 ps
   * - worst module spread
     - 31.0 ps (module 0)
     - 33.5 ps (module 0)
     - 80 ps
   * - worst receive setup, hold
     - 118.6 ps, 423.9 ps
     - 106.5 ps, 474.3 ps
     - 0
   * - worst transmit setup, hold
     - 57.9 ps, 103.7 ps
     - 262.1 ps, 40.0 ps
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
     - APB registers, back to their defaults
     - 40 ns

Each minimum length covers four cycles of every clock that the reset reaches and the two-edge release, so it counts
running clocks. A core reset with a receive clock stopped still resets that receive domain at once, and its logic
clears on the first two edges after the clock restarts.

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
of 128 slots.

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
clock on all five clock pins with ``test_mode`` and ``scan_en`` high. ``test_mode`` opens the clock gates through
their test pins and bypasses the reset synchronisers, so the reset pins act directly.

There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``, each within one clock domain and one edge, so no lockup
latch is needed. The falling-edge capture flops stand at the head of the receive chains. The scan flop has only an
inverted output, so the polarity of a bit against ``scan_in`` changes at every flop of a chain. Chain lengths are
those of the scan stage of the build that run D2 routed.

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - flops
   * - ``apb_clk``
     - 0
     - 74
   * - ``core_clk``
     - 1 to 3, 6 to 8, 10 to 12, 15
     - 13,860, from 1,384 to 1,391 a chain
   * - ``host_clk``
     - 5, 9, 14
     - 3,852, from 1,282 to 1,288 a chain
   * - ``rx_clk0``
     - 4
     - 541
   * - ``rx_clk1``
     - 13
     - 541

The 14 flops of the reset synchronisers are left out of the chains. The chain list with each flop's edge and
polarity is written by the scan stage (``scan_chains.txt``), and ``make scan_shift`` shifts a pattern through every
chain of the final netlist.

Supply
------

The block's supply pins are its M7 straps, 48 for ``VDD`` and 48 for ``VSS``, each 0.544 um wide and running the
core height from y = 1.07 um to 100.45 um. They alternate every 5.4 um, so each net repeats every 10.8 um. The
chiplet's M8 grid is to reach them through V7 vias along their length.

The block holds a static drop of at most 3% of the supply on each rail, counted from its M7 straps. For that
analysis each fakeram_256x128 counts 3 mW and each fakeregfile 1.5 mW, since the macros have no power view. SO1
measured 1.49% on ``VDD`` and 1.47% on ``VSS`` (estimates). The chiplet's own drop down to the M7 straps comes on
top of this.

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
     - abstract: signal pins, the M7 supply straps as pins, and one obstruction over the outline on each layer up to
       M7
   * - ``frt.v``, ``frt_pg.v``
     - gate netlist with the scan chains; the second with supplies, fillers and taps
   * - ``frt_slow.spef``, ``frt_fast.spef``
     - parasitics extracted at each corner; the platform has one rule set, so the two differ only in their date
   * - ``frt_slow.lib``, ``frt_fast.lib``
     - timing model of the functional mode at SS and at FF
   * - ``frt_func_slow.sdc``, ``frt_func_fast.sdc``, ``frt_shift_slow.sdc``, ``frt_shift_fast.sdc``
     - constraints of each mode for each corner

Each timing model is written in an OpenROAD session with its corner alone loaded. With several corners loaded, the
fast model takes the slow clock-to-output times and hides hold misses at the chiplet. The model is written from
the corner's functional SDC without ``set_driving_cell``, because the model would otherwise count the clock port's
driver into every arc, and the chiplet adds its own driver.

The committed constraints count port budgets from the measured mean clock arrival at the port registers, through a
helper of the sign-off command. The hand-off SDC files need no helper. They are generated from the final database
by a script, which adds the mean arrival at each corner to every budget, so each corner has its own file. The mean
arrivals differ by about 110 ps between SS and FF.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views_check`` reads a small parent level, which instantiates one ``frt`` with every port brought out under
its own name, with the abstract and each corner's model, and times it with that corner's functional SDC (the
block's inner exceptions left out). It compares the setup and hold slack at every port with the block's own slack
on its layout and parasitics from the same SDC. Clock ports and the test controls under case analysis have no port
timing and are not compared. ``make views_check_bad_input`` shows the check failing on a copy of the slow model
with 40 ps more setup on ``pl_valid`` (a difference of -40.2 ps).

The table gives the largest difference in V1, model slack less block slack in ps, as setup / hold. A positive
figure means that the model promises more slack than the block has.

.. list-table::
   :header-rows: 1

   * - interface
     - SS, derates off
     - FF, derates off
     - SS, with derates
     - FF, with derates
   * - ``rx_data*``, ``rx_valid*``
     - +5.0 / -5.4
     - +1.5 / -1.3
     - +14.6 / +10.7
     - +7.8 / +6.7
   * - ``tx_data*``, ``tx_valid*``
     - +11.2 / +11.4
     - +6.9 / +9.0
     - +11.8 / +10.8
     - +7.3 / +8.6
   * - ``pl_data``, ``pl_valid``
     - +9.9 / -8.4
     - +4.2 / -4.0
     - +33.5 / +31.3
     - +23.4 / +18.3
   * - ``pl_ready``
     - +5.9 / +8.9
     - +0.2 / +7.6
     - +6.2 / +8.5
     - +0.3 / +7.2
   * - ``host_data``, ``host_ecc``, ``host_valid``
     - +9.6 / +11.9
     - +2.3 / +9.1
     - +10.1 / +11.3
     - +2.4 / +8.7
   * - ``host_ready``
     - -1.7 / +4.8
     - +1.3 / +0.1
     - +8.8 / +25.2
     - +6.7 / +12.6
   * - APB inputs
     - +0.8 / +0.7
     - +0.8 / -0.3
     - +21.8 / +12.1
     - +12.8 / +6.3
   * - ``apb_prdata``, ``apb_pslverr``
     - +6.0 / +7.6
     - +2.5 / +4.1
     - +6.3 / +7.2
     - +2.7 / +3.9
   * - ``apb_pready``
     - +5.1 / +70.4
     - +1.8 / +37.3
     - +5.4 / +66.9
     - +2.0 / +35.4

The check holds setup at every port and hold at every input to 15 ps with derates off, and these agree within
11.2 ps at both corners. What is left comes from the port edges: the model is written with ideal edges at its pins,
while the block sees the slew of a BUFx4 at each port.

Three differences are recorded and not held, and the chiplet has to allow for them:

- Hold at outputs. The model has one clock-to-output arc for each output, from the block's latest path, and the
  parent uses it for hold too. Hold at the outputs is therefore up to 12 ps optimistic on the buses and 70.4 ps at
  SS (37.3 ps at FF) on ``apb_pready``, whose earliest path is much shorter than its latest.
- OCV. ``write_timing_model`` sets the SDC's derates aside, so the model's setup and hold constraints carry none,
  and the parent's derates reach only its delay arcs. With derates on, the inputs read up to 33.5 ps more slack in
  the model than in the block (``pl_data`` at SS), since the block's 5% reaches both the input paths and the long
  clock trees behind them.
- Resets. The block bounds the reset pins by ``set_max_delay`` to the synchronisers, which the model turns into a
  check arc against a clock. The two are not comparable, and the resets are timed by the 1 ns bound at the
  block's pins.

To see the block's own port timing at the chiplet, it can be timed flat with ``frt.v`` and the corner's SPEF. With
the models alone, the figures in the last two columns are margin to be kept at each interface.

Estimates
---------

The macros have a typical view only, which the flow and sign-off use at every corner with 10% of derate on each
side, and no power view. These figures are therefore estimates:

- the slack of every path that starts or ends at a macro (replay buffer, elastic buffers, delivery queue), in SO1
  and in the block's own timing
- the static IR drop of SO1, whose macro currents come from the specification's power figures
