================================================
ECO 3 on release 2.2: numbering after no lock
================================================

ECO 3 mends the frame numbering of a new numbering, the one that starts when a lane locks after a time with no lane
locked. It is an edit of release 2.2's routed ``6_final.odb`` (commit ``7b2e183``), made by ``make numbering`` in
the clean clone that built release 2.2, at ``THREADS=10``. The layout stages ran at commit ``0c077e9`` and the
synthesis and sign-off at ``c06d91f``, which changes no input of the layout stages.

Cause
=====

Release 2.2's repair of the handover made the frame reference hold its ``frame`` and ``half_frame`` registers while
the anchor is not locked. With no lane locked the anchor is not locked either, so the registers kept the previous
numbering's number m for as long as no lane was locked. Two cycles then offered m to the lanes in VERIFY:

- **The cycle after the first lock.** When lane s locked, ``anchor_valid`` rose at the end of that cycle, but the
  registers loaded lane s's frame 0 only at the end of the next one. In that next cycle ``nearest_frame`` was m (plus
  the held half), and a lane t that decided its lock then entered LOCKED with it. If lane s left LOCKED before lane t's
  first frame end, lane t became the anchor with m + 1 or m + 2 instead of 0. ``REFERENCE`` also read m in bits 7:4
  while bit 3 was 0.
- **The cycle after the last lock is lost.** In the cycle after the last locked lane leaves LOCKED, no lane is locked
  but ``anchor_valid`` is still 1 and the registers still hold that lane's number f. A lane that decided its lock in
  that cycle took f into the new numbering, while a lane locking one cycle later took 0, so the number jumped at the
  next handover between them.

The first case was found and laid out first (see *First layout* below). The second was found on the mended RTL,
before its sign-off, and is of the same cause, so both went into one layout.

Fix
===

``eco/numbering.patch`` changes ``frame_reference.sv`` in two places. The registers clear to frame 0 and position 0
in every cycle with no lane locked, on the same edge at which ``anchor_valid`` falls, and ``nearest_frame`` is 0
while no lane is locked. The specification's section Frame reference and the interface's ``REFERENCE`` table say so;
bits 2:0 and 7:4 read 0 while bit 3 is 0. ``eco/numbering_bench.patch`` adds two tests to the bench's run with the
handover tests:

- ``numbering_restart``: two lanes, a disable or four misses of both, then a restart in which the second lane locks two
  cycles after the first, and the first is disabled before the second's first frame end. It checks that
  ``REFERENCE`` reads 0 in bits 7:0 with no lane locked and that the second lane numbers its next frame 1.
- ``numbering_last_lock``: one lane locks and numbers alone, then finds its fourth miss while two or three lanes lock
  in the same cycle, one cycle or two cycles later, with a handover before the new anchor's first frame end.
  ``REFERENCE`` must show the lane that locked in the cycle of the loss with the old numbering, and the others with
  frame 0 and then 1.

Netlist difference
==================

``eco/numbering.tcl`` added 12 cells in the frame reference and took 36 fill cells out of their sites. No released cell
moved, was resized or was removed, and the scan chains are release 2.2's.

==========================  =====  ==============================================================================
Cell                        Count  Use
==========================  =====  ==============================================================================
``AND2x2_ASAP7_75t_L``      5      next state of ``frame[3:0]`` and ``half_frame`` AND that of ``anchor_valid``
``NOR2x1_ASAP7_75t_L``      1      no lane locked, from the two OR4s of the lanes' locked flags
``OR2x2_ASAP7_75t_L``       5      the adder's QN inputs held at 1 (frame 0) while no lane is locked
``NOR2x1_ASAP7_75t_L``      1      the adder's true ``frame[2]`` input held at 0 while no lane is locked
==========================  =====  ==============================================================================

The four ``nearest_frame`` nets run from the frame reference to all eight lanes, about 65 by 55 um. The gates sit at
the inputs of the seven cells of the adder that forms them, so that those nets keep their drivers and wires and the
route stays within the frame reference. ``anchor_valid``'s next state is the core reset AND the lanes' OR, which is
exactly the clear's condition, since the registers already clear in reset.

Route
=====

The edit stripped 28 nets, 26 whose pins changed and two untouched nets with M2 wires over new cells, and left them to
a fresh session (``ECO_ROUTE_LATER``). One of the two, ``u_lanes/g_lane[6].u_counters/_204_``, runs west along the
south edge, which set the window:

.. code-block:: text

   eco: added 12 cells, took out 36 fill cells, touched 26 nets
   reroute: window (6.84, 3.99) to (85.50, 23.94) um, 138 by 35 gcells, 28 nets
   reroute: pass 0, 124 markers
   reroute: pass 1, 1 markers
   reroute: pass 2, 0 markers
   reroute: no markers and 0 open nets after 1999 s

The session's peak was 36 GB. The repair in either mode found setup and hold met at SS, TT and FF and added no buffer
and swapped no cell, so no further route ran.

First layout
============

The first layout had only the register clear: 5 ``AND2`` cells, 15 fill cells and 11 nets. Its first fresh session,
over 38 by 23 gcells, left 26 markers after pass 0 and stopped in pass 1 inside the router
(``vector<bool>::_M_fill_insert``, as in release 2.1's repair route). The second, over 84 by 56 gcells, went 16 and 0
markers (2,297 s), and both repairs changed nothing. It was not signed off, since the second case needed a change of
the same layout, and ``make numbering`` rebuilt the edit from release 2.2's database when ``eco/numbering.tcl``
changed.

Timing and clock trees
======================

``flow/compact/timing.tcl`` on the final SPEF, one session a mode and corner, and ``scripts/clock_tree.tcl``, release
2.2 against ECO 3 (ps):

=============  ========  ======  ===========  ===========
Mode, check    Clock     Corner  Release 2.2  ECO 3
=============  ========  ======  ===========  ===========
func setup     core      SS      +20.1        +20.1
func setup     fec       SS      +31.8        +31.8
func setup     core      TT      +254.1       +253.8
func setup     fec       TT      +244.1       +244.1
func setup     core      FF      +296.4       +296.4
func hold      core      SS      +27.9        +27.9
func hold      core      TT      +13.1        +13.1
func hold      core      FF      +3.2         +3.2
shift hold     scan      SS      +7.9         +7.9
shift hold     scan      TT      +5.9         +5.9
shift hold     scan      FF      +2.0         +2.0
insertion      core      SS      242.1        242.2
skew           core      SS      63.3         63.3
insertion      fec       SS      210.0        210.0
skew           fec       SS      57.8         57.8
=============  ========  ======  ===========  ===========

The worst setup of each clock is release 2.2's path, so no new path is the worst of its clock.

Sign-off
========

``make numbering-signoff THREADS=10 SIGNOFF_FLAGS="-j 10 --record"`` at ``c06d91f`` in the same clone synthesised the
patched copy (reference for ``equiv``), ran ``signoff run signoff/deframer_numbering.toml`` and then the own checks,
the spare check and the pointer delays (16:21 to 17:14). ``make numbering-check-views THREADS=3`` had written the 19
views and the spare report before it, and ``check_views`` passed with both bad cases refused.

.. code-block:: text

   PASS  design       14 of 14 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  frozen       6 of 6 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  slack        36 of 36 items passed, 997 s
   PASS  bench        18 of 18 items passed, 1000 s
   PASS  routing      5 of 5 items passed, 1152 s
   PASS  coverage     3 of 3 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  ir           2 of 2 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1685 s
   PASS  clocks       16 of 16 items passed, 1703 s
   PASS  gatesim      24 of 24 items passed, 1812 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS deframer_numbering: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=================================  =====================================================
Figure                             ECO 3
=================================  =====================================================
``cells_added``, ``cells_moved``   12, 0
``nets_rerouted``                  28
Setup, func SS                     +20.0 ps (release 2.2 +20.0)
Hold, worst (shift FF)             +2.0 ps (release 2.2 +2.0)
IR drop                            2.01% VDD, 2.15% VSS at 115.75 mW
Clock-pin slew at TT               20.5 ps
Wire                               408,849 um (release 2.2 408,713)
=================================  =====================================================

The own checks passed: four-state simulation of the patched RTL and of ``6_final.v`` (no control output unknown), the
cell mix (SLVT 3.1% of 55,917 cells, hold buffers 3.39% with none added), the clock trees in both modes at SS, TT and
FF, the scan flush through all eight chains, the spare check (44 clusters, 572 cells, all seven bad cases refused by
their rules) and ``make numbering-pointer-delays`` (worst bit 252.2 ps at SS, 447.8 ps below the bound). ``lock``
reads N/A in the clone; ``signoff run signoff/deframer_numbering.toml --only lock`` passed in the working checkout.
The pin table of the views is release 2.2's byte for byte.

Tests
=====

Both tests run in the bench's run ``+test=anchor,handover_unnumbered,handover_disable,numbering_restart,
numbering_last_lock`` (102 us simulated). ``numbering_restart`` restarts lanes 2 and 0, 5 and 7, 3 and 1, and 6 and 4,
6 to 10 symbols apart, after a disable, and lanes 2 and 0 after four misses of both. ``numbering_last_lock`` loses
lane 3 with lanes 1 and 6 locking one and two cycles later, lane 1 with lanes 4 and 2, lane 4 with lane 6 alone, and
lane 2 with lanes 5 and 7 locking in the cycle of the loss and one cycle later. ``signoff run --only design,bench``
(``signoff/deframer_compact.toml`` on three copies of the source, each with ``eco/numbering_bench.patch``):

.. code-block:: text

   release 2.2            FAIL  bench  17 of 18 items passed
     fail run/test=anchor,...,numbering_last_lock: 62121.700 ns: lane 0 8 symbols behind lane 2, restart after a
       disable: REFERENCE reads 00000020 with no lane locked, expected 0 in bits 7:0
   ECO 3, register clear  FAIL  bench  17 of 18 items passed
     fail run/test=anchor,...,numbering_last_lock: 87191.700 ns: lane 1 4 symbols behind lane 3, lane 6 4 symbols
       behind it, after lane 3 leaves: REFERENCE reads 00000069, expected anchor 1 and frame 0, mod 16 0
   ECO 3                  PASS  bench  18 of 18 items passed

A run stops at its first error. With errors allowed to go on, release 2.2 also fails the restart's read in the frame
after the lock in every case (for example ``REFERENCE reads 00000048, expected anchor 0 and frame 1``), and the last
lock's read (0x69, and 0x6e with lane 6 alone). The bench's model now gives a lane the nearest number at the check
that locks it, as the specification's lane in VERIFY follows the reference up to its lock. Before, it numbered a lane
only at its frame start, and expected the old number when the anchor changed in between. Coverage and mutants on the
mended copy: lines 99.7%, branches 99.4%, mutants 93.3% (95% in control), survivors 10, 11 and 106, as release 2.2's.

Not checked
===========

- The last lock's case when the last locked lane leaves by a ``LANE_ENABLE`` write has no test, because the bench
  cannot land the write in one chosen ``clk_core`` cycle.
- The first layout was not signed off, and its timing was read only by its repairs (nothing to repair in either mode).
- The wider window of this route (138 by 35 gcells) comes from one untouched lane net with an M2 wire over a new cell,
  which the route strips with the change. No placement that avoids it was tried, since the route closed.
- ``scripts/mask_changes.py`` was run by hand on the two GDS files for the integration notes (22 layers differ); no
  make target runs it for this ECO.
