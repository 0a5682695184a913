Design review
=============

The plan was reviewed before design work by reading concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. Each
row below is a fault that was shown with a failing case, with its fix in the specification and the test or run that
covers it. Rows R12 to R15 come from a second reading of the plan. Rows R17 to R24 come from reading the results of
the first full pass (runs P7 to SO1). Rows R25 to R29 come from a review of the revised floorplan and link-reset
rules by a reviewer with no part in them, who worked pin pitches, macro gaps, cut counts, the paths that still
cross the strip, and slot-by-slot timelines of the link reset at loops of 8, 32 and 63 slots with loss bursts,
lost requests and answers, and single, double and simultaneous resets. That review found no fault in the link
reset. Row R30 comes from the new bench run ``stopclock``, rows R31 to R33 from the sign-off run SO2 and the
ECO runs on its layout, rows R34 to R40 from the sign-off run SO3 on the rebuilt layout and the runs after it, and
rows R41 to R43 from the first whole sign-off run on D8 (SO7) and the runs beside it, rows R44 to R46 from the
ECO run E5 and the clock trees of D11, rows R47 and R48 from the sign-off run SO10 on D11 and D11's second
detailed route (E6), row R49 from E6's ECO, row R50 from the sign-off run SO11 on D12, row R51 from D12R2, and rows R52 to R54 from probes of SO11's shift-mode
miss, from D15's route and from the sign-off run SO12, row R55 from D18's route, rows R56 to R60 from a reading of
the reset behaviour at the ports, of the target scripts against the requirements, and from D20's route, and row R61
from bench runs that restart one stopped forwarded clock around the far end's empty slots, row R62 from runs that
restart it among the far end's requests, row R63 from start-ups and restarts of two instances of the block linked
back to back, row R64 from the sign-off run SO18, row R65 from a clean ``make signoff`` that stopped at the
global route, and row R66 from the sign-off run SO19.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - With the header in beat 3, the ACK/NAK reached the TX pins at cycle 13, and no slot phase met both the ACK and
       the replay endpoint.
     - high
     - The header moved to bytes 0 to 5. ``tx_merge`` patches the ACK/NAK field as the last logic before the TX
       output register and corrects CRC and FEC bytes three cycles later.
     - RTL assertion of the 10-cycle bound in ``replay_ctrl``; bench runs ``workload`` and ``replay``, which check the ACK/NAK and first replayed beat at one fixed offset at the pins
   * - R2
     - Each end sent a flit in every slot, so a forwarded clock 100 ppm fast overflowed the elastic buffer in about
       0.5 ms.
     - high
     - Empty slots for clock compensation, and ``rx_align`` reads only whole flits at a slot start.
     - bench runs ``ppm`` at +240 and -240 ppm
   * - R3
     - A core reset alone restarted the sequence numbers at 0 while the far end expected 300, and both ends NAKed
       flits the other could not send.
     - high
     - A link reset carried on the valids (quiet state, initiator and responder) that clears both ends' sequence
       state. Unacknowledged flits are lost.
     - Murphi message model; bench run ``resets`` (core reset in mid-traffic) and ``linkreset``
   * - R4
     - Resets asserted only through clocked synchronisers, so up to three protocol words were taken after the pin
       fell, and a receive domain with its clock stopped was never reset.
     - high
     - Reset synchronisers with an asynchronous clear, outside the scan chains. Port handshakes are gated by the
       synchronised reset.
     - bench run ``resets`` (ports low from the first edge after each pin falls); a core reset with a receive clock stopped is not yet in the top-level bench
   * - R5
     - The delivery queue committed flit n at cycle 8, after flit n+1 wrote its first beat at cycle 7, so in NAK
       recovery the host could receive a discarded flit or lose a good one.
     - high
     - One more register ahead of the queue's write port, so commit or discard comes before the next first write.
     - Murphi pipeline model; bench run ``replay`` (NAK recovery in back-to-back traffic, host stream checked word by word)
   * - R6
     - A NAK repeated in every flit restarted go-back-N in every slot.
     - medium
     - NAK generation bit, go-back-N only on a new generation, duplicates answered with ACK, replay timer.
     - Murphi message model; bench run ``replay`` (one go-back-N per injected error, lost and corrupted ACK/NAK, timer)
   * - R7
     - A counter read during a core reset never completed, and a reset of one domain left the two copies of the
       configuration different.
     - medium
     - Core-in-reset flag in the APB domain, immediate PSLVERR, and the whole configuration sent again after either
       reset ends.
     - bench run ``apb`` and ``resets`` (accesses during and after each reset, configuration read back and compared with behaviour)
   * - R8
     - The host side drains no faster than full-rate traffic fills the queue, so a backlog stayed.
     - medium
     - Drop and NAK on a full queue, drain in NOP and empty slots, credits noted for integration. The header is in
       beat 0, so no flit buffer is needed on the host side.
     - bench run ``backpressure`` (queue full, drop and NAK, stream complete)
   * - R9
     - At ``FEC_DEPTH`` 4 or 5 a corrected flit was held a slot and missed the latency limit; at 7 or 8 the CRC
       completed too late.
     - medium
     - Built at depth 6; the parameter is kept for derivatives.
     - RTL assertion of R1; trial synthesis record
   * - R10
     - A 5:1 core at 53% reaches the 86 um replay column height only with 9,860 um2 of standard cells.
     - medium
     - Utilisation is measured on the final layout and never padded. The measured cell area was far above the
       plan's, so the core is sized from area at 5:1 and the replay columns fit inside it.
     - floorplan check in CI; placement record
   * - R11
     - With replay macros in the centre, only M5 and M6 crossed them, too few tracks for the packers and CRC trees.
     - medium
     - Replay macros in pairs at the strip ends.
     - global-route congestion of the trial placement
   * - R12
     - A core reset longer than the far end's answer left the far end up and this end waiting for empty slots for
       good.
     - high
     - The responder sends empty slots until it receives the initiator's first flit, and a run of empty slots that
       began before the first flit in the up state is not a new link reset.
     - Murphi message model; bench run ``resets`` (a core reset of 1.5 us while the far end answers)
   * - R13
     - A reset that cut the two modules' valids on different beats left one elastic buffer a flit ahead for good.
     - high
     - Buffers publish whole flits only, and ``rx_align`` discards a flit that waited alone for two slots.
     - bench run ``resets`` (far reset cutting the two modules on different beats)
   * - R14
     - After a core reset the host packer could join the start of one word to the end of another, with valid check
       bytes, since the first-word offset could not show the gap.
     - high
     - The first flit queued after a core, link or host reset is marked, and the host packer drops its partial word
       and restarts at the first-word offset.
     - reference model test; bench run ``resets`` (core reset while the host holds a partial word)
   * - R15
     - The periodic empty TX slot fell on a slot owed to an ACK/NAK or replay, so the latency was 14 cycles.
     - medium
     - An empty slot is sent only where the paired receive slot held no flit, at most one in 4,096 slots.
     - Murphi pipeline model; RTL assertion of R1; bench run ``linkreset`` (compensation slots checked at the exact latency) and ``ppm``
   * - R16
     - Each elastic buffer macro stood in one column with its delivery queue macro, so a horizontal wire crossing a
       column had M2 and M4 over only 37 um of the 99 um core. Global routing of the first clock-tree database
       overflowed by about 22,000 on M2, M4 and M6, most of it at the column at 185 um, next to the replay
       controller and the TX packer.
     - high
     - The delivery queue macros stand one lane west of their elastic buffers, still over the same four lanes.
     - global route record (runs G1 and G2); floorplan check ``macro_position``
   * - R17
     - With the north pins in byte order (each 64-bit group of ``pl_data`` beside the same group of ``host_data``),
       both packers spread over the whole strip and met the flit builder's CRC and syndrome trees in the middle:
       3,343 nets crossed x = 181 um against 4,060 horizontal tracks (82%), global routing overflowed by 3,928 and
       detailed routing stopped at 13,933 violations with VDD-to-VSS shorts.
     - high
     - Transmit units and ``pl_*`` pins in the west half, receive units, delivery queue macros and ``host_*`` pins in
       the east half, each bus in bit order. The replay pairs already held one module each and stay at the ends.
     - cut count of every placed database (P7 82.3%, P11 65.3%); global route G4; floorplan check ``pin_order`` and
       ``macro_position``
   * - R18
     - core_clk came from the tree builder's defaults, nine to ten buffer levels and 386 ps of insertion; host_clk's
       gated branches were deeper than its free registers (480 ps, 192 ps skew), its port registers 55 ps from their
       mean, and 30 clock pins over 60 ps of slew at TT.
     - high
     - A core_clk trunk built by script along the strip with the tree builder below its taps, host_clk from the
       middle of the host pins, and clock gates at the top of their branches so that gated and free registers have
       the same depth.
     - ``make targets`` at SS and FF; the sign-off command's clocks check; run record T7 and T8
   * - R19
     - The link-reset rules, built on runs of empty slots, livelocked for a loop of 12 slots or more with a loss of
       about 30 slots, and a reset longer than the round trip could hide the only answer, although the 64-flit
       window allows a loop of about 60 slots.
     - high
     - Reset request and reset answer flit types with a one-bit identifier, the answer sent until the far end's first
       flit, no empty-slot thresholds, and every limit derived from the longest loop (63 slots).
     - Murphi message model (``make model``); loop bench (``make loop``) at loops of 8, 32 and 63 slots with the three
       old failing cases; bench run ``linkreset``
   * - R20
     - No repair ran after the clock tree on the routed layout: hold missed by 107 ps, 429 pins were over the 320 ps
       slew limit, and setup missed by 219 ps.
     - medium
     - The ECO stage repairs slew, hold and setup on the extracted routed layout and routes the change, by default
       in ``make signoff``.
     - the sign-off command's slack and electrical checks
   * - R21
     - In shift mode the bypassed ``apb_rst_n`` reached ``apb_pready`` through 226 ps of logic against a required
       time of -1,000 ps, and the crossings, untimed in the functional mode, missed hold by up to 214 ps between the
       trees of different clock pins.
     - medium
     - The tester holds the resets inactive while shifting, as the scan shift simulation does, and a shift-mode hold
       repair runs after the tree.
     - the sign-off command's slack check in ``shift``; scan shift simulation
   * - R22
     - Synthesis widened the TX packer's unpacked assembly and carry arrays into memories, so the sign-off check of
       the final netlist against the RTL paired 96 registers with the wrong elements.
     - medium
     - The arrays are declared packed.
     - the sign-off command's ``rtl`` check, with equivalence still passing
   * - R23
     - Checks in the flit builder and the replay buffer fired at 1 ns, before reset had acted, on 6 of 12 seeds with
       random reset values; once held off, the latency checks of the replay controller fired on 3 of 40.
     - low
     - Each check starts after two edges in reset, counted by a register that only the checks read.
     - 60 seeds with one end and 30 with two ends from a random start stay quiet; a planted phase fault and a
       replay-buffer write during a replay still fire
   * - R24
     - The bench runs took 38.0 s together against the 40 s that sign-off allows, so a slower machine would time
       out.
     - low
     - Each run stops once its own measurement or check is complete; the ppm runs stop at their second compensation
       slot.
     - bench runs, 24.8 s in total
   * - R25
     - The revised floorplan's worst cut is 65.3% at x = 316 um (2,651 nets on 4,060 tracks), where the receive
       traffic peaks at delivery queue macros 2 and 3, over the 60% that the floorplan aims at.
     - medium
     - Move that macro pair out of x 305 to 355 um, which needs about 6 um more room east of the last module 1
       elastic buffer column; kept open while global routing shows no overflow there.
     - cut count of P11; global route G4
   * - R26
     - The floorplan named one delivery queue pair "in each gap between the module 1 elastic buffer columns", three
       gaps for four pairs; the script uses the gap west of the first column too.
     - low
     - The text names the four gaps as placed.
     - floorplan check ``macro_position``
   * - R27
     - The floorplan said the delivery queue pairs run in host bit order. The host packer rotates flit bytes into
       words by 44 bytes a flit, so every macro feeds every host pin.
     - low
     - The sentence is replaced, and the rotator counts as receive-half traffic.
     - cut count of P11
   * - R28
     - At cycle 8 the CRC result crosses the strip to the replay decision by macros 0 and 1 and back to the address
       pins of macros 2 and 3, about 800 um in one cycle, with 18 ps of slack on D2 (0.4 ps from the slot phase).
     - low
     - The path is listed in the floorplan. A copy of the final replay select beside each pair, as the builder keeps
       its own slot phase, is the fix if it fails.
     - slack check of the closing layout
   * - R29
     - The clocking table still started host_clk at the centre of the north edge, while the host pins and their clock
       now stand in the east half.
     - low
     - The clocking table follows the floorplan.
     - ``make targets`` for host_clk
   * - R30
     - With ``rx_clk1`` alone stopped during a core reset, module 0's elastic buffer fills with lone flits, since
       ``rx_align`` discards one only every third slot start, and after the restart the modules are paired up to 16
       flits apart. Answer flits are all alike, so the block goes up mispaired and takes no flit after them.
     - high
     - ``rx_align`` discards at every slot start while one buffer stays alone. That alone still failed: a discard
       took the partner of the flit that module 1 published just after the slot start, and the block went up one
       flit apart. So ``rx_aligned`` falls at every discard and rises at a slot start with both buffers empty, and an
       answer flit takes the link up only while it is set. A change after the freeze, with this run as its reason.
     - bench run ``stopclock``, seeds 1 to 20 (run F2), which fails on seeds 1 to 8 with the frozen RTL
   * - R31
     - The clock script named each trunk, tap and delay buffer's output net like the buffer (85 cells). Yosys stops
       on the final netlist, so eight sign-off checks could not run, and SPEF readers dropped the trunk nets' nodes.
     - high
     - Nets carry a suffix of their own, and the finishing stage stops on any cell named like a net.
     - the check fails on D4's final database and passes on the rebuilt tree; the next sign-off run
   * - R32
     - Repair after detailed routing changed 3,400 to 3,900 nets. A full global route for them gave every net new
       guides and the router rerouted all of them over their old wires (two million violations at 30% of its first
       pass); with incremental guides the router's first pass still swept the whole layout.
     - high
     - Repair runs at global route, on global-route parasitics, before detailed routing. The ECO stage keeps the
       incremental guides for what remains after routing.
     - runs E1 to E3 and G8; setup -76.9 to -12.5 ps at global route
   * - R33
     - In the functional mode the test controls are held by case analysis, and the resizer leaves their nets
       alone, so the host clock gates' scan-enable pins reached 600 ps of slew on the routed layout (limit 320 ps).
     - medium
     - The slew repair at global route frees the test controls, with a 30% margin for wire that comes out longer
       than its global route.
     - G9 leaves no slew miss on global-route parasitics; the command's electrical check on the next routed layout
   * - R34
     - D5's detailed route stopped after eight iterations with 352 violations, though each iteration from the fourth
       on took 2 to 8 minutes.
     - medium
     - The search runs to 30 iterations and stops sooner once clean.
     - run D6: D5's global route to 75 violations after 14 iterations
   * - R35
     - The trunks and the tree builder's upper levels routed on M4 and M5, slower than the M5 estimate that balanced
       the tree: core_clk insertion 412.0 ps at SS against 350 ps (D5, SO3).
     - high
     - Clock nets that drive no register route on M5 to M7, so their horizontal runs take M6, 40% below M4 in
       resistance, and the tree is built on M6's estimate. M6 and M7 alone overflowed M7 at layer assignment.
     - global routes G10 and G10b; ``make targets`` on D7 and D8: 407.8 and 406.7 ps, still a miss, since the last
       trunk level's load and the four levels below each tap remain
   * - R36
     - host_clk's latest register sat behind an ICGx1 in RVT with 123 ps of output slew at SS: host_clk skew
       101.4 ps against 80 ps (D5, SO3).
     - medium
     - The clock script gives every gate and clone the ICGx3 in SLVT, with the same pins and function.
     - ``make targets`` on D7 and D8: host_clk skew 62.4 and 63.2 ps at SS
   * - R37
     - Every routing, LVS and DRC miss in the patch of SO2 and SO3 lay at two macro corners over the CRC check's
       step logic, where global routing overflowed in 33 cells of its grid; padding single cells moved nothing.
     - high
     - Upright strips of placement blockage take a third of the sites from x 332 to 372 um, cut around the taps.
     - cut count of P14; global route G10b overflows in 7 cells, at the first module 1 elastic buffer column;
       D7 routes to 1 violation and D8 to none; LVS on D8 (SO6) passes
   * - R38
     - The scan shift check's bad input cut chain 5 at its flop 700, and the rebuilt layout's chain 5 has 541 flops,
       so the planting stopped with an index error in SO3.
     - low
     - The cut goes at the middle of the chain.
     - ``make scan_shift_bad_input`` on D5's netlist fails on the cut chain and the wrong length, as it must
   * - R39
     - In shift, the host and APB outputs launch from trees shorter than core_clk's, and the port budget counts from
       the test clock's mean; the shift-mode hold repair on placement estimates left +3.6 ps, and the routed layout
       missed output hold by 35.9 ps at FF (SO3).
     - medium
     - The shift-mode hold repair holds those outputs to 40 ps more than the SDC asks.
     - the command's slack check in shift: SO7 on D8 found the allowance built with the wrong sign (R41)
   * - R40
     - SO3's DRC markers are all M4.S.2 inside the kit's macro abstracts, between a signal pin at the macro edge and
       a supply pin of the same macro 24 nm inside it; the platform has no layout for the macros.
     - medium
     - None in the design; the item stays open with a reason that starts with 'tool:'.
     - ``make m4_spacing`` holds the block's own M4 line ends to 40 nm, against each other and the macros' pins;
       on D5 it finds 4, all in the congested patch, and it fails on a planted stub 30 nm from a macro pin
   * - R41
     - D8's shift-mode repair set the host and APB outputs' minimum output delay to +40 ps. A port's hold requirement
       is the reference arrival less that delay, so the repair worked to a requirement 40 ps easier than the SDC's,
       and SO7 found output hold 52.0 ps short at FF on ``apb_prdata[6]`` (SO3, without the allowance: 35.9 ps).
     - medium
     - The allowance is a minimum output delay of -40 ps.
     - the command's slack check in shift on the next layout built from the clock trees on; not yet run
   * - R42
     - core_clk's last trunk level drove four taps over about 264 um (57 ps of slew), two repeaters stood on edges of
       70 to 100 um, and each tap drove only the tree builder's first buffer; once routed, the tap means spread from
       322.4 to 391.5 ps against 304.8 to 326.3 ps estimated, and core_clk missed insertion (406.7 ps) and skew
       (94.8 ps) at SS (D8, SO7).
     - high
     - core_clk's taps are joined in pairs, trunk edges up to 150 um carry no repeater, and a tap without clock gates
       is removed after the tree builder, which then feeds its first buffer from the trunk.
     - tap means within 294.9 to 301.7 ps after D9's tree on estimates; ``make targets`` on D9 (SO8): skew 74.4 ps
       at SS and 62.4 ps at FF, which passes, and insertion 386.7 ps, still a miss; the command's clocks check passes
   * - R43
     - The target sessions read the flow's clock layer inside a procedure without declaring it global, so
       ``make targets_bad_input`` stopped before its verdicts in SO7; ``make targets`` on a routed layout reads a
       SPEF and never reached that line.
     - low
     - The variable is declared global.
     - ``make targets_bad_input`` on D8 fails on every planted miss, as it must
   * - R44
     - The ECO stage loaded the routed database in a session of its own, and the detailed router then routed every
       net that had guides again over its own wires: 4.7 million violations at 80% of its first pass with every
       net's guides (E5), 2.2 million at 30% with guides only on the 2,925 changed nets (scratch route after E5).
     - high
     - The ECO runs in the detailed-route session, after the route is written, so that the router's second call
       routes only the nets changed since its first.
     - the detailed-route stage of D11 (E6), the first to run it; FS1 showed that a session of its own cannot route
       even an unchanged routed layout (DRT-1231 within the first iteration)
   * - R45
     - core_clk's trunk edges came out about 15 ps slower each once routed than on their M6 estimate, and the latest
       core_clk sink reached 386.7 ps at SS against 350 ps (D9, SO8).
     - high
     - The eight trunk nets take the kit's next wire width on the clock layers (0.16 um on M6 and M7, 0.12 um on M5)
       with the spacing that width needs.
     - on global-route parasitics, which see the rule's width, D11's first tree put the register mean 39 ps earlier
       than D10's (286.0 against 325.3 ps) and its latest sink at 312.5 ps (D10 367.7); global routing leaves 146
       of layer overflow on M6 and 3 cells of overflow in two dimensions; once routed (D11, 5 router violations
       left), core_clk's registers lie at 272.3 to 333.8 ps at SS by a scratch reading of its extraction (D9 312.3
       to 386.7 ps); ``make targets`` in SO10 gives core_clk insertion 333.8 ps at SS (met). The routed taps spread
       over 38.8 ps where the tree's estimate, which does not see the rule's width, spread them over 14.8 ps.
   * - R46
     - With any macro clocked after its register mean moved up a level, a level being 20 to 45 ps, delivery queue
       macros 3 and 4 went from 3 ps late to 45 ps early on D11's first tree, about 72 ps of core_clk skew before
       routing (macro pins count in the skew).
     - medium
     - A move up is taken back when it leaves the macro further from its register mean than before.
     - D11's tree: every kept move ends within 17 ps of the mean on the tree's estimate; routed, ``make targets``
       in SO10 gives core_clk skew 61.6 ps at SS and 48.4 ps at FF over 13,875 registers and 20 macro pins
   * - R47
     - D11's detailed route spent its iterations from the sixth to the thirtieth on one patch of the CRC check, x 302
       to 310 um and y 40 to 56 um, just west of the placement strips: 1,244 of 1,329 violations after the sixth
       iteration and 375 of 383 after the eleventh lay there (E6), and the 5 that it left after 270 minutes, like
       D10's 2, lie there too.
     - high
     - The placement strips begin at x 296 um instead of 332 um, over the patch.
     - D12's detailed route: 0 violations after 13 iterations in 91 minutes (D11: 5 left after 30 iterations and
       270 minutes); SO11 passes routing and LVS on it
   * - R48
     - The shift-mode repair after the tree left hold met on the tree's estimate, and the routed D11 missed shift-mode
       hold by 24.7 ps at FF from ``pl_data`` into the TX packer (281 endpoints) and output hold by 7.3 ps on
       ``host_data`` (SO10).
     - medium
     - The shift-mode repair holds ``pl_data`` and ``pl_valid`` to a 30 ps input-hold allowance and the host and APB
       outputs to 50 ps instead of 40 ps; the SDC is unchanged.
     - SO11 on D12's route: ``pl_data`` is no longer the worst shift hold path (its own figure was not read out),
       but output hold still misses by 7.4 ps at FF on ``host_data`` with 106 outputs, so the output allowance
       did not cover the routed layout
   * - R49
     - The ECO's detailed placer legalised the repair's new cells with every other cell free to move, and each net
       of a moved cell is routed again: in E6 the router's second call began with 15,287 violations.
     - medium
     - Every placed cell that keeps its footprint is locked while the detailed placer runs and placed again after
       it; the setup repair aims 10 ps above zero for the changed nets, which it times without wires.
     - EL1 on D11's route: only the 633 new and resized cells moved, 1,525 nets changed against E6's 1,722; on
       D12, 653 moved with 2,737 nets changed; D12R2's second route reached 0 violations in 13 iterations but left
       202 new nets open (R51)
   * - R50
     - A macro clock buffer that moved up the tree stayed beside its macro's pin, so the wire to the pin hung on an
       upper level of the register tree: on D12 three delivery queue macros at y 96 um loaded tap 6's second level
       from y 36 um, that net reached its third level in 27.1 ps with a 90 ps slew (tap 7: 8.4 ps, 43 ps), and a
       tenth of tap 6's registers came about 30 ps after the other taps, among them the launch of the worst setup
       path (SO11) and the latest core_clk register (357.5 ps).
     - high
     - A buffer that moves up stands beside the driver of its new net, and goes back beside its pin when the move
       is taken back.
     - D15 at global route: tap 6's latest register 304.2 ps against 322.3 ps, setup -19.6 ps against -30.4 ps;
       two replay macros then stay 27.5 ps late, so the latest sink is a macro pin (315.1 ps); not yet routed
   * - R51
     - The ECO started the incremental global router after the repair, so the router never heard of the repair's
       new nets: D12R2's second route reported 0 violations and left 202 of them, every one an output of a new
       ``hold``, ``wire`` or ``load_slew`` buffer, with no guide and no wire, which the project's clock-target script
       found when it refused to extract the database.
     - high
     - The incremental router starts before the repair, and the ECO fails on any net with neither wires nor guides
       before its route, or without wires after it.
     - EL2: no net without wires and guides before the route; the check after the route fails on D12R2's database
       (202 open nets) and passes on the route before the ECO; D15's route: 1,890 changed nets, none without wires
       and guides before the second route and none without wires after it, 0 violations after 9 iterations
   * - R52
     - The flow's shift-mode sessions read the kit's sequential views, whose clock gate conditions its clock arcs
       on ``(ENA) + (!ENA * SE)``, which OpenSTA does not find true with the test pin held at 1. In shift mode every
       register behind a gate was therefore untimed in the shift-hold repair and in the hand-off SDC's shift
       session, while the sign-off command times them: no path to ``host_data`` existed there, no output allowance
       reached the host packer's outputs, and SO10 and SO11 found them 7.3 and 7.4 ps short at FF.
     - high
     - Those sessions read run-time copies of the sequential views without the condition, and stop on a view that
       lacks it. The host outputs' hold allowance is 10 ps, since with the gates timed the stage's estimate on D12
       was 15 ps more pessimistic than SO11's routed figure; the APB outputs keep 50 ps.
     - D17 at the shift-hold stage: 1,282 endpoints under hold before repair (688 untimed), 3,481 hold buffers
       (2,301), ``host_data`` timed and met on the estimate; at global route setup -45.0 ps against D15's -19.6 ps,
       on the same encoder paths; not yet routed or signed off; SO13 on D18 (which carries it): the command's shift-mode output
       hold on ``host_data`` and the ``scan_in`` hold are met, and shift-mode hold misses only at one delivery
       queue macro input shared with the functional mode (-2.1 ps)
   * - R53
     - The ECO's setup repair times the nets that it changes without wires (EST-0027). On D15 it estimated -26.5 ps,
       and the extracted layout after its second route read -113.0 ps against -103.2 ps before it: the CRC step's
       slow nets, 117 to 135 um long, route mostly on M2 to M4 inside the crowded CRC patch, and the repair's new
       buffers there routed as slowly. The global-route estimate misses the same nets (D15: -19.6 ps at global
       route, -103.2 ps routed; D12: -30.4 ps and -115.1 ps).
     - high
     - Open. The fix belongs before the route: shorter nets in the CRC step, or those nets kept on the upper layers,
       or a global-route repair that sees them as slow. The ECO's hold repair stands (D15: -11.9 ps to -0.1 ps).
     - partly covered. The ECO's setup repair now only sizes cells, whose nets keep their extraction: on D18 it took
       setup from -82.6 ps to -49.1 ps (SO13: -49.1 ps, 26 endpoints), where D15's full repair went from -103.2 ps to
       -113.0 ps. Measured on D15: the extraction gives the CRC check's nets 1.26 times the capacitance of the
       global-route estimate in total, and nets estimated over 20 fF 1.17 times. D19's global route on
       capacitance 1.2 times the platform's read -59.9 ps there, near the routed figures, at the cost of 2,879
       threshold-voltage swaps (SLVT 25.56%); D19b's SLVT budget takes the share to 23.0% at no cost on the estimate, and its second setup pass stops with
       EST-0104 after legalisation; neither is routed
   * - R54
     - The ECO's second detailed route, reported clean by its router, left D15's layout with V1.M2.EN.2 (27,976
       markers), M3.S.6 (2,669), M2.S.6 (354), V1.S.3 (9) and 4 block M4.S.2 markers in 113 of 561 windows, and 12
       M2 wires that the GDS does not carry, so the command's LVS failed, and its route check counted corner-spacing
       violations on M2 to M7 (SO12); the same route before the ECO passes
       LVS and shows only the M4.S.2 markers inside the macros (SO12b). The markers lie all over the die, far more
       than the 1,890 changed nets could carry. The drc check showed them as open, since the pending row
       ``frt:drc:*`` covered every item of that check.
     - high
     - Cause: the ECO extracted the routed layout in the route's own session, and ``extract_parasitics``
       rewrites the wires of the database that it reads and drops the router's patches. Probe R54a on D15's route
       before its ECO: the DEF's nets carry 201,865 patch rectangles and 2,556,093 wire segments before the
       extraction, and 0 and 147,698 after it. The second route then wrote the rewritten wires of every net. The
       ECO now writes each routed database first and extracts it in a session of its own (``flow/extract.tcl``),
       so the route's session never holds rewritten wires; the finish stage already wrote its views before its
       extraction. The pending rows name the DRC items one by one, so that the M4.S.2 row covers only that rule.
     - R54a (the cause, measured); SO13 on D18 routed with the ECO after the fix: no V1.M2.EN.2, M2.S.6, M3.S.6,
       V1.S.3 or corner-spacing marker, every wire of the database in the GDS, and the only DRC markers the 96
       M4.S.2 inside the macros' abstracts; m4_spacing passes
   * - R55
     - D18's first detailed route ended its 29 iterations with one short on M6 between ``rx_beat[166]`` and
       ``net24840`` at (341.2, 17.2) um, at the west edge of elastic buffer 1's macro 1, and the ECO's route kept it
       and added a second short beside it (``u_crc_check/carry_q[14]`` and ``u_crc_check/u_step/_03085_`` at
       (341.2, 19.5) um). The router's own iterations do not clear them, and each route ended as it stood.
     - medium
     - The neighbourhood of each marker that the main route leaves is cleared before the ECO's route, which then
       routes it with the changed nets: every signal net that the marker names, and every signal net whose guide
       lies within 1 um of the marker on its layer or a layer next to it, loses its wires. The ECO's own last
       markers get one more such route (``clear_marked`` and ``reroute_marked`` in ``flow/detail_route.tcl``);
       whatever is left stays in the report. A route of the named nets alone (D26, 80 minutes) left D26's two
       markers and added a third. On D27 the cleared neighbourhoods (92 nets) did not help either: the ECO's route
       left the same two markers at the same places, where each net drops a via from an M5 track inside the
       macro's outline to M4 beside the macro's M4 obstruction, and a third beside them. Not mended: nothing keeps
       such vias out of a macro's outline at its pin edge.
     - on the kit's small example design, routed by the platform's flow in a scratch folder: a report of two
       markers written by hand cleared 73 nets and the route in the same session ended with 0 violations; a real
       report of the router (9 markers after one iteration) gave every named net, the escaped names among them.
       D27's ECO route (run record "Closing run D27"): the markers stayed
   * - R56
     - ``pl_ready``, ``tx_valid0``, ``tx_valid1`` and ``host_valid`` were registers that the synchronised reset
       cleared at the first clock edge, so at that edge, 700 ps after ``core_rst_n`` fell 300 ps after an edge, the
       partner still saw them high and took a word or a beat that the logic behind the port dropped.
     - high
     - Each is its register ANDed with the synchronised reset after it, as ``apb_pready`` already was, so it is low
       from the pin's fall, and from power-up while the pin is low.
     - bench: every rising edge after a reset pin falls must see the four low (and ``apb_pready``); the pins start
       high and fall before the clocks run, so power-up is judged too; the ``resets`` run drops both resets 300 ps
       after an edge with the handshakes high. Seven of the twelve bench runs fail on the previous RTL
   * - R57
     - An APB reset cleared the configuration request toggle in its first edge, so after an odd number of copies the
       reset itself was a copy: the core took the defaults at the start of the reset and, with the replay timer past
       128, started a replay 10 to 22 ns after ``apb_rst_n`` fell. The snapshot toggle did the same.
     - medium
     - Both toggles, the copy's data and the snapshot index are kept through an APB reset alone and clear only while
       the APB domain also sees the core in reset, as at power-up.
     - bench run ``apb``: REPLAY_TIMEOUT 4000 written once and twice, 600 slots of lost flits, 400 ns of APB reset;
       no replay may start while the pin is low, and the defaults must arrive by the copy. The odd round fails on
       the previous ``apb_regs`` (seeds 1 to 20)
   * - R58
     - The clock target script took core_clk's and host_clk's skew from ``all_registers``, which the macros' Liberty
       views join only in part: 12 of core_clk's 20 macro clock pins were counted, the delivery queue's write clocks
       were not.
     - medium
     - Registers leave the macros out, and skew is taken over registers and macro pins together, with the macro
       pins' range printed.
     - a probe with eight buffers ahead of replay macro 0's clock pin fails ``core_clk_skew``; ``targets_bad_input``
   * - R59
     - The four-state simulation held ``rx_valid0`` and ``rx_valid1`` low, so the link never left request. With the
       link up, ``tx_valid0``, ``tx_valid1`` and ``pl_ready`` went unknown, since the request identifier has no
       reset by design.
     - medium
     - The bench loops the block's transmit outputs back to its receive inputs, so the block goes up on its own
       request and answer, and deposits 0 and 1 into the identifier in two runs. The integration notes say how a
       four-state simulation must initialise the identifier and the handshake toggles.
     - ``make xcheck``, ``make xcheck_gates`` (both values); ``xcheck_bad_input`` with a copy that never takes its
       own answer
   * - R60
     - After D20's route and ECO one endpoint, ``crc_ok``, missed setup by 30.5 ps through the CRC step's long nets
       (R53), with most cells of its path LVT, and two read-address pins of elastic buffer 1's macro 0 missed hold
       by up to 7.5 ps.
     - medium
     - A threshold-voltage ECO after the route (``flow/vt_eco.tcl``) moves the failing setup paths to SLVT and the
       failing hold paths to RVT, which changes no wire; hold is judged with the test controls free.
     - the stage: setup +0.9 ps, hold +1.1 ps on the route's extraction; SO14 and SO15 (setup met in both modes at every corner); its shift-mode pass met SO14's -12.0 ps crossing, and SO15 leaves -7.4 ps on scan_in[1]
   * - R61
     - After a core reset with one forwarded clock stopped, a restart near the far end's empty slots left that module
       in reset, or numbering beats from mid-flit, at a slot start that found both buffers empty. ``rx_aligned`` rose
       there, and the block went up on a wrongly paired answer flit and took no far-end payload after it. R30's rule
       treats an empty buffer as drained, which it is not while its receive domain is in reset or not yet framed.
     - high
     - Each receive domain sets a framing flag at its first empty beat after reset, carried into the core domain
       masked by the receive reset. ``rx_aligned`` stays low while either flag is low and rises only at a slot start
       with both buffers empty after both flags were high at an earlier slot start.
     - bench run ``stopclock``: restarts of either clock at every beat from inside the far end's empty slots to
       after them, after a core reset in mid-traffic and from a clock idle since power-up, each with the far end's
       payload checked at the host; it fails on the RTL before the mend and passes on the mended RTL (F4); SO17 on
       layout D22 of the mended RTL
   * - R62
     - A forwarded clock that restarted among the far end's requests, after a core reset or from power-up, left its
       receive domain unframed and its module paired two flits behind its partner. ``rx_aligned`` stayed low, but
       the request state entered answer on a mispaired request, and the answer state went up on a mispaired NOP,
       since those steps did not consult it. In up the far end sends no empty slots, so the modules stayed apart
       and no far-end payload passed FEC and CRC again.
     - high
     - Request and answer change state only while ``rx_aligned`` is set. In answer, a NOP, payload or new request
       while the modules are not paired takes the end back to request through reset, so that the far end answers
       it with empty slots.
     - bench tests ``requestrestart`` and ``farlate``, run alone (F5) and at the end of the bench run
       ``stopclock`` (F5b): they fail on the RTL before the mend (F5, F5c) and pass after it; the return from answer
       to request is reasoned, and no bench run reaches it; SO18 on layout D23, which holds this mend and R61's
   * - R63
     - Two ends of this design that both had a module unframed in request waited for each other for ever. A framing
       flag rises only at an empty beat, and in request an end sent a flit in every slot, so only the answer gaps
       of a far end could frame the module. This came with a forwarded clock idle from power-up while the far end
       left its reset later, and with both cores reset while one forwarded clock of each direction was stopped.
     - high
     - The request state sends empty slots as the answer state does: slots 1 to 4 of every 64 after its entry slot.
       The ignoring slots keep their length, and the empty slots count for clock compensation. An end in request
       or answer now frames and pairs the far end's modules whatever state the far end is in.
     - ``make two_ends``, two instances of the block linked back to back (12 start-ups with one forwarded clock idle
       and 12 restarts after core resets of both ends in traffic): all 24 trials hang with both ends in request on
       a copy without the request gaps (``two_ends_bad_input``, and on the RTL of abdea0d) and pass on the mended
       RTL (F6b); the message model with the request gap passes and fails without it (M3); SO19 on layout D24
   * - R64
     - In shift mode ``scan_in[1]`` missed hold into a core register's scan input by 10.3 ps at FF and 3.4 ps at TT
       on D23 (SO18), where the shift-mode hold stage after the clock trees had left it +3.9 ps. The chains' first
       flops lie anywhere on the trees, so the routed clock arrivals moved against the stage's estimate.
     - medium
     - The shift-mode hold stage gives the scan inputs the 30 ps input hold allowance that ``pl_data`` has.
     - D24's shift-mode hold stage (worst +1.8 ps after its repair); shift-mode hold met at SS, TT and FF in SO19
   * - R65
     - From a clean checkout, ``make signoff`` stopped at the global route: the flow's three rip-up passes left 213
       of layer overflow on D24's trees, 180 of it on M6, over the Makefile's bound of 0, before detailed routing.
       Every layout since D11 had been built with the bound raised on make's command line, which a clean run
       does not give.
     - high
     - The global route takes the router's default of 50 rip-up passes, and the bound stays at 0.
     - G11: 50 passes end without overflow after ten on D24's trees; D25: ``make signoff`` with the Makefile's
       settings passes the bound (setup +6.5 ps after the global route's repair); its detailed route had 57
       violations in one window after 11 iterations when it was ended, so the run has no sign-off result
   * - R66
     - The tree builder's sink clustering hung two registers of ``rx_clk1`` on leaves 87 and 99 um away, and their
       clock slew at TT was 61.3 and 95.7 ps on D24 (SO19), over the 60 ps limit at every clock pin.
     - medium
     - After the trees are built and balanced, the clock-tree stage moves every register more than 40 um from its
       leaf buffer to the nearest leaf of the same subtree whose output arrives within 10 ps of its own leaf's, or
       gives it a buffer of its own at the same depth.
     - D26's clock-tree stage: 10 sinks over 40 um (the two of SO19 among them) moved to leaves 1.9 to 24.8 um
       away, none left over 40 um; the test is the sign-off command's clocks check on D26 with the two pending
       rows taken out, which has not run
