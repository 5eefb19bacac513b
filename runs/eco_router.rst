=====================================
ECO router on the released layout
=====================================

The database is the routed layout of release 1.0 (commit ``bc1970d``): ``6_final.odb`` with 59,309 instances besides
248,404 filler cells, 56,766 nets and eight SRAMs, with signals on M2 to M7. The functional ECO that is due on it adds
about 60 cells (eight scan flops, their logic and some buffers), so its router must route new nets on a clean routed
layout. ``flow/eco.tcl`` makes only Vt swaps, because its router had stalled on such a layout (record *Closure pass 2:
fences released, SRAM clock pins re-aimed*, section ECO trials). This record traces why, and gives the sequence in
``eco/reroute.tcl``.

Every run below read a copy of ``6_final.odb`` in a scratch folder, with ``flow/setup.tcl`` and ``apply_settings``
as in the flow, at 8 threads unless a row says otherwise. Runs were stopped by their process id when the router
passed 20 GB.

Smallest case
=============

One ``BUFx2_ASAP7_75t_L`` was put on ``u_queues/net263`` (a two-pin net from ``u_queues/wire263`` to
``u_queues/wire262`` in the north of lane 4). It stands at (56.376, 69.930) um on the three fillers that were taken
out there (``FILLER_255_1024``, ``_1026`` and ``_1028``), and one half-site filler fills the rest of their span. No
other cell moved. Two nets change: ``u_queues/net263`` (now driver to buffer) and the new ``eco_buffer_0_out``.

The old sequence
----------------

``flow/eco.tcl`` strips the wires of the changed nets, clears the guides of every other net, and runs
``detailed_route`` with the flow's settings. No incremental global route is opened. On the released database the
router stops as soon as pin access is done (5 min 12 s):

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0157] Number of guides:     0
   [ERROR DRT-0626] Guide loading failed.

The released database carries no guides at all. ``6_1_route.odb`` of the release build has guides on 56,754 of its
56,766 nets, and ``6_2_eco_func.odb`` on none: the ECO stage clears the guides of every net that it does not touch,
and in release 1.0 it touched none (``eco: func repair touched 0 nets``). The stage's own comment gives the reason
for the clearing: with every routed net's guides kept, the router had started the whole layout again. The clearing
runs whether or not a net was touched, and it leaves the next ECO with nothing to route from.

The earlier ECO trials ran on ``6_1_route.odb``, which still had its guides. That state was rebuilt by reading the
release's ``route.guide`` back (428 port nets that ``flow/finish.tcl`` renamed dropped out) before the edit. The
changed net then keeps the global route drawn for its old pins, and the new net has none, since no global route is
opened for it. The router then read 10 guides, all of the changed net (run 2 below).

Cause
=====

Three things stand between the old sequence and a routed ECO. The first alone stops it on the released database.

No guides. The detailed router routes only nets that have guides. Nets that keep their wires are read as routed,
and in its first three passes (incremental mode, which it enters because the layout has wires) it leaves them
alone. A changed net must therefore get guides that reach its new pins, and a new net must get guides at all. The
old sequence gives neither: no incremental global route is opened, so a new net never gets a guide, and the
clearing of the untouched nets' guides left the released database with none at all (DRT-0626).

The first pass covers the whole die. Even in incremental mode the router's first pass visits every gcell of the
grid and loads the routed layout of each clip, so it costs as much as the first pass of a full route, however
small the change. Its memory rises through each quarter of the pass (the clips of one checkerboard phase are held
until the phase ends) and on top of that by several GB for each clip in flight in the tops of the lanes and beside
the SRAMs. Every whole-die run passed 20 GB about a fifth of the way through its first pass, whatever the change or
the guides, as the release build's full route did (23.1 GB). That the earlier trials passed the machine's 47 GB in
their later passes fits this, since the router enlarges its clips around markers that it cannot clear.

Markers at the new cells. With fresh guides, the first pass still reports markers in some clips that hold new nets:
57 by 90% of the pass in the one-buffer case beside the west SRAM column (run 13), and 126 by 30% of the pass in
the 60-cell case. In
its first three passes the router may not move the wires of the nets around them. Their classes and places are not
known, since no first pass ended within the memory limit.

Runs on the smallest case
-------------------------

Runs 1 to 11 routed the same buffer, each on a fresh copy of the database. "Pass 0" is the router's first pass.
Memory is the resident size of the whole session.

===  =============================================  =======  ==============  ===================================================
Run  Sequence                                       Threads  Router area     Result
===  =============================================  =======  ==============  ===================================================
1    old (``flow/eco.tcl``)                         8        die             DRT-0626 after 5 min 12 s of pin access, 1.8 GB
2    old, release guides read back                  8        die             pass 0: 0 markers at 20%, stopped at 21.1 GB
3    incremental global route                       8        die             2 nets guided (15 guides); pass 0: 0 markers at
                                                                             20% (3 min 22 s), stopped at 21.0 GB
5    as 3, fillers out                              8        die             11.4 GB at 10%, stopped at 20 GB
8    as 5, router window 89 by 46 gcells            8        window          19.7 GB at 10% (51 s), stopped at 21.1 GB
10   as 8, 91 by 46 gcells                          4        window          13.3 GB at 10%, 14.6 GB at 20%, then 21.7 GB
                                                                             within 10 s, stopped
11   as 10, 77 by 32 gcells, pin access on 8        2        window          9.9 GB at 10% of pass 0 (6 min 18 s), stopped
                                                                             for time
12   as 10, buffer in lane 2 (below)                4        82 by 26        30% with 7 markers (4 min 1 s), stopped at
                                                                             20.8 GB
13   ``eco/reroute.tcl``, buffer in lane 2          2        82 by 26        see Results
===  =============================================  =======  ==============  ===================================================

Run 7 (as 5, with ``MALLOC_ARENA_MAX=2``) slowed pin access to over 20 minutes and was stopped before routing. In
runs 2, 3 and 5 the router had reported no marker when it was stopped. Runs 12 and 13 put the buffer on
``u_lanes/g_lane[2].u_gate/net36`` at (94.392, 30.780) um (a ``BUFx2_ASAP7_75t_R`` on three RVT fillers), since the
first place lies in the slowest rows of the die. Run 1 against run 3 changes one thing, where the changed nets'
guides come from, and turns a router that cannot start into one that routes exactly the two changed nets. Runs 5,
8 and 10 change one thing each: the fillers (no effect on memory), the router's area (the first tenth of the pass
in half the time, at the same memory), and the thread count (about 3 GB less for each thread taken away, with
single clips still rising by 6 GB).

Fix
===

``eco/reroute.tcl`` is sourced by the ECO script after ``flow/setup.tcl``. Three procedures are called from it:

``eco_route_begin``
   Called after ``read_db`` and ``apply_settings`` and before any edit. It opens ``global_route
   -start_incremental -allow_congestion``, which builds the global router's usage from the routed wires and then
   follows every edit.

``eco_place_on_fillers inst x y``
   Places a new cell on the nearest run of abutting filler cells that is wide enough, takes only those fillers out,
   and fills what is left of their span with half-site fillers. The cell takes the fillers' threshold voltage. No
   routed cell moves.

``eco_route_end nets [reasons] [report]``
   Called after the edits with the names of the nets whose pins changed. It strips their wires and those of any net
   named in ``reasons`` (printed with its reason), closes the incremental global route, which gives guides to those
   nets alone, and reports any other net that the global router stripped (none did in these runs). It takes the
   fillers out (the flow also routes before it fills), runs pin access once on every thread, and then runs
   ``detailed_route`` with the settings of ``flow/detail_route.tcl`` and ``-no_pin_access`` in one or more gcell
   windows over the stripped nets' guides and pins. Each window keeps the global router's gcell boundaries, with a
   margin of 7 gcells (one clip), and holds at most 40,000 gcells (``::eco_route_gcells``), about two thirds of the
   die. A larger change is split at the median of its nets, and each window then routes only its own nets, with the
   guides of the others held back. The router runs on ``::eco_route_threads`` threads, 2 by default. The
   procedure prints every pass's markers, puts the full gcell grid and the fillers back, and stops on any marker or
   any net without wires.

The windows hold the router's first pass to the change. Nothing outside them is routed or checked again, which holds
because no net outside them changed, and sign-off's DRC covers the whole layout. Two threads is the default because
at 4 threads both the 60-cell window and a one-buffer window beside the west SRAM column passed 20 GB within a third
of their first pass, each with a rise of 6 to 7 GB in 10 s. At 2 threads the 60-cell window still passed 20 GB
(below).

Results
=======

The one-buffer case is run 13, and the 60-cell case has 40 buffers on random two-pin nets (28 in the lanes, 12 in the
south strip among the core bridge's cells) and 8 ``SDFHx1`` flops, each beside an existing flop of a lane or of the
frame reference, on that flop's clock and scan-enable nets, with a ``NAND2x1`` on D and an ``INVx1`` on QN. That makes
64 new cells and 125 changed nets, among them 6 clock leaf nets and 6 scan-enable nets of 45 to 71 pins. All the
changed nets lie below y = 56 um, out of the lanes' dense tops. No existing cell moved, and the filler count fell by
220. Both ran at 8 threads for pin access and 2 for the router, on a machine shared with other runs. Neither finished
its first pass, so neither reached zero markers.

================================  ======================  ======================  ======================
Figure                            One buffer, old         One buffer, new         60 cells, new
================================  ======================  ======================  ======================
Nets given to the router          2 (no guides)           2                       125
Other nets stripped               0                       0                       0
Router window                     whole die               82 by 26 gcells         174 by 121 gcells
Pin access                        5 min 12 s              6 min 53 s              6 min 17 s
Markers per pass                  none (DRT-0626)         pass 0: 57 at 90%       pass 0: 126 at 30%
Router time                       0                       over 40 min in pass 0   16 min 20 s to 50%
Peak memory                       1.8 GB                  18.6 GB, stopped        22.1 GB, stopped
Untouched nets rewired            0                       not measured            not measured
================================  ======================  ======================  ======================

The 60-cell run's memory stayed under 13 GB to half-way through its first pass, then climbed to 18.9 GB, rose from
17.3 to 22.1 GB within 5 s and was stopped, at about 55% of the pass. The one-buffer run spent 21 minutes on one clip
beside the west SRAM column (40 to 50% of its first pass), reached 90% with 57 markers after 36 min 9 s at up to 18.6
GB, and was stopped for time before its first pass ended. Up to the router the sequence does what it must: it gives
fresh guides to exactly the changed nets, strips nothing else, moves no cell and keeps the router to the change. It
does not yet bring the router under 20 GB on this layout.

A backtrace of run 13 during that clip showed one thread busy and the other waiting for it, in

.. code-block:: text

   drt::frLayer::getMinSpacingValue(int, int, int, bool)
   ...
   drt::FlexDRWorker::initMazeCost_connFig()
   drt::FlexDRWorker::init(drt::frDesign const*)
   drt::FlexDRWorker::main(drt::frDesign*)

so the slow clip spends its time before any routing, in marking the existing wires around it into its maze. A full
route never meets this in its first pass, since no wire exists yet. Finding which wires make one clip that costly
(``-verbose 2`` prints each clip's box and time) is the next step, and with it the router's memory.

Not tried
=========

- Lowering the router's memory per clip. Why some clips take several GB and a minute each (the tops of the lanes, and
  beside the SRAMs), against a few seconds elsewhere, was not found. ``MALLOC_ARENA_MAX=2`` was tried once and only
  slowed pin access.
- The old sequence confined to a window, to reproduce the earlier trials' hundreds of first-pass markers. The run was
  stopped during pin access to make room for the runs below, so the markers' classes and places are not known for
  this database.
- The one-buffer case at its first place (``u_queues/net263``, in the top of lane 4). At 2 threads its window
  reached 10% of the first pass in 6 min 18 s at 9.9 GB and was stopped for time. The buffer of the results table
  was moved to a net of lane 2 whose middle lies beside the west SRAM column, which proved as slow.
- Cells in the lanes' tops or the north band, and clock or scan-enable changes with many sinks there.
- Timing, extraction, antenna and sign-off checks, and a comparison of the untouched nets' wiring before and after.
  No run finished, so no ECO database was written.
- Splitting a change over several windows. Every run here fitted one window, so the split and the holding back of
  other windows' guides have not run.
- Editing ``flow/eco.tcl`` to use these procedures, and the fault in it that clears every net's guides.
