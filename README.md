# Savaiite-FRT

Savaiite-FRT is the flit adapter between one UCIe die-to-die link and the chiplet fabric of a memory-expansion
chiplet: FEC, CRC-64 and go-back-N replay for 256-byte flits over two x16 modules, with a 512-bit datapath at
1.0 GHz. It is one flat block, `frt`, in ASAP7, taken from SystemVerilog to GDS with our own Yosys and OpenROAD Tcl
flow driven by make.

![routed layout, cells coloured by unit](runs/layout.png)

The picture is layout D27 routed and finished with its ECOs (the database of run SO21), drawn by the recipe of
`make image_final`, with cells coloured by unit.
Transmit units stand in the west half (TX packer orange, replay controller with the flit builder red, `tx_merge` magenta) and receive units in the east half (FEC
decoder green, CRC check olive, host packer purple, delivery queue blue). Macros are grey: replay pairs at both ends,
elastic buffers over their lanes in the south band, delivery queue pairs along the north edge of the east half.
The upright gaps from x 296 to 372 um are the placement strips that spread the CRC check and the FEC decoder where
the routers of D10 and D11 left their last violations.

**Status: not signed off.** Layout D27 was built with `make global_route` at commit bed13eb from an empty build
folder and then `make signoff` at commit 6869df5, both with the Makefile's settings (8 threads, global-route
overflow bound 0) and nothing on make's command line (run record "Closing run D27"). The flow ran through: the
global route passed the bound of 0, the route's ECO and the threshold-voltage ECO ran, and the finishing stage
read setup +0.9 ps and hold +1.8 ps on the extracted layout. The clock-tree stage moved the 10 registers that lay
more than 40 um from their leaf buffers, the two clock pins that SO19 found over the clock slew limit among them.
The route left 4 router violations, all at the east pin edge of elastic buffer 0's macro 3 (see the open items).
The sign-off run SO21, the command's step of that `make signoff` (05:04 to 06:17 on 2027-01-01): slack passed in both modes at every corner (39 of 39 items); lvs,
gatesim, equiv, mutants, coverage, bench, design, crossings, placement, parasitics, corners, rtl and grid passed;
electrical failed, with 4 pins over the 320 ps slew limit at TT and 5 at FF (no pending row; worst 350.9 ps at
`u_replay_ctrl/builder/build_beat[399]_reg/D` and 347.4 ps at `place17785/A`) and 7 at SS (under the SS rows,
worst 389.6 ps); drc read OPEN under its 'tool:' row (92 markers of M4.S.2). The clocks check passed 22 of 22 items
with no pending row for clock slew, so every clock pin is within the 60 ps limit in both modes at SS, TT and FF;
power, IR, macros, constrained, exceptions and sdc passed too. `make signoff` ran to its verdict (06:17):
`SIGNOFF FAIL frt (not signed off): 26 passed; failed: routing, electrical; open: drc`, make exiting 2 with 13 of
14 steps passed. The routing check failed on the 4 router violations at elastic buffer 0's macro 3. Every project step of `make signoff` passed: the targets (SLVT 22.7%, utilisation 54.17%,
every clock's insertion and skew, 32 of 32 lanes at SS and FF), the views check, `m4_spacing`, scan shift, the
four-state simulations and the two-end bench, each bad input failing as it must.

The last whole sign-off run that ended, SO19 at commit cf85c7a, ran on layout D24: the RTL whose request state sends four
empty slots every 64 slots (R63), built from synthesis on 12 threads with the scan inputs held in the shift-mode
hold stage (R64) and the global route's bound raised to 250 on make's command line, routed with its ECO and
finished after the threshold-voltage ECO. Its verdict is
SIGNOFF FAIL, with 25 checks passed, DRC open under its 'tool:' row, and two checks failed:

- clocks: two clock pins of `rx_clk1` over the 60 ps clock slew limit at TT, 95.7 ps at
  `u_rx_capture1/beat_data[85]_reg/CLK` and 61.3 ps at `u_elastic_buffer1/write_gray[1]_reg/CLK`, each put by the
  tree builder on a leaf 80 to 100 um away (their pending rows are now taken out, so that the next sign-off run's
  clocks check judges the mend);
- electrical: 6 pins over the 320 ps slew limit at SS (none at TT or FF), worst 335.5 ps, five in the CRC check's
  step logic; and the pending rows for TT and FF, which SO18 needed and SO19 left empty. Those rows are removed.

The clocks and electrical checks, run again alone with the rewritten rows (SO19b, `--only clocks,electrical`),
both read OPEN; the whole command was not run again.

Setup and hold are met in both modes at every corner (setup +1.1 ps at SS, hold +0.4 ps at FF), shift-mode hold
from `scan_in` included, which SO18 missed. The route check and LVS pass with no short or open, every target of
`make targets` passes, the views check passes, the four-state simulation brings the link up with no unknown control
output, the two-end bench passes and fails on its bad input, and the run's figures are recorded in
`runs/signoff.csv`. Release 1.0 is not made. The last layout before D24 is D23 (SO18 at commit abdea0d, SIGNOFF
OPEN); its ECO scripts are the stages `detail_route` and `vt_eco` of that commit.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C with OCV | met on D27: SO21's slack check passed 39 of 39 items in both modes at every corner; setup +0.9 ps at SS by the finishing stage's extraction after the threshold-voltage ECO, -63.1 ps after the route's ECO; D24 +1.1 ps (SO19) | SO21, D27, SO19 |
| hold at SS, TT and FF, both modes | no violation | met in both modes at every corner on D27 (SO21's slack check); +1.8 ps at FF by the finishing stage's extraction; D24 +0.4 ps at FF | SO21, D27, SO19 |
| throughput, TX and RX | at most 4.0 core cycles per flit | 4.00 and 4.00, each over 1,100 flits | bench run `workload`, SO19 |
| ACK/NAK and replay latency | at most 10 core cycles | 10 by construction; RTL assertion and bench check at a fixed offset | F1 |
| cells | about 50,000 in the plan; at most 100,000 planned cells by the sign-off limits | 98,262 at synthesis by the command's count, 117,034 standard cells on D24 with its ECOs | SO19 |
| standard-cell area | | 17,240.4 um2 on D24 with its ECOs | SO19 |
| macro area | | 9,737.7 um2 (20 macros) | SO19 |
| SLVT share | at most 25% of cells | 22.7% on D27 with its ECOs (met); 23.1% on D24 | SO21, SO19 |
| outline | 5:1, die at most 52,174 um2 | die 507.6 x 101.52 um (5.000:1, 51,532 um2), core 505.44 x 99.36 um | SO19 |
| utilisation | 53% on the final layout | 54.17% on D27 with its ECOs; 54.18% on D24 | SO21, SO19 |
| routing | M1 to M7, no violation | M2 to M7 on D27 with its ECOs: 4 router violations left, at the east pin edge of elastic buffer 0's macro 3 (miss); LVS passes (SO21); DRC 92 markers of M4.S.2 ('tool:' row); own check `m4_spacing` passes. D24: no router violation (SO19) | SO21, D27, SO19 |
| static IR drop | at most 3% per rail | 1.47% worst rail, 10.3 mV on D24 (estimate: macro power from Liberty) | SO19 |
| power | | 244.4 mW at TT on the workload run on D24 (estimate) | SO19 |
| core_clk insertion, skew | 350 ps, 80 ps, over registers and macro clock pins | 319.2 ps and 44.5 ps at SS, 224.3 ps and 38.8 ps at FF on D27 (met); D24 341.5 and 67.9 ps at SS | SO21, SO19 |
| host_clk insertion, skew | 350 ps, 80 ps, over registers and macro clock pins | 239.8 ps and 48.2 ps at SS, 154.3 ps and 29.9 ps at FF on D27 (met) | SO21 |
| forwarded clocks | 350 ps insertion; 30 ps per lane, 80 ps per module | rx_clk0 150.7 ps, worst lane 9.1 ps, module 9.6 ps; rx_clk1 197.4 ps, worst lane 14.8 ps, module 26.7 ps, at SS on D27 (met) | SO21 |
| clock slew | 60 ps at every clock pin (the command's limit) | met on D27 with its ECOs: the clocks check passed 22 of 22 items with no pending row; D24 missed it (95.7 ps at TT, SO19) | SO21, SO19 |
| per-lane interface slack | met at SS and FF | 32 of 32 lanes met at SS and FF on D27 (SO21), D24 (SO19) and D23 (SO18); "Savaiite-FRT per-lane interface timing" tables D18's | SO21, SO19, SO18 |
| coverage | 90% of lines and branches | 99.11% of lines, 98.77% of branches | F6, SO19 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | F6, SO19 |
| bench time | 40 s for all runs | 18.7 s | F6 |

Runs are recorded in [runs/](runs/runs.rst). Figures that rest on the macros' typical-only timing views are
estimates.

## What is closed and what is open

Closed since the first full pass, each with its run:

- The floorplan follows the data flow: transmit units and the protocol pins in the west half, receive units, the
  delivery queue and the host pins in the east half. The worst cut fell from 82.3% to 65.3% of its horizontal
  tracks and the centre line from about 2,300 nets to 1,000 (P7, P11); global routing overflow fell from 3,928 to 116
  (G3, G6), and detailed routing from 13,396 violations after six iterations to 663 after eight (D1, D4).
- core_clk and host_clk are built as scripted trunks with the tree builder below the taps, and host_clk's clock gates
  are cloned per tap (T8, T10, T11).
- The link reset uses request and answer flits. The Murphi message model passes (9,967,480 states) and fails on each
  rule taken out; the loop bench passes at loops of 8, 32 and 63 slots with the three cases that livelocked the old
  rules; the bench run `linkreset` passes.
- In shift mode the resets are held inactive, which removes the apb_rst_n to apb_pready miss at its cause, and a
  shift-mode hold repair after the tree covers the crossings (T11). SO2 found no setup miss in shift.
- A core reset with `rx_clk1` alone stopped brings the link up with data in order: `rx_align` keeps discarding while
  one buffer stays alone, and an answer flit takes the link up only once a slot start has found both buffers empty
  (F2). A forwarded clock that restarts after a core reset, or that has been idle since power-up, while the far end
  sends can leave its module in reset or counting beats from mid-flit at such a slot start, so the slot start
  counts only once both receive domains have seen an empty beat since their reset (R61). The bench run `stopclock`
  restarts either clock at every beat from the third empty slot of the far end's answer gap to four slots after
  it, from power-up and after a core reset in traffic, and checks that the far end's payload reaches the host.
  It fails on the earlier RTL and passes on this one (F4, in the run record "Closing runs F4, D21, SO16, D22 and
  SO17").
- Request and answer change state only while the modules are paired (R62). A forwarded clock that restarts among
  the far end's request flits, after a core reset or from a clock idle since power-up, leaves its module paired two
  flits behind its partner with `rx_aligned` low; the request state no longer enters answer, and the answer state
  no longer goes up, on such pairs, and a NOP, payload or new request seen in answer while unpaired takes the end
  back to request through reset, so that the far end answers with its empty slots. The bench run `stopclock` ends
  with 8 such restarts after a core reset and a far reset and 12 power-ups with the far die released late, each
  checking that the far end's payload reaches the host in order; they fail on the RTL before the guard (F5, F5c)
  and pass on this one (F5b, SO18), in the run record "Closing runs F5, D23 and SO18".
- Request sends four empty slots every 64 slots, as answer does (R63), so two ends of this design that both have a
  module unframed in request pair each other's modules and come up. `make two_ends` links two instances of the
  block and runs 12 start-ups with one forwarded clock idle until the later end requests, and 12 restarts of
  stopped clocks after core resets of both ends in traffic; every trial hangs with both ends in request on a copy
  of `replay_ctrl` without the request gaps and passes on this RTL (F6b). The message model with the request gap
  passes, and fails without it (M3). The bench's far die sends the same gaps and checks the block's slot for slot
  (F6), in the run record "Closing runs F6, D24 and SO19".
- The TX packer's arrays are packed, so the `rtl` check can pair its registers; the RTL checks wait for two edges in
  reset. SO3 passes rtl, structure, crossings, equivalence, the gate simulation of the final netlist, power, IR
  drop and parasitics, now that no cell is named like a net; its `rtl` check rests 252 of 60,677 compare points on
  20,000 random cycles rather than a proof.
- The command's lock comparison runs and passes (SO3, SO7).
- Routing and LVS: D8, D9 and D12 routed with no violation, and the command's routing and LVS checks pass on all
  three (SO7, SO8, SO11). D12's placement strips over the CRC patch (R47) took its route to zero violations in 13
  iterations and 91 minutes, where D11 spent 5 hours and left five. The clocks check passes on D9, D11 and D12:
  clock slew at TT, and core_clk's port-register skew, which missed by 4.9 ps on D8.
- core_clk skew: 74.4 ps at SS and 62.4 ps at FF on D9 against 80 ps (SO8), with the trunk joined in pairs.
- core_clk insertion: 333.8 ps at SS against 350 ps on D11, whose trunk takes the kit's next wire width on M5 to
  M7, with skew 61.6 ps at SS and 48.4 ps at FF; every target of `make targets` passes on D11 (SO10; D9 386.7 ps).
  D12 missed it again (357.5 ps, SO11), on one late branch of tap 6; D15, whose moved-up macro clock buffers
  stand beside their new driver (R50), meets it with 327.4 ps and skew 50.1 ps at SS (SO12).
- Hand-off views stand alone and are checked against the block's own port timing (V1); SO7 wrote them again for
  D8 and SO10 for D11, and both views checks passed. The integration notes and the per-lane report exist
  ("Savaiite-FRT integration notes", and "Savaiite-FRT per-lane interface timing", now from SO13's tables on D18).
- The ECO's route no longer breaks the kit's rules (R54): it extracts each written layout in a session of its own,
  since the extraction drops the router's patches and rewrites every wire of the database it reads (R54a). SO13
  has no marker of SO12's kinds, every database wire is in its GDS, and `m4_spacing` passes.
- With the ECO's setup repair kept to sizing and its SLVT left alone, D18's SLVT share is 23.9% (SO12: 25.9%) and
  setup -49.1 ps (SO12: -113.0 ps); shift-mode output hold on `host_data` and the `scan_in` hold are met (R52,
  SO13).
- `pl_ready`, `tx_valid0`, `tx_valid1` and `host_valid` are low from the first edge after their reset pin falls,
  and from power-up (R56); an APB reset alone no longer starts a configuration copy or a snapshot (R57). Each has
  a bench check that fails on the earlier RTL, and SO14's bench, coverage, mutants and gate simulation pass.
- Clock skew counts every macro clock pin (R58): 71.1 ps at SS on D20 (SO14).
- The four-state simulation brings the link up over its own loop and runs with both values of the request
  identifier, which has no reset by design (R59; SO14's `make xcheck` and `make xcheck_gates`).
- D20 routes with no violation in 14 iterations and 52 minutes, and its ECO's route in 10 iterations; the route
  check and LVS pass (SO14). The threshold-voltage ECO after the route takes setup from -30.5 ps to +0.9 ps and
  hold from -7.5 ps to +1.1 ps without changing a wire (R60, SO14).
- D22, the mended RTL built from synthesis, routes with no violation in 22 iterations and 63 minutes, and its
  ECO's route in 9; the threshold-voltage ECO takes setup from -121.3 ps to +1.2 ps (D22R). SO17 passes the route
  check, LVS, every target of `make targets` and the views check, on which D20 had missed by 19.7 ps at
  `rx_valid1` (D22: -3.9 ps in setup and +6.3 ps in hold at SS); why D20 missed was not traced.
- D23, the RTL with both mends of the receive pairing (R61, R62) built from synthesis, routes with no violation in
  14 iterations and 56 minutes, and its ECO's route in 12; the threshold-voltage ECO takes setup from -71.4 ps to
  +4.1 ps (D23R). SO18 reads every check pass or open under its row, none failed: the route check, LVS, every
  target of `make targets` and the views check pass.
- D24, the RTL with the request gaps (R63) built from synthesis with the scan inputs held in the shift-mode hold
  stage (R64), routes with no violation in 11 iterations and its ECO's route in 8. The threshold-voltage ECO now
  takes ten paths an endpoint and, where a failing path is SLVT throughout, moves the capture register's clock
  buffer off SLVT: setup from -24.7 ps to +1.1 ps (VT2). SO19 meets every slack item in both modes at every corner,
  shift-mode hold from `scan_in` included.

Open: everything in `signoff/pending` and the items below.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `frt` |
| `tb/` | self-checking top-level testbench with a far-die model, and a loop bench of two far-die models; `tb/models/` holds the macro models |
| `model/` | Python reference model of the codecs, its vector generator and self-checks; Murphi models of the link rules |
| `tests/cases/` | vectors generated by `model/gen_vectors.py`, and the bad-input cases of the project's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per stage, with its settings in `flow/config.tcl`, and the hand-off view scripts |
| `checks/` | the project's own sign-off scripts (scan shift, four-state, clock and lane targets) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review, integration notes, per-lane report |
| `runs/` | run table, run records and the layout pictures |

## Using it

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3, KLayout's Python module, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. The project needs the installed `signoff` command, which is its
sign-off: only its verdict SIGNOFF PASS counts as signed off.

- `make place`, `make cts`, `make global_route`, `make detail_route` and `make finish` run the flow stage by stage
  into `build/frt/` (synthesis, floorplan, power grid, scan, global and detailed placement, clock trees,
  shift-mode hold repair, global and detailed routing with the ECO, fill). A stage reruns only when the content of
  its inputs changes. Global and detailed placement write a cut count (`global_place_cuts.rpt`,
  `place_cuts.rpt`). The clock-tree stage moves every register more than 40 um from its leaf buffer to the
  nearest leaf of the same subtree that is clocked within 10 ps of its own, and reports such sinks before and after
  (`cts.log`). Global routing gives the router 50 rip-up passes, and detailed routing starts only from a
  global route without overflow (make's bound `GRT_MAX_OVERFLOW` is 0). Global routing repairs slew, setup and
  hold on global-route parasitics before detailed routing. The detailed-route stage routes, writes the route as the router's iterations
  leave it (`7_route_main.odb`, for reading; make does not resume from it) and as the stage hands it to the ECO
  (`7_route_before_eco.odb`), extracts it in a session of its own, repairs slew, hold and (by sizing only) setup in
  the functional mode on that extraction, and routes the changed nets again in the same session, since the router
  tells the changed nets only there (runs E5, FS1). That route also takes the neighbourhoods of the main route's
  last markers: every signal net that a marker names, or whose guide lies within 1 um of it on its layer or a
  layer next to it, loses its wires first; markers left after it get one more such route. `ECO=0` stops at the
  route, after one such route of the markers. `make vt_eco` then
  changes only threshold voltages on the routed layout, which moves no wire: failing setup paths and slew drivers to
  SLVT, failing hold paths to RVT, with hold judged with the test controls free, and failing shift-mode hold paths
  to RVT from a shift-mode session of its own (`7_eco.odb`). Both ECOs are stages of the flow from synthesis: no ECO
  script or patch of an earlier layout stands outside it. The finishing stage stops on a cell named like a net.
- `make gds` streams `build/frt/final/frt.gds`. `make views` writes the hand-off views (abstract LEF, netlists, SPEF
  and a Liberty model for each corner, stand-alone SDC for each mode and corner) into `build/frt/views/`, and
  `make views_check` compares the models' port timing with the block's own.
- `make signoff` builds to GDS, runs `signoff run signoff/frt.toml` and the project's own scripts side by side, each
  into `build/signoff/steps/`: the scan shift simulation through every chain (`make scan_shift`), the four-state
  simulation with no unknown control output after reset (`make xcheck`, `make xcheck_gates`), the targets that the
  command does not measure (`make targets`: clock insertion and skew, forwarded-clock spread, SLVT share,
  utilisation, outline, and the per-lane report at the slow and fast corners), the views check, and the M4
  line-end check of the block's own wiring (`make m4_spacing`), which stands in for the command's DRC rule M4.S.2
  while that rule's markers lie inside the kit's macro abstracts. Each script has a `*_bad_input` target that shows
  it failing on a planted fault. `make lane_document LANE_RUN=NAME` writes the
  per-lane hand-off report.
- `make check` holds the placed design to the floorplan and scan targets; `make check_bad_input` shows that the
  check fails on planted misses.
- `make model` runs the Murphi models (needs Debian's `rumur`) and `make loop` the loop bench; neither is part of CI.
  `make two_ends` runs the two-end bench and `make two_ends_bad_input` shows it failing on a request state without
  empty slots; both are CI and sign-off steps.
- The test command is `make ci` (`.ci/run`). It runs, side by side on pinned threads, the reference-model checks,
  `signoff run signoff/frt.toml --only lock,design,bench,mutants,coverage`, the four-state simulation and its bad
  input, the two-end bench and its bad input, the flow through global placement, `signoff run --early` on the
  global placement, and the floorplan check, which legalises the global placement in memory, with its bad input.
  The last local run of `.ci/run` from a clean clone with an empty HOME (commit bd6bd99) passed its 11 steps in
  30 min 13 s on 4 threads, beside D26's detailed route on 8 threads. Earlier runs: commit 8033ff0, 11 steps in
  25 min 49 s beside D25's global-route stage on 8 threads; commit b9c2795, 11 steps
  in 15 min 32 s beside SO19 on 10 threads; commit 50f74fa, 9 steps in 12 min 46 s on an
  otherwise idle machine; at commit abdea0d, beside the stream, the views and the start of SO18 on 11 threads, in
  12 min 22 s; at
  commit e1b34cd, beside the flow's synthesis and placement, it
  took 14 min 4 s; at commit be34c64, on an otherwise idle machine, it took 14 min 21 s, and
  at commit 7c9bbec, beside a detailed route on 12 threads, 20 min 12 s. Synthesis maps its modules side by side, one process a module on the
  flow's threads, which gives the same netlist byte for byte: 173 s in a scratch run beside a detailed route,
  against 404 s in one process (commit cf911af). The floorplan check looks each net's driver up once: 50 to 60 s,
  against 278 to 329 s before (commits 9f2d22f and cf911af). With 8 threads for the flow (`CI_THREADS=8`, commit
  cf911af) a run took 28 min 35 s against 28 min 54 s on 4, so CI keeps 4.

## Open items

`signoff/pending` holds the DRC row ('tool:') and the SS slew rows with SO21's figures, under the sign-off
command's keys. SO21's other misses have no row and fail their checks; they are listed here with their figures.
The project's scripts have no miss on SO21.

- DRC, the tool's part: the command's M4.S.2 markers inside the kit's fakeram and fakeregfile abstracts, between a
  pin at the macro edge and a supply pin of the same macro 24 nm inside it (80 on D23, all in delivery queue macros
  1 and 3 and replay macros 1 and 2, by an own count against the macros' boxes). No change in the block can
  remove them, so the pending row starts with 'tool:', and the project's own `make m4_spacing` stands in: it holds
  the block's M4 line ends to 40 nm against each other and the macros' pins, passes on D22 (SO17), fails on a
  planted stub, and failed on D15 with its ECO (SO12, R54). It passes on D23 (SO18) and D24 (SO19). SO19's 92
  markers on D24 were not counted against the macros' boxes.
- Clock slew at TT: two sinks of `rx_clk1` on far leaves (SO19; see the status above). The clock-tree stage now
  moves such sinks to near leaves, but no sign-off run has yet measured clock slew on a layout built so. The two
  pending rows of SO19 for them are taken out, so that the command's clocks check on the next layout is the test,
  with no row to turn a miss into OPEN. The project's clock targets count insertion and skew, not slew.
- Slew: on D27 with its ECOs (SO21), 7 pins over 320 ps at SS in both modes, worst 389.6 ps at the D pin of
  `u_replay_ctrl/builder/build_beat[399]_reg`, six of the seven in the replay controller, under the SS rows; and 4
  pins at TT and 5 at FF, worst 350.9 ps, which have no pending row and fail the electrical check. The route's ECO
  left 19 pins by its own report (worst 413.7 ps); a larger driver or a split net changes the layout and needs the
  route's ECO, and the threshold-voltage ECO can only make drivers SLVT. SO19 on D24 had 6 at SS, worst 335.5 ps,
  five in the CRC check's step logic (R53).
- The return from answer to request on an unpaired NOP, payload or request is reasoned, and no bench run reaches
  it (R62).
- The two-end bench restarts module 0 only, with B's core reset after A's, runs every clock at exactly 1.0 GHz, and
  judges the pairing by STATUS and by the payload arriving intact and in order, not by reading the modules' pairing.
  Its link-up bound (65 + L + 136 slots of the later event) is looser than the specification's wording; the
  longest link-up used about 60% of it (F6b).
- When the block leaves request inside one of its request gaps, a change straight to up and an answer state that
  sent no answer look the same on the wire, and the bench's monitor takes the first, so `LINK_RESET` could be
  under-counted there; no bench run produces it. Where a second core reset comes before the block's first request
  reaches the wire, the monitor takes the identifier's inversion as unseen rather than checked.
- The message model restarts a forwarded clock only in request, and can end a core reset with no slot stepped in
  reset (M3).
- The per-lane document still tables D18 (SO13); SO19 met all 32 lanes at SS and FF on D24.
- Setup and hold hold with little margin on D24: +1.1 ps at SS and +0.4 ps at FF (SO19). Two clock buffers of
  `core_clk` were moved to LVT to make their leaves later (VT2).
- One mutant survives in control: the elastic buffer's read pointer freed at the first read beat instead of the
  last. It changes behaviour only when a beat 0 meets a full buffer, which no specified operation reaches: the
  write count peaked at 6 of 16 over every bench run, 20 `stopclock` seeds, +-244 ppm and an 8 us stop of
  `rx_clk1`; only a stopped core clock, which the specification does not allow, fills the buffer (scratch probe
  run MP1). That is an argument with measurements, not a proof.
- The `rtl` check rests 252 of 60,704 compare points on 20,000 random cycles rather than a proof (SO19; 257 in SO7).
- The cycle-8 replay decision still spans the strip (about 800 um, 18 ps of slack on D2).
- D27's main route (equal to D26's, 28 iterations, 1 h 56 min)
  left 2 violations on M4 at the east pin edge of elastic buffer 0's macro 3: its pins there are 24 nm squares on
  M4 every 96 nm, and two of their nets run on M5 tracks inside the macro's outline (x 241.980 and 242.028 um,
  edge at 242.072 um) and drop a via to M4 there, whose M4 enclosure meets the macro's M4 obstruction. Clearing
  the 92 nets around them before the ECO's route left the same two at the same places (run record "Closing run
  D27"), so a new route of the neighbourhood did not change the router's choice there. Nothing in the flow yet keeps M5 vias out of a macro's
  outline at its pin edge.
- The detailed-route stage is one make stage from the main route to the ECO's route: the database written after the
  router's own iterations is for reading, and a run stopped later in the stage starts the route again.
- Over the macros a net that crosses horizontally has only M6. A global route with M5 and M6 cut by 0.3 over every
  macro left 387 of overflow, and FastRoute reported a larger M6 resource with those regions than without them
  (G12), so that measure is not in the flow.
- Global routing does not always repeat at a fixed thread count: G4 and G6 differ by 8 ps, and D21 and D22, from
  the same commit on 12 threads and equal through the shift-mode hold repair, read -38.2 and -52.4 ps before the
  global route's repair, so every later stage differs. G11's global routes on 8 and 4 threads equalled D24's on 12.
- No ECO script or patch of an earlier layout stands outside the flow: the route's ECO and the threshold-voltage ECO
  are stages of the flow from synthesis, and D24 ran both. D24's threshold-voltage ECO ran on 8 threads (VT2), its
  earlier stages on 12.
- The design is about twice the planned cell count; the two packers hold most of the excess.
- The macros are streamed as their LEF outlines and pins, since the platform has no layout for them.
