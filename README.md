# Abidjan-DFR receive deframer

The receive deframer of a digital-subcarrier coherent DSP for a point-to-multipoint pluggable. It takes eight
4.5 GBd DP-16QAM subcarrier streams of four 12-bit soft symbols per `clk_core` cycle, finds each subcarrier's frame,
drops alignment words and pilots, and delivers the payload of all eight, deskewed and interleaved, as one 384-bit word
per `clk_fec` cycle. It is one flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with eight two-clock
128 x 64 SRAM queues between `clk_core` and `clk_fec`, an APB3 register file on `pclk`, and a scan shift mode on
`scan_clk`.

![Routed layout](runs/routed.png)

The picture is the routed layout of closure build 2 (commit `7a6c802`, `runs/signoff_l16.rst`, `make final`,
`flow/image_routed.tcl`, scaled to 800 pixels): the north band with the input registers, crossbar, merger and read
sides under the two pin groups, the eight lane strips in the west half, the register file in the south strip, and the
SRAMs as mirrored pairs around two channels in the east half.

## Status

Not signed off. Closure build 2 (commit `7a6c802`, `make` at 12 threads in a cache folder, record
`runs/signoff_l16.rst`) routed clean, and its sign-off run (`signoff run --record`) passed 25 checks and failed three:

- `drc`: 26 markers of M9.W.5, one on each M9 supply strap, which that build drew 5.5 um wide where the deck passes
  4 um. `flow/power_grid.tcl` is back at 4 um (commit `3a74945`).
- `slack`: hold in `shift` at FF, -1.6 ps at `scan_in[7]` into `u_registers/prbs_seed[6]_reg/SI`, 1 of 18,848
  endpoints. The scan-in delay buffers had gone in ahead of the tree stage's hold repair, which then added fewer hold
  buffers there. They now go in after it (commit `a75d9a3`).
- `ir`: passed (1.92% on VDD, 1.70% on VSS), and failed only because its pending row was still listed. The row is
  removed.

Neither fix has been rebuilt, so the committed flow has no routed layout yet. `signoff/pending` lists both misses.
The own checks (four-state simulation of the RTL and the final netlist, scan flush, cell mix, clock trees in both
modes at SS, TT and FF) all passed on closure build 2.

What closed in this pass, and why:

- Static drop. The first sign-off of the drop, on the closure build, read 5.28% (VDD) and 5.79% (VSS) against 3%.
  A study of that layout with one layer group made lossless at a time showed the M5 to M7 straps as the cause, and
  then the M8/M9 mesh and the SRAMs' via stacks, through which the SRAMs draw 74 of the 116 mW. M5 and M6 now follow
  the platform's 5.4 um grid, M6 and M7 are wider, M8 is at its 2 um maximum every 4.8 um, and each SRAM has four M5
  strap pairs with deeper via stacks. Sign-off read 1.92% and 1.70% on closure build 2.
- Clock skew. The ECO router cannot finish an incremental route, so the early sinks (the `fec_ready` synchroniser,
  the eight SRAM write clocks and `fec_hold[0]`) get their delay buffers in `flow/route.tcl` on the global routes'
  parasitics, which tracked the extracted arrivals within 2.6 ps. Routed `clk_core` skew at SS fell from 86.9 to
  69.3 ps, and `clk_fec` from 76.8 to 55.8 ps.
- Scan chain ends. Chains that ended on the queues' unreset word registers left `scan_out` unknown after reset in the
  netlist's four-state simulation. Each chain now ends on a register that the RTL resets.
- The closure build's earlier sign-off run passed routing, drc, slack, electrical, clocks, gatesim and power, so
  those pending rows are gone.
- Bad cases. Each floorplan and scan case now names the rule that must refuse it, and `make test-checks` fails if
  another rule refuses it instead. `scan_plain_flop` is refused by the scan-flop rule.

The figures below are from closure build 2 unless the row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Payload delivered at `fec_data` | at least 34.3 Gsymbol/s | 34.326 | `signoff run`, bench `+test=workload` |
| Input pin to SRAM write | at most 7 `clk_core` cycles | 6 | bench, every payload symbol of every run |
| SRAM read to output pin | at most 5 `clk_fec` cycles | 2 | bench, every delivered word |
| Standard cells | about 50,000 | 56,524 (8,015 um2) | `scripts/cell_mix.tcl` on the final database |
| Setup slack, routed and extracted | at least 0 | +22.0 ps (`clk_fec`, SS), +31.3 ps (`clk_core`, SS) | `signoff run`, slack |
| Hold slack, routed and extracted | at least 0 | func: +6.7 ps (FF); shift: +7.1 ps (SS), +2.4 ps (TT), -1.6 ps (FF, one endpoint) | `signoff run`, slack |
| Insertion delay, `clk_core` and `clk_fec` | at most 350 ps | 249.6 ps, 219.6 ps (SS) | `scripts/clock_tree.tcl` on the final SPEF |
| Skew, SRAM pins included | at most 80 ps | `clk_core` 69.3 / 58.3 / 53.6 ps, `clk_fec` 55.8 / 45.4 / 43.8 ps (SS / TT / FF) | `scripts/clock_tree.tcl` on the final SPEF |
| Clock-pin slew at TT | at most 60 ps | pass | `signoff run`, clocks |
| Detailed-route markers | none | 0 after the ninth pass; `routing` passed | `flow/detail_route.tcl`, `signoff run` |
| DRC | no class beyond a stock block's | 26 markers of M9.W.5 (5.5 um M9 straps, now 4 um) | `signoff run`, drc |
| Slew, capacitance, fanout | Liberty's and the SDC's | pass | `signoff run`, electrical |
| Static IR drop | at most 3% per rail | 1.92% VDD, 1.70% VSS at 116.6 mW | `signoff run`, ir |
| Hold buffers | at most 8% of cell area | 3.54% (shift 0.94, SRAM pins 0.12, crossings 0.01, functional 2.48) | `scripts/cell_mix.tcl` |
| SLVT cells | at most 25% | 3.4% | `scripts/cell_mix.tcl` |
| Coverage, lines and branches | at least 90% | pass | `signoff run` |
| Mutants caught | 26 of 30, 14 of 20 in control | pass; survivors 10, 11, 17 and 106 | `signoff run` |

Open, with the cause:

1. The committed flow (M9 straps at 4 um, scan-in delay buffers after the hold repair) has not been rebuilt; the next
   `make signoff` is expected to clear `deframer:drc` and `deframer:slack`. A drop study of closure build 2 with its
   M9 straps narrowed to 4 um read the same drop as with 5.5 um.
2. Sign-off times shift hold at FF 2.5 ps below `flow/timing.tcl` on the same layout, so the flow's own reports are
   not enough to judge the last picoseconds of shift hold.
3. The ECO router stalls on a clean routed layout (hundreds of markers for a few changed nets, then out of memory),
   so the ECO stage makes only Vt swaps. Its cause is not found.
4. Sign-off models each SRAM at 9.2 mW (its Liberty's 6.2 mW plus the limits' 3 mW); the requirement names 3 mW. The
   grid meets 3% at the higher figure.
5. The hand-off views, the integration notes' tables and the release run are still to be made from the final
   database (`doc/integration.rst` still holds the first full pass's clock and budget tables).

The mutant survivors are listed as weaknesses. Survivors 10, 11 and 106 need a 32-bit counter's upper half to reach
2^26 or 2^16 frames, which takes 30 to 60 ms of simulated time, and sign-off's design check refuses a testbench that
deposits state inside the design. Survivor 17 (lane 1's clock gate held open) changes no port: a disabled lane is held
in reset, and nothing reads the registers that the extra edges reload. `make ci` (`.ci/run`) passed on a clean clone
of commit `2b8d311` in 505 s, 4 passed and 0 failed.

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

`ROUTE_ITERATIONS` caps the detailed router's passes (64 by default). The closure builds ran at 12 threads, about
2.5 hours to the GDS (detailed routing about an hour), and `signoff run` takes another 30 minutes.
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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, generated pin table |
| `runs/` | run table, run records, layout picture |
| `tests/cases/` | bad inputs that the own checks must reject |
