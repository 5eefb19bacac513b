# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Placed layout](runs/placed.png)

The picture is the placed design of run `runs/placed_l16.rst` (`make place`, `flow/image.tcl`, scaled to 800 pixels): the
north band with the input registers, crossbar, merger and read sides under the two pin groups, the eight lane strips
in the west half, the register file in the south strip, and the SRAMs as mirrored pairs around two channels in the
east half.

## Status

Not signed off. The RTL, specification, testbench, constraints and the flow through clock-tree repair are in place.
Scan chains, clock trees and repair in both modes have been run on the placed design (`runs/cts_l16.rst`): setup at SS
misses by 3.9 ps on one path, hold is met in both modes, and the clock insertion delays meet 350 ps, but skew misses
80 ps on both fast clocks because of how the SRAM clock pins are hooked to the trees. A global route of the repaired
tree left 3 overflow, and the first detailed-routing pass 46,504 markers. The end of detailed routing, the GDS and
the whole `signoff run` have not yet been completed, so no check on a routed layout has been run. The routed ECO stage
(`flow/eco.tcl`) has never run. The bump feed points under `[power]` in `signoff/deframer.toml` are those that
`flow/power_grid.tcl` reports on the frozen outline, since the bump array is counted from the die's corner. The figures below come from the commit that adds this
README and the runs named in each row.

The RTL is frozen. Its last change is commit `25c823a`, and the freeze is declared by the commit that adds this
paragraph. From here on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed
in `flow/floorplan.tcl` at 178.416 x 107.460 um (`die_area_um2` 19,172.6), 5:3 with the long edge north. It gives 52%
utilisation of the core to the placed cells and taps (7,354 um2) and SRAMs (2,247 um2) of the placement in
`runs/placed_l16.rst`. The clock-tree run above still used that placement's die of 177.552 x 106.920 um.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run --only bench`, `+test=workload` |
| Input pin to SRAM write | at most 7 `clk_core` cycles | 6 | bench, every payload symbol of every run |
| SRAM read to output pin | at most 5 `clk_fec` cycles | 2 | bench, every delivered word |
| Placed cells | about 50,000 | 52,138 | `runs/placed_l16.rst` |
| Setup slack, func, SS, after the clock tree (estimated wires) | at least 0 | -3.9 ps (`clk_core`), +0.7 ps (`clk_fec`) | `runs/cts_l16.rst` |
| Hold slack, func, FF, after the clock tree | at least 0 | +5.0 ps (`clk_core`), +5.1 ps (`clk_fec`) | `runs/cts_l16.rst` |
| Hold slack, shift, SS and FF, after the clock tree | at least 0 | +11.2 ps, +1.4 ps | `runs/cts_l16.rst` |
| Setup and hold slack, both modes, SS, TT, FF, routed | at least 0 | open: no routed layout yet | |
| Hold buffers | at most 8% of cell area | 3.37% (3,670 cells: shift 0.38%, SRAM pins 0.27%, crossings 0.05%, functional 2.68%) | `scripts/cell_mix.tcl` on the clock-tree database, `runs/cts_l16.rst` |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 288.7 ps, 292.8 ps (SS) | `runs/cts_l16.rst` |
| Skew, `clk_core` and `clk_fec`, SRAM pins included | at most 80 ps | 85.4 ps, 116.6 ps (SS); 57.1 ps, 84.3 ps (FF) | `runs/cts_l16.rst` |
| SLVT share | at most 25% of cells | 3.0% (1,644 of 55,222 cells) | `scripts/cell_mix.tcl` on the clock-tree database |
| Static IR drop | at most 3% per rail | 1.87% VDD, 1.61% VSS (estimate, placed design, assumed bumps, TT) | `flow/power_grid.tcl`, analyze_power_grid |
| Coverage, lines and branches | at least 90% | pass | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff run --only mutants` |

Open items with their figures stand in `signoff/pending`. Checks that `signoff` makes without a routed layout were run
on the scanned placement: `crossings` passes with the crossing schemes listed in `signoff/deframer.toml`, `equiv` and
`rtl` pass (123 of 28,278 compare points rest on random cycles), `size` passes, and `structure` passes once the unused
APB address and data bits are listed. The own scan shift simulation (`make scan-flush`) passed all eight chains on
the netlists of the scanned placement and of the repaired clock tree, and refused a netlist with two links of chain 5
swapped (`make test-scan-flush`). The bad case `tests/cases/scan_plain_flop.tcl` is refused, but by the region
rule rather than the scan-flop rule that it was written for, so that rule has not been seen to fail. `make ci`, with coverage
added at the freeze, passed on a clean clone of commit `0c9cd31` in 24 minutes: 4 passed, 0 failed. The run table
and the record of each run are in `runs/`.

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
