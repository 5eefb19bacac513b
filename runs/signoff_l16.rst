==================================================================
Closure pass 3: sign-off of the closure build, static drop, skew
==================================================================

Sign-off of the closure build
=============================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on the closure build of commit ``be9efad`` (``signoff`` 1.6d,
2,012 s). Every check that its layout could fail passed except ``ir``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 910 s
           fail pending/*: nothing fails under the pending row deframer:routing: remove the row
   OPEN  ir           0 of 2 items passed, 1298 s
           fail drop/VDD: 5.2807 % (at most 3), 37 mV at u_lanes/g_lane[6].u_input/_96_ (71.631, 105.03) [open: ...]
           fail drop/VSS: 5.7909 % (at most 3), 40.5 mV at clkbuf_leaf_224_core_clock_regs (127.71, 62.1) [open: ...]
   FAIL  slack        36 of 37 items passed, 1426 s
           fail pending/*: nothing fails under the pending row deframer:slack: remove the row
   PASS  gatesim      24 of 24 items passed, 1518 s
   PASS  clocks       16 of 16 items passed, 2010 s
   figures: ... power_mw=116.33 period_ns=0.88889 setup_slack_ns=0.017597 hold_slack_ns=0.00036 ...
   SIGNOFF FAIL deframer (not signed off): 23 passed; failed: routing, drc, slack, electrical; open: ir; ...

The drc and electrical checks failed the same way. The four failures were pending rows with nothing left under
them, and were removed; ``runs/signoff.csv`` holds this run's figures. Two own checks miss on the same layout.
``scripts/clock_tree.tcl`` gave 86.9 ps of ``clk_core`` skew at SS (limit 80), and the four-state simulation of the
final netlist left ``scan_out[7:4]`` unknown after reset in 268 of 295 ``scan_clk`` samples.

Static drop
===========

Sign-off fed each rail at its seven assumed bump points and read 116 mW at TT, of which the eight SRAMs drew 74 mW
(their Liberty's 6.2 mW each, and the 3 mW that the limits add). To find where the drop lay, the final layout was
solved again in a study of its own with the kit's sheet and via resistances and sign-off's instance power, with one
group of layers made lossless at a time:

=============================================  ==========  ==========
Layers made lossless                            VDD         VSS
=============================================  ==========  ==========
none (the grid as built)                        5.12%       5.77%
M1, M2 and the vias up to M5                    3.60%       4.61%
M5 and V4                                       3.50%       3.89%
M6 and V5                                       3.62%       3.69%
M7, V6 and V7                                   4.22%       4.28%
M5 to M7 with V5 and V6                         2.00%       1.68%
M8, M9, V7 and V8                               4.01%       4.34%
=============================================  ==========  ==========

The M5 to M7 straps carried most of the drop: M5 and M6 every 10.8 um at 0.12 and 0.16 um, and M7 every 25 um. The
routed layout used 27%, 17% and 6% of those layers' tracks. ``flow/power_grid.tcl`` now puts M5 and M6 at the
platform's 5.4 um pitch, M6 at 0.288 um, and M7 at 0.544 um under each M9 strap (every 12.5 um). The same study on
the new placement (``5_scan.odb``, with the missing tree and repair cells' power spread over the others) then showed
the SRAMs' current through the M8/M9 mesh and their via stacks as the next limit (3.59% and 2.97%). The mesh went to
the widest straps that the layers allow (M8 2.0 um every 4.8 um, M9 5.5 um) and the SRAM grid to four M5 strap pairs
with stacks of up to six cut rows:

==================================  ==========  ==========
Grid, estimate on ``5_scan.odb``     VDD         VSS
==================================  ==========  ==========
as built (closure build)             4.13%       4.19%
new M5 to M7                         3.59%       2.97%
committed (``eeb788c``)              1.96%       1.69%
committed, each SRAM at 3 mW         1.07%       1.30%
==================================  ==========  ==========

The estimate on a placed database reads low, because the clock tree and repair cells are not yet placed: on the old
grid it gave 4.13% and 4.19% where sign-off on the routed layout gave 5.28% and 5.79%. The routed figure of the new
grid is in the closure build 2 section below.

Sign-off models each SRAM at 9.2 mW, since ``power.macro_mw`` is added to the Liberty's power. The requirement asks
for 3 mW per SRAM. The last row gives the drop at that power, for comparison only.

Clock trim on the global routes
===============================

The ECO router cannot finish an incremental route on this layout (``runs/released_l16.rst``), so the clock trim moved
to ``flow/route.tcl``. It runs on the first global route's parasitics, ahead of the timing repairs. On the closure
build, those early arrivals of the ``clk_core`` registers lay 30.4 ps later than the extracted ones, with a standard
deviation of 2.6 ps (23 to 37 ps), and the tree's spread was 84.6 ps against 87.0 ps. The window is 70 ps before the
tree's latest sink. Both a full and an incremental global route after the trim stopped with EST-0104 (inconsistent
parasitics state) until the estimate was moved to placement parasitics for the new routes.

A test build (commit ``d92ddd5`` with the earlier grid, in a scratch folder at 12 threads from the closure build's
tree) trimmed 10 sinks with 15 buffers. These were the ``fec_ready`` synchroniser, the eight SRAM write clocks and
``fec_hold[0]``. It routed to 0 markers in 46 minutes (21,340 after the first pass):

==========  ============================  ============================
Clock       SS insertion / skew            FF insertion / skew
==========  ============================  ============================
clk_core    245.1 / 66.0 ps (was 86.9)     163.9 / 50.4 ps
clk_fec     220.8 / 57.2 ps (was 76.8)     150.1 / 42.0 ps
==========  ============================  ============================

Its timing met everywhere except hold in ``shift`` at FF, -3.5 ps at ``scan_in[7]`` into
``u_registers/prbs_seed[6]_reg/SI``. The routed port path loses more hold than the shared 8 ps margin of the tree
stage covers, and the ECO found no cell there with a slower twin. ``flow/shift_repair.tcl`` now puts one RVT buffer
after each ``scan_in`` port buffer (dont_touch).

Scan chain ends
===============

Chains 4 and 5 of the closure build ended on the queues' word registers (``g_queue[7].u_write/write_data[3]``,
``g_queue[2].u_read/word[48]``), which the RTL never resets, so ``scan_out`` showed their unknown state in function.
Each chain now ends on its last queue pointer, bridge configuration bit or register-file wait counter. The
four-state simulation of a netlist stitched that way from the closure build's placement passed (``scan_out``
0 unknown in 295 samples).

Closure build 2
===============

Commit ``7a6c802``: the new grid, the chain ends, the clock trim on the global routes and the scan-in delay
buffers, built with ``make`` at 12 threads in a cache folder. Synthesis and the floorplan were taken from the
closure build by their content stamps. The shift stage (``flow/shift_repair.tcl``) was run by hand at 12 threads
with its committed script once the scan-in buffers were added, and the tree stage's stamp renewed. The tree script is unchanged, and the tree came out as before. The first
global route had no overflow (M5 24%, M6 19%, M7 9% on the new grid), and after repair setup read +15.2 ps and hold
+6.2 ps. The clock trim put 15 buffers ahead of the same 10 sinks. ``flow/detail_route.tcl`` took 66 minutes:

=====  ============
Pass   Markers
=====  ============
0      22,682
1      4,509
2      3,686
3      146
4-7    24, 5, 1, 1
8      0
=====  ============

The ECO swapped 30 slew drivers to SLVT in ``func`` and slowed one cell in ``shift``, and rerouted nothing.
``flow/timing.tcl`` on the final SPEF, one corner a session (worst slack in ps, no endpoint failing):

======  ======  ==============  ===============  ==============
Mode    Corner  clk_core setup  clk_fec setup    hold, worst
======  ======  ==============  ===============  ==============
func    SS      +31.3           +22.0            +26.0
func    TT      +196.2          +273.0           +14.2
func    FF      +276.3          +313.8           +6.7
shift   SS      +4,093.1 (scan_clk)              +12.1
shift   TT      +4,286.2                         +3.1
shift   FF      +4,384.4                         +0.9
======  ======  ==============  ===============  ==============

``signoff run --record`` (1,799 s): 25 checks passed, and three failed.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 889 s
           fail rule/M9.W.5: 26 of 'Max. width of M9 : 2000nm' at (34.38, 53.73) in deframer, ... stock blocks have none
   FAIL  ir           2 of 3 items passed, 1057 s
           fail pending/*: nothing fails under the pending row deframer:ir: remove the row
   FAIL  slack        35 of 36 items passed, 1243 s
           fail hold/shift/FF: -0.001571 ns (at least 0), scan_in[7] to u_registers/prbs_seed[6]_reg/SI; 1 of 18848
           endpoints miss, by 0.001571 ns in all
   PASS  clocks       16 of 16 items passed, 1798 s
   SIGNOFF FAIL deframer (not signed off): 25 passed; failed: ir, drc, slack; ...

The drop is 1.92% on VDD and 1.70% on VSS at 116.6 mW (was 5.28% and 5.79%). The deck's M9.W.5 check shrinks M9 by
2 um a side, so it passes straps of 4 um and flags the 5.5 um ones. ``flow/power_grid.tcl`` is back at 4 um there. The
drop study of this layout with its M9 straps narrowed to 4 um read 1.98% and 1.76%, the same as with 5.5 um (sign-off
read 0.06 points less on both). Sign-off times shift hold at FF 2.5 ps below ``flow/timing.tcl`` (+0.9 ps). The
scan-in delay buffers had gone in ahead of the hold repair, which then added fewer hold buffers on those paths. They
now go in after it. Neither fix has been built yet.

The own checks all passed on this layout: the four-state simulation of the RTL and of the final netlist, the scan
shift through every chain, the cell mix, and the clock trees in both modes at SS, TT and FF.

==========  ============================  ============================  ============================
Clock       SS insertion / skew            TT insertion / skew            FF insertion / skew
==========  ============================  ============================  ============================
clk_core    249.6 / 69.3 ps                195.6 / 58.3 ps                167.7 / 53.6 ps
clk_fec     219.6 / 55.8 ps                173.3 / 45.4 ps                151.3 / 43.8 ps
==========  ============================  ============================  ============================

Hold buffers are 3.54% of the standard-cell area (shift 0.94%, SRAM pins 0.12%, crossings 0.01%, functional
2.48%), SLVT 3.4% of cells, and the core 55.7% full. ``make views`` built its 19 files from this database, and
``scripts/check_views.tcl`` passed on them. ``runs/routed.png`` is this layout.
