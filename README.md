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

Not signed off. The first full pass has been run on the frozen RTL and outline (`runs/full_l16.rst`): placement, scan
chains, clock trees with repair in both modes, routing, the layout finished without ECO repair, the GDS and a whole
`signoff run signoff/deframer.toml`. The layout is dirty. The detailed router was capped at five passes
(`ROUTE_ITERATIONS=4`), because uncapped it fell by only about 6% a pass after its sixth, and it left 5,335 markers,
most of them end-of-line keep-outs on M5 and rectangle-only shapes on M4. Extracted, the routed layout misses setup by
44.2 ps at SS (74 endpoints) and hold by 10.1 ps at FF. The ECO stage (`flow/eco.tcl`) could not repair it: rebuffering
stopped with RSZ-0074 on the reread database, and after sizing-only repair the incremental detailed route restarted
from over a million markers. The layout of this pass was therefore finished with `ECO_REPAIR=0`.

The whole run (`signoff run signoff/deframer.toml --record`, commit `e721602`, build of this pass) ended SIGNOFF FAIL: 21 checks passed and 7 failed, each standing in `signoff/pending` with its
figure. Passed: lock, design, bench, coverage, mutants, gatesim (all 11 bench runs on the synthesised and final
netlists from ones and three random starts), size, equiv, rtl, structure, crossings, placement, macros, power
(117.5 mW), corners, parasitics, clocks, sdc, constrained, exceptions and goals. Failed: routing, drc and lvs (the
capped router's markers and shorts), slack (the misses above), electrical (349 pins over the 320 ps slew at SS, and
27 ports with no buffer), grid (the eight shift-clock delay buffers were left off the supply nets, because they were
made dont_touch before `global_connect`), and ir, which cannot run while those cells have no supply. The run's
figures are in `runs/signoff.csv`.

The RTL is frozen. Its last change is commit `25c823a`, and the freeze was declared with commit `0c9cd31`. From
there on an RTL change needs a reason from a report, a review or a failing test. None has been made since. The one
gate-level failure of this pass (`gatesim`, the `errors` run from a random start) was a testbench fault, and the
testbench was corrected in commit `e94c1fa` (lane 7 is now put beyond the legal skew from any start offsets). The
outline is fixed in `flow/floorplan.tcl` at 178.416 x 107.460 um (`die_area_um2` 19,172.6), 5:3 with the long edge
north, which gives 52% utilisation of the core to the placed cells and taps (7,354 um2) and SRAMs (2,247 um2) of the
placement in `runs/placed_l16.rst`.

The figures below come from the build of commit `e721602` and the runs named in each row.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Input pin to SRAM write | at most 7 `clk_core` cycles | 6 | bench, every payload symbol of every run |
| SRAM read to output pin | at most 5 `clk_fec` cycles | 2 | bench, every delivered word |
| Standard cells after the tree | about 50,000 | 55,613 (7,961.8 um2) | `scripts/cell_mix.tcl` on the final database |
| Setup slack, func, SS, routed and extracted | at least 0 | -37.2 ps (`clk_core`), -44.2 ps (`clk_fec`), 74 endpoints | `make final` (`flow/timing.tcl`), `runs/full_l16.rst` |
| Hold slack, func, FF, routed and extracted | at least 0 | -1.7 ps (`clk_core`), -10.1 ps (`clk_fec`), +4.6 ps (`pclk`) | `make final` |
| Hold slack, shift, SS and FF, routed and extracted | at least 0 | +3.2 ps, -10.7 ps (28 endpoints) | `make final` |
| Setup and hold after the tree (estimated wires) | at least 0 | setup +0.2 / +0.6 ps (SS), hold +4.3 ps (FF), shift hold +2.6 ps (FF) | `runs/full_l16.rst` |
| Hold buffers | at most 8% of cell area | 3.70% (4,040 cells: shift 0.34%, SRAM pins 0.32%, crossings 0.04%, functional 3.00%) | `scripts/cell_mix.tcl` on the final database |
| Insertion delay, `clk_core` and `clk_fec`, routed | at most 350 ps | 275.7 ps, 254.0 ps (SS) | `scripts/clock_tree.tcl` with the final SPEF |
| Skew, `clk_core` and `clk_fec`, SRAM pins included, routed | at most 80 ps | 79.3 ps, 97.9 ps (SS); 61.1 ps, 77.1 ps (FF) | `scripts/clock_tree.tcl` with the final SPEF |
| SLVT share | at most 25% of cells | 3.0% (1,664 of 55,613 cells) | `scripts/cell_mix.tcl` on the final database |
| Utilisation of the core | 52% at placement | 55.4% after the tree (north band 60.8%, lanes 50%, channels 41 to 43%) | `scripts/cell_mix.tcl` on the final database |
| Detailed-route markers | none | 5,335 (router capped at five passes) | `flow/route.tcl`, `runs/full_l16.rst` |
| Static IR drop | at most 3% per rail | not measured on the layout (`ir` could not run) | `signoff run` |
| Coverage, lines and branches | at least 90% | pass | `signoff run` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (survivors 10, 11, 17 and 101, 106, each still waiting for a better test) | `signoff run` |

Open items with their figures stand in `signoff/pending`: the seven failed sign-off checks, the routed skew of
`clk_fec`, and the review's case on `rx_*` input hold, which waits for a routed layout that meets hold. The own checks
on the final layout ran as follows. `scripts/cell_mix.tcl` passed (hold buffers and SLVT share above). The scan shift
simulation (`scripts/scan_flush.sh`) pushed a pattern through all eight chains of `6_final.v` and passed, and it
refused a netlist with two links of chain 5 swapped in the earlier pass (`make test-scan-flush`). `scripts/clock_tree.tcl` with the final
SPEF failed on `clk_fec` skew at SS. The four-state simulation (`make xcheck`) was not run on the final netlist in this
pass. The bad case `tests/cases/scan_plain_flop.tcl` is refused, but by the region rule rather than the scan-flop rule
that it was written for, so that rule has not been seen to fail. `scripts/scan_flush.sh` repeats the model generation
of `scripts/xcheck.sh`. `make ci` passed on a clean clone of commit `0c9cd31` (24 minutes, 4 passed); on commit
`e94c1fa` its function part (`signoff run --only lock,design,bench,coverage,mutants`) passed on a clean clone, and
the rest of CI has no input that changed since. The run table and the record of each run are in `runs/`.

To be attacked first in the next pass:

1. Connect the shift-clock delay buffers to the supplies in `flow/cts.tcl` (grid, ir).
2. Find why the router stalls near 5,000 markers on M4 and M5 (the SRAM pins' rectangle-only shapes, the clock
   nets' spacing rule on M5), then route uncapped and run the ECO stage on a clean layout.
3. Take the ECO stage's repair past RSZ-0074 (rebuffering needs global routes on the reread database), and fix the
   routed setup miss on the merger's read pointer path and the hold misses.
4. Pad the early `clk_fec` leaves at the merger's output registers to bring its routed skew under 80 ps.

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

`make route` takes two settings from the environment. `ROUTE_ITERATIONS` caps the detailed router's passes (64 by
default), and `ECO_REPAIR=0` finishes the routed layout without the ECO stage's repair. The first full pass was
routed with `ROUTE_ITERATIONS=4` at 14 threads and finished with `ECO_REPAIR=0`. The other stages ran at 8 threads.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs that the own checks must reject |
