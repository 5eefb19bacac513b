# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Routed layout](runs/routed.png)

The picture is the routed layout of the first full pass (`runs/full_l16.rst`, `make final`, `flow/image_routed.tcl`,
scaled to 800 pixels): the north band with the input registers, crossbar, merger and read sides under the two pin
groups, the eight lane strips in the west half, the register file in the south strip, and the SRAMs as mirrored
pairs around two channels in the east half. The placed picture of the same floorplan is `runs/placed.png`.

## Status

Not signed off. The last whole sign-off run is that of the first full pass (`runs/full_l16.rst`, build of commit
`e721602`): SIGNOFF FAIL, 21 checks passed and 7 failed. Its figures are in the table below and in
`runs/signoff.csv`, and every miss stands in `signoff/pending` with its figure.

The closure pass (`runs/closure_l16.rst`) rebuilt the frozen design from the floorplan with the fixes below, and was
routed only in part, so it has no sign-off run yet:

- The SRAM pins lay 30 nm off the M4 tracks, which is where 4,050 of the capped route's 5,335 markers sat
  (`runs/markers_full_l16.png`, drawn by `flow/plot_markers.tcl`). `flow/floorplan.tcl` now puts every pin centre on
  the M4 and M5 tracks.
- Extraction in the ECO session had dropped the router's patches from the written database, which is where sign-off's
  17,130 minimum-area and 10,906 corner-spacing items came from. Extraction now runs in a session of its own
  (`flow/extract.tcl`).
- The shift-clock delay buffers are connected to the supplies before they are made dont_touch, and every stage now
  stops if any supply pin is left on no net (`check_supplies`). Every stage of the closure pass passed it.
- Every signal port has a buffer of its own (872 added in the scan stage).
- Timing is repaired on global routes (`flow/route.tcl`), with margins, before detailed routing, which is a stage of
  its own (`flow/detail_route.tcl`) that writes a marker report after each pass.
- The ECO stage (`flow/eco.tcl`) runs once a mode on parasitics from `flow/extract.tcl`, repairs setup by swaps within
  each cell's footprint and hold by buffers, locks every routed cell that kept its width, and leaves global routes only
  on the nets that it touched, so that the router reroutes those alone. In trials on the first full pass's dirty
  layout it took setup from -44.2 to +0.2 ps and inserted 47 to 71 hold buffers, but its router stopped each time on
  DRT-1231 at one scan-enable pin (`u_lanes/g_lane[1].u_counters/block_count[31]_reg/SE`). It has not yet run on a
  clean layout.
- The clock tree delays the early `clk_fec` leaves with BUFx2 cells. After the tree (estimated wires, SS), skew is
  72.9 ps on `clk_core` and 71.3 ps on `clk_fec` (76.5 and 80.2 ps in the first full pass), insertion 280.2 and
  253.0 ps.

What still stops the closure pass is placement and routing, not the fixes above. Legalisation hollowed out the lane
strips and the west SRAM channel: after global placement every 4 um tile of the lanes held 45 to 65% cells, and after
placement repair and the scan stage their north and south ends held 85 to 110% while their middles held 0 to 20%.
Global routing of that placement left 5 overflowing tiles at the top of the west channel, where detoured nets read
-392.8 ps of setup slack on global routes before repair and -228.7 ps after it, and the detailed router's first pass
left 62,828 markers (35,500 in the first full pass) and its second 39,015, all of them where placement had packed the
cells and none at the SRAM pins (`runs/markers_closure_pass1.png`). Two causes are found and fixed in the scripts, tried to placement
only. The 266 cells that the floorplan left outside every fence (the `clk_fec` bridge, the queues' ready levels, the
`clk_fec` clock multiplexer) were placed inside the lane and channel fences and taken in by them, and
`flow/floorplan.tcl` now fences them below the SRAMs. The global placer stopped at its default 10% overflow, and the
legaliser spilled the overfilled bins to the strips' ends; stopped at 5%, it leaves legalisation moving cells by 0.4 um
on average, and placement with repair loses 9% of wire length instead of 26%, with one lane still hollowed. Rebuilt on commit `b00d9b5` with both fixes, the repaired global routes read -23.3 ps of
setup and -0.6 ps of hold, and the router's first pass left 44,204 markers, clustered in lanes 0 to 3 and the top of
the east channel, which the later stages still pack (`runs/markers_rebuild_pass0.png`). The record gives the figures
of the passes that ran.

The RTL is frozen. Its last change is commit `25c823a`, and the freeze was declared with commit `0c9cd31`. From
there on an RTL change needs a reason from a report, a review or a failing test. None has been made since. The
outline is fixed in `flow/floorplan.tcl` at 178.416 x 107.460 um (`die_area_um2` 19,172.6, now a locked goal), 5:3
with the long edge north.

The figures below come from the build of commit `e721602` (first full pass) unless the row names the closure pass.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Input pin to SRAM write | at most 7 `clk_core` cycles | 6 | bench, every payload symbol of every run |
| SRAM read to output pin | at most 5 `clk_fec` cycles | 2 | bench, every delivered word |
| Standard cells | about 50,000 | 56,717 (8,043.3 um2) after repair on global routes, closure pass | `scripts/cell_mix.tcl` on `6_1_global_route.odb` |
| Setup slack, func, SS, routed and extracted | at least 0 | -37.2 ps (`clk_core`), -44.2 ps (`clk_fec`), 74 endpoints | `make final`, `runs/full_l16.rst` |
| Setup slack, func, SS, global routes after repair, closure pass | at least 0 | -228.7 ps (`clk_core`), +17.3 ps (`clk_fec`) | `flow/route.tcl`, `runs/closure_l16.rst` |
| Hold slack, func, FF, routed and extracted | at least 0 | -1.7 ps (`clk_core`), -10.1 ps (`clk_fec`), +4.6 ps (`pclk`) | `make final` |
| Hold slack, shift, SS and FF, routed and extracted | at least 0 | +3.2 ps, -10.7 ps (28 endpoints) | `make final` |
| Hold buffers | at most 8% of cell area | 3.61% (3,983 cells: shift 0.89%, SRAM pins 0.31%, crossings 0.04%, functional 2.37%), closure pass | `scripts/cell_mix.tcl` on `6_1_global_route.odb` |
| Insertion delay, `clk_core` and `clk_fec`, routed | at most 350 ps | 275.7 ps, 254.0 ps (SS) | `scripts/clock_tree.tcl` with the final SPEF |
| Skew, `clk_core` and `clk_fec`, SRAM pins included, routed | at most 80 ps | 79.3 ps, 97.9 ps (SS); 61.1 ps, 77.1 ps (FF) | `scripts/clock_tree.tcl` with the final SPEF |
| Skew after the tree, estimated wires, closure pass | at most 80 ps | 72.9 ps, 71.3 ps (SS) | `scripts/clock_tree.tcl` on `6_cts.odb` |
| SLVT share | at most 25% of cells | 3.2% (1,840 of 56,717 cells), closure pass | `scripts/cell_mix.tcl` on `6_1_global_route.odb` |
| Utilisation of the core | 52% at placement | 55.9% after repair on global routes (north band 61.4%, lanes 50%, channels 43%), closure pass | `scripts/cell_mix.tcl` |
| Detailed-route markers | none | 5,335 (router capped at five passes); closure pass: see its record | `runs/full_l16.rst`, `runs/closure_l16.rst` |
| Static IR drop | at most 3% per rail | not measured on the layout (`ir` could not run) | `signoff run` |
| Coverage, lines and branches | at least 90% | pass | `signoff run` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (survivors 10, 11, 17 and 106) | `signoff run --only lock,design,bench,mutants` on the bench with `+test=counters` |

Open items with their figures stand in `signoff/pending`. Of the own checks, `scripts/cell_mix.tcl` passed on the
closure pass's repaired database. On the first full pass's routed netlist the scan shift simulation
(`scripts/scan_flush.sh`) passed through all eight chains, and the four-state simulation (`make xcheck-netlist`)
failed on `scan_out[6]` alone: chain 6 ends on `u_fec_bridge/read_data[24]_reg`, a holding register that the RTL
leaves out of reset, so the port is unknown until the first snapshot read. `scripts/clock_tree.tcl` with the first
full pass's SPEF failed on `clk_fec` skew at SS. Each own check has refused its bad case: `make test-checks` (the
plain-flop case now on the scan-flop rule), `test-xcheck`, `test-scan-flush`, `test-cell-mix`, `test-clock-tree` and
`test-check-views`. The hand-off views (`make views`) were built and checked (`make check-views`) on the first full
pass's layout only.

The mutant survivors are listed as weaknesses. Survivors 10, 11 and 106 need a 32-bit counter's upper half to reach
2^26 or 2^16 frames, which takes 30 to 60 ms of simulated time, and sign-off's design check refuses a testbench that
deposits state inside the design. Survivor 17 (lane 1's clock gate held open) changes no port: a disabled lane is held
in reset, and nothing reads the registers that the extra edges reload. `make ci` (`.ci/run`) passed on a clean clone of commit `b00d9b5` in 652 s (4 passed, 0 failed).

To be attacked first in the next pass:

1. Rebuild from the new placement, and find why placement repair still hollows lane 3.
2. Route the repaired tree uncapped, judging it on the per-pass marker reports.
3. Run the ECO stage on the clean layout, and take its router past DRT-1231 if it appears there.
4. Run `make signoff` and `make views` on that layout.

## Building

The project needs the machine's installed tools: `signoff` (the sign-off command), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, `jq`, and the ASAP7 platform under `$FLOW_HOME`. `build/` is a plain folder (link
it to a cache by hand if you like).

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check with its bad cases. Prints `N passed, N failed`. |
| `make place` | Synthesis, scan flop swap, floorplan, power grid, placement with repair, reports and the picture |
| `make scan cts route gds` | Scan chains, clock trees with repair in both modes, routing with the ECO stage, and the GDS, one stage at a time |
| `make own-checks` | The project's own checks: four-state simulation, cell mix and hold buffers by cause, clock skew and insertion, and the scan shift through every chain |
| `make signoff` | The whole flow to GDS, then `signoff run signoff/deframer.toml` and the own checks (hours) |
| `make views` | The hand-off views from the final database: GDS, LEF abstract, Liberty for `func` and `shift` at SS, TT and FF, netlists with and without supply pins, SPEF, stand-alone SDC per mode and corner, pin table and hold buffers by cause; `make check-views` holds them to each other and to the RTL |

`ROUTE_ITERATIONS` caps the detailed router's passes (64 by default). The first full pass was routed with
`ROUTE_ITERATIONS=4` at 14 threads and finished without ECO repair; the closure pass's detailed route ran at 10
threads with `ROUTE_ITERATIONS=2`. The other stages ran at 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `deframer.sv` is the top |
| `sim/` | models for simulation only: the SRAM and three kit cells |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis script and the Tcl flow, one file a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, generated pin table |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs that the own checks must reject |
