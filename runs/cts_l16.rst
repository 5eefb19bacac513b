=====================================================
Scan chains and clock trees on the length-16 placement
=====================================================

Placement of *Read sides in the north band* (``build/deframer/5_place.odb``), with ``flow/scan_chains.tcl``,
``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/shift_repair.tcl`` of the commit that adds this record, 8 threads.
Timing is from ``flow/timing.tcl``, one session a mode and corner, with clock wires estimated on M5 and no extraction.

Scan and global route
=====================

The chains were stitched by placement, each inside one domain, and none ends on a synchroniser's first stage.

::

   scan: chain 0..4 in clk_core have 1361, 1362, 1362, 1362, 1362 flops
   scan: chain 5, 6 in clk_fec have 786, 787 flops
   scan: chain 7 in pclk has 514 flops

A global route of the scanned placement (M2 to M7, adjustment 0.25, 4 threads) left no overflow. The trial on the
earlier floorplan had left 6,333, so moving the read sides into the north band also settled the congestion over the
SRAMs and in the east channel.

::

   Layer    Resource   Demand   Usage (%)   Overflow
   M2         410645   162835     39.65%           0
   M3         587038   306050     52.13%           0
   M4         449383   156898     34.91%           0
   M5         457073   166807     36.49%           0
   M6         338949    82544     24.35%           0
   M7         338490    44456     13.13%           0
   Total wirelength: 641371 um

Clock trees and repair
======================

The trees were built from SLVT buffers with the SRAM clock pins held out. Each SRAM pin then got a BUFx6f of its own
on a tree net, and eight BUFx2 ahead of the APB clock mux's scan input delayed the shift clock's ``pclk`` branch by
130.8 ps, against 130.9 ps between the ``clk_core`` and ``pclk`` means at SS. Repair then ran in ``func`` (setup at SS,
hold at FF with 5 ps of margin, ``scan_en`` free) and in ``shift`` (hold only).

=============================  ==============  ==============  ===============
Step                           Setup WNS (SS)  Hold WNS        Hold buffers
=============================  ==============  ==============  ===============
After the tree, ``func``       -97.0 ps        -68.1 ps        
After ``func`` repair          -3.9 ps         +2.4 ps         3,118 (+2.3%)
Shift, before its repair                       -52.6 ps        
After ``shift`` repair                         +4.6 ps         552
=============================  ==============  ==============  ===============

The trial on the earlier placement, without the shift delay, needed 1,998 buffers for -88.1 ps of shift hold.

::

   mode   cnr clock     check    WNS ps      TNS ps  failing
   func   SS  clk_core  setup      -3.9        -3.9        1
   func   SS  clk_fec   setup       0.7         0.0        0
   func   SS  pclk      setup    4532.1         0.0        0
   func   FF  clk_core  hold        5.0         0.0        0
   func   FF  clk_fec   hold        5.1         0.0        0
   func   FF  pclk      hold        6.0         0.0        0
   shift  SS  scan_clk  hold       11.2         0.0        0
   shift  FF  scan_clk  hold        1.4         0.0        0

The one setup miss is inside lane 6's correlator (``chunk_mismatch[99]`` to ``chunk_count[54]``), where the hold
buffers of the func repair took the 1.3 ps that setup repair had left.

``scripts/cell_mix.tcl`` on the repaired database:

::

   cell_mix: 55222 standard cells, 7931.9 um2; 8 macros; 2715 tap, fill and decap cells
   cell_mix: SLVT   1644 cells    3.0% of cells (limit 25%),   3.4% of area  PASS
   cell_mix: hold buffers   3670 cells    267.5 um2   3.37% of standard-cell area (limit 8%)  PASS
   cell_mix:   shift          411 cells     30.0 um2   0.38%
   cell_mix:   SRAM pins      297 cells     21.7 um2   0.27%
   cell_mix:   crossings       51 cells      3.7 um2   0.05%
   cell_mix:   functional    2911 cells    212.2 um2   2.68%
   cell_mix: utilisation core                         55.8% (cells, taps and SRAMs over the core)
   cell_mix: utilisation region north_band     2780.0 um2 in   4593.5 um2   60.5%

Skew and insertion
==================

``scripts/clock_tree.tcl`` at every sink, SRAM clock pins included (``func``, placement estimates):

=============  ==========  ==========  ==========  ==========
Clock          Insertion   Skew SS     Insertion   Skew FF
               SS                      FF
=============  ==========  ==========  ==========  ==========
``clk_core``   288.7 ps    85.4 ps     180.9 ps    57.1 ps
``clk_fec``    292.8 ps    116.6 ps    202.7 ps    84.3 ps
``pclk``       123.9 ps    25.4 ps     79.8 ps     16.7 ps
=============  ==========  ==========  ==========  ==========

Insertion meets 350 ps, but skew misses 80 ps on ``clk_core`` at SS and on ``clk_fec`` at both corners. The latest
sinks are SRAM clock pins (``g_queue[6]`` write clock at 288.7 ps, ``g_queue[7]`` read clock at 292.8 ps), and the
earliest ``clk_fec`` sink is the merger's output register (``fec_data[72]`` at 176.2 ps).

Three ways of hooking the SRAM pins were tried:

1. A lead of 30 ps on both pins, with the driver chosen by arrival and 0.2 ps a micron: the read clocks came 30 ps
   early and one hung 66 um from its driver (``clk_fec`` skew 93.9 ps in the trial, 120.1 ps here with no read lead).
2. A predicted arrival of driver plus 20 ps plus 0.7 ps a micron, aiming the read clock at the middle of the
   ``clk_fec`` spread: the cheapest drivers were trunk nets 107 to 122 um away. The run was stopped.
3. The same prediction, with drivers limited to 40 um: the figures above. The buffer driving the 25 fF pin takes
   more than 20 ps, so the late leaves chosen by the prediction end 30 to 55 ps after their target.

The next attempt measures each SRAM pin's arrival after hooking it and moves it to another net until it lands within
10 ps of its target, and balances the merger's output registers, which the tree builder clocked 60 ps ahead of the
rest of ``clk_fec``.

``scripts/scan_flush.sh`` on the netlist written from the repaired database pushed a pattern through every chain,
with the hold buffers in the links:

::

   scan_flush: chain 0 clk_core length 1361 inverted, 258 bits checked, PASS
   scan_flush: chain 5 clk_fec length 786 not inverted, 833 bits checked, PASS
   scan_flush: chain 7 pclk length 514 not inverted, 1105 bits checked, PASS
   scan_flush: PASS

Global route of the repaired tree
=================================

``flow/route.tcl`` on this database left 3 overflow (1 on M4, 2 on M7, two tiles in lane 5's strip) after five extra
rounds, with 700,767 um of wire on 55,411 nets. No net broke an antenna rule.

Detailed routing (8 threads) took 32 minutes for its first pass and left 46,504 markers, against 65,254 after the
same pass in the trial with 6,333 overflow. Most are end-of-line keep-outs and shorts on M2 to M4, where the cells'
pins are reached:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1958      0   1158      0    860      0    406
   Metal Spacing       34   1208      0   1397      0   1232      0    309
   Short                0   4071    257   2226     51    992    143    281
   eolKeepOut           0   9486      0   3784      0   5363      0   2188
   Total wire length = 586540 um, 751919 vias

Not checked here
================

Extracted timing, the end of detailed routing, the ECO stage, the GDS and the sign-off checks on the layout. The
router's later passes were still running when this record was written.
