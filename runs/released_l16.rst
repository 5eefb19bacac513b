========================================================
Closure pass 2: fences released, SRAM clock pins re-aimed
========================================================

Commits ``0075645`` (fences released, ECO retries, scan chain ends) and ``8606235`` (clock trees), on the frozen RTL
and outline. Figures are at SS with the SDC's derates unless a row says otherwise.

The legaliser's brick placement
===============================

The rebuild on ``b00d9b5`` left lanes 0 to 3 hollowed after the scan stage. Cells of lane 1 to 4 that had not moved
in ``flow/place.tcl`` moved by 7 to 8 um on average in ``flow/scan_chains.tcl`` (1,553 to 1,612 cells per lane by
more than 5 um), while lanes 0, 5, 6 and 7 did not move at all. OpenROAD's detailed placer legalises a fenced group
as a whole: when one cell of a group finds no site within its displacement limit, it lifts every cell of that group
and packs them toward the fence's edges (its ``brickPlace`` fall-back). The scan stage's port and scan-enable
buffers, joined to the lanes, set that off in four lanes; the place stage had done the same to the east channel.

``flow/place.tcl`` now takes every group from its region after global placement (``release_fences`` in
``flow/setup.tcl``). The groups keep their cells and names for the reports and checks, and the regions keep their
boxes; the legaliser then moves cells only locally. Cell area per 4 um tile in the lane strips (x 8 to 96 um), in
percent, after the scan stage:

======================  ==================  ==================  ==================
Database                rows at y 68 to 80  rows at y 36 to 60  rows at y 12 to 20
======================  ==================  ==================  ==================
Rebuild (``b00d9b5``)    12 to 104           0 to 66             43 to 94
Released (``0075645``)   3 to 64             30 to 73            43 to 59
======================  ==================  ==================  ==================

In ``flow/place.tcl`` legalisation now moves cells by 0.4 um on average and 13.5 um at most and costs 4% of wire
length (9% before); the scan stage moves no cell more than 10.5 um and costs nothing. The thin tiles at the lanes'
tops (3 to 30%) and the row at y 28 are thin in global placement already.

Route trial on the released placement
=====================================

The released placement went through the old tree script and ``flow/route.tcl`` (``make`` at 12 threads). With the
old tree, setup on global routes was -26.9 ps before repair and +8.4 ps after, hold +7.1 ps, with no overflow on the
first global route (M2 39%, M3 42%, M4 30%). ``flow/detail_route.tcl`` on that database, in a scratch folder at 10
threads:

=====  ============  =================  ====================
Pass   Markers       Rebuild (b00d9b5)  Closure pass (old)
=====  ============  =================  ====================
0      20,877        44,204             62,828
1      3,716                            39,015
2      2,782
3      90
4-6    2, 2, 0
=====  ============  =================  ====================

The router finished clean in 50 min 46 s. The picture of the second pass's report (3,716 markers) showed no cluster;
the remaining markers lay scattered over the north band's west half, under the receive pins, and along the SRAM pin
edges of both channels.

On that layout's own extraction, ``flow/eco.tcl`` in ``func`` found setup at +15.0 ps (SS) and hold at +6.1 ps (FF),
both inside its margins, and touched no net.

Clock trees
===========

The trial's tree did not meet the skew target: after the tree, with estimated wires, ``scripts/clock_tree.tcl`` gave
110.6 ps on ``clk_core`` and 115.7 ps on ``clk_fec`` at SS. Three causes, found in the script's own log:

1. The SRAM clock pins were hooked before the early leaves were delayed, which moves the registers later. The pins
   were left as the trees' earliest sinks. ``flow/cts.tcl`` now takes each pin's target again from the trimmed tree
   and mends the pin to it (its driver's arrival read afresh, since a driver on a delayed leaf arrives later).
2. 141 of the 185 nets that the leaf delay had padded also drove branches of the tree, so each pad moved whole
   branches and the trees' latest sinks (the crossbar's packer registers ended 65 ps after the bulk of the tree).
   Only nets without branches are padded now.
3. With the SDC's 5% derates, skew counts the latest late arrival against 0.905 of the earliest, so the write clock's
   30 ps lead alone made it the earliest sink. The lead is now bounded to 45 ps before the tree's latest.

One try with a 30 ps window, three rounds and an 18 ps first count grew the trees to 331 and 339 ps, since pads on
branch nets overshot in every round; it was dropped for the three fixes above. After the tree (``6_cts.odb``,
estimated wires, ``clock_tree.tcl``):

====================  ==================  ==================  ==================
Figure                Trial (old script)  Re-aimed only       Committed script
====================  ==================  ==================  ==================
``clk_core`` skew SS  110.6 ps            94.6 ps             79.2 ps
``clk_fec`` skew SS   115.7 ps            95.0 ps             76.1 ps
Insertion SS          301.1 / 303.6 ps    301.1 / 303.6 ps    269.7 / 261.3 ps
Skew FF               73.2 / 83.4 ps      62.7 / 72.7 ps      58.3 / 59.6 ps
====================  ==================  ==================  ==================

The committed script's earliest ``clk_core`` sinks are the write clocks of SRAMs 0 to 3 (190 to 193 ps early) and
``u_fec_ready_synchronizer``; on ``clk_fec`` they are the queues' read-side registers (185 to 187 ps) against the
latest SRAM read clock (261.3 ps, ``g_queue[5]``, which finds no earlier tree net within 40 um). With 0.8 ps left on
``clk_core``, the routed skew is the figure to watch.

Closure build
=============

``make signoff`` at 12 threads from the released placement. The tree stages ran in a scratch folder from the
build's own ``5_scan.odb`` at the same thread count and were copied into the build with their stamp (the make run
that had started them was on the previous tree script). Global routes after repair read +12.0 ps of setup and
-5.3 ps of hold (``g_queue[5]`` SRAM ``raddr_in[4]``), with no overflow. ``flow/detail_route.tcl``:

=====  ============
Pass   Markers
=====  ============
0      20,808
1      3,806
2      3,064
3      142
4      0
=====  ============

On the router's extraction, in the ECO's two-corner session: setup +17.6 ps (SS), hold +0.4 ps (FF) in ``func``, and
hold -0.7 ps in ``shift`` (``scan_in[7]`` into ``u_registers/prbs_seed[6]_reg/SI``). ``scripts/clock_tree.tcl`` on
the router's SPEF:

==========  ======================  ======================  ======================
Clock       SS insertion / skew     TT insertion / skew     FF insertion / skew
==========  ======================  ======================  ======================
clk_core    249.2 / 86.9 ps         195.8 / 71.8 ps         168.2 / 65.8 ps
clk_fec     230.1 / 76.8 ps                                 163.9 / 60.2 ps
==========  ======================  ======================  ======================

The ``clk_core`` skew at SS is set by one synchroniser first stage (``u_fec_ready_synchronizer/metastable_reg``,
162.2 ps early) and the SRAM write clocks (164 to 174 ps early) against 249.2 ps late; the tree's tenth percentile
is 181 ps. The clock-pin slew of the registers at TT is at most 58.2 ps (``fec_hold[0]_reg``, limit 60); the SRAM
read clocks of ``g_queue[0]`` and ``g_queue[5]`` are at 81.3 and 73.1 ps.

ECO trials
==========

Each on the routed database, from its own extraction:

1. ``repair_design`` with 10% margins (29 buffers in 25 slew nets), 3 hold buffers: the router's first pass left 917
   markers, the next ones 120, 104, 89, 85 and 85, and in the following pass its memory grew to 49 GB and the kernel
   killed it. The same on the route trial reached 26 minutes in its first pass before it was stopped.
2. The clock trim (``flow/clock_trim.tcl``): 11 delay buffers ahead of nine sinks, then 215 hold buffers for the
   SRAM write data that the later write clocks expose; killed in the same memory exhaustion, beside trial 1.
3. Vt swaps only: 25 slew drivers to SLVT, after which no pin is over 288 ps on the same parasitics; no setup or hold
   repair in ``func``. In ``shift`` one hold buffer was inserted: the router's first pass left 73 markers for those two
   nets, and the run was stopped.
4. Vt swaps for hold too (the last cell that has a slower twin), no router run. The timing reports of that build,
   one corner a session as sign-off reads them, found the ``shift`` hold at ``scan_in[7]`` at -33.8 ps (SS), -34.5 ps
   (TT) and -33.7 ps (FF), and in ``func`` -3.1 ps (TT) and -7.9 ps (FF) on ``pclk``: the two-corner session had
   read -0.7 ps. ``scripts/clock_tree.tcl`` then refused the final SPEF: six tree drivers had no parasitics. The
   ECO's incremental global route, opened and closed around the swaps, had stripped the wires of 73 nets (three
   ``clk_core`` leaves among them), and since no net counted as touched the router never ran. The stage now opens
   global routes only with the clock trim and fails on any net of two pins or more without wires; that check failed
   on the broken database (75 nets) and passed on the routed one.

Why the ECO router stalls is not found. On a clean routed layout its first pass reports hundreds of markers for a
few changed nets; the guides cleared from every untouched net, which leave the router unable to move those nets'
wires, are the first suspect.

Closure build after the ECO
===========================

Commit ``be9efad``: in ``func`` the ECO swapped 25 slew drivers to SLVT and changed nothing else; in ``shift`` it
slowed one cell for the 0.7 ps that its two-corner session read at ``scan_in[7]``. No net was rerouted, and every net
kept its wires. ``flow/timing.tcl``, one corner a session, on the final SPEF (worst slack in ps, no endpoint failing):

======  ======  ==============  ===============  ==============  ================
Mode    Corner  clk_core setup  clk_fec setup    hold, worst     of
======  ======  ==============  ===============  ==============  ================
func    SS      +68.5           +17.6            +24.4           clk_core
func    TT      +233.4          +270.8           +12.3           clk_core
func    FF      +304.0          +309.6           +0.4            clk_fec
shift   SS      +4,071.0 (scan_clk)              +19.9           scan_clk
shift   TT      +4,272.2                         +7.8            scan_clk
shift   FF      +4,379.2                         +0.1            scan_clk
======  ======  ==============  ===============  ==============  ================

``pclk`` setup is at least +4,531.5 ps and its hold at least +8.4 ps (FF). The routed picture is ``runs/routed.png``.

The ``rx_*`` paths' own hold slack on the final SPEF (``report_checks -from [get_ports rx_*] -path_delay min``, one
corner a session, ``func``): +13.3 ps at FF (``u_lanes/g_lane[3].u_input/data[6]_reg/D``) and +28.2 ps at TT
(``g_lane[3].u_input/data[33]_reg/D``). This settles the second review's case 4.
