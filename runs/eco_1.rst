=====================================
ECO 1 on release 1.0: lock-lost bit
=====================================

ECO 1 adds bit 3 of ``LANE_STATUS[s]``, a sticky lock-lost bit per lane, as an edit of release 1.0's routed
``6_final.odb`` (commit ``bc1970d``). It was run twice with the same figures. The first run was ``make eco`` at commit
``f8bbe45`` and ``make eco-signoff`` at commit ``b6e1212``, which changed no script that builds the layout, in the
working checkout. The second, the release run, was a clean clone of commit ``e144165`` (see *Release run* below). Both
ran at ``THREADS=12`` with release 1.0's build folder copied from its clean-clone release run. The router's part is
traced in *ECO router on the released layout*. The figures below are the release run's, which equal the first run's
unless a line says otherwise.

Netlist difference
==================

``eco/lock_lost.tcl`` added 55 cells and took 269 fill cells out of their sites. No released cell moved, was resized
or was removed.

=========================  =====  =============================================================
Cell                       Count  Use
=========================  =====  =============================================================
``SDFHx1_ASAP7_75t_L``     8      ``u_lanes/g_lane[s].lock_lost_reg``, on the lane's gated clock
``AOI211x1_ASAP7_75t_L``   8      the cycle that leaves LOCKED
``OA21x2_ASAP7_75t_L``     8      set, hold and clear of the flag
``OR2x2_ASAP7_75t_L``      8      the lane's clock-gate enable, or its clear
``INVx1_ASAP7_75t_L``      9      next state 0 inverted per lane, read capture
``INVx2_ASAP7_75t_L``      8      the flag from the flop's QN
``AO22x1_ASAP7_75t_L``     4      bit 3 of two lanes' status, by the snapshot's source select
``OR4x1_ASAP7_75t_L``      1      the four pairs
``AO21x1_ASAP7_75t_L``     1      into ``u_core_bridge/read_data[3]``
=========================  =====  =============================================================

Each new flop sits in its lane's chain after ``lock_state[1]``, so the chains are 1,363, 1,365, 1,364, 1,363,
1,362, 786, 787 and 514 long (``reports/scan_chains.txt`` of the ECO).

Route
=====

The edit's route stripped 140 nets: 137 whose pins changed and three untouched nets with M2 wires over new cells.
Its session went 951, 81, 43, 9, 6 and 6 markers (1,224 s for the stage; 1,194 s in the first run), all on three
scan-enable nets and one lane net. A fresh session (``eco/reroute_again.tcl``) routed those four nets again in a window
of 178 by 55 gcells: 69, 13, 5 and 0 markers after its four passes in both runs, and no open net (1,116 s; 1,159 s
and a peak of 37 GB in the first run). The repair in either mode changed nothing, so no
further route ran.

Timing and clock trees
======================

``eco/repair.tcl`` found setup and hold met in both modes at SS, TT and FF and added no buffer and swapped no cell.
The table gives ``flow/timing.tcl`` on the final layout and its SPEF, release 1.0 against ECO 1 (ps).

=============  ======  ======  ===============  ===============
Mode, check    Clock   Corner  Release 1.0      ECO 1
=============  ======  ======  ===============  ===============
func setup     core    SS      +57.0            +53.4
func setup     fec     SS      +14.1            +14.1
func setup     core    TT      +214.4           +214.3
func setup     core    FF      +279.9           +280.5
func hold      core    SS      +26.2            +26.2
func hold      core    TT      +13.9            +13.9
func hold      core    FF      +6.2             +6.2
func hold      fec     FF      +7.9             +7.9
shift hold     scan    SS      +18.0            +18.4
shift hold     scan    TT      +6.8             +7.0
shift hold     scan    FF      +2.4             +2.7
=============  ======  ======  ===============  ===============

The 3.6 ps lost on ``clk_core`` at SS is the path through the new ``OR2`` ahead of a lane's clock-gate enable.
``scripts/clock_tree.tcl`` on the same SPEF, at SS and FF:

=========================  ===============  ===============
Figure                     Release 1.0      ECO 1
=========================  ===============  ===============
``clk_core`` insertion SS  246.2 ps         246.4 ps
``clk_core`` skew SS       66.2 ps          66.1 ps
``clk_fec`` insertion SS   221.6 ps         221.7 ps
``clk_fec`` skew SS        56.5 ps          56.5 ps
``clk_core`` skew FF       50.1 ps          50.1 ps
``clk_fec`` skew FF        43.9 ps          43.9 ps
=========================  ===============  ===============

Sign-off
========

In the first run, ``make eco-signoff`` at commit ``b6e1212`` gave 29 passed and failed only ``record``, since
``runs/signoff.csv`` had no row for the configuration. ``signoff run signoff/deframer_eco.toml -D build=build/deframer
-D eco=build/eco -j 10 --record`` then wrote the 14 figures and passed (29 passed, ``lock`` among them). The release
run's ``--record`` wrote the same 14 figures again, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS deframer_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=================================  =====================================================
Figure                             ECO 1
=================================  =====================================================
``cells_added``, ``cells_moved``   55, 0 (``cells_removed`` 0, ``cells_resized`` 0)
``nets_rerouted``                  170 (141 stripped by the ECO's route, the rest moved
                                   by the router around them)
Setup, func SS                     +14.1 ps (``clk_fec``, as at release)
Hold, worst (shift FF)             +1.3 ps (release +1.1)
Router markers, DRC, LVS           0; ``drc`` and ``lvs`` passed
IR drop                            2.35% VDD, 2.02% VSS at 116.7 mW
=================================  =====================================================

The own checks on the ECO's layout (``make eco-own-checks``, which ``make eco-signoff`` runs after sign-off) passed:
the four-state simulation of the RTL and of ``6_final.v`` (no control output unknown), the cell mix (SLVT 3.4%, hold
buffers 3.54%, none added), the clock trees in both modes at SS, TT and FF (``clk_core`` skew 66.1, 55.0 and 50.1 ps
in func, 67.4, 55.7 and 50.4 ps in shift), and the scan flush through all eight chains at their new lengths.
``make eco-check-views`` built the 19 views, whose pin table equals release 1.0's, and ``check_views`` passed with
both bad cases refused.

Release run
===========

Release 1.1 is commit ``e144165``. The run was made on 2026-12-26 in a clean clone of that commit, with release 1.0's
build folder (``build/deframer``, from the clean-clone release run of ``bc1970d``) copied in and no ECO folder. The
release stages found their inputs unchanged and did not run. Then::

   make eco-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"
   make eco-check-views THREADS=4

=============================  ========  ===============================================================
Step                           Time      Result
=============================  ========  ===============================================================
Edit and its route             1,224 s   55 cells; 951 to 6 markers on 4 nets
Fresh route session            1,116 s   69, 13, 5, 0 markers; no open net
Extract, repair in both modes  568 s     no buffer added, no cell swapped
GDS and picture                26 s      136 cells, 0 errors
Synthesis of the patched RTL   82 s      reference for ``equiv``
``signoff run``                1,639 s   ``SIGNOFF PASS deframer_eco: 28 passed``
Own checks                     1,149 s   xcheck RTL and netlist, cell mix, clock trees, scan flush: PASS
``make eco-signoff`` in all    6,084 s   exit 0
``make eco-check-views``       868 s     19 views; ``deframer_pins.csv`` byte-equal to release 1.0's; check_views
                                         PASS; both bad cases refused by their rules
=============================  ========  ===============================================================

The clone has no locked limits beside it, so its ``lock`` check reads N/A, as in CI. ``signoff lock`` in the working
checkout passed on the same day (``LOCK PASS``, 0 of 25 locked files missing or changed).
