===============
Release history
===============

This document keeps the full records of the signed-off releases 2.2, 2.1, 2.0, 1.1 and 1.0, newest first, and of the
metal-only ECO 2 that release 2.2 replaced. Each release's section is the README's as it stood for that release.

Release 2.2: repairs
=====================

.. image:: ../runs/routed_2_2.png
   :alt: Release 2.2 layout

Release 2.2 is signed off on its release run. Its release commit is ``7b2e183``; later commits change no stage input.
Release 2.2 is a new run of the compact flow from the RTL with three patches after ECO 1's: ECO 2's change (lock lost
only by a fourth miss, ``ID`` 0x44465202) and four repairs (the register file's acknowledge synchroniser, frame
numbering across an anchor handover, the Gray pointers' 700 ps bound, and the shift constraints of the gated lanes).
Its release run is a clean clone of commit ``fd3ef39`` built from an empty folder with ``make compact-gds
compact-final THREADS=12``, moved to commits ``04908ca`` and ``7b2e183`` where they changed stage inputs
(``runs/release_2_2.rst``). Its sign-off run, ``make compact-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"`` at
``7b2e183``, gave ``SIGNOFF PASS deframer_compact: 27 passed`` (``signoff`` 1.6d), and its hand-off views were written
again and passed their checks (``make compact-check-views THREADS=3``). The own checks passed on its layout:
four-state simulation of the patched RTL and of the final netlist, the cell mix, the clock trees in both modes at SS,
TT and FF, the scan flush through all eight chains, the spare check with its seven bad cases refused, and the pointer
delays.

The bench's tests of the two RTL repairs (``eco/repairs_bench.patch``: ``stopped_transfer``, ``stopped_read``,
``handover_unnumbered``, ``handover_disable``) came after the sign-off run, whose bench ran the 18 runs without them.
On their own, ``signoff run --only design,bench`` passed 18 of 18 runs on the release's copy with the tests, and
failed 2 of 18 on the same copy without ``eco/repairs.patch``: the handover run on ``REFERENCE`` reading frame 0 after
the anchor moved to a lane not yet numbered, and the ``presetn`` run on a queue write after the stale configuration.
CI's function step on the final commit ran them with coverage and mutants: lines 99.7%, branches 99.4%, mutants 93.3%
(95% in control), survivors 10, 11 and 106 as before.

Releases 2.1, 2.0 (``1d8560c``), 1.1 (``e144165``) and 1.0 (``bc1970d``) stay signed off and rebuild at their own
commits, since the constraints that their flows read have changed. The metal-only ECO 2 on release 2.1, which release
2.2 replaces, did not close its route and was not released; its scripts run at commit ``ca5f1b7`` (release history,
section Metal-only ECO 2 on release 2.1). CI (``.ci/run``) passed on clean clones of commits ``04908ca`` (6 passed, 0
failed, 605 s) and ``957616f`` (6 passed, 0 failed, 584 s); the commits after ``957616f`` change only the README, the
run record and the headers of ``eco/repairs_bench.patch``, whose patched bench is the same.

The figures below come from release 2.2's release run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 38 26

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup slack, routed and extracted
     - at least 0
     - func: ``clk_core`` +20.1 ps, ``clk_fec`` +31.8 ps (SS); +244.1 (TT), +284.9 (FF)
     - ``flow/compact/timing.tcl`` on the final SPEF
   * - Hold slack, routed and extracted
     - at least 0
     - func: +27.9 / +13.1 / +3.2 ps; shift: +7.9 / +5.9 / +2.0 ps (SS / TT / FF)
     - the same
   * - Gray pointer bits
     - at most 700 ps each
     - worst bit 252.2 / 171.2 / 126.5 ps (SS / TT / FF), 447.8 ps below the bound at SS; widest spread within one pointer 71.3 ps (SS)
     - ``make compact-pointer-delays``
   * - Insertion delay, ``clk_core`` and ``clk_fec``
     - at most 350 ps
     - 242.1 ps, 210.0 ps (SS)
     - ``flow/compact/timing.tcl`` stage's clock tree report
   * - Skew, SRAM pins included
     - at most 80 ps
     - ``clk_core`` 63.3 ps, ``clk_fec`` 57.8 ps (SS)
     - the same
   * - Routing
     - no marker
     - 0 after the detailed route (20 passes) and after the shift repair's route
     - ``flow/detail_route.tcl``, ``flow/compact/reroute_again.tcl``
   * - Clock-pin slew at TT
     - at most 60 ps
     - 20.5 ps
     - ``signoff run``, clocks
   * - Hold buffers
     - at most 8% of the design's cell area
     - 3.39% (shift 0.74, SRAM pins 0.47, crossings 0.00, functional 2.18), spares left out
     - ``scripts/cell_mix.tcl``
   * - SLVT cells
     - at most 25%
     - 3.1% (1,713 of 55,905 design cells)
     - ``scripts/cell_mix.tcl``
   * - Static IR drop
     - at most 3% per rail
     - 2.01% VDD, 2.15% VSS at 115.7 mW
     - ``signoff run``, ir
   * - Design and bench checks on the patched copy
     - pass
     - design 14 of 14, bench 18 of 18
     - ``signoff run``, design and bench
   * - Payload delivered at ``fec_data``
     - at least 34.3 Gsymbol/s
     - 34.326
     - ``signoff run``, bench ``+test=workload``
   * - Coverage
     - at least 90%
     - lines 99.7%, branches 99.4%
     - ``signoff run``, coverage
   * - Mutants caught
     - at least 85%, and 70% in control
     - 93.3%, 95% in control; survivors 10, 11 and 106
     - ``signoff run``, mutants
   * - Sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS deframer_compact: 27 passed``
     - ``signoff run signoff/deframer_compact.toml``

Release 2.2 changes four things at the registers (integration notes, section Release 2.2):

- ``LANE_STATUS[s]`` bit 3 is set only when lane s leaves LOCKED by its fourth consecutive miss, not when it is
  disabled.
- ``ID`` reads ``0x44465202``.
- Frame numbering stays continuous across every anchor handover. A lane in VERIFY follows the reference's nearest
  number, so a lane that has just locked can take over as anchor, and the reference holds in the cycle of a handover,
  so a disabled anchor, whose lane is in reset, passes it no frame 0.
- The register file's synchroniser of the four acknowledge levels has no reset, like the other observers of the data
  domains. After ``presetn`` it shows an acknowledge that a stopped bridge still holds, and no request goes to that
  domain until the acknowledge falls. A stale acknowledge can no longer close the reset configuration or the first
  snapshot read.

Two constraint faults are mended in ``constraints/``:

- The generic 888.889 ps bound on synchroniser first stages matched the Gray pointer pins too and, as the later of
  two exceptions of equal priority, replaced their 700 ps bound. ``first_stages`` now leaves those pins out of its
  default set. ``make compact-pointer-delays`` reads the worst pointer bit at SS, TT and FF.
- ``shift.sdc`` held ``scan_en`` at 1, which with the kit's Liberty leaves the registers behind the lane clock gates
  unclocked (2,152 unconstrained endpoints on the floorplan). The case now holds the scan flops' ``SE`` pins, and
  ``scan_en`` has a port budget like the other inputs; the flow's constraint check fails on an unconstrained endpoint
  in shift as in func.

The RTL, bench and document changes are patches in ``eco/`` that make applies in order to a copy in
``build/compact/source``: ``lock_lost.patch`` and ``lock_lost_bench.patch`` (ECO 1), ``loss_by_misses.patch`` and
``loss_by_misses_bench.patch`` (ECO 2), ``repairs.patch`` (the two RTL repairs), ``repairs_bench.patch`` (their tests)
and ``documents.patch`` (the specification's and interface's texts). ``rtl/`` and ``tb/`` stay as release 1.0 froze
them. Synthesis hashes only the patches that reach the RTL, so a change of the bench or the documents leaves the
layout as it is.


Metal-only ECO 2 on release 2.1 (not released)
==============================================

ECO 2 made release 2.2's first two changes (lock lost only by a fourth miss, ``ID`` 0x44465202) in 19 spares and the
masks M1 to M4 and V1 to V3 of release 2.1's final database. Its candidate (scripts of commit ``7f4eba8``) gave
``SIGNOFF FAIL deframer_metal: 27 passed; failed: routing, drc``: the scratch route, which holds every other net as
special shapes, checks no corner spacing against them, and the routes again that cleared the markers on changed nets
moved neighbours into new ones (10 markers in ``routing``, 5 of rule M3.S.6 in ``drc``). Every other group passed,
``frozen``, ``equiv`` and timing among them. The record is ``runs/metal_eco_2.rst``.

Release 2.2 then took four repairs that need new cells, so it became a new run of the compact flow with all patches,
and the metal-only ECO left the build. Its scripts (``eco/metal_*.tcl``, ``eco/metal.mk``, ``eco/spares_used.csv``,
``signoff/deframer_metal.toml``) stay in the tree and run at commit ``ca5f1b7``, where ``eco/metal.mk`` is included by
the Makefile: ``make metal-signoff`` there builds release 2.1 and the ECO from an empty folder.

Release 2.1: spare cells
========================

.. image:: ../runs/routed_spares.png
   :alt: Release 2.1 layout

Release 2.1 is commit ``285fe16``, signed off: release 2.0 with spare cells. Its release run, a
clean clone of ``285fe16`` built from an empty folder, gave ``SIGNOFF PASS deframer_compact: 27 passed`` (``signoff``
1.6d) in ``make compact-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"``, and its own checks, spare check and view
checks (``make compact-check-views THREADS=4``) passed. Every stage repeated the candidate's results (commit ``c4d120a``,
``runs/spares_2_1.rst``). The commits after ``285fe16`` change only documents, test cases and make targets that no stage
hashes. Releases 2.0 (``1d8560c``), 1.1 (``e144165``) and 1.0 (``bc1970d``) stay signed off, and the stage inputs that
``make signoff`` and ``make eco-signoff`` hash are unchanged. ``signoff/pending`` is empty. CI (``.ci/run``) passed on clean
clones of commits ``4f99480`` (6 passed, 0 failed, 1,353 s) and ``9d94a3b``, which declared the release (6 passed, 0
failed, 1,328 s).

The figures below come from the release run at commit ``285fe16``, except where a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 38 26

   * - Target
     - Limit
     - Measured
     - Source
   * - Outline
     - release 2.0's: 165.456 x 100.440 um, 60% starting utilisation by the design's own cells
     - 16,618.4 um2 (goal at most 16,618.401); core 59.6% full after global placement without spares, 60.1% with them
     - ``signoff run``, goals; floorplan check in ``make compact-ci-flow``
   * - Spare clusters and cells
     - 44 clusters of 13 cells, 572 cells (specification, section Spare cells)
     - 44 clusters, 572 cells, 78.9 um2, 2 to 16 a region as planned
     - ``make compact-spares`` on the final database; floorplan check on the placed one
   * - Spare reach
     - every standard cell within 25 um of a cluster's middle
     - farthest cell 21.5 um from a cluster's middle (placed and final)
     - the same
   * - Spare ties, outputs, chains, clocks, places
     - every input on its cluster's tie, every output open, none on a chain or clock net, fixed
     - all hold on the placed and the final database; none of the 8,904 chain flops is a spare
     - the same; each rule refused its bad case on the placed and the final database
   * - Design and bench checks on the patched copy
     - pass
     - design 14/14, bench 18/18
     - ``signoff run``, design and bench
   * - Payload delivered at ``fec_data``
     - at least 34.3 Gsymbol/s
     - 34.326
     - ``signoff run``, bench ``+test=workload``
   * - Coverage
     - at least 90%
     - lines 99.7%, branches 99.4%
     - ``signoff run``, coverage
   * - Mutants caught
     - at least 85%, and 70% in control
     - 93.3%, 95% in control; survivors 10, 11 and 106
     - ``signoff run``, mutants
   * - Equivalence with the patched RTL's synthesis
     - pass
     - 6 of 6 items, with the spares in the final netlist
     - ``signoff run``, equiv
   * - Detailed-route markers
     - none
     - 0 after the fourteenth pass; the last repair's route 0 after its second fresh session; ``routing`` passed
     - ``flow/detail_route.tcl``, ``flow/compact/reroute_again.tcl``, ``signoff run``
   * - Setup slack, routed and extracted
     - at least 0
     - func: +15.6 ps (SS), +204.4 (TT), +280.6 (FF)
     - ``flow/compact/timing.tcl``; ``signoff run``, slack, which read the same to 0.1 ps
   * - Hold slack, routed and extracted
     - at least 0
     - func: +26.2 / +13.5 / +4.3 ps; shift: +8.7 / +5.5 / +1.6 ps (SS / TT / FF)
     - the same
   * - Insertion delay, ``clk_core`` and ``clk_fec``
     - at most 350 ps
     - 240.0 ps, 203.5 ps (SS)
     - ``scripts/clock_tree.tcl`` on the final SPEF
   * - Skew, SRAM pins included
     - at most 80 ps
     - ``clk_core`` 61.2 / 50.6 / 45.5 ps, ``clk_fec`` 60.7 / 49.6 / 43.9 ps (SS / TT / FF); in shift at most 64.1 ps (SS)
     - ``scripts/clock_tree.tcl`` on the final SPEF, ``make compact-own-checks``
   * - Clock-pin slew at TT
     - at most 60 ps
     - 19.4 ps
     - ``signoff run``, clocks
   * - Hold buffers
     - at most 8% of the design's cell area
     - 3.49% of the design's cells (shift 0.74, SRAM pins 0.48, crossings 0.00, functional 2.27); 3.46% with the spares in the area
     - ``scripts/cell_mix.tcl``
   * - SLVT cells
     - at most 25%
     - 3.0% (1,690 of 55,936 design cells; the 572 spares are LVT)
     - ``scripts/cell_mix.tcl``
   * - Static IR drop
     - at most 3% per rail
     - 2.20% VDD, 2.36% VSS at 115.7 mW
     - ``signoff run``, ir
   * - Sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS deframer_compact: 27 passed``; ``lock`` N/A in the clone, ``signoff lock`` passed in the working checkout
     - ``make compact-signoff`` at ``285fe16``
   * - Own checks on the layout
     - pass
     - four-state simulation of the RTL and the netlist, cell mix, clock trees in both modes at SS, TT and FF, the scan flush through all eight chains (8,904 flops, 88 spare flops left out), and the spare check with its seven bad cases passed
     - ``make compact-own-checks`` within ``make compact-signoff``
   * - Views and ``check-views``
     - pass
     - ``check_views`` PASS on the 19 views, both bad cases refused; ``spares.csv`` lists the 572 spares
     - ``make compact-check-views``

Release 2.1 is release 2.0 with spare cells in its base layers, so that a small functional change can later be made
in the metal layers alone. The RTL, testbench, clocks, modes, SDC, outline, regions, pins, power grid and targets are
release 2.0's; the spares come from the physical flow only. The specification (section Spare cells) derives the kit,
the names and the 44 clusters from release 2.0's placement, and the integration notes (section Release 2.1) say how a
metal-only change frees a spare and connects it, which clock nets lie near each cluster, and what a spare flop needs
to join a chain.

- ``flow/compact/spares.tcl`` makes the clusters at the end of the compact global placement stage, each on fixed legal
  sites in the emptiest window near its point, in its region's group, every input on the cluster's ``TIELOx1``, every
  output open, gates, ties and tie nets dont_touch, flops free.
- ``flow/compact/scan_chains.tcl`` runs the released stitcher with the spare flops left out; the floorplan check's scan
  rule and the scan flush leave ``spare_*`` out too, and the cell mix counts spares as a class of their own. The
  stitcher stops unless the released line that it changes is found exactly once; ``make compact-test-stitcher``, in CI,
  runs it on two bad copies of the released stitcher (``tests/cases/stitcher_*.sed``), which it must refuse, and on the
  released one, which it must pass.
- ``scripts/spare_rules.tcl`` holds the spare rules (count, places, reach, ties, open outputs, chains, clocks): the
  floorplan check runs them on the placed database in CI, and ``scripts/check_spares.tcl`` on the final database within
  ``make compact-signoff``, which also writes the spare report ``build/compact/views/spares.csv`` with the views. The
  seven bad cases ``tests/cases/compact_spare_*.tcl`` are each refused by their own rule on both databases.
- The last repair's ECO route runs its fresh sessions over a window that widens with each attempt
  (``flow/compact/reroute_again.tcl``): on release 2.1's layout the released session's small window stopped inside the
  router, and a window of 30 gcells routed the net clean.

What was found on the way (``runs/spares_2_1.rst``):

- The first full run stopped at the scan stage: the compact stitcher held the released line that it changes as a Tcl
  word with an unbalanced brace.
- The spares did not move the placement: the lane strips rose 0.6 points to 61.3 to 61.7%, timing at placement stayed
  at +83.4 and +3.0 ps, and global routing had no overflow.
- In the second full run the shift repair found -10.9 ps of hold at FF on an SRAM write-data pin and added five hold
  buffers. Its ECO route stopped on DRT-1231 at an untouched flop, and the released fresh session over that one net,
  in a window of 19 by 15 gcells, stopped inside the router twice (the second time in the candidate). A window of 65 by
  53 gcells routed it with no marker.
- The release run from an empty folder repeated the candidate's results stage by stage, the router's two stops
  included.

Release 2.0: compact derivative
===============================

.. image:: ../runs/routed_compact.png
   :alt: Release 2.0 layout

Release 2.0 is commit ``1d8560c``, signed off: release 1.1's function on an outline 13% smaller. ``make
compact-signoff`` from a clean clone of that commit gave ``SIGNOFF PASS deframer_compact: 27 passed`` (``signoff``
1.6d), the own checks passed on its layout, and ``make compact-check-views`` passed on its views
(``runs/compact_2_0.rst``). The clone started from the build folder of the first full run, a clean clone of commit
``dfeb7ab`` whose stage inputs up to detailed routing are those of ``1d8560c``, so that only the stages from the fill
onward ran again. Releases 1.0 (``bc1970d``) and 1.1 (``e144165``) stay signed off. The stage inputs that ``make
signoff`` and ``make eco-signoff`` hash are unchanged, and neither was run again for release 2.0. ``signoff/pending`` is
empty. CI (``.ci/run``) passed on a clean clone of commit ``eb3a5dd`` (6 passed, 0 failed, 544 s).

The figures below come from the release run of release 2.0, ``make compact-signoff THREADS=12 SIGNOFF_FLAGS="-j 10
--record"`` and then ``make compact-check-views THREADS=4`` in a clean clone of commit ``1d8560c``, except where a row
names another run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 38 26

   * - Target
     - Limit
     - Measured
     - Source
   * - Outline
     - the derivative's: 165.456 x 100.440 um, 60% starting utilisation
     - 16,618.4 um2 (goal at most 16,618.401); core 59.6% full after global placement
     - ``signoff run``, goals; ``make compact-ci-flow``
   * - Design and bench checks on the patched copy
     - pass
     - design 14/14, bench 18/18
     - ``signoff run``, design and bench
   * - Payload delivered at ``fec_data``
     - at least 34.3 Gsymbol/s
     - 34.326
     - ``signoff run``, bench ``+test=workload``
   * - Coverage
     - at least 90%
     - lines 99.7%, branches 99.4%
     - ``signoff run``, coverage
   * - Mutants caught
     - at least 85%, and 70% in control
     - 93.3%, 95% in control; survivors 10, 11 and 106
     - ``signoff run``, mutants
   * - Equivalence with the patched RTL's synthesis
     - pass
     - 6 of 6 items
     - ``signoff run``, equiv
   * - Detailed-route markers
     - none
     - 0 after the twelfth pass (first full run); ``routing`` passed
     - ``flow/detail_route.tcl``, ``signoff run``
   * - Setup slack, routed and extracted
     - at least 0
     - func: +18.1 ps (SS), +218.6 (TT), +277.1 (FF)
     - ``signoff run``, slack
   * - Hold slack, routed and extracted
     - at least 0
     - func: +25.3 / +10.9 / +2.1 ps; shift: +2.4 / +2.7 / +0.6 ps (SS / TT / FF)
     - ``signoff run``, slack
   * - Insertion delay, ``clk_core`` and ``clk_fec``
     - at most 350 ps
     - 239.7 ps, 199.8 ps (SS)
     - ``scripts/clock_tree.tcl`` on the final SPEF
   * - Skew, SRAM pins included
     - at most 80 ps
     - ``clk_core`` 64.2 / 51.5 / 46.6 ps, ``clk_fec`` 56.7 / 46.6 / 41.6 ps (SS / TT / FF); in shift at most 67.7 ps (SS)
     - ``scripts/clock_tree.tcl`` on the final SPEF
   * - Clock-pin slew at TT
     - at most 60 ps
     - 19.0 ps
     - ``signoff run``, clocks
   * - Hold buffers
     - at most 8% of cell area
     - 3.30% (shift 0.74, SRAM pins 0.48, crossings 0.01, functional 2.07)
     - ``scripts/cell_mix.tcl``
   * - SLVT cells
     - at most 25%
     - 3.0% (1,658 of 55,719 cells)
     - ``scripts/cell_mix.tcl``
   * - Static IR drop
     - at most 3% per rail
     - 2.04% VDD, 2.27% VSS at 115.6 mW
     - ``signoff run``, ir
   * - Sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS deframer_compact: 27 passed``; ``lock`` N/A in the clone, ``signoff lock`` passed in the working checkout
     - ``make compact-signoff``, clean clone of ``1d8560c``
   * - Own checks on the layout
     - pass
     - four-state simulation of the RTL and the netlist, cell mix, clock trees in both modes at SS, TT and FF, and the scan flush through all eight chains passed
     - ``make compact-own-checks`` within ``make compact-signoff``
   * - Views and ``check-views``
     - pass
     - ``check_views`` PASS on the 19 views, both bad cases refused; the pin table has release 1.0's order, edges and layers, with new positions
     - ``make compact-check-views``

Release 2.0 is the same block, with release 1.1's function, clocks, modes, ports, pin orders and targets, on an outline
13% smaller: 165.456 x 100.440 um against 178.416 x 107.460 um. Its core is sized for 60% starting utilisation, against
the release's 52%, and the specification gives that rule and the derivative's floorplan (section Compact derivative).
The RTL is the released RTL with ECO 1's patch, applied to a copy by ``make eco-source``.

The flow's own files are in ``flow/compact/``: the floorplan with the pins, the power grid, global placement, the slew
swap on the routed layout, timing read as sign-off reads it, the floorplan check's figures, and the make targets
``compact-*``. The stages in between are the release's, and the last violations are fixed by ECO 1's repair sequence
(``eco/repair.tcl``) on the routed layout. The build folder is ``build/compact``, and the sign-off configuration
``signoff/deframer_compact.toml`` includes the locked limits and adds the goal ``die_area_um2`` at most 16,618.401.
``runs/compact_placement.rst`` records the placement trials, and ``runs/compact_2_0.rst`` the full runs and the
comparison with release 1.1.

What was found on the way:

- With the SRAM rows abutting, no free rows are left outside the fences, and 184 cells that no region claimed held
  global placement at 8.7% overflow until it diverged. Every cell now joins a region.
- The lane strips at 61% need a target density of 0.74, and the south strip is 58% full, not 50%, so that both keep the
  placer's margin.
- The first full run put three crossbar flop inputs over the 320 ps slew limit at SS. The ECO sequence makes no Vt
  swaps, so a slew stage now swaps their drivers to SLVT before it.
- The die's area is 16,618.40064 um2, which the goal of 16,618.4 refused by 0.0006 um2. The goal now states the die's
  area rounded up at the third decimal.

Release 1.1: ECO 1, lock-lost bit
=================================

.. image:: ../runs/routed_eco.png
   :alt: ECO 1 layout, new cells and their nets highlighted

ECO 1 adds bit 3 of ``LANE_STATUS[s]``, a sticky lock-lost bit per lane, on the released layout. The frozen RTL, bench
and flow stay as they are, so ``make signoff`` still rebuilds release 1.0. The RTL and document change is
``eco/lock_lost.patch``, the bench change ``eco/lock_lost_bench.patch``, and ``make eco-source`` applies both to a copy in
``build/eco/source``. ``eco/lock_lost.tcl`` edits the released ``6_final.odb``, finding every object by query, and adds 55
cells: per lane a scan flop (``u_lanes/g_lane[s].lock_lost_reg``) on the lane's gated clock, stitched after the lane's
``lock_state[1]``, an ``AOI211`` for the cycle that leaves LOCKED, an ``OA21`` for set and clear, two inverters, and an ``OR2``
that opens the lane's clock gate on its clear, and in the core bridge four ``AO22``, an ``OR4``, an ``AO21`` and an inverter
for bit 3 of the snapshot. ``signoff/deframer_eco.toml`` includes the locked limits unchanged, keeps ports, pins, pin
order, outline and placement frozen, and has the goals ``cells_moved`` 0, ``cells_added`` at most 200 and ``nets_rerouted``
at most 500. ``make eco-signoff`` runs it and the own checks, and ``make eco-check-views`` builds and checks the views.

The picture is the ECO's final layout (``eco/image.tcl``, scaled to 800 pixels; the release run drew the same pixels),
with the new cells and their nets highlighted over the dimmed layout. The figures below come from the release run:
``make eco-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"`` and then ``make eco-check-views THREADS=4`` in a clean
clone of commit ``e144165`` (``runs/eco_1.rst``), except where a row names another run. An earlier run in the working
checkout (``make eco`` at ``f8bbe45``, sign-off at ``b6e1212``) gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 22 14 38 26

   * - Target
     - Limit
     - Measured
     - Source
   * - Design and bench checks on the patched copy
     - pass
     - design 14/14, bench 18/18
     - ``signoff run``, design and bench
   * - Payload delivered at ``fec_data``
     - at least 34.3 Gsymbol/s
     - 34.326
     - ``signoff run``, bench ``+test=workload``
   * - Coverage on the patched copy
     - at least 90%
     - lines 99.7% (770 of 772), branches 99.4% (327 of 329)
     - ``signoff run``, coverage; the same on an earlier ``--only coverage,mutants`` run at ``a7c3a43``
   * - Mutants caught on the patched copy
     - at least 85%, and 70% in control
     - 28 of 30 (93.3%), 19 of 20 in control (95%); survivors 10, 11 and 106
     - ``signoff run``, mutants
   * - Equivalence with the patched RTL's synthesis
     - pass
     - 6 of 6 items
     - ``signoff run``, equiv
   * - Frozen ports, pins, pin order, outline, placement
     - pass
     - 5 of 5 items; ``cells_added`` 55, ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``nets_rerouted`` 170
     - ``signoff run``, frozen and goals
   * - Router markers after the ECO's route
     - none
     - 0 (six left in the edit's session, then 69, 13, 5, 0 in a fresh session)
     - ``eco/reroute.tcl``, ``runs/eco_router.rst``
   * - Setup slack, routed and extracted
     - at least 0
     - func: +14.1 ps (SS), +214.3 (TT), +283.2 (FF); ``clk_core`` at SS +53.4 (release +57.0)
     - ``signoff run``, slack; ``flow/timing.tcl``
   * - Hold slack, routed and extracted
     - at least 0
     - func: +26.2 / +13.9 / +6.2 ps; shift: +14.3 / +8.0 / +1.3 ps (SS / TT / FF)
     - ``signoff run``, slack
   * - Insertion delay, ``clk_core`` and ``clk_fec``
     - at most 350 ps
     - 246.4 ps, 221.7 ps (SS)
     - ``scripts/clock_tree.tcl`` on the ECO's SPEF
   * - Skew, SRAM pins included
     - at most 80 ps
     - ``clk_core`` 66.1 / 55.0 / 50.1 ps, ``clk_fec`` 56.5 / 45.5 / 43.9 ps (SS / TT / FF)
     - ``scripts/clock_tree.tcl`` on the ECO's SPEF
   * - Hold buffers added by the ECO
     - at most 8% of cell area in all
     - none added; 3.54% of standard-cell area in all (shift 0.94, SRAM pins 0.12, crossings 0.01, functional 2.48), as at release
     - ``eco/repair.tcl``, ``scripts/cell_mix.tcl``
   * - SLVT cells
     - at most 25%
     - 3.4% (1,908 of 56,630 cells)
     - ``scripts/cell_mix.tcl``
   * - Static IR drop
     - at most 3% per rail
     - 2.35% VDD, 2.02% VSS at 116.7 mW
     - ``signoff run``, ir
   * - Sign-off of the ECO
     - SIGNOFF PASS
     - ``SIGNOFF PASS deframer_eco: 28 passed`` (DRC, LVS, routing, equiv and frozen among them); ``lock`` N/A in the clone, ``signoff lock`` passed in the working checkout
     - ``make eco-signoff``, clean clone of ``e144165``
   * - Own checks on the ECO's layout
     - pass
     - four-state simulation of RTL and netlist, cell mix, clock trees in both modes at SS, TT and FF, and the scan flush through all eight chains passed
     - ``make eco-own-checks`` within ``make eco-signoff``, clean clone of ``e144165``
   * - Views and ``check-views``
     - pass
     - ``check_views`` PASS on the 19 views, pin table identical to release 1.0's, both bad cases refused
     - ``make eco-check-views``, clean clone of ``e144165``

What was found on the way (``runs/eco_router.rst``, ``runs/shift_hold_gap.rst``):

- The release's ECO stage cleared the global-route guides of every net, so its router had nothing to route from
  (DRT-0626 on the smallest case), and it opened no incremental global route, so new nets got no guides. The ECO's
  route now opens one before the edit.
- The router's first pass costs what a full route's costs on this layout (13 minutes and about 22 GB at 12 threads),
  which is its normal size and not a stall.
- The clock roots' double-spacing rules made the router read 80 markers on untouched nets, and in incremental mode
  it does not rip up a net that keeps its wires. The rules are off while the ECO's router runs.
- Untouched M2 wires over the new cells' pins blocked their access. New cells now go to free sites with clear M2
  tracks, which took the first attempt from 20 markers to 6.
- The last six markers lived in the router's state within one session: the written database did not hold the shapes
  that they named, and a fresh session routed their nets clean in two passes. Attempts after the first now run in
  fresh sessions.
- The shift hold gap between sign-off and ``flow/timing.tcl`` comes from the shift SDC's reference register, which the
  flow picks with the lane registers out of the mean (a clock-gate arc disabled by SE, and the SPEF read after the
  SDC). Read as sign-off reads it, every shift hold endpoint agreed to 0.001 ps. The ECO's repair reads that way.
- The frozen check does not count fill under ``placement``, and it fails an ``except`` list that names fill as matching
  no change, so the fill taken out under new cells is listed in the ECO's reports (``eco_cells*.txt``) and not under
  ``except``.

Open in release 1.1 (none of them fails a check):

- The frozen check's ``except`` does not list the 269 fill cells taken out under the new cells, as the ECO's change request
  asked: the check does not count fill under ``placement``, and it fails an ``except`` entry that matches no change. They
  are listed in the ECO's reports (``eco_cells*.txt``).
- The code that walks a net's wire shapes is repeated in ``eco/cells.tcl`` and ``eco/reroute.tcl``; it was left as run,
  since any edit of those scripts would rebuild the ECO.
- Mutant survivors 10, 11 and 106 stay (see below). Release 1.0's weaknesses 3 to 7 apply to the ECO's layout as
  well. Of weakness 2, the ECO's repair reads shift hold as sign-off does, while ``flow/timing.tcl`` still reads it
  higher (+2.7 against +1.3 ps at FF). Weakness 1 is settled in the ECO's own script; the frozen release flow keeps
  its Vt-only stage.

Release 1.0
===========

.. image:: ../runs/routed.png
   :alt: Routed layout

The picture is the routed layout of the release run (commit ``bc1970d``, ``runs/release_1_0.rst``, ``make final``,
``flow/image_routed.tcl``, scaled to 800 pixels): the north band with the input registers, crossbar, merger and read
sides under the two pin groups, the eight lane strips in the west half, the register file in the south strip, and the
SRAMs as mirrored pairs around two channels in the east half.

Signed off. **Release 1.0 is commit bc1970d.** ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from a clean clone
of that commit gave ``SIGNOFF PASS deframer: 27 passed`` (``signoff`` 1.6d), the own checks passed on its layout, and
``make views`` built the 19 hand-off views, which ``make check-views`` passed. ``signoff/pending`` was empty. The run is
recorded in ``runs/release_1_0.rst``, and ``runs/signoff.csv`` holds its figures. Later commits leave the release's
RTL, bench and flow as they are.

The figures below are from that run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 38 26

   * - Target
     - Limit
     - Measured
     - Source
   * - Payload delivered at ``fec_data``
     - at least 34.3 Gsymbol/s
     - 34.326
     - ``signoff run``, bench ``+test=workload``
   * - Input pin to SRAM write
     - at most 7 ``clk_core`` cycles
     - 6
     - bench, every payload symbol of every run
   * - SRAM read to output pin
     - at most 5 ``clk_fec`` cycles
     - 2
     - bench, every delivered word
   * - Standard cells
     - about 50,000
     - 56,575 placed (8,022 um2), every cell but tap and fill; 45,805 logic cells, buffers and ties aside
     - ``scripts/cell_mix.tcl`` on the final database; ``signoff run``, size
   * - Setup slack, routed and extracted
     - at least 0
     - func: +14.1 ps (SS), +214.4 ps (TT), +302.1 ps (FF)
     - ``signoff run``, slack
   * - Hold slack, routed and extracted
     - at least 0
     - func: +26.2 / +13.9 / +6.2 ps; shift: +15.3 / +7.7 / +1.1 ps (SS / TT / FF)
     - ``signoff run``, slack
   * - Insertion delay, ``clk_core`` and ``clk_fec``
     - at most 350 ps
     - 246.2 ps, 221.6 ps (SS)
     - ``scripts/clock_tree.tcl`` on the final SPEF
   * - Skew, SRAM pins included
     - at most 80 ps
     - ``clk_core`` 66.2 / 55.1 / 50.1 ps, ``clk_fec`` 56.5 / 45.5 / 43.9 ps (SS / TT / FF)
     - ``scripts/clock_tree.tcl`` on the final SPEF
   * - Clock-pin slew at TT
     - at most 60 ps
     - 22.7 ps
     - ``signoff run``, clocks
   * - Detailed-route markers
     - none
     - 0 after the ninth pass; ``routing`` passed
     - ``flow/detail_route.tcl``, ``signoff run``
   * - DRC
     - no class beyond a stock block's
     - 0 judged markers; ``drc`` passed
     - ``signoff run``, drc
   * - LVS (metal and vias traced to the cells' pins)
     - no open, short or port fault
     - passed
     - ``signoff run``, lvs
   * - Slew, capacitance, fanout
     - Liberty's and the SDC's
     - worst slew 289.3 ps (limit 320); passed
     - ``signoff run``, electrical
   * - Static IR drop
     - at most 3% per rail
     - 2.35% VDD, 2.02% VSS at 116.6 mW
     - ``signoff run``, ir
   * - Hold buffers
     - at most 8% of cell area
     - 3.54% (shift 0.94, SRAM pins 0.12, crossings 0.01, functional 2.48)
     - ``scripts/cell_mix.tcl``
   * - SLVT cells
     - at most 25%
     - 3.4%
     - ``scripts/cell_mix.tcl``
   * - Die area
     - at most 19,172.6 um2
     - 19,172.6 (178.416 x 107.460 um)
     - ``signoff run``, goals
   * - Coverage, lines and branches
     - at least 90%
     - passed
     - ``signoff run``
   * - Mutants caught
     - at least 85%, and 70% in control
     - 27 of 30 (90%), 19 of 20 in control (95%); survivors 10, 11, 17 and 106
     - ``signoff run``, mutants

What the last pass changed, and why (``runs/release_1_0.rst``):

- M9 straps at 4 um. Closure build 2 drew 5.5 um, which the deck refuses (M9.W.5). At 4 um ``drc`` passes, and the
  drop rose from 1.92% to 2.35% on VDD.
- Scan-in delay buffers after the tree stage's hold repair. Closure build 2 missed shift hold at FF by 1.6 ps at
  ``scan_in[7]``; the release run meets it at +1.1 ps (``pwdata[7]``).
- Slew repair on the global routes at a 20% margin. Release candidate 1 (commit ``eadddac``) failed ``electrical`` on one
  pin, 327 ps against 320 at a ``NOR2x1`` 100 um from an SLVT ``SDFHx1``, which the ECO stage cannot widen without the
  router.

Open weaknesses, with the cause (none of them fails a check):

1. The ECO stage makes only Vt swaps, and the clock trim runs on the global routes, because the ECO router stalled
   on a routed layout. The causes are now known (``runs/eco_router.rst``); the frozen flow keeps its stage.
2. Sign-off times shift hold at FF 0.7 to 2.5 ps below ``flow/timing.tcl`` on the same layout (+1.1 against +2.4 ps
   here). The cause is the shift SDC's reference register (``runs/shift_hold_gap.rst``); the frozen flow keeps its
   reading, and the ECO's repair reads as sign-off does.
3. Sign-off models each SRAM at 9.2 mW (its Liberty's 6.2 mW plus the limits' 3 mW); the requirement names 3 mW. The
   grid meets 3% at the higher figure.
4. The SRAM has one typical view. Its paths, its share of the skew, power and drop are estimates (see
   ``doc/integration.rst``, Estimates).
5. The views hold one SPEF for every corner, because the kit has one set of extraction rules.
6. ``drc`` runs the deck on a draw of 40 of the die's 198 windows. Three more draws (``--seed 1``, ``2``, ``3``) passed on the
   release layout; which windows the four draws covered together is not known.
7. The release clone has no locked limits beside it, so its ``lock`` check reads N/A, as in CI; ``signoff lock`` in the
   working checkout passed with the same limits file.

The mutant survivors are listed as weaknesses. Survivors 10, 11 and 106 need a 32-bit counter's upper half to reach
2^26 or 2^16 frames, which takes 30 to 60 ms of simulated time, and sign-off's design check refuses a testbench that
deposits state inside the design. Survivor 17 (lane 1's clock gate held open) changes no port: a disabled lane is held
in reset, and nothing reads the registers that the extra edges reload. ``make ci`` (``.ci/run``) passed on clean clones
of commits ``bc1970d`` (595 s) and ``eb9295d`` (575 s), 4 passed and 0 failed, and with ECO 1's design and bench
checks added on clean clones of ``4bd98c5`` (977 s beside a router run), ``9a2e7ba`` (526 s) and ``0659788`` (512 s), 5
passed and 0 failed each.

The RTL is frozen. Its last change is commit ``25c823a``, and the freeze was declared with commit ``0c9cd31``. The outline
is fixed in ``flow/floorplan.tcl`` at 178.416 x 107.460 um (``die_area_um2`` 19,172.6, a locked goal), 5:3 with the long
edge north.
