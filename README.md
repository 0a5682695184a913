# Savaiite-FRT

Savaiite-FRT is the flit adapter between one UCIe die-to-die link and the chiplet fabric of a memory-expansion
chiplet: FEC, CRC-64 and go-back-N replay for 256-byte flits over two x16 modules, with a 512-bit datapath at
1.0 GHz. It is one flat block, `frt`, in ASAP7, taken from SystemVerilog to GDS with our own Yosys and OpenROAD Tcl
flow driven by make.

![routed layout, cells coloured by unit](runs/layout.png)

The picture is the layout routed in run D12 (SO11), finished without the ECO, with cells coloured by unit.
Transmit units stand in the west half (TX packer orange, replay controller with the flit builder red, `tx_merge` magenta) and receive units in the east half (FEC
decoder green, CRC check olive, host packer purple, delivery queue blue). Macros are grey: replay pairs at both ends,
elastic buffers over their lanes in the south band, delivery queue pairs along the north edge of the east half.
The upright gaps from x 296 to 372 um are the placement strips that spread the CRC check and the FEC decoder where
the routers of D10 and D11 left their last violations.

**Status: not signed off.** The last whole sign-off run, SO11 at commit 4f688dc, signs off layout D12 finished
without its ECO and ends SIGNOFF FAIL. D12 routes clean in 13 iterations (D11 left five violations after 30), so
routing and LVS pass (the command failed them only for their pending rows, which no longer matched and are now
removed), and the command's clocks, lock, rtl, structure, crossings, equivalence, gate simulation, power, IR drop
and parasitics checks pass too. Setup misses by 115.1 ps in the CRC check's `crc_ok` path, which is
launched from a late branch of core_clk's tap 6. Hold misses by 22.2 ps at FF into a delivery queue macro in both
modes, shift output hold by 7.4 ps at FF, and 9 pins exceed the slew limit at SS. core_clk insertion is 357.5 ps at
SS against 350 ps (D11 in SO10: 333.8 ps, met). DRC reports only M4.S.2 markers inside the kit's macro abstracts (a
pending row marked 'tool:', with the project's `m4_spacing` check standing in and passing). The ECO runs inside the
detailed-route session, since a fresh session's router routed every net again (run E5), and even an unchanged
routed layout stops it (FS1). On D12 its repair took setup from -115.1 to -30.6 ps and hold to +2 ps (the
resizer's estimates), but its second route in D12R2 left 202 of the repair's new nets open; the ECO is corrected
and now fails on an open net, and has not yet run a route. D15, which fixes the late branch of tap 6, improves
every figure at global route and is the next layout to route. Every open item stands in `signoff/pending` with its
best figure and cause. Release 1.0 is not made.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C with OCV | setup -115.1 ps (TNS -2,497 ps, 84 endpoints) in the CRC check's `crc_ok` path (miss) on D12 without its ECO; D11 -57.4 ps, D9 -78.1 ps | SO11, SO10, SO8 |
| hold at SS, TT and FF, both modes | no violation | -22.2 ps at FF into a delivery queue macro in both modes, -1.6 ps at TT; in shift, output hold -7.4 ps at FF on `host_data` (miss) on D12 without its ECO | SO11 |
| throughput, TX and RX | at most 4.0 core cycles per flit | 4.00 and 4.00, each over 1,100 flits | bench run `workload`, SO7 |
| ACK/NAK and replay latency | at most 10 core cycles | 10 by construction; RTL assertion and bench check at a fixed offset | F1 |
| cells | about 50,000 in the plan; at most 100,000 planned cells by the sign-off limits | 98,010 at synthesis, 115,845 placed cells on D12 | SO11 |
| standard-cell area | | 17,178.6 um2 on D12 | SO11 |
| macro area | | 9,737.7 um2 (20 macros) | P11 |
| SLVT share | at most 25% of cells | 24.7% on D12 | SO11 |
| outline | 5:1, die at most 52,174 um2 | die 507.6 x 101.52 um (5.000:1, 51,532 um2), core 505.44 x 99.36 um | SO7 |
| utilisation | 53% on the final layout | 54.05% on D12 | SO11 |
| routing | M1 to M7, no violation | M2 to M7; D12 routes clean and passes routing and LVS (D11: 5 router violations); DRC markers only inside the kit's macro abstracts (98 of M4.S.2 on D12; 'tool:' row, own check `m4_spacing` passes on D12) | SO11, SO10 |
| static IR drop | at most 3% per rail | 1.49% worst rail, 10.5 mV (estimate: macro power from Liberty) | SO11 |
| power | | 245.4 mW at TT on the workload run (estimate) | SO11 |
| core_clk insertion, skew | 350 ps, 80 ps | 357.5 ps (miss) and 74.3 ps at SS, 256.9 ps and 62.8 ps at FF on D12; D11 333.8 ps and 61.6 ps (met) | SO11, SO10 |
| host_clk insertion, skew | 350 ps, 80 ps | 256.1 ps, 57.7 ps at SS on D12 | SO11 |
| forwarded clocks | 350 ps insertion; 30 ps per lane, 80 ps per module | rx_clk0 165.4 ps, worst lane 4.5 ps, module 17.5 ps; rx_clk1 239.9 ps, worst lane 27.1 ps, module 48.0 ps, at SS on D12 | SO11 |
| per-lane interface slack | met at SS and FF | 32 of 32 lanes met at SS and FF on D12 (SO11) and D11 (SO10); "Savaiite-FRT per-lane interface timing" tables D11's | SO11, SO10 |
| coverage | 90% of lines and branches | 99.32% of lines, 98.75% of branches | function sign-off at f3e93e1 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control | function sign-off at f3e93e1; SO7 passes |
| bench time | 40 s for all runs | 25.5 s | function sign-off at f3e93e1 |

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
  one buffer stays alone, and an answer flit takes the link up only once a slot start has found both buffers empty.
  The bench run `stopclock` passes on seeds 1 to 20 and fails on seeds 1 to 8 with the earlier RTL (F2); the function sign-off
  passes bench (25.5 s), coverage and mutants at f3e93e1.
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
  D12 misses it again (357.5 ps, SO11), on one late branch.
- Hand-off views stand alone and are checked against the block's own port timing (V1); SO7 wrote them again for
  D8 and SO10 for D11, and both views checks passed. The integration notes and the per-lane report exist
  ("Savaiite-FRT integration notes", and "Savaiite-FRT per-lane interface timing" from SO10's tables on D11).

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
  `place_cuts.rpt`). Global routing repairs slew, setup and hold on global-route parasitics before detailed
  routing. The detailed-route stage writes the routed layout (`7_route_before_eco.odb`), repairs slew, hold and
  setup in the functional mode on its extraction, and routes the changed nets again in the same session, since
  the router tells the changed nets only there (runs E5, FS1); `ECO=0` stops at the route. The finishing stage
  stops on a cell named like a net.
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
- The test command is `make ci` (`.ci/run`). It runs, side by side on pinned threads, the reference-model checks,
  `signoff run signoff/frt.toml --only lock,design,bench,mutants,coverage`, the four-state simulation and its bad
  input, the flow through global placement, `signoff run --early` on the global placement, and the floorplan check,
  which legalises the global placement in memory, with its bad input. The last local run of `.ci/run` from a clean
  clone with an empty HOME (commit 2d52263) passed its 9 steps in 26 min 7 s on 4 threads on an otherwise idle
  machine, against the 20 minutes aimed at: the flow through global placement took 22 min 20 s, `signoff run
  --early` 3 min 47 s after it and the floorplan check 64 s beside that, with the function sign-off (5 min 25 s)
  beside the flow. The run before it (commit 94c0282, beside a global route and a detailed route) took 25 min 21 s. Synthesis maps its modules side by side, one process a module on the
  flow's threads, which gives the same netlist byte for byte: 173 s in a scratch run beside a detailed route,
  against 404 s in one process (commit cf911af). The floorplan check looks each net's driver up once: 50 to 60 s,
  against 278 to 329 s before (commits 9f2d22f and cf911af). With 8 threads for the flow (`CI_THREADS=8`, commit
  cf911af) a run took 28 min 35 s against 28 min 54 s on 4, so CI keeps 4.

## Open items

Every miss of the last whole sign-off run and every figure not yet measured on a routed layout stands in
`signoff/pending`, the sign-off command's under its own keys and the project's target scripts under keys without a
colon.

- DRC: the command's only markers (M4.S.2, 98 in SO11) lie inside the kit's fakeram and fakeregfile abstracts,
  between a pin at the macro edge and a supply pin of the same macro 24 nm inside it. No change in the block can
  remove them, so the pending row starts with 'tool:', and the project's own `make m4_spacing` stands in: it holds
  the block's M4 line ends to 40 nm against each other and the macros' pins, finds 4 misses on D5, passes on D7 to
  D12, and fails on a planted stub.
- Setup misses by 115.1 ps on the CRC check's `crc_ok` path on D12 (SO11; D11 -57.4 ps in SO10). The launching
  register `u_fec_decoder/fec_beat[227]_reg` is clocked at 353.8 ps and `crc_ok_reg` at 268.6 ps: the launch hangs
  on a branch of core_clk's tap 6 whose last-level buffers the tree builder left 35 and 38 um from their leaves,
  and a tenth of that tap's registers come about 30 ps after the other taps' on the global-route estimate. The
  paths into the FEC decoder's beat registers have 149 ps or more of slack, while the worst path from `crc_ok_reg`
  misses by 16.6 ps, so the fix is an earlier launch, not a later capture. D14, a trial with the placement strips
  lifted while the tree builder runs, put those buffers beside their leaves, but the branch came out later still
  once the clock nets were globally routed. The cause is the branch's second-level net, which also carries the
  clock buffers of three delivery queue macros 60 um north, moved up to that level by the tree stage to clock the
  macros earlier: their wire delays every register below it. D15, a trial in which such a buffer stands beside
  its new driver, removes tap 6's late tenth (90th percentile 294.2 ps against 319.8 ps on the global-route
  estimate), though two replay macros stay 27.5 ps late, whose buffers then cannot move up. At global route D15
  has setup -19.6 ps (D12 -30.4 ps), hold +2.0 ps and 63 of layer overflow (D12 112). The change is merged;
  D15 has not been routed.
- core_clk insertion is 357.5 ps at SS on D12 against 350 ps (SO11), at a register of the same late branch; D11
  met it with 333.8 ps (SO10).
- Hold misses by 22.2 ps at FF into delivery queue macro 1's `wen_in` (267 endpoints) and by 1.6 ps at TT, and 9
  pins exceed the slew limit at SS, in the CRC check's step logic and on placement buffers (SO11). The ECO repairs
  both on estimates.
- In shift, output hold misses by 7.4 ps at FF on `host_data` with 106 of 1,142 outputs short (SO11; SO10 -7.3 ps
  with 100), although the shift-mode repair after the tree now holds the outputs to a 50 ps allowance (R48). The
  `pl_data` inputs, held to 30 ps, are no longer the worst shift hold path (SO10: -24.7 ps). A shift-mode repair of
  the routed layout is not possible in the ECO's session, whose constraints are the functional mode's (MM1).
- The ECO has not yet completed on a routed layout. It runs in the detailed-route session, since a router of a
  session of its own routed every net again (E1 to E5) and stops with DRT-1231 even on an unchanged routed layout
  (FS1). It now locks the unchanged cells while the detailed placer legalises the new ones (EL1), and aims setup
  10 ps above zero for the changed nets that it times without wires. On D12 its repair took setup from -115.1 to
  -30.6 ps and hold from -22.2 to +2.0 ps (the resizer's estimates) with 2,737 nets changed. The second route was
  killed for memory while a sign-off run shared the machine. Its rerun (D12R2) ended with 0 violations after 13
  iterations, but left 202 of the repair's new nets with no guide and no wire, because the incremental global
  router was started only after the repair. Extracted so, setup is -65.1 ps in the flit encoder's CRC and hold
  -7.2 ps, both optimistic. The ECO now starts the incremental router before the repair and fails on any net left
  without guides or wires; that version has not yet run a route (run records, "Closing runs EL1 and D12's
  route").
- Detailed routing searches up to 30 iterations: D8 needed 10, D9 22 and D12 13.
- One mutant survives in control: the elastic buffer's read pointer freed at the first read beat instead of the
  last. It changes behaviour only when a beat 0 meets a full buffer, which no specified operation reaches: the
  write count peaked at 6 of 16 over every bench run, 20 `stopclock` seeds, +-244 ppm and an 8 us stop of
  `rx_clk1`; only a stopped core clock, which the specification does not allow, fills the buffer (scratch probe
  run MP1). That is an argument with measurements, not a proof.
- The `rtl` check rests 257 of 60,677 compare points on 20,000 random cycles rather than a proof (SO7).
- The cycle-8 replay decision still spans the strip (about 800 um, 18 ps of slack on D2).
- Global routing does not repeat exactly at a fixed thread count (G4 and G6 differ by 8 ps).
- The design is about twice the planned cell count; the two packers hold most of the excess.
- The macros are streamed as their LEF outlines and pins, since the platform has no layout for them.
- CI takes about 26 minutes against the 20 aimed at: 26 min 7 s for 9 of 9 steps at commit 2d52263 on an otherwise
  idle machine (25 min 21 s at 94c0282 beside a global route). The flow through global placement takes 22 of them
  on CI's 4 threads (synthesis 2, scan 5 and global placement 11 minutes), and `signoff run --early` 4 after it.
