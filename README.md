# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Release 2.2 layout](runs/routed_metal.png)

The picture is the routed layout of release 2.2's candidate, metal-only ECO 2 on release 2.1 (`eco/metal_image.tcl` on
its final database, scaled to 800 pixels): the 47 nets whose pins changed and the 19 spares that drive them in
yellow, in the eight lane strips and the south strip.

## Status

**Release 2.1 (commit `285fe16`) is the latest release. Release 2.2, metal-only ECO 2 on it, is not signed off:** its
candidate layout keeps corner-spacing markers where the route moved neighbours of the changed nets, which stand in
`signoff/pending`. The candidate (scripts of commit `7f4eba8`, whose route passes ran one at a time by hand) edited
release 2.1's final database from release 2.1's release run (a copy of that build folder, whose files are the release
run's byte for byte). `signoff run signoff/deframer_metal.toml` on it gave `SIGNOFF FAIL deframer_metal: 27 passed;
failed: routing, drc`; every other group passed, `frozen`, `equiv`, `bench`, `coverage`, `mutants`, `gatesim`, timing
and IR among them. The own checks (four-state simulation of the patched RTL and of the final netlist, cell mix, clock
trees in both modes at SS, TT and FF, the scan flush through all eight chains), the spare check with its six bad cases
and the mask change list with its bad case passed on its layout; the view checks were not run on it. The release run,
`make metal-signoff` in a clean clone from an empty build folder, was started beside the candidate and had reached
release 2.1's detailed routing (`runs/metal_eco_2.rst`, section Release run). Releases 2.1, 2.0 (`1d8560c`), 1.1
(`e144165`) and 1.0 (`bc1970d`) stay signed off, and the stage inputs that `make compact-*`, `make signoff` and `make
eco-signoff` hash are unchanged. CI (`.ci/run`) passed on clean clones of commits `52ebf76` (6 passed, 0 failed, 564
s) and `3eba8ce` (6 passed, 0 failed, 417 s); the commits after `3eba8ce` change only the README and the integration
notes.

The figures below come from the candidate run, except where a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| The change | lock lost only by a fourth miss; `ID` 0x44465202 (integration notes, section Release 2.2) | patched RTL, specification, interface document, bench and model; equivalence with the patched RTL's synthesis 6 of 6 items | `eco/loss_by_misses*.patch`; `signoff run`, equiv |
| Metal only | no cell added, removed, moved or resized; base layers, clock trees, pins, pin order, outline, M5 to M9 and V4 to V9 unchanged; at most 200 nets rerouted | `frozen` 16 of 16 items; goals cells_added, cells_removed, cells_moved, cells_resized 0, nets_rerouted 66 | `signoff run`, frozen and goals |
| Masks | as few as the change needs | seven: M1, V1, M2, V2, M3, V3, M4; every other GDS layer as release 2.1's | `make metal-mask-changes`; its bad case (one M6 box) listed as M6 alone |
| Spares used | the committed table; each cluster used keeps a `BUFx4f` or two inverters free | 19 of 572 (`eco/spares_used.csv`): 2 in each lane's `c01`, 1 in `south_strip_c01`, 2 in `south_strip_c02`; each keeps its `BUFx4f` and an `INVx1` | `make metal-spares`; six bad cases refused (`make metal-test-spares`) |
| Design and bench checks on the patched copy | pass | design 14/14, bench 18/18 with `+test=errors,lock_lost,lane_disable` | `signoff run`, design and bench |
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Coverage | at least 90% | lines 99.7%, branches 99.4% | `signoff run`, coverage |
| Mutants caught | at least 85%, and 70% in control | 93.3%, 95% in control; survivors 10, 11 and 106 | `signoff run`, mutants |
| Routing | no marker | 10 corner-spacing markers (1 on M2, 9 on M3) in `routing`, 5 of rule M3.S.6 in `drc`, where the route again moved neighbours; pending | `eco/metal_check.tcl`; `signoff run`, routing and drc |
| Setup slack, routed and extracted | at least 0 | func: +15.5 ps (SS), +204.4 (TT), +280.6 (FF) | `flow/compact/timing.tcl` on the ECO's SPEF; `signoff run`, slack |
| Hold slack, routed and extracted | at least 0 | func: +26.2 / +13.5 / +4.3 ps; shift: +7.7 / +4.6 / +1.5 ps (SS / TT / FF) | the same |
| Changed paths | read before and after the edit | setup at the changed registers +265.4 / +265.5 ps (SS), lane 7 +312.3 / +282.3; hold through the changed nets +51.8 / +52.4 ps (FF), +75.4 / +76.2 (TT) | `make metal-paths` |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 240.1 ps, 203.5 ps (SS) | `scripts/clock_tree.tcl` on the ECO's SPEF |
| Skew, SRAM pins included | at most 80 ps | `clk_core` 61.2 ps, `clk_fec` 60.7 ps (SS) | the same |
| Clock-pin slew at TT | at most 60 ps | 19.4 ps | `signoff run`, clocks |
| Hold buffers | at most 8% of the design's cell area | 3.49% (shift 0.74, SRAM pins 0.48, crossings 0.00, functional 2.27), the spares in use counted apart | `scripts/cell_mix.tcl` with the table |
| SLVT cells | at most 25% | 3.0% (1,690 of 55,936 design cells; the 19 spares in use are LVT) | `scripts/cell_mix.tcl` |
| Static IR drop | at most 3% per rail | 2.20% VDD, 2.36% VSS at 115.7 mW | `signoff run`, ir |
| Sign-off | SIGNOFF PASS | `SIGNOFF FAIL deframer_metal: 27 passed; failed: routing, drc` | `signoff run signoff/deframer_metal.toml` on the candidate |

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| 2.2 (not signed off) | candidate `7f4eba8` | Metal-only ECO 2 on release 2.1: lock lost only by misses, `ID` 0x44465202, in 19 spares and seven masks (M1 to M4, V1 to V3) | candidate on release 2.1's release-run database: `SIGNOFF FAIL deframer_metal: 27 passed; failed: routing, drc`, both pending; the release run from an empty folder is open | [runs/metal_eco_2.rst](runs/metal_eco_2.rst) |
| 2.1 | `285fe16` | Release 2.0 with 44 clusters of spare cells | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/spares_2_1.rst](runs/spares_2_1.rst) |
| 2.0 | `1d8560c` | Compact derivative: release 1.1 on a 165.456 x 100.440 um outline; rebuilt by `make compact-*` at its commit | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/compact_2_0.rst](runs/compact_2_0.rst) |
| 1.1 | `e144165` | ECO 1, lock-lost bit, on release 1.0's layout | `make eco-signoff`, `SIGNOFF PASS deframer_eco: 28 passed` | [runs/eco_1.rst](runs/eco_1.rst) |
| 1.0 | `bc1970d` | The block | `make signoff`, `SIGNOFF PASS deframer: 27 passed` | [runs/release_1_0.rst](runs/release_1_0.rst) |

`make compact-*` and `build/compact` build release 2.1, and `make metal-*` and `build/metal` release 2.2 on it; release 2.0 rebuilds from its commit `1d8560c`.

## Release 2.2: metal-only ECO 2

Release 2.2 changes two things at the registers, in the metal layers of release 2.1 alone (integration notes, section
Release 2.2). `LANE_STATUS[s]` bit 3 is set only when lane s leaves LOCKED by its fourth consecutive miss, so that
disabling a lane, which the host does as subcarriers are assigned and taken away, raises no alarm. `ID` reads
`0x44465202`. The RTL, specification, interface document, testbench and model change by patches in `eco/`
(`loss_by_misses.patch`, `loss_by_misses_bench.patch`) that make applies after ECO 1's to a copy in
`build/metal/source`; `rtl/` and `tb/` stay as they are.

- `eco/metal_edit.tcl` finds the lock-lost and identifier logic by query in release 2.1's final database and wires
  19 spares (`eco/spares_used.csv`): an inverter and a NAND2 per lane that put the run enable on the loss term, a
  spare inverter whose tied input makes a constant 1 that removes bit 0's identifier term, and an inverter with an
  OAI22 that adds it to bit 1. It changes no pin of a net with wires above M4, and in lane 7, whose state decode and
  loss net run on M5, the run enable joins the compare's input instead of the decode (30 ps of that flop's 312 ps of
  setup slack at SS).
- `eco/metal_route.tcl` routes the 47 changed nets on M2 to M4 in a scratch session from the DEF, with every other net
  held as special shapes, and `eco/metal_splice.tcl` copies their wires into the edited database. No cell is added,
  removed, moved or resized, and the fill, clock trees and power grid stay as they are.
- The router checks no corner spacing or end-of-line rule between its wires and special shapes, so
  `eco/metal_check.tcl` runs the router's own rule check on the spliced database, and the nets that its markers name
  are routed again with their movable neighbours and keep-outs, up to five times. On the candidate the markers on
  changed nets went from 21 to 2, but neighbours that the passes moved left markers of their own (open items).
- `make metal-paths` reads setup at the changed registers and hold on every path through each changed net on
  release 2.1's extracted layout and on the ECO's: worst setup +265.4 and +265.5 ps (SS), worst hold +51.8 and +52.4 ps
  (FF). No hold fix was needed.
- `scripts/mask_changes.py` writes the mask change list, an XOR of the two GDS files: M1, V1, M2, V2, M3, V3 and M4
  change, every other layer is release 2.1's. `scripts/check_spares.tcl` and `scripts/cell_mix.tcl` hold the spares in
  use to the committed table.

What was found on the way (`runs/metal_eco_2.rst`):

- The first sign-off run failed `routing` and `drc` on 20 corner-spacing markers between changed nets and held
  neighbours, which the scratch route had not reported. That led to the rule check and the routes again.

- The first edit changed pins of three nets with wires on M5 and M6, which the route on M4 and below would have moved
  off those masks. The edit now refuses such a net and takes an equivalent one, or, in lane 7, another input.
- Net names read from the edit's list through `lindex` lost their backslashes, so one route held 11 changed nets as
  special and left them unrouted. The scripts now read each name verbatim and stop on a name that the DEF lacks.
- The scratch route takes 20 to 24 minutes at 8 threads, most of it in the router's pin access over the whole die.

## Earlier releases

The full targets tables and notes of releases 2.1, 2.0, 1.1 and 1.0 are kept in [Release history](doc/release_history.rst).
Release 2.1's layout is `runs/routed_spares.png`, release 2.0's `runs/routed_compact.png`, release 1.1's
`runs/routed_eco.png`, and release 1.0's `runs/routed.png`.

## Open items

[Release history](doc/release_history.rst) gives the causes of the earlier releases' items.

- Release 2.2 is not signed off: `routing` and `drc` fail on 10 and 5 corner-spacing markers (`signoff/pending`).
  The scratch route does not check corner spacing against held special shapes, and the project's rule check, which
  took the markers on changed nets from 21 to 2 in five passes, counted only markers naming a changed net, so it
  missed those of neighbours that a pass had moved, `lane_symbols[277]` into the crossbar among them. The check now
  counts every net routed so far. A later pass can also keep long neighbours held and move the changed net instead,
  or choose another copy of the word decode for the OAI22. Each pass takes 12 to 25 minutes, most of it in pin access
  over the whole die.
- Release 2.2's release run has not finished. It builds release 2.1's layout in a clean clone of commit `58bee8a`,
  started with an empty build folder, whose stage inputs for that layout are those of every later commit; once the
  route of the ECO closes, the clone moves to the release commit and `make metal-signoff` and `make
  metal-check-views` run in the same folder. Until then release 2.2 is not declared.
- `make metal-check-views` was not run on the candidate, so release 2.2's views and their checks are open.
- In lane 7 the run enable joins the loss gate's compare input, behind the next-state logic, against the plan's early
  side, because the state decode and the loss net run on M5 and any change of their pins would change that mask. It
  costs 30 ps of setup slack at SS on that lane's lock-lost flop (+282.3 ps left).
- The integration notes' steps of section Using the spares (an incremental global route and a detailed route on the
  database) let the router reroute neighbours; section Release 2.2 gives the scratch-session route that holds them.
- The two bad cases of `make test-cell-mix` stop on the dont_touch spares (ODB-0368, ODB-0372) on any database that
  holds spares, so they run only on release 1.0's; the cell mix itself runs on every layout.
- The spare check forbids any pin of a spare in use on a clock net, so a later ECO that clocks a spare flop must change
  that rule.

- The last repair's ECO route needs a wider window than the released session's on release 2.1's layout. The cause of
  the router's stop in the small window (`vector<bool>::_M_fill_insert`) and of the DRT-1231 at an untouched flop in
  the first session was not found; the wider window is a way round it, not a fix. The sign-off command's notes
  (closing, section asap7) report the same DRT-1231 on untouched nets after an ECO's detailed route.
- Release 2.1's shift repair added five hold buffers after detailed routing for -10.9 ps at FF on an SRAM write-data
  pin, which the clock tree stage's shift repair did not see and the global-route stage does not repair. A reading of
  that path on the candidate's global routes gave +11.0 ps, since they put 6.5 fF on the launching flop's output net
  against 1.1 fF routed (`runs/spares_2_1.rst`), so a shift repair there would not have caught it either. The buffers
  then need an ECO route, which is where the router stops (the item above).
- Release 2.0's release run started from the build folder of the first full run (commit `dfeb7ab`), whose stage
  inputs up to detailed routing are those of `1d8560c`. A build of `1d8560c` from an empty folder has not been run.
- `flow/compact/floorplan.tcl`, `power_grid.tcl` and `timing.tcl` repeat most of the released `flow/floorplan.tcl`,
  `flow/power_grid.tcl` and `flow/timing.tcl`, and `flow/compact/corner.tcl` the Liberty copy of `eco/repair.tcl`,
  because the released files stay as they are so that `make signoff` and `make eco-signoff` rebuild releases 1.0 and
  1.1; `flow/compact/reroute_again.tcl` repeats the twelve lines of `eco/reroute_again.tcl` around its window. A later
  release can make both outlines share one script.
- Release 2.0's shift hold at FF is +0.55 ps, on a path into the register file's acknowledge synchroniser, against
  the release's +1.3 ps. The derivative's clock tree and global-route repairs (`flow/cts_repair.tcl`,
  `flow/shift_repair.tcl`, `flow/route.tcl`) read shift hold as the released flow does; only its final repair and
  reports read it as sign-off does.
- `scripts/spare_plan.tcl` prints the specification's spare tables from release 2.0's placed database, which only a
  build of release 2.0's commit makes, so no make target runs it.

- The frozen check's `except` does not list the 269 fill cells taken out under ECO 1's new cells, because the check
  does not count fill under `placement` and fails an `except` entry that matches no change. The ECO's reports
  (`eco_cells*.txt`) list them.
- The code that walks a net's wire shapes is repeated in `eco/cells.tcl` and `eco/reroute.tcl`, and again in
  `eco/metal_route.tcl` and `eco/metal_wires.tcl`. It is left as run, since an edit of either ECO's scripts would
  rebuild it.
- Mutant survivors 10, 11 and 106 remain.
- `flow/timing.tcl` still reads shift hold at FF higher than sign-off does (+2.7 against +1.3 ps on the ECO's layout).
  The ECO's repair reads it as sign-off does.
- The frozen release flow keeps its ECO stage, which makes only Vt swaps. The ECO's own script settles this for ECO 1.
- Sign-off models each SRAM at 9.2 mW, and the grid meets 3% at that figure. The requirement names 3 mW.
- The SRAM has one typical view, so its paths, its share of the skew, power and drop are estimates.
- The views hold one SPEF for every corner, because the kit has one set of extraction rules.
- `drc` runs the deck on a draw of windows: 40 of the released die's 198, and 38 of the compact die's 187.
- A clean clone has no locked limits beside it, so its `lock` check reads N/A.

## Building

The project needs the machine's installed tools: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, `jq`, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a plain folder (link
it to a cache by hand if you like).

| Command | What it does |
|---|---|
| `make ci` | The test command, for release 2.2: `signoff run --only lock` (with release 1.0's design check), `signoff run --only design,bench,coverage,mutants` on ECO 2's patched copy, and release 2.1's flow through global placement with its constraint and supply checks, its floorplan check with the bad cases, the stitcher's guard and `signoff run --early`. Prints each step's time and `N passed, N failed`. |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, placement with repair, reports and the picture |
| `make scan cts route gds` | Scan chains, clock trees with repair in both modes, routing with the ECO stage, and the GDS, one stage at a time |
| `make own-checks` | The project's own checks: four-state simulation, cell mix and hold buffers by cause, clock skew and insertion, and the scan shift through every chain |
| `make signoff` | The whole flow to GDS, then `signoff run signoff/deframer.toml` and the own checks (hours) |
| `make views` | The hand-off views from the final database: GDS, LEF abstract, Liberty for `func` and `shift` at SS, TT and FF, netlists with and without supply pins, SPEF, stand-alone SDC per mode and corner, pin table and hold buffers by cause; `make check-views` holds them to each other and to the RTL, and `make test-check-views` shows it refusing two bad views |
| `make eco-ci` | ECO 1's design and bench checks on its patched copy |
| `make eco-source eco-synth eco-edit eco` | ECO 1: the patched copy, its synthesis, the edit of the released database with its route, and the repair in both modes |
| `make eco-signoff` | ECO 1 on a built release 1.0: `signoff run signoff/deframer_eco.toml` and the own checks on the ECO's layout |
| `make eco-views eco-check-views` | The hand-off views of the ECO's layout in `build/eco/views`, and their checks |
| `make compact-place` | The compact derivative through placement, in `build/compact` |
| `make compact-signoff` | The compact derivative's whole flow to GDS, `signoff run signoff/deframer_compact.toml`, the own checks on its layout, and the spare check with its bad cases (`make compact-spares compact-test-spares`) |
| `make compact-views compact-check-views` | The derivative's hand-off views in `build/compact/views` with the spare report `spares.csv`, and their checks |
| `make compact-ci` | The derivative through global placement with its spares, the flow's constraint and supply checks, its floorplan check with the spare rules and the bad cases, the stitcher's guard on its bad cases, and `signoff run --early` (`make ci` runs these side by side) |
| `make metal-source metal-synth metal-edit metal` | ECO 2: the patched copy, its synthesis, the edit of release 2.1's final database, and the scratch route with the splice and extraction, in `build/metal` |
| `make metal-final metal-paths` | ECO 2's timing in both modes at SS, TT and FF, clock trees, pictures, and the slack of the changed paths before and after |
| `make metal-signoff` | Release 2.1's layout if it is not built, then ECO 2, `signoff run signoff/deframer_metal.toml`, the own checks, the spare check with its bad cases (`make metal-spares metal-test-spares`) and the mask change list with its bad case (`make metal-mask-changes metal-test-mask-changes`) |
| `make metal-views metal-check-views` | ECO 2's hand-off views in `build/metal/views`, with `spares.csv` and `mask_changes.csv`, and their checks |
| `make metal-ci` | ECO 2's design, bench, coverage and mutants on the patched copy (part of `make ci`) |
| `make compact-spare-clocks` | Prints the integration notes' table of clock leaf nets near each spare cluster from the derivative's final database (`RUN` names the run in its caption) |
| `make integration-tables` | Prints the clock insertion and port budget tables of `doc/integration.rst` from the views (`RUN` names the run in their captions) |

CI checks the current release, 2.2, and keeps release 1.0's design check beside the lock. The frozen releases' bench,
coverage and mutants, ECO 1's design and bench checks and the full-size flow through global placement left CI with
release 2.2, so that it fits its 20 minutes. Their sources still reach CI, because the patched copy that CI tests is
made from `rtl/`, `tb/`, `sim/` and `design.json` through ECO 1's patch, and `lock` holds `rtl/`, `tb/` and the limits
to the locked copy. The full-size flow reads floorplan, power grid and placement scripts that no later change touches,
and `make signoff` rebuilds it; run `make ci-flow test-checks` and `make eco-ci` by hand after a change to a shared
script.

`ROUTE_ITERATIONS` caps the detailed router's passes (64 by default). The release 1.0 run took 1 h 52 min to the GDS
at 12 threads (detailed routing 52 minutes), and `signoff run` another 26 minutes.
The release 1.1 run (`make eco-signoff` with release 1.0's build in place) took 1 h 41 min at 12 threads, 45 minutes
of it for the ECO's edit, route and repair, and `make eco-check-views` another 14 minutes.
The compact derivative's first full run took 6,547 s of stages to the GDS at 12 threads (detailed routing 63
minutes), and its sign-off run 24 minutes. Release 2.1's second full run took 5,943 s from synthesis to the end of
detailed routing (68 minutes of detailed routing), and the candidate's stages from the fill, with the last repair's
three ECO route sessions, about 100 minutes. The release run of release 2.1 took 22,234 s for `make compact-signoff`
at 12 threads, from synthesis to the spare check, on a machine that took 6,646 s for the same detailed routing, and
`make compact-check-views` 1,547 s beside its sign-off run. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and so does `make compact-signoff` with the same flag for the derivative's rows. The clock trim
runs in `flow/route.tcl` on the global routes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `deframer.sv` is the top |
| `sim/` | models for simulation only: the SRAM and three kit cells |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis script and the Tcl flow, one file a stage; `flow/compact/` holds the derivative's own files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of release 1.0, of ECO 1, of the compact derivative and of ECO 2, locked limits, pending items |
| `eco/` | ECO 1 and ECO 2: RTL, document and bench patches, the edits, repair and routing scripts, ECO 2's table of spares used, and their make targets |
| `doc/` | specification, interface, design review, integration notes, release history, generated pin table |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs that the own checks must reject, the spare rules' among them |
