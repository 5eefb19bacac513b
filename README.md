# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Routed layout](runs/routed.png)

The picture is the routed layout of the release run (commit `bc1970d`, `runs/release_1_0.rst`, `make final`,
`flow/image_routed.tcl`, scaled to 800 pixels): the north band with the input registers, crossbar, merger and read
sides under the two pin groups, the eight lane strips in the west half, the register file in the south strip, and the
SRAMs as mirrored pairs around two channels in the east half.

## Status

**Release 1.1 is commit `e144165`**, signed off: ECO 1, a sticky lock-lost bit per lane, placed and routed on
release 1.0's layout. `make eco-signoff` from a clean clone of that commit, with release 1.0's build in place, gave
`SIGNOFF PASS deframer_eco: 28 passed` (`signoff` 1.6d), the own checks passed on the ECO's layout, and `make
eco-check-views` passed on its views (`runs/eco_1.rst`, Release run). Release 1.0 (commit `bc1970d`) stays signed off
below, and `make signoff` still rebuilds it. `signoff/pending` is empty.

### Release 1.1: ECO 1, lock-lost bit

![ECO 1 layout, new cells and their nets highlighted](runs/routed_eco.png)

ECO 1 adds bit 3 of `LANE_STATUS[s]`, a sticky lock-lost bit per lane, on the released layout. The frozen RTL, bench
and flow stay as they are, so `make signoff` still rebuilds release 1.0. The RTL and document change is
`eco/lock_lost.patch`, the bench change `eco/lock_lost_bench.patch`, and `make eco-source` applies both to a copy in
`build/eco/source`. `eco/lock_lost.tcl` edits the released `6_final.odb`, finding every object by query, and adds 55
cells: per lane a scan flop (`u_lanes/g_lane[s].lock_lost_reg`) on the lane's gated clock, stitched after the lane's
`lock_state[1]`, an `AOI211` for the cycle that leaves LOCKED, an `OA21` for set and clear, two inverters, and an `OR2`
that opens the lane's clock gate on its clear, and in the core bridge four `AO22`, an `OR4`, an `AO21` and an inverter
for bit 3 of the snapshot. `signoff/deframer_eco.toml` includes the locked limits unchanged, keeps ports, pins, pin
order, outline and placement frozen, and has the goals `cells_moved` 0, `cells_added` at most 200 and `nets_rerouted`
at most 500. `make eco-signoff` runs it and the own checks, and `make eco-check-views` builds and checks the views.

The picture is the ECO's final layout (`eco/image.tcl`, scaled to 800 pixels; the release run drew the same pixels),
with the new cells and their nets highlighted over the dimmed layout. The figures below come from the release run:
`make eco-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"` and then `make eco-check-views THREADS=4` in a clean
clone of commit `e144165` (`runs/eco_1.rst`), except where a row names another run. An earlier run in the working
checkout (`make eco` at `f8bbe45`, sign-off at `b6e1212`) gave the same figures.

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

What was found on the way (`runs/eco_router.rst`, `runs/shift_hold_gap.rst`):

- The release's ECO stage cleared the global-route guides of every net, so its router had nothing to route from
  (DRT-0626 on the smallest case), and it opened no incremental global route, so new nets got no guides. The ECO's
  route now opens one before the edit.
- The router's first pass costs what a full route's costs on this layout (13 minutes and about 22 GB at 12 threads),
  which is its normal size and not a stall.
- The clock roots' double-spacing rules made the router read 80 markers on untouched nets, and in incremental mode
  it does not rip up a net that keeps its wires. The rules are off while the ECO's router runs.
- Untouched M2 wires over the new cells' pins blocked their access. New cells now go to free sites with clear M2
  tracks, which took the first attempt from 20 markers to 6.
- The last six markers lived in the router's state within one session: the written database did not hold the shapes
  that they named, and a fresh session routed their nets clean in two passes. Attempts after the first now run in
  fresh sessions.
- The shift hold gap between sign-off and `flow/timing.tcl` comes from the shift SDC's reference register, which the
  flow picks with the lane registers out of the mean (a clock-gate arc disabled by SE, and the SPEF read after the
  SDC). Read as sign-off reads it, every shift hold endpoint agreed to 0.001 ps. The ECO's repair reads that way.
- The frozen check does not count fill under `placement`, and it fails an `except` list that names fill as matching
  no change, so the fill taken out under new cells is listed in the ECO's reports (`eco_cells*.txt`) and not under
  `except`.

Open in release 1.1 (none of them fails a check):

- The frozen check's `except` does not list the 269 fill cells taken out under the new cells, as the ECO's brief
  asked: the check does not count fill under `placement`, and it fails an `except` entry that matches no change. They
  are listed in the ECO's reports (`eco_cells*.txt`).
- The code that walks a net's wire shapes is repeated in `eco/cells.tcl` and `eco/reroute.tcl`; it was left as run,
  since any edit of those scripts would rebuild the ECO.
- Mutant survivors 10, 11 and 106 stay (see below). Release 1.0's weaknesses 3 to 7 apply to the ECO's layout as
  well. Of weakness 2, the ECO's repair reads shift hold as sign-off does, while `flow/timing.tcl` still reads it
  higher (+2.7 against +1.3 ps at FF). Weakness 1 is settled in the ECO's own script; the frozen release flow keeps
  its Vt-only stage.

### Release 1.0

Signed off. **Release 1.0 is commit `bc1970d`.** `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a clean clone
of that commit gave `SIGNOFF PASS deframer: 27 passed` (`signoff` 1.6d), the own checks passed on its layout, and
`make views` built the 19 hand-off views, which `make check-views` passed. `signoff/pending` was empty. The run is
recorded in `runs/release_1_0.rst`, and `runs/signoff.csv` holds its figures. Later commits leave the release's
RTL, bench and flow as they are.

The figures below are from that run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Input pin to SRAM write | at most 7 `clk_core` cycles | 6 | bench, every payload symbol of every run |
| SRAM read to output pin | at most 5 `clk_fec` cycles | 2 | bench, every delivered word |
| Standard cells | about 50,000 | 56,575 placed (8,022 um2), every cell but tap and fill; 45,805 logic cells, buffers and ties aside | `scripts/cell_mix.tcl` on the final database; `signoff run`, size |
| Setup slack, routed and extracted | at least 0 | func: +14.1 ps (SS), +214.4 ps (TT), +302.1 ps (FF) | `signoff run`, slack |
| Hold slack, routed and extracted | at least 0 | func: +26.2 / +13.9 / +6.2 ps; shift: +15.3 / +7.7 / +1.1 ps (SS / TT / FF) | `signoff run`, slack |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 246.2 ps, 221.6 ps (SS) | `scripts/clock_tree.tcl` on the final SPEF |
| Skew, SRAM pins included | at most 80 ps | `clk_core` 66.2 / 55.1 / 50.1 ps, `clk_fec` 56.5 / 45.5 / 43.9 ps (SS / TT / FF) | `scripts/clock_tree.tcl` on the final SPEF |
| Clock-pin slew at TT | at most 60 ps | 22.7 ps | `signoff run`, clocks |
| Detailed-route markers | none | 0 after the ninth pass; `routing` passed | `flow/detail_route.tcl`, `signoff run` |
| DRC | no class beyond a stock block's | 0 judged markers; `drc` passed | `signoff run`, drc |
| LVS (metal and vias traced to the cells' pins) | no open, short or port fault | passed | `signoff run`, lvs |
| Slew, capacitance, fanout | Liberty's and the SDC's | worst slew 289.3 ps (limit 320); passed | `signoff run`, electrical |
| Static IR drop | at most 3% per rail | 2.35% VDD, 2.02% VSS at 116.6 mW | `signoff run`, ir |
| Hold buffers | at most 8% of cell area | 3.54% (shift 0.94, SRAM pins 0.12, crossings 0.01, functional 2.48) | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | 3.4% | `scripts/cell_mix.tcl` |
| Die area | at most 19,172.6 um2 | 19,172.6 (178.416 x 107.460 um) | `signoff run`, goals |
| Coverage, lines and branches | at least 90% | passed | `signoff run` |
| Mutants caught | at least 85%, and 70% in control | 27 of 30 (90%), 19 of 20 in control (95%); survivors 10, 11, 17 and 106 | `signoff run`, mutants |

What the last pass changed, and why (`runs/release_1_0.rst`):

- M9 straps at 4 um. Closure build 2 drew 5.5 um, which the deck refuses (M9.W.5). At 4 um `drc` passes, and the
  drop rose from 1.92% to 2.35% on VDD.
- Scan-in delay buffers after the tree stage's hold repair. Closure build 2 missed shift hold at FF by 1.6 ps at
  `scan_in[7]`; the release run meets it at +1.1 ps (`pwdata[7]`).
- Slew repair on the global routes at a 20% margin. Release candidate 1 (commit `eadddac`) failed `electrical` on one
  pin, 327 ps against 320 at a `NOR2x1` 100 um from an SLVT `SDFHx1`, which the ECO stage cannot widen without the
  router.

Open weaknesses, with the cause (none of them fails a check):

1. The ECO stage makes only Vt swaps, and the clock trim runs on the global routes, because the ECO router stalled
   on a routed layout. The causes are now known (`runs/eco_router.rst`); the frozen flow keeps its stage.
2. Sign-off times shift hold at FF 0.7 to 2.5 ps below `flow/timing.tcl` on the same layout (+1.1 against +2.4 ps
   here). The cause is the shift SDC's reference register (`runs/shift_hold_gap.rst`); the frozen flow keeps its
   reading, and the ECO's repair reads as sign-off does.
3. Sign-off models each SRAM at 9.2 mW (its Liberty's 6.2 mW plus the limits' 3 mW); the requirement names 3 mW. The
   grid meets 3% at the higher figure.
4. The SRAM has one typical view. Its paths, its share of the skew, power and drop are estimates (see
   `doc/integration.rst`, Estimates).
5. The views hold one SPEF for every corner, because the kit has one set of extraction rules.
6. `drc` runs the deck on a draw of 40 of the die's 198 windows. Three more draws (`--seed 1`, `2`, `3`) passed on the
   release layout; which windows the four draws covered together is not known.
7. The release clone has no locked limits beside it, so its `lock` check reads N/A, as in CI; `signoff lock` in the
   working checkout passed with the same limits file.

The mutant survivors are listed as weaknesses. Survivors 10, 11 and 106 need a 32-bit counter's upper half to reach
2^26 or 2^16 frames, which takes 30 to 60 ms of simulated time, and sign-off's design check refuses a testbench that
deposits state inside the design. Survivor 17 (lane 1's clock gate held open) changes no port: a disabled lane is held
in reset, and nothing reads the registers that the extra edges reload. `make ci` (`.ci/run`) passed on clean clones
of commits `bc1970d` (595 s) and `eb9295d` (575 s), 4 passed and 0 failed, and with ECO 1's design and bench
checks added on clean clones of `4bd98c5` (977 s beside a router run), `9a2e7ba` (526 s) and `0659788` (512 s), 5
passed and 0 failed each.

The RTL is frozen. Its last change is commit `25c823a`, and the freeze was declared with commit `0c9cd31`. The outline
is fixed in `flow/floorplan.tcl` at 178.416 x 107.460 um (`die_area_um2` 19,172.6, a locked goal), 5:3 with the long
edge north.

## Building

The project needs the machine's installed tools: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, `jq`, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a plain folder (link
it to a cache by hand if you like).

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, ECO 1's design and bench checks, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check with its bad cases. Prints `N passed, N failed`. |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, placement with repair, reports and the picture |
| `make scan cts route gds` | Scan chains, clock trees with repair in both modes, routing with the ECO stage, and the GDS, one stage at a time |
| `make own-checks` | The project's own checks: four-state simulation, cell mix and hold buffers by cause, clock skew and insertion, and the scan shift through every chain |
| `make signoff` | The whole flow to GDS, then `signoff run signoff/deframer.toml` and the own checks (hours) |
| `make views` | The hand-off views from the final database: GDS, LEF abstract, Liberty for `func` and `shift` at SS, TT and FF, netlists with and without supply pins, SPEF, stand-alone SDC per mode and corner, pin table and hold buffers by cause; `make check-views` holds them to each other and to the RTL, and `make test-check-views` shows it refusing two bad views |
| `make eco-ci` | ECO 1's design and bench checks on the patched copy (part of `make ci`) |
| `make eco-source eco-synth eco-edit eco` | ECO 1: the patched copy, its synthesis, the edit of the released database with its route, and the repair in both modes |
| `make eco-signoff` | ECO 1 on a built release 1.0: `signoff run signoff/deframer_eco.toml` and the own checks on the ECO's layout |
| `make eco-views eco-check-views` | The hand-off views of the ECO's layout in `build/eco/views`, and their checks |
| `make integration-tables` | Prints the clock insertion and port budget tables of `doc/integration.rst` from the views (`RUN` names the run in their captions) |

`ROUTE_ITERATIONS` caps the detailed router's passes (64 by default). The release run took 1 h 52 min to the GDS at
12 threads (detailed routing 52 minutes), and `signoff run` another 26 minutes.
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
| `flow/` | synthesis script and the Tcl flow, one file a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of release 1.0 and of ECO 1, locked limits, pending items |
| `eco/` | ECO 1: RTL, document and bench patches, the edit, repair and routing scripts, and their make targets |
| `doc/` | specification, interface, design review, integration notes, generated pin table |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs that the own checks must reject |
