# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Routed layout](runs/routed.png)

The picture is the routed layout of the closure build (commit `be9efad`, `runs/released_l16.rst`, `make final`,
`flow/image_routed.tcl`, scaled to 800 pixels): the north band with the input registers, crossbar, merger and read
sides under the two pin groups, the eight lane strips in the west half, the register file in the south strip, and the
SRAMs as mirrored pairs around two channels in the east half.

## Status

Not signed off. The closure build (commit `be9efad`, `make signoff` at 12 threads in `build/`, record
`runs/released_l16.rst`) is routed clean and its GDS written. Its sign-off run (`make signoff`) had not finished at this landing: by then
lock, size, placement, structure, design, crossings, macros, equiv and bench had passed, and grid and lvs found
nothing under their pending rows, which are now removed. The last whole sign-off run is still that of the first full
pass (`runs/full_l16.rst`, commit `e721602`: SIGNOFF FAIL, 21 checks passed and 7 failed). Every open item stands in
`signoff/pending` with its best figure.

What closed in this pass, and why:

- Placement. OpenROAD's legaliser places a fenced unit as a whole and, when one of its cells finds no site, packs the
  whole unit toward the fence's edges. That had hollowed lanes 1 to 4 and the east channel (0 to 40% in the middles,
  80 to 107% at the ends), where every cluster of router markers lay. The fences now serve global placement only
  (`release_fences`, `flow/setup.tcl`). The router's first pass left 20,808 markers (44,204 in the rebuild before), and
  its fifth pass left none.
- Clock trees. The SRAM clock pins are aimed again after the early leaves are delayed, only true leaves are delayed,
  and the write clock's lead is bounded. After the tree, skew at SS is 79.2 ps on `clk_core` and 76.1 ps on `clk_fec`
  (110.6 and 115.7 ps before).
- Netlist. The scan stage's output port buffers had left the logic's net with the port's name, so the written netlist
  tied each buffer's input and output to one port: sign-off's structure, equiv, rtl, gatesim and power checks failed
  on the route trial. `flow/finish.tcl` now names each port's net after its port, and structure and equiv passed on
  that trial's renamed netlist.
- ECO. The ECO router's incremental passes stalled near 85 markers and ran out of the machine's 47 GB, twice. The
  stage now changes only what keeps every pin's shape: 25 slew drivers became SLVT (no pin over 288 ps afterwards on
  the route's parasitics), setup swaps stay within the footprint, and hold misses slow a cell to its next Vt twin.
  A first build with these swaps lost the wires of 73 nets to the incremental global route's close; the stage now
  opens global routes only where it adds cells, and stops if any net is left without wires.

The figures below are from the closure build unless the row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Input pin to SRAM write | at most 7 `clk_core` cycles | 6 | bench, every payload symbol of every run |
| SRAM read to output pin | at most 5 `clk_fec` cycles | 2 | bench, every delivered word |
| Standard cells | about 50,000 | 55,805 after repair on global routes | `flow/route.tcl` |
| Setup slack, func, SS, routed and extracted | at least 0 | +68.5 ps (`clk_core`), +17.6 ps (`clk_fec`), +4,531.5 ps (`pclk`) | `flow/timing.tcl`, one corner a session |
| Hold slack, func, routed and extracted | at least 0 | worst at FF: `clk_core` +5.2 ps, `clk_fec` +0.4 ps, `pclk` +8.4 ps; at TT +12.3, +15.9 and +16.2 ps | `flow/timing.tcl` |
| Hold slack, shift, routed and extracted | at least 0 | +19.9, +7.8 and +0.1 ps at SS, TT and FF | `flow/timing.tcl` |
| Insertion delay, `clk_core` and `clk_fec`, routed | at most 350 ps | 249.2 ps, 230.1 ps (SS) | `scripts/clock_tree.tcl` with the final SPEF (`make final`) |
| Skew, SRAM pins included, routed | at most 80 ps | `clk_core` 86.9 ps (SS), 71.8 ps (TT), 65.8 ps (FF); `clk_fec` 76.8 ps (SS), 60.2 ps (FF) | `scripts/clock_tree.tcl` with the final SPEF (TT with the router's) |
| Detailed-route markers | none | 0 after the fifth pass; the ECO rerouted nothing | `flow/detail_route.tcl` |
| Slew at SS | at most 320 ps | no pin over 288 ps after the ECO's swaps, on the route's parasitics; 31 pins over on the route trial before them | `flow/eco.tcl` |
| Static IR drop | at most 3% per rail | not measured on a layout | `signoff run` |
| Coverage, lines and branches | at least 90% | pass (route trial's sign-off run) | `signoff run` |
| Mutants caught | 26 of 30, 14 of 20 in control | pass (route trial's sign-off run); survivors 10, 11, 17 and 106 | `signoff run` |

The shift hold of the closure build's first finish, -34 ps at `scan_in[7]`, came from nets that its ECO had left
without wires; with them routed, every corner and mode meets hold. The route trial (`runs/released_l16.rst`) ran the
whole sign-off on the released placement with the earlier tree: its
grid, routing, drc, lvs and slack checks found nothing under their pending rows, crossings, macros, parasitics,
corners, constraints, coverage, bench and mutants passed, and structure, equiv, rtl, gatesim and power failed on the
port-name loops that `flow/finish.tcl` now removes. Its electrical check found 31 pins over 320 ps of slew, which the
ECO's swaps now cover, and its clocks check found one register clock pin at 60.8 ps of slew at TT (at most 60). The
closure build's figure for that pin is 58.2 ps at TT on the router's SPEF. The `rx_*` inputs' own routed hold
slack is +13.3 ps at FF and +28.2 ps at TT, which settles the second review's case 4.

Open, with the cause:

1. The rest of the closure build's sign-off run (ir, routing, drc, slack, electrical, clocks, gatesim, power,
   mutants, record) had not finished at this landing; `signoff/pending` keeps every row that only it can clear, and
   `runs/signoff.csv` still holds the first full pass's figures, which the record check compares.
2. `clk_core` skew 86.9 ps at SS routed (limit 80): one synchroniser first stage and the SRAM write clocks arrive
   early. `flow/clock_trim.tcl` (`ECO_CLOCK_TRIM=1`) delays them, but its buffers need the ECO router.
3. The ECO router: on a clean routed layout its first pass reports 73 to 917 markers for changes of 2 to 61 nets, and
   it stalls there and runs out of memory. Next: find those markers' cause (the cleared guides of untouched nets are
   the first suspect), or put the last buffers in before detailed routing.
4. The own checks (four-state simulation, scan flush, cell mix) and the views have not run on the closure build.

The mutant survivors are listed as weaknesses. Survivors 10, 11 and 106 need a 32-bit counter's upper half to reach
2^26 or 2^16 frames, which takes 30 to 60 ms of simulated time, and sign-off's design check refuses a testbench that
deposits state inside the design. Survivor 17 (lane 1's clock gate held open) changes no port: a disabled lane is held
in reset, and nothing reads the registers that the extra edges reload. `make ci` (`.ci/run`) passed on a clean clone
of commit `c86b3b6` in 784 s (4 passed, 0 failed).

The RTL is frozen. Its last change is commit `25c823a`, and the freeze was declared with commit `0c9cd31`. The outline
is fixed in `flow/floorplan.tcl` at 178.416 x 107.460 um (`die_area_um2` 19,172.6, a locked goal), 5:3 with the long
edge north.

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

`ROUTE_ITERATIONS` caps the detailed router's passes (64 by default). The closure build ran at 12 threads; its tree
stages ran in a scratch folder at 12 threads from the build's own scan database and were copied in with their stamp
(`runs/released_l16.rst`). `ECO_CLOCK_TRIM=1` adds the clock trim to the ECO stage.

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
