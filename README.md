# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Release 1.1 layout, ECO 1's new cells and their nets highlighted](runs/routed_eco.png)

The picture is the final layout of release 1.1, with the new cells of ECO 1 and their nets highlighted over the
dimmed layout of release 1.0. `eco/image.tcl` draws it, scaled to 800 pixels, and the release run of commit
`e144165` drew the same pixels.

## Status

**Release 1.1 is commit `e144165`** and is signed off. It is ECO 1, a sticky lock-lost bit per lane, placed and
routed on release 1.0's layout. `make eco-signoff` from a clean clone of that commit, with release 1.0's build in
place, gave `SIGNOFF PASS deframer_eco: 28 passed` (`signoff` 1.6d), the own checks passed on the ECO's layout, and
`make eco-check-views` passed on its views. Release 1.0 (commit `bc1970d`) stays signed off, and `make signoff` still
rebuilds it. Release 2.0, the compact derivative, is not yet signed off. `signoff/pending` is empty.

The figures below come from the release run of release 1.1, except where a row names another run. That run was
`make eco-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"` and then `make eco-check-views THREADS=4` in a clean
clone of commit `e144165`, and [runs/eco_1.rst](runs/eco_1.rst) records it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Design and bench checks on the patched copy | pass | design 14/14, bench 18/18 | `signoff run`, design and bench |
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Coverage on the patched copy | at least 90% | lines 99.7% (770 of 772), branches 99.4% (327 of 329) | `signoff run`, coverage; the same on an earlier `--only coverage,mutants` run at `a7c3a43` |
| Mutants caught on the patched copy | at least 85%, and 70% in control | 28 of 30 (93.3%), 19 of 20 in control (95%); survivors 10, 11 and 106 | `signoff run`, mutants |
| Equivalence with the patched RTL's synthesis | pass | 6 of 6 items | `signoff run`, equiv |
| Frozen ports, pins, pin order, outline, placement | pass | 5 of 5 items; `cells_added` 55, `cells_moved` 0, `cells_removed` 0, `cells_resized` 0, `nets_rerouted` 170 | `signoff run`, frozen and goals |
| Router markers after the ECO's route | none | 0 (six left in the edit's session, then 69, 13, 5, 0 in a fresh session) | `eco/reroute.tcl`, `runs/eco_router.rst` |
| Setup slack, routed and extracted | at least 0 | func: +14.1 ps (SS), +214.3 (TT), +283.2 (FF); `clk_core` at SS +53.4 (release +57.0) | `signoff run`, slack; `flow/timing.tcl` |
| Hold slack, routed and extracted | at least 0 | func: +26.2 / +13.9 / +6.2 ps; shift: +14.3 / +8.0 / +1.3 ps (SS / TT / FF) | `signoff run`, slack |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 246.4 ps, 221.7 ps (SS) | `scripts/clock_tree.tcl` on the ECO's SPEF |
| Skew, SRAM pins included | at most 80 ps | `clk_core` 66.1 / 55.0 / 50.1 ps, `clk_fec` 56.5 / 45.5 / 43.9 ps (SS / TT / FF) | `scripts/clock_tree.tcl` on the ECO's SPEF |
| Hold buffers added by the ECO | at most 8% of cell area in all | none added; 3.54% of standard-cell area in all (shift 0.94, SRAM pins 0.12, crossings 0.01, functional 2.48), as at release | `eco/repair.tcl`, `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | 3.4% (1,908 of 56,630 cells) | `scripts/cell_mix.tcl` |
| Static IR drop | at most 3% per rail | 2.35% VDD, 2.02% VSS at 116.7 mW | `signoff run`, ir |
| Sign-off of the ECO | SIGNOFF PASS | `SIGNOFF PASS deframer_eco: 28 passed` (DRC, LVS, routing, equiv and frozen among them); `lock` N/A in the clone, `signoff lock` passed in the working checkout | `make eco-signoff`, clean clone of `e144165` |
| Own checks on the ECO's layout | pass | four-state simulation of RTL and netlist, cell mix, clock trees in both modes at SS, TT and FF, and the scan flush through all eight chains passed | `make eco-own-checks` within `make eco-signoff`, clean clone of `e144165` |
| Views and `check-views` | pass | `check_views` PASS on the 19 views, pin table identical to release 1.0's, both bad cases refused | `make eco-check-views`, clean clone of `e144165` |

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| 1.0 | `bc1970d` | The block | `make signoff`, `SIGNOFF PASS deframer: 27 passed` | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | `e144165` | ECO 1, lock-lost bit | `make eco-signoff`, `SIGNOFF PASS deframer_eco: 28 passed` | [runs/eco_1.rst](runs/eco_1.rst) |
| 2.0 | none yet | Compact derivative on a 165.456 x 100.440 um outline | `make compact-signoff`, not yet signed off | none yet |

## Release 2.0: compact derivative

Release 2.0 is the same block, with release 1.1's function, clocks, modes, ports, pin orders and targets, on an
outline 13% smaller: 165.456 x 100.440 um (16,618.4 um2), its core 59.8% full at the first placement against the
release's 52%. The specification gives the 60% rule and the derivative's floorplan (section Compact derivative). The
flow's own files are in `flow/compact/` (floorplan, pins, power grid, global placement, timing read as sign-off
reads it, and the make targets `compact-*`), the stages in between are the release's, and the last violations are
fixed by ECO 1's repair sequence on the routed layout. The build folder is `build/compact`, and the sign-off
configuration `signoff/deframer_compact.toml`, which adds the goal `die_area_um2` at most 16,618.4.

Status: placed. The placement passed the compact floorplan check and routed globally with no overflow, with
`clk_core` at +84.0 ps and `clk_fec` at +3.1 ps at SS with ideal clocks (`runs/compact_placement.rst`). The
back end and sign-off have not run yet, so release 2.0 is not signed off.

## Earlier releases

The full targets tables and notes of releases 1.0 and 1.1 are kept in [Release history](doc/release_history.rst).

## Open items

None of these fails a check. [Release history](doc/release_history.rst), sections Release 1.1 and Release 1.0, gives
their causes.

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
- `drc` runs the deck on a draw of 40 of the die's 198 windows.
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
| `make compact-signoff` | The compact derivative's whole flow to GDS, `signoff run signoff/deframer_compact.toml` and the own checks on its layout |
| `make compact-views compact-check-views` | The derivative's hand-off views in `build/compact/views`, and their checks |
| `make compact-ci` | The derivative through global placement with the flow's constraint and supply checks, its floorplan check with its bad cases, and `signoff run --early` (part of `make ci`) |
| `make integration-tables` | Prints the clock insertion and port budget tables of `doc/integration.rst` from the views (`RUN` names the run in their captions) |

`ROUTE_ITERATIONS` caps the detailed router's passes (64 by default). The release 1.0 run took 1 h 52 min to the GDS
at 12 threads (detailed routing 52 minutes), and `signoff run` another 26 minutes.
The release 1.1 run (`make eco-signoff` with release 1.0's build in place) took 1 h 41 min at 12 threads, 45 minutes
of it for the ECO's edit, route and repair, and `make eco-check-views` another 14 minutes.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. The clock trim runs in `flow/route.tcl` on the
global routes.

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
| `tests/cases/` | bad inputs that the own checks must reject |
