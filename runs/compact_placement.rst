=============================
Compact derivative: placement
=============================

The derivative's first placements, on the 165.456 x 100.440 um outline with the release's regions resized
(``make compact-place THREADS=8`` in the working checkout). The synthesised netlist of the patched RTL has 7,239 um2
of cells, and the core 16,049 um2.

Global placement
================

The first three runs failed in global placement. Each changed one thing, from what the placer's log showed.

=====  ====================  =======  ==================================================  ============================
Run    South strip fill      Target   Placer's log                                        Diagnosis
=====  ====================  =======  ==================================================  ============================
1      50%, as the release   0.70     lanes 67.4% with the pin allowance; overflow        lanes too close to the
                                      stalled at 12% after 1,700 iterations, stopped      target
2      65%                   0.72     south strip 72.5% so counted; ``GPL-0305``          the strip now over the
                                      (diverged) at 8.7% overflow                         target
3      58%                   0.74     every region below 5% by iteration 430; overflow    184 cells outside every
                                      held at 8.7%, then ``GPL-0305``                     fence with no free rows
4      58%, every cell in    0.74     converged at iteration 420 in 55 s                  placed
       a region
=====  ====================  =======  ==================================================  ============================

In run 3 the unlabelled lines of the log, which are the top level's, kept the overflow at 8.7% while every region
reported below 5%. The top level held 184 cells that no region's pattern matches: the lanes' clock-gate enables
(``lane_running`` and ``lane_was_running``, 90 cells), the queues' ready and pointer-hold logic with its
synchronisers (84 cells), and ten ties and scan-out buffers of the top level. In the release these stood in the rows
between the two SRAM rows. With the rows abutting, the only space outside the fences is the SRAMs' halo, which has no
rows. The enables and the top level's cells now join the south strip, the activity synchroniser the north band, and the
ready logic the FEC strip.

.. code-block:: text

   [INFO GPL-0014] Region name: south_strip.    [INFO GPL-0019] Utilization:    72.486 %     (run 2)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length
   (Inf or NaN).
         420 |   0.0498 |  2.948380e+05 |          |  1.38e-04 | north_band                  (run 4)

Run 4
=====

Placement, repair and the reports took 9 minutes. Timing is at SS with ideal clocks and wires estimated from
placement, scan flops in, with OCV and uncertainty. Global routing of the placed design left no overflow.

==========================  ===============================  ===============================
Figure                      Release 1.0, read sides in band  Derivative, run 4
==========================  ===============================  ===============================
``clk_core`` WNS            0.0 ps                           +84.0 ps
``clk_fec`` WNS             +2.4 ps                          +3.1 ps
core utilisation            52%                              59.6% (legalised global placement)
lane strips                 48 to 55%                        60.7 to 61.1%
north band                  about 53%                        57.0%
global-route overflow       not run                          0, 444,827 um of wire, M2 30%, M3 35%
==========================  ===============================  ===============================

The floorplan check with the compact rules passed on the legalised global placement (``make
compact-check-floorplan``): core 59.6%, ten rows below the SRAMs' halo, pins, macros, scan and layers.

The picture of this placement is ``build/compact/reports/placed.png`` (not committed, since the release's
``runs/placed.png`` stays the release's).
