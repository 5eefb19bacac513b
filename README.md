# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Release 2.3 layout](runs/routed_2_3.png)

The picture is the routed layout of release 2.3, ECO 3 on release 2.2 (`flow/image_routed.tcl`, scaled to 800
pixels): the lane strips in the west, the north band under both pin groups, and the eight SRAMs in two rows of
mirrored pairs in the east.

## Status

**Release 2.3 is signed off. It is ECO 3 on release 2.2, and its release commit is `c06d91f`; later commits change
only documents and two comment lines of its sign-off configuration.** ECO 3 mends the frame numbering of a new
numbering, after a time with no lane locked, as an edit of release 2.2's routed database in the clean clone that built
release 2.2 (`runs/eco_3.rst`). `make numbering THREADS=10` ran the edit and its route at commit `0c077e9`, and
`make numbering-final numbering-gds` the timing, picture and GDS. At `c06d91f`, which changes no input of those stages,
`make numbering-signoff THREADS=10 SIGNOFF_FLAGS="-j 10 --record"` synthesised the patched copy and gave
`SIGNOFF PASS deframer_numbering: 28 passed` (`signoff` 1.6d), with `frozen` and the ECO's goals among them, and
`make numbering-check-views THREADS=3` wrote the hand-off views again and passed their checks. The own checks passed on
the ECO's layout: four-state simulation of the patched RTL and of the final netlist, the cell mix, the clock trees in
both modes at SS, TT and FF, the scan flush through all eight chains, the spare check with its seven bad cases
refused, and the pointer delays. In the clone `lock` reads N/A; `signoff run --only lock` passed in the working
checkout.

The bench's run with the handover tests now holds ECO 3's two tests, `numbering_restart` and `numbering_last_lock`.
`signoff run --only design,bench` failed that run on release 2.2's copy and on ECO 3's first copy, which had only the
register clear, and passed all 18 runs on the mended copy, as did the sign-off run.

Release 2.2 (`7b2e183`) stays signed off, and `make compact-*` still builds it, since ECO 3 edits its final database.
Releases 2.1 (`285fe16`), 2.0 (`1d8560c`), 1.1 (`e144165`) and 1.0 (`bc1970d`) stay signed off and rebuild at their
own commits, since the constraints that their flows read have changed. The metal-only ECO 2 on release 2.1, which
release 2.2 replaced, did not close its route and was not released; its scripts run at commit `ca5f1b7` (release
history, section Metal-only ECO 2 on release 2.1). CI (`.ci/run`) passed on a clean clone of commit `72add23` (6
passed, 0 failed, 874 s), whose function step ran the bench with the two new tests, coverage and mutants on the mended
copy; the commits after it change only the README.

The figures below come from release 2.3's run (`c06d91f`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, routed and extracted | at least 0 | func: `clk_core` +20.1 ps, `clk_fec` +31.8 ps (SS); +244.1 (TT), +284.9 (FF) | `flow/compact/timing.tcl` on the final SPEF |
| Hold slack, routed and extracted | at least 0 | func: +27.9 / +13.1 / +3.2 ps; shift: +7.9 / +5.9 / +2.0 ps (SS / TT / FF) | the same |
| Gray pointer bits | at most 700 ps each | worst bit 252.2 / 171.2 / 126.5 ps (SS / TT / FF), 447.8 ps below the bound at SS; widest spread within one pointer 71.3 ps (SS) | `make numbering-pointer-delays` |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 242.2 ps, 210.0 ps (SS) | `scripts/clock_tree.tcl` on the final SPEF |
| Skew, SRAM pins included | at most 80 ps | `clk_core` 63.3 ps, `clk_fec` 57.8 ps (SS) | the same |
| Routing | no marker | 0 after the ECO's route (one fresh session, 124, 1 and 0 markers); the repairs changed nothing | `flow/compact/reroute_again.tcl` |
| Clock-pin slew at TT | at most 60 ps | 20.5 ps | `signoff run`, clocks |
| Hold buffers | at most 8% of the design's cell area | 3.39% (shift 0.74, SRAM pins 0.47, crossings 0.00, functional 2.18), spares left out; the ECO added none | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | 3.1% (1,713 of 55,917 design cells) | `scripts/cell_mix.tcl` |
| Static IR drop | at most 3% per rail | 2.01% VDD, 2.15% VSS at 115.75 mW | `signoff run`, ir |
| ECO goals | no cell moved, at most 100 cells added and 500 nets rerouted | 0 moved, 12 added, 28 nets rerouted; `frozen` 6 of 6 (ports, pins, pin order, outline, placement, clock trees) | `signoff run`, goals and frozen |
| Design and bench checks on the mended copy | pass | design 14 of 14, bench 18 of 18 | `signoff run`, design and bench |
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Coverage | at least 90% | lines 99.7%, branches 99.4% | `signoff run`, coverage |
| Mutants caught | at least 85%, and 70% in control | 93.3%, 95% in control; survivors 10, 11 and 106 | `signoff run`, mutants |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS deframer_numbering: 28 passed` | `signoff run signoff/deframer_numbering.toml` |

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| 2.3 | `c06d91f` | ECO 3 on release 2.2: frame numbering after a time with no lane locked | `make numbering-signoff`, `SIGNOFF PASS deframer_numbering: 28 passed` | [runs/eco_3.rst](runs/eco_3.rst) |
| 2.2 | `7b2e183` | Release 2.1's outline with ECO 2's change and four repairs, a new layout | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/release_2_2.rst](runs/release_2_2.rst) |
| 2.1 | `285fe16` | Release 2.0 with 44 clusters of spare cells | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/spares_2_1.rst](runs/spares_2_1.rst) |
| 2.0 | `1d8560c` | Compact derivative: release 1.1 on a 165.456 x 100.440 um outline | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/compact_2_0.rst](runs/compact_2_0.rst) |
| 1.1 | `e144165` | ECO 1, lock-lost bit, on release 1.0's layout | `make eco-signoff`, `SIGNOFF PASS deframer_eco: 28 passed` | [runs/eco_1.rst](runs/eco_1.rst) |
| 1.0 | `bc1970d` | The block | `make signoff`, `SIGNOFF PASS deframer: 27 passed` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| ECO 2 (not released) | `7f4eba8` (candidate) | Metal-only ECO 2 on release 2.1 | `SIGNOFF FAIL deframer_metal: 27 passed; failed: routing, drc` | [runs/metal_eco_2.rst](runs/metal_eco_2.rst) |

`make compact-*` and `build/compact` build release 2.2, and `make numbering-*` and `build/numbering` release 2.3 from
it. Every earlier release rebuilds from its own commit.

## Release 2.3

Release 2.3 changes one thing at the registers (integration notes, section Release 2.3). When no lane is locked, the
frame reference clears to frame 0, and the next lane to lock and every lane that verifies with it start from frame 0.
`REFERENCE` bits 2:0 and 7:4 read 0 while bit 3 is 0. In release 2.2 a lane that locked in the cycle after the first
lock of a new numbering, or in the cycle after the last lock was lost, took the previous numbering's number, and a
handover to it before its first frame end carried that number on. `ID` still reads `0x44465202`.

The RTL, bench and document changes are patches in `eco/` that make applies in order to a copy of `rtl/`, `tb/`,
`doc/`, `sim/` and `design.json`: `lock_lost.patch` and `lock_lost_bench.patch` (ECO 1), `loss_by_misses.patch` and
`loss_by_misses_bench.patch` (ECO 2), `repairs.patch` and `repairs_bench.patch` (release 2.2's repairs and their
tests) and `documents.patch` make release 2.2's copy in `build/compact/source`, and `numbering.patch` and
`numbering_bench.patch` (ECO 3 and its tests) then make release 2.3's in `build/numbering/source`. `rtl/` and `tb/` stay
as release 1.0 froze them. `eco/numbering.tcl` edits release 2.2's final database: 12 gates in the frame reference,
placed in fill sites, routed in a fresh session, then repaired in both modes by `eco/repair.tcl`.

## Earlier releases

The full targets tables and notes of releases 2.2, 2.1, 2.0, 1.1 and 1.0 are kept in
[Release history](doc/release_history.rst). Release 2.2's layout is `runs/routed_2_2.png`, release 2.1's
`runs/routed_spares.png`, release 2.0's `runs/routed_compact.png`, release 1.1's `runs/routed_eco.png`, and release
1.0's `runs/routed.png`.

## Open items

[Release history](doc/release_history.rst) gives the causes of the earlier releases' items.

- No test drives ECO 3's second case when the last locked lane leaves by a `LANE_ENABLE` write instead of a fourth
  miss. The write must take effect in one exact `clk_core` cycle, and the bench's configuration path lands it anywhere
  in a window of about six cycles. The mend does not depend on how the lane leaves.
- The bench's model takes a lane's frame number at the check that moves it from VERIFY to LOCKED, reading "a lane in
  VERIFY follows the same nearest number" (specification, section Frame reference) as every cycle, since only that
  reading lets a lane enter LOCKED already numbered after the anchor changes in its last VERIFY frame.
- Release 2.3's layout ran at commit `0c077e9` and its synthesis and sign-off at `c06d91f`, which changes no input of
  the layout stages. The first layout of ECO 3, which had only the register clear, was routed and repaired but not
  signed off (`runs/eco_3.rst`).
- Release 2.2's sign-off run's bench did not hold the repairs' four tests, which came after it; they passed in a run
  of `design` and `bench` alone, in CI's function step with coverage and mutants, and in release 2.3's sign-off run.
- Release 2.2's release run was not one make from an empty folder at one commit: the clone was moved to `04908ca`
  before the clock tree stage finished and to `7b2e183` after the shift repair stopped, and make ran again only the
  stages whose inputs those commits changed. The stages before them are `fd3ef39`'s, whose inputs for those stages are
  the same.
- Release 2.3's route session peaked at 36 GB over a window of 138 by 35 gcells, set by an untouched lane net with an
  M2 wire over one new cell. The first layout's first session stopped inside the router
  (`vector<bool>::_M_fill_insert`) over 38 by 23 gcells, as release 2.1's repair route did.
- In the shift repair's route, over a window of 213 by 21 gcells along the south edge, the router's first pass grew to
  41 to 47 GB; in the repair's own session the kernel killed it. The fresh session that now routes those nets got
  through with less memory in use beside it. The cause, like that of release 2.1's stop in a small window, was not
  found, and a machine with less memory can stop there again.
- Detailed routing took 20 passes (release 2.1: 14), its last 125 markers in one place between the crossbar packers of
  queues 4 and 6, where the router worked one clip at a time.
- The flow scripts still lift a case on `scan_en` and put their own on the scan flops' `SE` pins in shift
  (`flow/timing.tcl`, `flow/compact/timing.tcl`, `flow/shift_repair.tcl`, `flow/eco.tcl`, `eco/repair.tcl`,
  `scripts/clock_tree.tcl`), which the constraints now do themselves; with the spares included that case gives 88
  warnings of a case against a tied pin. `flow/compact/corner.tcl`'s Liberty copy without the clock gate's condition is
  no longer needed for shift. Both were left as run, since they are stage inputs.
- The metal-only ECO 2 on release 2.1 was left with 10 corner-spacing markers in `routing` and 5 in `drc`: its
  scratch route checks no corner spacing against held special shapes, and its routes again moved long neighbours into
  new markers (`runs/metal_eco_2.rst`). Release 2.2 replaced it, so a later metal-only change must close that first
  (integration notes, section Using the spares).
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
  because the released files were kept as release 1.0 and 1.1 ran them; `flow/compact/reroute_again.tcl` repeats the
  twelve lines of `eco/reroute_again.tcl` around its window. A later release can make both outlines share one script.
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
| `make ci` | The test command, for release 2.3: `signoff run --only lock` (with release 1.0's design check), `signoff run --only design,bench,coverage,mutants` on release 2.3's patched copy, and release 2.2's flow through global placement with its constraint and supply checks (unconstrained endpoints in both modes, the Gray pointers' bound), its floorplan check with the bad cases, the stitcher's guard and `signoff run --early`. Prints each step's time and `N passed, N failed`. |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, placement with repair, reports and the picture |
| `make scan cts route gds` | Scan chains, clock trees with repair in both modes, routing with the ECO stage, and the GDS, one stage at a time |
| `make own-checks` | The project's own checks: four-state simulation, cell mix and hold buffers by cause, clock skew and insertion, and the scan shift through every chain |
| `make signoff` | The whole flow to GDS, then `signoff run signoff/deframer.toml` and the own checks (hours) |
| `make views` | The hand-off views from the final database: GDS, LEF abstract, Liberty for `func` and `shift` at SS, TT and FF, netlists with and without supply pins, SPEF, stand-alone SDC per mode and corner, pin table and hold buffers by cause; `make check-views` holds them to each other and to the RTL, and `make test-check-views` shows it refusing two bad views |
| `make eco-ci` | ECO 1's design and bench checks on its patched copy |
| `make eco-source eco-synth eco-edit eco` | ECO 1: the patched copy, its synthesis, the edit of the released database with its route, and the repair in both modes |
| `make eco-signoff` | ECO 1 on a built release 1.0: `signoff run signoff/deframer_eco.toml` and the own checks on the ECO's layout |
| `make eco-views eco-check-views` | The hand-off views of the ECO's layout in `build/eco/views`, and their checks |
| `make compact-source` | Release 2.2's patched copy of the RTL, bench and documents in `build/compact/source` |
| `make compact-place` | Release 2.2 (the compact derivative) through placement, in `build/compact` |
| `make compact-signoff` | Release 2.2's whole flow to GDS, `signoff run signoff/deframer_compact.toml`, the own checks on its layout, the spare check with its bad cases (`make compact-spares compact-test-spares`) and the Gray pointer delays at SS, TT and FF (`make compact-pointer-delays`) |
| `make compact-views compact-check-views` | The derivative's hand-off views in `build/compact/views` with the spare report `spares.csv`, and their checks |
| `make compact-ci` | The derivative through global placement with its spares, the flow's constraint and supply checks (unconstrained endpoints in both modes, the Gray pointers' 700 ps bound) with their two bad copies of the constraints (`make compact-test-constraints`), its floorplan check with the spare rules and the bad cases, the stitcher's guard on its bad cases, and `signoff run --early` (`make ci` runs these side by side) |
| `make numbering-source` | Release 2.3's patched copy of the RTL, bench and documents in `build/numbering/source` |
| `make numbering` | ECO 3 on a built release 2.2: the edit of its final database with the route in fresh sessions, then the repair in both modes, in `build/numbering` |
| `make numbering-signoff` | ECO 3's layout with its timing, picture and GDS, the synthesis of the patched copy, `signoff run signoff/deframer_numbering.toml`, the own checks on the ECO's layout, the spare check with its bad cases and the Gray pointer delays (`make numbering-own-checks numbering-pointer-delays`) |
| `make numbering-views numbering-check-views` | Release 2.3's hand-off views in `build/numbering/views` with the spare report, and their checks |
| `make compact-spare-clocks` | Prints the integration notes' table of clock leaf nets near each spare cluster from the derivative's final database (`RUN` names the run in its caption) |
| `make integration-tables` | Prints the clock insertion and port budget tables of `doc/integration.rst` from the views (`RUN` names the run in their captions) |

CI checks the current release, 2.3 (its function on the patched copy, and release 2.2's flow, which ECO 3 edits), and keeps release 1.0's design check beside the lock. The earlier releases' bench,
coverage and mutants, ECO 1's design and bench checks and the full-size flow through global placement left CI, so that
it fits its 20 minutes. Their sources still reach CI, because the patched copy that CI tests is made from `rtl/`,
`tb/`, `sim/` and `design.json`, and `lock` holds `rtl/`, `tb/` and the limits to the locked copy. The earlier releases
rebuild at their own commits, because the constraints of release 2.2 differ from theirs. The metal-only ECO 2's make
targets (`make metal-*`) run at commit `ca5f1b7`.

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
| `signoff/` | sign-off configuration of release 1.0, of ECO 1, of the compact derivative (releases 2.0 to 2.2), of ECO 3 (release 2.3) and of the metal-only ECO 2, locked limits, pending items |
| `eco/` | the patches of ECO 1, ECO 2, release 2.2's repairs and ECO 3, the edit, repair and routing scripts of ECO 1 and ECO 3 (`numbering.tcl`, `numbering.mk`), and the metal-only ECO 2's scripts, table of spares used and make targets (run at commit `ca5f1b7`) |
| `doc/` | specification, interface, design review, integration notes, release history, generated pin table |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs that the own checks must reject, the spare rules' among them |
