# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Release 2.0 layout](runs/routed_compact.png)

The picture is the routed layout of release 2.0, the compact derivative (`flow/image_routed.tcl` in its release run,
scaled to 800 pixels): the north band with the input registers, crossbar, merger and read sides under the two pin
groups, the eight lane strips and the south strip in the west, and the SRAMs as two abutting rows of mirrored pairs
around two channels in the east, with ten standard-cell rows below them for the `clk_fec` root.

## Status

**Release 2.0 is commit `1d8560c`**, signed off: release 1.1's function on an outline 13% smaller. `make
compact-signoff` from a clean clone of that commit gave `SIGNOFF PASS deframer_compact: 27 passed` (`signoff` 1.6d),
the own checks passed on its layout, and `make compact-check-views` passed on its views (`runs/compact_2_0.rst`).
The clone started from the build folder of the first full run, a clean clone of commit `dfeb7ab` whose stage inputs
up to detailed routing are those of `1d8560c`, so that only the stages from the fill onward ran again. Releases 1.0
(`bc1970d`) and 1.1 (`e144165`) stay signed off. The stage inputs that `make signoff` and `make eco-signoff` hash
are unchanged, and neither was run again for release 2.0. `signoff/pending` is empty. CI (`.ci/run`) passed on a
clean clone of commit `eb3a5dd` (6 passed, 0 failed, 544 s).

The figures below come from the release run of release 2.0, `make compact-signoff THREADS=12 SIGNOFF_FLAGS="-j 10
--record"` and then `make compact-check-views THREADS=4` in a clean clone of commit `1d8560c`, except where a row
names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Outline | the derivative's: 165.456 x 100.440 um, 60% starting utilisation | 16,618.4 um2 (goal at most 16,618.401); core 59.6% full after global placement | `signoff run`, goals; `make compact-ci-flow` |
| Design and bench checks on the patched copy | pass | design 14/14, bench 18/18 | `signoff run`, design and bench |
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Coverage | at least 90% | lines 99.7%, branches 99.4% | `signoff run`, coverage |
| Mutants caught | at least 85%, and 70% in control | 93.3%, 95% in control; survivors 10, 11 and 106 | `signoff run`, mutants |
| Equivalence with the patched RTL's synthesis | pass | 6 of 6 items | `signoff run`, equiv |
| Detailed-route markers | none | 0 after the twelfth pass (first full run); `routing` passed | `flow/detail_route.tcl`, `signoff run` |
| Setup slack, routed and extracted | at least 0 | func: +18.1 ps (SS), +218.6 (TT), +277.1 (FF) | `signoff run`, slack |
| Hold slack, routed and extracted | at least 0 | func: +25.3 / +10.9 / +2.1 ps; shift: +2.4 / +2.7 / +0.6 ps (SS / TT / FF) | `signoff run`, slack |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 239.7 ps, 199.8 ps (SS) | `scripts/clock_tree.tcl` on the final SPEF |
| Skew, SRAM pins included | at most 80 ps | `clk_core` 64.2 / 51.5 / 46.6 ps, `clk_fec` 56.7 / 46.6 / 41.6 ps (SS / TT / FF); in shift at most 67.7 ps (SS) | `scripts/clock_tree.tcl` on the final SPEF |
| Clock-pin slew at TT | at most 60 ps | 19.0 ps | `signoff run`, clocks |
| Hold buffers | at most 8% of cell area | 3.30% (shift 0.74, SRAM pins 0.48, crossings 0.01, functional 2.07) | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | 3.0% (1,658 of 55,719 cells) | `scripts/cell_mix.tcl` |
| Static IR drop | at most 3% per rail | 2.04% VDD, 2.27% VSS at 115.6 mW | `signoff run`, ir |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS deframer_compact: 27 passed`; `lock` N/A in the clone, `signoff lock` passed in the working checkout | `make compact-signoff`, clean clone of `1d8560c` |
| Own checks on the layout | pass | four-state simulation of the RTL and the netlist, cell mix, clock trees in both modes at SS, TT and FF, and the scan flush through all eight chains passed | `make compact-own-checks` within `make compact-signoff` |
| Views and `check-views` | pass | `check_views` PASS on the 19 views, both bad cases refused; the pin table has release 1.0's order, edges and layers, with new positions | `make compact-check-views` |

## Releases

| Release | Commit | What it is | Sign-off | Record |
|---|---|---|---|---|
| 2.0 | `1d8560c` | Compact derivative: release 1.1 on a 165.456 x 100.440 um outline | `make compact-signoff`, `SIGNOFF PASS deframer_compact: 27 passed` | [runs/compact_2_0.rst](runs/compact_2_0.rst) |
| 1.1 | `e144165` | ECO 1, lock-lost bit, on release 1.0's layout | `make eco-signoff`, `SIGNOFF PASS deframer_eco: 28 passed` | [runs/eco_1.rst](runs/eco_1.rst) |
| 1.0 | `bc1970d` | The block | `make signoff`, `SIGNOFF PASS deframer: 27 passed` | [runs/release_1_0.rst](runs/release_1_0.rst) |

## Release 2.0: compact derivative

Release 2.0 is the same block, with release 1.1's function, clocks, modes, ports, pin orders and targets, on an
outline 13% smaller: 165.456 x 100.440 um against 178.416 x 107.460 um. Its core is sized for 60% starting
utilisation, against the release's 52%, and the specification gives that rule and the derivative's floorplan
(section Compact derivative). The RTL is the released RTL with ECO 1's patch, applied to a copy by `make eco-source`.

The flow's own files are in `flow/compact/`: the floorplan with the pins, the power grid, global placement, the slew
swap on the routed layout, timing read as sign-off reads it, the floorplan check's figures, and the make targets
`compact-*`. The stages in between are the release's, and the last violations are fixed by ECO 1's repair sequence
(`eco/repair.tcl`) on the routed layout. The build folder is `build/compact`, and the sign-off configuration
`signoff/deframer_compact.toml` includes the locked limits and adds the goal `die_area_um2` at most 16,618.401.
`runs/compact_placement.rst` records the placement trials, and `runs/compact_2_0.rst` the full runs and the
comparison with release 1.1.

What was found on the way:

- With the SRAM rows abutting, no free rows are left outside the fences, and 184 cells that no region claimed held
  global placement at 8.7% overflow until it diverged. Every cell now joins a region.
- The lane strips at 61% need a target density of 0.74, and the south strip is 58% full, not 50%, so that both keep
  the placer's margin.
- The first full run put three crossbar flop inputs over the 320 ps slew limit at SS. The ECO sequence makes no Vt
  swaps, so a slew stage now swaps their drivers to SLVT before it.
- The die's area is 16,618.40064 um2, which the goal of 16,618.4 refused by 0.0006 um2. The goal now states the
  die's area rounded up at the third decimal.

## Earlier releases

The full targets tables and notes of releases 1.0 and 1.1 are kept in [Release history](doc/release_history.rst).
Release 1.1's layout is `runs/routed_eco.png`, and release 1.0's `runs/routed.png`.

## Open items

None of these fails a check. [Release history](doc/release_history.rst), sections Release 1.1 and Release 1.0, gives
the causes of the earlier releases' items.

- Release 2.0's release run started from the build folder of the first full run (commit `dfeb7ab`), whose stage
  inputs up to detailed routing are those of `1d8560c`. A build of `1d8560c` from an empty folder has not been run.
- `flow/compact/floorplan.tcl`, `power_grid.tcl` and `timing.tcl` repeat most of the released `flow/floorplan.tcl`,
  `flow/power_grid.tcl` and `flow/timing.tcl`, and `flow/compact/corner.tcl` the Liberty copy of `eco/repair.tcl`,
  because the released files stay as they are so that `make signoff` and `make eco-signoff` rebuild releases 1.0 and
  1.1. A later release can make both outlines share one script.
- Release 2.0's shift hold at FF is +0.55 ps, on a path into the register file's acknowledge synchroniser, against
  the release's +1.3 ps. The derivative's clock tree and global-route repairs (`flow/cts_repair.tcl`,
  `flow/shift_repair.tcl`, `flow/route.tcl`) read shift hold as the released flow does; only its final repair and
  reports read it as sign-off does.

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
| `make compact-signoff` | The compact derivative's whole flow to GDS, `signoff run signoff/deframer_compact.toml` and the own checks on its layout |
| `make compact-views compact-check-views` | The derivative's hand-off views in `build/compact/views`, and their checks |
| `make compact-ci` | The derivative through global placement with the flow's constraint and supply checks, its floorplan check with its bad cases, and `signoff run --early` (part of `make ci`) |
| `make integration-tables` | Prints the clock insertion and port budget tables of `doc/integration.rst` from the views (`RUN` names the run in their captions) |

`ROUTE_ITERATIONS` caps the detailed router's passes (64 by default). The release 1.0 run took 1 h 52 min to the GDS
at 12 threads (detailed routing 52 minutes), and `signoff run` another 26 minutes.
The release 1.1 run (`make eco-signoff` with release 1.0's build in place) took 1 h 41 min at 12 threads, 45 minutes
of it for the ECO's edit, route and repair, and `make eco-check-views` another 14 minutes.
The compact derivative's first full run took 6,547 s of stages to the GDS at 12 threads (detailed routing 63
minutes), and its sign-off run 24 minutes. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and so
does `make compact-signoff` with the same flag for the derivative's rows. The clock trim runs in `flow/route.tcl` on the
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
