=====================================
First full pass on the frozen outline
=====================================

The frozen RTL (last change ``25c823a``) on the frozen outline of 178.416 x 107.460 um, built from synthesis with
``make scan cts route gds final`` at 8 threads, with ``flow/cts.tcl`` of commit ``7337b30``. Timing after the tree
is from ``flow/timing.tcl`` with estimated wires, one session a mode and corner.

Scan and placement
==================

Placement and scan chains were rebuilt on the frozen outline. The chains are stitched by placement inside each domain,
as before (1361 or 1362 flops in each of the five ``clk_core`` chains, 786 and 787 in the two ``clk_fec`` chains, 514
in the ``pclk`` chain). Global placement took 101 s, placement with repair 241 s and the scan stage 182 s.

SRAM clock hookup
=================

In the earlier tree the SRAM clock pins were hung by a predicted delay, and the late ones ended 30 to 57 ps after
their targets. ``flow/cts.tcl`` now measures every SRAM clock pin after hooking it and mends the pins that are more
than 10 ps off. A late pin moves to an earlier tree net, using the hookup delay that it has just measured. An early
pin gets BUFx2 delay buffers ahead of its BUFx12f. The hookup buffer is placed beside the tree pin, so that the tree
net carries only its input and the buffer drives the wire to the SRAM.

Two intermediate attempts on the same placement showed the two effects separately:

=====================================================  ===========  ===========  =====================
Hookup                                                 Pins within  Skew SS      Skew SS
                                                       10 ps        ``clk_core``  ``clk_fec``
=====================================================  ===========  ===========  =====================
Predicted delay, buffer at the SRAM (earlier tree)     not kept     85.4 ps      116.6 ps
Measured, moves only, buffer at the SRAM               8 of 16      not run      not run
Measured, delay buffers, buffer at the SRAM            13 of 16     115.5 ps     87.8 ps
Measured, delay buffers, buffer beside the tree pin    16 of 16     76.5 ps      80.2 ps
=====================================================  ===========  ===========  =====================

In the third row six SRAM pins hung with up to 38 um of wire on one level-1 ``clk_core`` net, which made its whole
subtree about 30 ps late (``g_queue[5].u_write/write_data[17]_reg`` at 307.6 ps). Moving the buffer to the tree pin
removed that load. The write clock's lead of 30 ps under its neighbours now stops at the tree's earliest register,
because a lead beyond it widens the skew, and hold repair buffers the write data instead.

::

   cts: u_queues/g_queue\[0\].u_memory/u_sram/wclk hooked on clknet_3_6_0_core_clock_regs with 1 delay buffers at 242.7 ps, target 240.3 ps, off by +2.4 ps
   cts: u_queues/g_queue\[4\].u_memory/u_sram/rclk hooked on clknet_3_6_0_fec_clock with 2 delay buffers at 238.8 ps, target 229.9 ps, off by +8.9 ps
   cts: u_queues/g_queue\[7\].u_memory/u_sram/rclk hooked on clknet_4_10__leaf_fec_clock with 0 delay buffers at 239.1 ps, target 229.9 ps, off by +9.2 ps
   cts: shift pclk branch delayed 131.3 ps by 8 buffers, against 128.2 ps between the clk_core and pclk means at SS

The shift delay is now sized from one measured buffer, and the tree stage took 953 s.

Timing after the tree
=====================

=============================  ==============  ==============  ===============
Step                           Setup WNS (SS)  Hold WNS        Hold buffers
=============================  ==============  ==============  ===============
After the tree, ``func``       -83.1 ps        -75.8 ps
After ``func`` repair          +0.2 ps         +4.2 ps         3,225
Shift, before its repair                       -38.7 ps
After ``shift`` repair                         +4.8 ps         815
=============================  ==============  ==============  ===============

::

   mode   cnr clock     check    WNS ps      TNS ps  failing
   func   SS  clk_core  setup       0.2         0.0        0
   func   SS  clk_fec   setup       0.6         0.0        0
   func   FF  clk_core  hold        4.3         0.0        0
   func   FF  clk_fec   hold        5.0         0.0        0
   func   FF  pclk      hold        6.6         0.0        0
   shift  SS  scan_clk  hold       18.2         0.0        0
   shift  FF  scan_clk  hold        2.6         0.0        0

``scripts/clock_tree.tcl`` (``func``, estimated wires):

=============  ==========  ==========  ==========  ==========
Clock          Insertion   Skew SS     Insertion   Skew FF
               SS                      FF
=============  ==========  ==========  ==========  ==========
``clk_core``   288.2 ps    76.5 ps     189.9 ps    58.9 ps
``clk_fec``    258.0 ps    80.2 ps     180.8 ps    61.2 ps
``pclk``       123.7 ps    25.4 ps     80.3 ps     17.3 ps
=============  ==========  ==========  ==========  ==========

``clk_fec`` misses 80 ps by 0.2 ps at SS, between the merger's ``fec_data[23]`` register and the FEC bridge's
``config_load`` register, both ordinary sinks of the tree.

``scripts/cell_mix.tcl`` on the repaired tree:

::

   cell_mix: 55613 standard cells, 7961.8 um2; 8 macros; 2726 tap, fill and decap cells
   cell_mix: SLVT   1664 cells    3.0% of cells (limit 25%),   3.4% of area  PASS
   cell_mix: hold buffers   4040 cells    294.5 um2   3.70% of standard-cell area (limit 8%)  PASS
   cell_mix:   shift          370 cells     27.0 um2   0.34%
   cell_mix:   SRAM pins      349 cells     25.4 um2   0.32%
   cell_mix:   crossings       41 cells      3.0 um2   0.04%
   cell_mix:   functional    3280 cells    239.1 um2   3.00%
   cell_mix: utilisation core                         55.4% (cells, taps and SRAMs over the core)
   cell_mix: utilisation region north_band     2807.7 um2 in   4616.1 um2   60.8%

Global route
============

``flow/route.tcl`` left no overflow, with 640,240 um of wire:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              417064        169680           40.68%             0 /  0 /  0
   M3              593003        291737           49.20%             0 /  0 /  0
   M4              454942        157187           34.55%             0 /  0 /  0
   M5              463494        159479           34.41%             0 /  0 /  0
   M6              342918         88723           25.87%             0 /  0 /  0
   M7              342564         48319           14.11%             0 /  0 /  0

Detailed route
==============

The router's passes, uncapped, at 8 threads (the run was stopped in its seventh pass):

=======  ===========  ==========
Pass     Markers      Time
=======  ===========  ==========
0        35,500       29.5 min
1        15,058       34.9 min
2        14,615       25.6 min
3        6,668        20.3 min
4        5,335        12.9 min
5        5,016        9.1 min
=======  ===========  ==========

After pass 5 most markers were on M4 and M5: end-of-line keep-outs on M5 (1,679) and M4 (452), rectangle-only
shapes on M4 (700), and metal spacing on M4 (338). The count fell by about 6% a pass, so the 64 passes would not
have ended in the time left, and the router writes nothing until it ends. The run was therefore stopped and routed
again with ``ROUTE_ITERATIONS=4`` at 14 threads, which leaves the markers of pass 3 in the layout, so that this pass
reaches a GDS and a whole sign-off run. The ECO stage's router is capped the same way.

The capped run at 14 threads repeated the uncapped one pass for pass (35,500, 15,058, 14,615 and 6,668 markers) and
ended after pass 4 with 5,335 markers in 84 minutes, 535,677 um of wire and 693,902 vias:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     69      0    188      0     64      0      1      0
   EOL                  0     42      0     52      0     51      0    263      0      3      0      0
   Metal Spacing        2     29      0     71      0    364      0    171      0      2      0      0
   Rect Only            0      0      0      0      0    740      0      0      0      0      0      0
   Short                0    108     11    120      1     46    187    189      5     13      0      0
   eolKeepOut           0    168      0    168      0    491      0   1672      0     27      0      0

ECO stage
=========

Extracted, the routed layout missed setup by 44.2 ps at SS (74 endpoints, TNS -1,040.4 ps) and hold by 10.1 ps at FF,
in ``func`` with ``scan_en`` free. Three runs of ``flow/eco.tcl``:

1. ``repair_timing`` after ``global_route -start_incremental`` on the reread database stopped with RSZ-0074 (no global
   route for a net that it rebuffered), because the database keeps no global routes.
2. A fresh global route ahead of it stopped the same way.
3. Setup repair by sizing only (52 cells resized, 36 of them to a faster threshold voltage) and hold repair (47
   buffers) ran, and 581 nets were stripped and rerouted. The incremental detailed route then counted over a
   million markers at half of its first pass, and the run was stopped.

The layout of this pass is therefore the router's, finished with ``ECO_REPAIR=0`` (fill, supply connections, the
database, DEF, netlist and parasitics written), and carries the timing misses above.

Routed timing and clock trees
=============================

``make final`` (``flow/timing.tcl`` with the final SPEF, one session a mode and corner):

::

   mode   cnr clock     check    WNS ps      TNS ps  failing
   func   SS  clk_core  setup     -37.2      -259.8       19
   func   SS  clk_fec   setup     -44.2      -780.7       55
   func   TT  clk_fec   hold       -3.7        -4.6        2
   func   FF  clk_core  hold       -1.7        -2.7        2
   func   FF  clk_fec   hold      -10.1       -34.4       10
   shift  SS  scan_clk  hold        3.2         0.0        0
   shift  TT  scan_clk  hold       -5.8       -46.4       13
   shift  FF  scan_clk  hold      -10.7      -140.9       28

Against the estimate after the tree (setup +0.2 ps, hold +4.3 ps), the routed wires cost about 45 ps of setup at SS
and 15 ps of hold at FF. The worst setup path runs from the merger's ``merger_taking_part[4]`` to queue 0's read
pointer, and the worst shift hold path from ``rst_fec_n`` into the register file's reset observer.

``scripts/clock_tree.tcl`` with the final SPEF (``func``):

=============  ==========  ==========  ==========  ==========
Clock          Insertion   Skew SS     Insertion   Skew FF
               SS                      FF
=============  ==========  ==========  ==========  ==========
``clk_core``   275.7 ps    79.3 ps     184.6 ps    61.1 ps
``clk_fec``    254.0 ps    97.9 ps     179.8 ps    77.1 ps
``pclk``       124.0 ps    27.0 ps     80.8 ps     19.1 ps
=============  ==========  ==========  ==========  ==========

``clk_fec`` misses at SS between the merger's ``fec_data[23]`` register and the FEC bridge's ``read_data[7]`` register.

Own checks on the final layout
==============================

``scripts/cell_mix.tcl`` on ``6_final.odb`` gave the same cells as after the tree (the ECO made no change): 55,613
standard cells, 7,961.8 um2, SLVT 3.0%, hold buffers 3.70% of cell area (shift 0.34%, SRAM pins 0.32%, crossings
0.04%, functional 3.00%), core utilisation 55.4%, and PASS. ``scripts/scan_flush.sh`` on ``6_final.v`` pushed a
pattern through all eight chains and passed (155 s of simulation).

Sign-off
========

``signoff run signoff/deframer.toml --record`` on this build (GDS streamed by ``flow/gds.py`` in 20 s) took 36 minutes
and ended SIGNOFF FAIL with 21 checks passed:

::

   FAIL  grid         6 of 7 items passed, 136 s
   FAIL  lvs          5 of 7 items passed, 491 s
   PASS  power        6 of 6 items passed, 1034 s
   ERROR ir           0 of 1 items passed, 1035 s
   PASS  gatesim      22 of 22 items passed, 1359 s
   FAIL  drc          2 of 15 items passed, 1402 s
   FAIL  routing      3 of 45 items passed, 1423 s
   FAIL  electrical   10 of 13 items passed, 1499 s
   FAIL  slack        30 of 36 items passed, 1503 s
   PASS  clocks       16 of 16 items passed, 2146 s
   SIGNOFF FAIL deframer (not signed off): 21 passed; failed: grid, routing, ir, drc, lvs, slack, electrical

``grid`` found the 16 supply pins of the eight shift-clock delay buffers on no net: ``flow/cts.tcl`` makes them
dont_touch, and ``global_connect`` then passes them by. ``ir`` cannot count their current and stops. ``routing``,
``drc`` and ``lvs`` follow the capped router's markers (206 shorts, and 4 M2 wires of the database missing from the
GDS). ``electrical`` found 349 pins over the SDC's 320 ps slew at SS, the worst at the crossbar packers (401 ps), and
27 ports that meet logic with no buffer. ``gatesim`` passed once the testbench put lane 7 beyond the legal skew from
any start (commit ``e94c1fa``). Each miss stands in ``signoff/pending``.

Not run in this pass: the four-state simulation on the final netlist, the scan flush's bad case, and an ECO repair on
the routed layout.
