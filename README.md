# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Release 2.1 layout](runs/routed_spares.png)

The picture is the routed layout of release 2.1, the compact derivative with spare cells
(`flow/compact/image_spares.tcl` on the release run's final database, scaled to 800 pixels): the 44 spare clusters in
yellow over the wiring, 16 in the north band, two in each lane strip, four in the south strip, three in each SRAM
channel and two in the rows below the SRAMs.

## Status

**Release 2.1 (commit `285fe16`) is the latest release.** It is release 2.0 with spare cells. Its release run, a
clean clone of `285fe16` built from an empty folder, gave `SIGNOFF PASS deframer_compact: 27 passed` (`signoff`
1.6d) in `make compact-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"`, and its own checks, spare check and view
checks (`make compact-check-views THREADS=4`) passed. Every stage repeated the candidate's results (commit `c4d120a`,
`runs/spares_2_1.rst`). The commits after `285fe16` change only documents, test cases and make targets that no stage
hashes. Releases 2.0 (`1d8560c`), 1.1 (`e144165`) and 1.0 (`bc1970d`) stay signed off, and the stage inputs that
`make signoff` and `make eco-signoff` hash are unchanged. `signoff/pending` is empty. CI (`.ci/run`) passed on clean
clones of commits `4f99480` (6 passed, 0 failed, 1,353 s) and `9d94a3b`, which declared the release (6 passed, 0
failed, 1,328 s).

The figures below come from the release run at commit `285fe16`, except where a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Outline | release 2.0's: 165.456 x 100.440 um, 60% starting utilisation by the design's own cells | 16,618.4 um2 (goal at most 16,618.401); core 59.6% full after global placement without spares, 60.1% with them | `signoff run`, goals; floorplan check in `make compact-ci-flow` |
| Spare clusters and cells | 44 clusters of 13 cells, 572 cells (specification, section Spare cells) | 44 clusters, 572 cells, 78.9 um2, 2 to 16 a region as planned | `make compact-spares` on the final database; floorplan check on the placed one |
| Spare reach | every standard cell within 25 um of a cluster's middle | farthest cell 21.5 um from a cluster's middle (placed and final) | the same |
| Spare ties, outputs, chains, clocks, places | every input on its cluster's tie, every output open, none on a chain or clock net, fixed | all hold on the placed and the final database; none of the 8,904 chain flops is a spare | the same; each rule refused its bad case on the placed and the final database |
| Design and bench checks on the patched copy | pass | design 14/14, bench 18/18 | `signoff run`, design and bench |
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Coverage | at least 90% | lines 99.7%, branches 99.4% | `signoff run`, coverage |
| Mutants caught | at least 85%, and 70% in control | 93.3%, 95% in control; survivors 10, 11 and 106 | `signoff run`, mutants |
| Equivalence with the patched RTL's synthesis | pass | 6 of 6 items, with the spares in the final netlist | `signoff run`, equiv |
| Detailed-route markers | none | 0 after the fourteenth pass; the last repair's route 0 after its second fresh session; `routing` passed | `flow/detail_route.tcl`, `flow/compact/reroute_again.tcl`, `signoff run` |
| Setup slack, routed and extracted | at least 0 | func: +15.6 ps (SS), +204.4 (TT), +280.6 (FF) | `flow/compact/timing.tcl`; `signoff run`, slack, which read the same to 0.1 ps |
| Hold slack, routed and extracted | at least 0 | func: +26.2 / +13.5 / +4.3 ps; shift: +8.7 / +5.5 / +1.6 ps (SS / TT / FF) | the same |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 240.0 ps, 203.5 ps (SS) | `scripts/clock_tree.tcl` on the final SPEF |
| Skew, SRAM pins included | at most 80 ps | `clk_core` 61.2 / 50.6 / 45.5 ps, `clk_fec` 60.7 / 49.6 / 43.9 ps (SS / TT / FF); in shift at most 64.1 ps (SS) | `scripts/clock_tree.tcl` on the final SPEF, `make compact-own-checks` |
| Clock-pin slew at TT | at most 60 ps | 19.4 ps | `signoff run`, clocks |
| Hold buffers | at most 8% of the design's cell area | 3.49% of the design's cells (shift 0.74, SRAM pins 0.48, crossings 0.00, functional 2.27); 3.46% with the spares in the area | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | 3.0% (1,690 of 55,936 design cells; the 572 spares are LVT) | `scripts/cell_mix.tcl` |
| Static IR drop | at most 3% per rail | 2.20% VDD, 2.36% VSS at 115.7 mW | `signoff run`, ir |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS deframer_compact: 27 passed`; `lock` N/A in the clone, `signoff lock` passed in the working checkout | `make compact-signoff` at `285fe16` |
| Own checks on the layout | pass | four-state simulation of the RTL and the netlist, cell mix, clock trees in both modes at SS, TT and FF, the scan flush through all eight chains (8,904 flops, 88 spare flops left out), and the spare check with its seven bad cases passed | `make compact-own-checks` within `make compact-signoff` |
| Views and `check-views` | pass | `check_views` PASS on the 19 views, both bad cases refused; `spares.csv` lists the 572 spares | `make compact-check-views` |

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| 2.1 | `285fe16` | Release 2.0 with 44 clusters of spare cells | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/spares_2_1.rst](runs/spares_2_1.rst) |
| 2.0 | `1d8560c` | Compact derivative: release 1.1 on a 165.456 x 100.440 um outline; rebuilt by `make compact-*` at its commit | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/compact_2_0.rst](runs/compact_2_0.rst) |
| 1.1 | `e144165` | ECO 1, lock-lost bit, on release 1.0's layout | `make eco-signoff`, `SIGNOFF PASS deframer_eco: 28 passed` | [runs/eco_1.rst](runs/eco_1.rst) |
| 1.0 | `bc1970d` | The block | `make signoff`, `SIGNOFF PASS deframer: 27 passed` | [runs/release_1_0.rst](runs/release_1_0.rst) |

`make compact-*` and `build/compact` now build release 2.1; release 2.0 rebuilds from its commit `1d8560c`.

## Release 2.1: spare cells

Release 2.1 is release 2.0 with spare cells in its base layers, so that a small functional change can later be made
in the metal layers alone. The RTL, testbench, clocks, modes, SDC, outline, regions, pins, power grid and targets are
release 2.0's; the spares come from the physical flow only. The specification (section Spare cells) derives the kit,
the names and the 44 clusters from release 2.0's placement, and the integration notes (section Release 2.1) say how a
metal-only change frees a spare and connects it, which clock nets lie near each cluster, and what a spare flop needs
to join a chain.

- `flow/compact/spares.tcl` makes the clusters at the end of the compact global placement stage, each on fixed legal
  sites in the emptiest window near its point, in its region's group, every input on the cluster's `TIELOx1`, every
  output open, gates, ties and tie nets dont_touch, flops free.
- `flow/compact/scan_chains.tcl` runs the released stitcher with the spare flops left out; the floorplan check's scan
  rule and the scan flush leave `spare_*` out too, and the cell mix counts spares as a class of their own. The
  stitcher stops unless the released line that it changes is found exactly once; `make compact-test-stitcher`, in CI,
  runs it on two bad copies of the released stitcher (`tests/cases/stitcher_*.sed`), which it must refuse, and on the
  released one, which it must pass.
- `scripts/spare_rules.tcl` holds the spare rules (count, places, reach, ties, open outputs, chains, clocks): the
  floorplan check runs them on the placed database in CI, and `scripts/check_spares.tcl` on the final database within
  `make compact-signoff`, which also writes the spare report `build/compact/views/spares.csv` with the views. The
  seven bad cases `tests/cases/compact_spare_*.tcl` are each refused by their own rule on both databases.
- The last repair's ECO route runs its fresh sessions over a window that widens with each attempt
  (`flow/compact/reroute_again.tcl`): on release 2.1's layout the released session's small window stopped inside the
  router, and a window of 30 gcells routed the net clean.

What was found on the way (`runs/spares_2_1.rst`):

- The first full run stopped at the scan stage: the compact stitcher held the released line that it changes as a Tcl
  word with an unbalanced brace.
- The spares did not move the placement: the lane strips rose 0.6 points to 61.3 to 61.7%, timing at placement stayed
  at +83.4 and +3.0 ps, and global routing had no overflow.
- In the second full run the shift repair found -10.9 ps of hold at FF on an SRAM write-data pin and added five hold
  buffers. Its ECO route stopped on DRT-1231 at an untouched flop, and the released fresh session over that one net,
  in a window of 19 by 15 gcells, stopped inside the router twice (the second time in the candidate). A window of 65 by
  53 gcells routed it with no marker.
- The release run from an empty folder repeated the candidate's results stage by stage, the router's two stops
  included.

## Earlier releases

The full targets tables and notes of releases 2.0, 1.1 and 1.0 are kept in [Release history](doc/release_history.rst).
Release 2.0's layout is `runs/routed_compact.png`, release 1.1's `runs/routed_eco.png`, and release 1.0's
`runs/routed.png`.

## Open items

[Release history](doc/release_history.rst) gives the causes of the earlier releases' items.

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
- The code that walks a net's wire shapes is repeated in `eco/cells.tcl` and `eco/reroute.tcl`. It is left as run,
  since an edit of either script would rebuild the ECO.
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
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, ECO 1's design and bench checks, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check with its bad cases, for the release and for the compact derivative. Prints `N passed, N failed`. |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, placement with repair, reports and the picture |
| `make scan cts route gds` | Scan chains, clock trees with repair in both modes, routing with the ECO stage, and the GDS, one stage at a time |
| `make own-checks` | The project's own checks: four-state simulation, cell mix and hold buffers by cause, clock skew and insertion, and the scan shift through every chain |
| `make signoff` | The whole flow to GDS, then `signoff run signoff/deframer.toml` and the own checks (hours) |
| `make views` | The hand-off views from the final database: GDS, LEF abstract, Liberty for `func` and `shift` at SS, TT and FF, netlists with and without supply pins, SPEF, stand-alone SDC per mode and corner, pin table and hold buffers by cause; `make check-views` holds them to each other and to the RTL, and `make test-check-views` shows it refusing two bad views |
| `make eco-ci` | ECO 1's design and bench checks on the patched copy (part of `make ci`) |
| `make eco-source eco-synth eco-edit eco` | ECO 1: the patched copy, its synthesis, the edit of the released database with its route, and the repair in both modes |
| `make eco-signoff` | ECO 1 on a built release 1.0: `signoff run signoff/deframer_eco.toml` and the own checks on the ECO's layout |
| `make eco-views eco-check-views` | The hand-off views of the ECO's layout in `build/eco/views`, and their checks |
| `make compact-place` | The compact derivative through placement, in `build/compact` |
| `make compact-signoff` | The compact derivative's whole flow to GDS, `signoff run signoff/deframer_compact.toml`, the own checks on its layout, and the spare check with its bad cases (`make compact-spares compact-test-spares`) |
| `make compact-views compact-check-views` | The derivative's hand-off views in `build/compact/views` with the spare report `spares.csv`, and their checks |
| `make compact-ci` | The derivative through global placement with its spares, the flow's constraint and supply checks, its floorplan check with the spare rules and the bad cases, the stitcher's guard on its bad cases, and `signoff run --early` (part of `make ci`) |
| `make compact-spare-clocks` | Prints the integration notes' table of clock leaf nets near each spare cluster from the derivative's final database (`RUN` names the run in its caption) |
| `make integration-tables` | Prints the clock insertion and port budget tables of `doc/integration.rst` from the views (`RUN` names the run in their captions) |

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
| `signoff/` | sign-off configuration of release 1.0, of ECO 1 and of the compact derivative, locked limits, pending items |
| `eco/` | ECO 1: RTL, document and bench patches, the edit, repair and routing scripts, and their make targets |
| `doc/` | specification, interface, design review, integration notes, release history, generated pin table |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs that the own checks must reject, the spare rules' among them |
