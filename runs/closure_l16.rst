=========================================
Closure pass: pin access, supplies and ECO
=========================================

The frozen RTL (last change ``25c823a``) on the frozen outline, rebuilt from the floorplan at 8 threads with the
flow of commit ``f881d25`` and the stage scripts named below. This record takes the first full pass's misses class by
class. Figures without a corner are at SS.

Router markers of the first full pass
=====================================

``flow/plot_markers.tcl`` draws a router report over the floorplan (``runs/markers_full_l16.png``: end-of-line
keep-outs red, rectangle-only shapes blue, shorts black, metal spacing orange, end-of-line spacing purple, cut spacing
green). The capped route's 5,335 markers fall in two places:

- along the pin edges of all eight SRAMs (4,050 markers, every one on a net of an SRAM pin: ``write_mask``,
  ``read_data``, ``write_data``, addresses), on M4 and M5;
- in two clusters at the north and south ends of lane strips 2 and 5, on M2 and M3 (about 700 markers and most of
  the 206 shorts).

The SRAM pins are 24 nm squares at the macro's edge on a 144 nm pitch. The floorplan had placed the macros at
y = 46.590 and 7.050 um, which put every pin centre 30 nm off the M4 track grid (origin 12 nm, pitch 48 nm), and their
x 28 to 36 nm off the M5 tracks. Every wire into a pin then needed a jog, which is what the rectangle-only and
end-of-line markers mark. ``flow/floorplan.tcl`` now moves each SRAM by less than a track so that its pin centres lie on
the M4 and M5 tracks (each column moves only towards its own pin side, so that back-to-back pairs never overlap).

The lane clusters sit where placement packed the lane logic against the north band and the south strip: in 4 um
tiles the cells fill 85 to 105% of the rows there, against 0 to 20% in the middle of the same strips.

Patches lost to extraction
==========================

Sign-off's ``routing`` check of the first full pass counted 17,130 minimum-area and 10,906 corner-spacing items that
the router had not reported. ``flow/eco.tcl`` had extracted the routed database before writing it, and the extraction
reorders every wire and drops the router's patches: the same database written before and after
``extract_parasitics`` held 108,368 and 893 ``RECT`` patches in its DEF. Extraction now runs in a session of its own
(``flow/extract.tcl``), which writes only the SPEF.

Supplies
========

The eight shift-clock delay buffers were made dont_touch before ``global_connect``, which skips dont_touch cells.
``flow/cts.tcl`` now connects them first, and every stage ends with ``check_supplies`` (``flow/setup.tcl``), which stops
the stage if any cell has a supply pin on no net.

Ports
=====

``flow/scan_chains.tcl`` gives every signal port that meets logic a BUFx2 of its own (872 ports; the four clock ports
lead into the clock multiplexers and are left as they are).

Clock trees
===========

``flow/cts.tcl`` now also delays early leaves: each leaf buffer whose registers arrive more than 40 ps before the
tree's latest sink gets BUFx2 cells ahead of it, over two measured rounds. In this pass the ``clk_fec`` round took its
latest sink from the SRAM write clocks by mistake (252.7 ps against the ``clk_fec`` registers' own), so it padded 20
leaves only up to 212.7 ps; the script now takes each tree's own SRAM clock pins. ``clk_core`` needed none.
``scripts/clock_tree.tcl`` on the repaired tree (estimated wires, func):

==========  ======================  ======================
Clock       SS insertion / skew     FF insertion / skew
==========  ======================  ======================
clk_core    280.2 / 72.9 ps         183.0 / 51.4 ps
clk_fec     253.0 / 71.3 ps         177.9 / 56.0 ps
==========  ======================  ======================

Hold repair after the tree first ran with a 15 ps margin and stopped at its buffer limit (5,511 buffers, RSZ-0060,
4,713 endpoints). At 8 ps it inserted 3,151 in func and 297 in shift. Timing after the tree (``flow/timing.tcl``,
estimated wires): func setup -50.5 ps on ``clk_core`` (two endpoints, from ``u_queues/core_ready_reg`` through a
fanout of eight queues), +2.0 ps on ``clk_fec``; hold +8.0 ps at FF in func and +7.7 ps in shift.

Global routes and repair
========================

At a layer adjustment of 0.25 the global router left 39 overflowing tiles, at the top of the west SRAM channel and at
the north end of lane 7. After ``repair_design``, the incremental global route of the changed nets ran for over half
an hour with the few overflowing tiles (``grt::FastRouteCore::mazeRouteMSMD`` under ``endIncremental``) and was
stopped twice. With pin access run first, an adjustment of 0.2 and a full global route after repair, the stage ended:

::

   Total          2755891       1118782           40.60%             3 /  2 /  5
   route: before repair on global routes
   worst slack max -392.8
   worst slack min -24.9
   route: after repair on global routes
   worst slack max -228.7
   worst slack min -43.7

The worst path before repair runs from ``g_queue[3].u_read_pointer_synchronizer/data_out[3]_reg`` (26.6 fF, 343 ps
slew) through an INVx1 (20.5 fF, 305 ps) placed 21 um south of it, into ``g_queue[3].u_write``: nets in the top of the
west channel, which the global router detours around its overflowing tiles. Repair on these routes met setup within
its 20 ps margin (+20.1 ps), but the fresh global route after repair detoured again (-228.7 ps on
``g_queue[3].u_write/read_pointer[0]_reg``) and moved the SRAM write clock's hookup (-43.7 ps hold at
``g_queue[2]`` ``wdata_in[8]``).

Placement
=========

The congestion follows the placement. Cell area per 4 um tile, in percent, of the lane strips (x 8 to 96 um):

==========================  =================  ===================  ===================
Database                    rows at y 68 to 80  rows at y 28 to 60   rows at y 12 to 20
==========================  =================  ===================  ===================
``4_gplace``                29 to 65            0 to 68, most 50-60  39 to 65
``4_gplace`` legalised only 20 to 101           0 to 69              43 to 79
``5_place``                 9 to 102            2 to 66              44 to 88
``5_scan``                  36 to 110           0 to 61              48 to 96
``6_1_global_route``        57 to 109           0 to 35              50 to 103
==========================  =================  ===================  ===================

Global placement spreads the lanes evenly. Legalisation alone moved cells by 0.8 um on average (24.6 um at most) and
lost 9% of wire length; inside ``flow/place.tcl`` it moved them by 2.0 um (30.4 um) and lost 26%. Each later stage
then piles its new cells at the strips' ends, until the north and south ends of every lane and the top of the west
channel are full and the middles empty. The cause inside the legaliser is not yet found.

One contributor is found. The 266 cells that the floorplan leaves outside every fence (the ``clk_fec`` bridge, the
queues' ready levels, the ``clk_fec`` clock multiplexer and reset synchroniser) are placed by the global placer
inside the fences too, and ``join_regions`` (``flow/setup.tcl``) then adds each to the fence that it lies in: after
global placement 111 of them belonged to lanes 0 to 7, the channels, the band or the south strip, and 105 after
placement repair. This overfills the lanes where they land (1,362 cells of lane 6 moved more than 5 um in
legalisation alone) and scatters the ``clk_fec`` bridge, and with it the ``clk_fec`` tree, over the west half.

``flow/floorplan.tcl`` now gives these cells a fence of their own in the rows below the SRAMs (``fec_strip``, 40 um2
of cells in 293 um2), which the plan had meant for them. Tried to placement only, at 4 threads on the same
synthesised netlist: global placement converged as before (no GPL-0305), the legalisation in ``flow/place.tcl`` lost
20% of wire length instead of 26%, and the floorplan, constraint and supply checks passed; but four lanes were still
hollowed (0 to 20% in their middles against 65 to 105% at their ends), so the legaliser's own part remains.

The legaliser's part is the global placer's stopping point. It stops at 10% overflow by default, and the legaliser then
spills the overfilled bins to the ends of the strips. Stopped at 5% (``flow/global_place.tcl``, 2,413 iterations
instead of 996, 146 to 342 s at 2 to 4 threads against 107 s), legalisation alone moved cells by 0.4 um on average
and 12.4 um at most and lost 4% of wire length, and ``flow/place.tcl`` lost 9% instead of 26%. After placement repair
one lane (lane 3, where ``repair_design`` put most of its buffers) is still hollowed; the other seven hold 40 to 67%
in every tile of their middles. The floorplan, constraint and supply checks and the floorplan bad cases passed on this
placement. It has not yet gone through the scan stage, the tree or routing.

Detailed routing
================

``flow/detail_route.tcl`` from the repaired global routes, 10 threads, ``ROUTE_ITERATIONS=2``:

=====  ==========  ===============
Pass   Markers     First full pass
=====  ==========  ===============
0      62,828      35,500
1      39,015      15,058
=====  ==========  ===============

The run was stopped early in its third pass, once the placement findings below had shown its cause.
``runs/markers_closure_pass1.png`` draws the per-pass report ``route_drc.rpt-1.rpt`` (30,177 markers listed) with
``flow/plot_markers.tcl``: the SRAM pin edges, which held 4,050 of the first full pass's final markers, are now clean,
and the markers sit where placement had packed the cells, at both ends of lanes 2 to 6 and in the top half of the west
channel, mostly end-of-line keep-outs and shorts on M2 to M4.

ECO trials
==========

Four trials of ``flow/eco.tcl`` on the first full pass's routed database (dirty, 5,335 markers), each from its own
extraction, at 3 or 4 threads:

1. Sizing with moves (setup from -44.2 ps to +0.2 ps by 65 swaps), 47 hold buffers with scan_en free, ordinary
   legalisation, 198 nets stripped. With every routed net's guides kept, the router started the whole layout again
   (track assignment of 276,241 vertical wires) and was stopped. The stage now clears the guides of every net that it
   did not touch.
2. The same with those guides cleared: the router's first pass reported no marker for its first 20%, then stopped 33
   minutes in with
   ``[ERROR DRT-1231] Pin u_lanes/g_lane\[1\].u_counters/block_count\[31\]_reg/SE does not have access point``.
3. With ``repair_design`` ahead (96 buffers in 82 nets) and new cells kept one site from their neighbours: the same
   DRT-1231 at the same pin.
4. With scan_en under case analysis, swaps within footprints (setup from -44.2 ps to +5.2 ps, its margin, by 84
   swaps), 68 hold buffers (hold +4.1 ps), every other routed cell locked, 169 nets stripped: the same DRT-1231 at the
   same pin.

The pin stands among the old layout's markers; whether the stage routes cleanly from a clean layout is open.

Rebuild from the new placement
==============================

``make build/deframer/6_1_global_route.odb`` at 8 threads on commit ``b00d9b5`` (fenced ``clk_fec`` side cells, global
placement to 5% overflow), then ``flow/detail_route.tcl`` at 14 threads with ``ROUTE_ITERATIONS=0`` (one pass):

=====================================================  =====================  =====================
Figure                                                 Closure pass           Rebuild
=====================================================  =====================  =====================
Skew after the tree, SS, ``clk_core`` / ``clk_fec``     72.9 / 71.3 ps         78.4 / 69.8 ps
Insertion after the tree, SS                           280.2 / 253.0 ps       288.3 / 269.2 ps
Setup after the tree, SS, ``clk_core`` / ``clk_fec``    -50.5 / +2.0 ps        -54.7 / -0.3 ps
Hold after the tree, FF, func / shift                  +8.0 / +7.7 ps         +8.0 / +5.3 ps
Global-route overflow                                  5 tiles                3 tiles
Setup on global routes, before / after repair          -392.8 / -228.7 ps     -150.0 / -23.3 ps
Hold on global routes after repair                     -43.7 ps               -0.6 ps
Hold buffers (share of cell area)                      3.61%                  3.43%
Router markers after pass 0                            62,828                 44,204
=====================================================  =====================  =====================

``runs/markers_rebuild_pass0.png`` draws the 35,186 markers that the one-pass route left. Lanes 4 to 7 and the west
channel, evenly filled now, hold few of them. Lanes 0 to 3 were still hollowed by the later stages (85 to 100% at their
ends, 0 to 20% in their middles on the repaired global routes), and with the top of the east channel they hold the
dense clusters. Which of the scan, tree and repair stages' legalisations packs them is the next thing to find.
