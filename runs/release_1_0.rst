===========
Release 1.0
===========

Each candidate was built from a clean clone of its commit in a cache folder, with ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` (the whole flow, ``signoff`` 1.6d, then the own checks), followed by ``make -j3 views
THREADS=2``, ``make check-views`` and ``make test-check-views``, one ``make`` at a time. A clone has no locked limits
beside it, so its ``lock`` check reads N/A, as in CI; ``signoff lock`` in the working checkout, whose
``signoff/deframer.limits.toml`` the clones carry unchanged, printed ``LOCK PASS``.

Release candidate 1
===================

Commit ``eadddac``: the closure flow with the M9 straps back at 4 um and the scan-in delay buffers after the hold
repair. 5,683 s to the GDS (tree 727 s, global route and repair 828 s, detailed route 2,727 s in nine passes from
22,349 markers to 0, ECO rounds 237 s), and the sign-off run 1,484 s:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 676 s
           fail pending/*: nothing fails under the pending row deframer:drc: remove the row
   PASS  ir           2 of 2 items passed, 756 s
   FAIL  electrical   11 of 13 items passed, 947 s
           fail slew/func/SS: 1 pins over; worst u_queues/u_crossbar/g_queue[7].u_packer/_1259_/B 0.327 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_queues/u_crossbar/g_queue[7].u_packer/_1259_/B 0.327 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 948 s
           fail pending/*: nothing fails under the pending row deframer:slack: remove the row
   figures: ... power_mw=116.64 period_ns=0.88889 setup_slack_ns=0.018413 hold_slack_ns=0.003572 ...
   SIGNOFF FAIL deframer (not signed off): 24 passed; failed: drc, slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Both fixes held: the deck found no marker outside the classes that stock blocks break too (0 judged, 43,460 not
judged), and shift hold at FF was +3.6 ps (``pwdata[7]`` into ``lane_enable[7]``). Their pending rows were removed.
The static drop with 4 um M9 straps was 2.35% on VDD (at ``g_queue[7]``'s SRAM) and 2.02% on VSS, against 1.92% and
1.70% with the 5.5 um straps of closure build 2. The own checks all passed on this layout (four-state simulation of
the RTL and the final netlist, cell mix, clock trees in both modes at SS, TT and FF, scan flush through all eight
chains), and the 19 views were built and passed ``make check-views``.

The one slew miss: net ``g_queue[7].u_packer/_0161_`` runs 100 um from ``source_changed_reg`` (an ``SDFHx1``, already
SLVT after the ECO stage's swaps) at x = 27 um to a ``NOR2x1`` input at x = 128 um, with 26 fF of wire. The ECO
stage swapped 31 slew drivers to SLVT, each of a pin over 288 ps after extraction. The repair on the global routes
had left each of those pins under 288 ps, so their estimated slew lay below the extracted one, for this pin by at
least 12% (288 against 327 ps). A wider scan flop has
another footprint, which the ECO stage cannot place without the router. ``flow/route.tcl`` now repairs slew and
capacitance on the global routes with a 20% margin instead of 10% (commit ``bc1970d``).

Release candidate 2
===================

Commit ``bc1970d``, the release: release candidate 1 with the 20% margin. 6,095 s of stages to the GDS (tree
895 s, global route and repair 924 s, detailed route 3,103 s in nine passes, ECO rounds 286 s), with the timing and
clock-tree reports between them 1 h 52 min, and the sign-off run 1,572 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 742 s
   PASS  routing      5 of 5 items passed, 745 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 899 s
   PASS  parasitics   3 of 3 items passed, 1039 s
   PASS  electrical   13 of 13 items passed, 1039 s
   PASS  slack        36 of 36 items passed, 1041 s
   PASS  gatesim      24 of 24 items passed, 1158 s
   PASS  clocks       16 of 16 items passed, 1571 s
   figures: bench_payload_gsps=34.326 synth_cells=49279 die_area_um2=19173 core_area_um2=18560 cell_area_um2=8022
   wire_length_um=4.5224e+05 power_mw=116.63 period_ns=0.88889 setup_slack_ns=0.014106 hold_slack_ns=0.001087 ...
   SIGNOFF PASS deframer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other 18 checks passed as well. ``runs/signoff.csv`` holds this run's figures.

Global route and repair
-----------------------

At the 20% margin ``repair_design`` found 36 slew misses on the global routes (7 at 10% on release candidate 1) and
mended them with 64 buffers in 33 nets and 3 resized cells. Setup on the global routes after repair fell from +15.2
to +6.5 ps, and read +14.1 ps once routed and extracted (release candidate 1: +18.4 ps). The router's markers fell 22,961, 4,715, 3,854, 177, 20, 3, 3,
3, 0. The ECO stage swapped 26 slew drivers to SLVT in ``func``, and in ``shift`` slowed four cells for four hold
misses of its two-corner session (worst -2.8 ps), which the one-corner reports then read at +2.4 ps.

Worst paths, from the sign-off run
----------------------------------

==========  ======  ========  ===========================================================================
Check       Corner  Slack     Path
==========  ======  ========  ===========================================================================
setup func  SS      +14.1 ps  ``g_queue[4].u_read/word[51]`` to ``g_queue[1].u_read/read_pointer[7]/D``
setup func  TT      +214.4    ``u_core_reset_synchronizer/reset_n`` to ``u_queues/core_hold[1]/D``
setup func  FF      +302.1    the same
hold func   SS      +26.2     ``g_queue[4].u_write/full_after_commit`` to ``write_address[1]/SI``
hold func   TT      +13.9     the same
hold func   FF      +6.2      ``g_queue[3].u_write/write_data[10]`` to its SRAM's ``wdata_in[10]``
setup shift SS      +4,076.1  ``paddr[5]`` to ``u_registers/core_pending/D``
hold shift  SS      +15.3     ``paddr[7]`` to ``u_registers/core_read_offset[7]/D``
hold shift  TT      +7.7      ``pwdata[7]`` to ``u_registers/lane_enable[7]/D``
hold shift  FF      +1.1      the same
==========  ======  ========  ===========================================================================

Output hold at the ports is at least +21.9 ps (``fec_data[21]``, shift at FF), output setup at least +185.9 ps
(``scan_out[4]``, func at SS). Slew is at most 289.3 ps at SS (limit 320), capacitance at most 10.4 fF (limit 23.0).
Clock-pin slew at TT is at most 22.7 ps (limit 60), port-register skew at most 38.9 ps, and the latest mean clock
arrival 216.8 ps (``scan_clk`` at SS).

Drop and power
--------------

``ir`` read 2.35% (16.4 mV, at ``g_queue[7]``'s SRAM) on VDD and 2.02% (14.1 mV) on VSS, limit 3%, with the workload
drawing 116.6 mW at TT, of which 73.4 mW in the SRAMs (each at its Liberty's power and the 3 mW that the limits add).

Notes that the sign-off run printed
-----------------------------------

These are left out of its checks or estimated, as the run says:

- ``drc`` ran the deck on 40 of the die's 198 windows of 10 um; 43,561 markers lie in 17 rules that stock blocks
  break too, and are not judged. The SRAMs are black boxes with their LEF pins, in ``drc`` and ``lvs``.
- ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
  extracted.
- ``rtl`` and ``equiv`` compare only with ``scan_en`` and ``scan_mode`` low, and leave ``scan_out`` out; 126 of
  28,278 compare points of ``rtl`` rest on 20,000 random cycles and not on a proof.
- ``crossings`` does not search shift mode or inside the SRAM, and checks structure only.
- ``power``: activity from a run without cell delays, so glitch power is left out, and the SRAMs' power is only
  their Liberty's and the limits' 3 mW.
- ``slack``: paths that touch the SRAM are estimates, because its timing view is typical only. One set of RC rules
  serves every corner.
- ``mutants``: survivors 10, 11, 17 and 106, as listed in the README.

DRC on other windows
--------------------

Three more ``signoff run --only drc`` runs on the release layout, each drawing another 40 of the 198 windows
(``--seed 1``, ``2`` and ``3``, each with its own ``--out``), passed in 702 to 707 s, with 43,805 to 43,884 markers
in the classes that are not judged. The windows that each draw took are not listed here, so how many of the 198 the
four draws covered together is not known.

Own checks
----------

``make signoff`` then ran ``make own-checks`` on the final database, netlist and parasitics (25 minutes); the whole
``make signoff`` took 9,583 s. All passed:

.. code-block:: text

   xcheck rtl: PASS       (fec_valid, fec_sof, fec_data, pready, pslverr, prdata, scan_out: 0 unknown samples)
   xcheck netlist: PASS   (the same ports, 0 unknown samples)
   cell_mix: hold buffers   3897 cells    284.1 um2   3.54% of standard-cell area (limit 8%)  PASS
   clock_tree (func, SS): clk_core insertion 246.2 ps, skew 66.2 ps; clk_fec insertion 221.6 ps, skew 56.5 ps  PASS
   clock_tree (func, TT): clk_core insertion 192.2 ps, skew 55.1 ps; clk_fec insertion 174.2 ps, skew 45.5 ps  PASS
   clock_tree (func, FF): clk_core insertion 164.1 ps, skew 50.1 ps; clk_fec insertion 152.1 ps, skew 43.9 ps  PASS
   clock_tree (shift, SS): scan_clk on the clk_core tree 259.7 ps, skew 67.5 ps; on the clk_fec tree 224.7 ps,
                           skew 56.6 ps  PASS (and at TT and FF)
   scan_flush: chains 0 to 7 (1361, 1362 x 4, 786, 787, 514 flops), 257 to 1105 bits each  PASS

Views
-----

``make -j3 views THREADS=2`` ran once the flow had finished, beside the sign-off run (which reads the build and
writes only its own folder), and wrote the 19 views in 12 sessions of one mode and corner each, 78 to 108 s apiece.
The later ``make views`` of the run script found them current. ``make check-views`` passed (every port of the RTL in the abstract, the six
timing models and both netlists with the same direction and width; each SDC stands alone), and ``make
test-check-views`` saw it refuse both bad cases by their rules.

``make integration-tables`` printed the clock insertion and port budget tables of the integration notes from these
views. The pin table of the release database equals the committed *Deframer pin order*. Hold buffers by cause
(``hold_buffers.txt``): 3,897 cells, 284.1 um2, 3.54% of the standard-cell area (limit 8%): shift 0.94%, SRAM pins
0.12%, crossings 0.01%, functional 2.48%. SLVT: 1,908 cells, 3.4% (limit 25%).
