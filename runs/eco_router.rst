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
passed 20 GB, a limit set for these trials that the router's normal size on this layout exceeds.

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

Four things stood between the old sequence and a routed ECO. The first alone stops it on the released database.

No guides. The detailed router routes only nets that have guides. Nets that keep their wires are read as routed,
and in incremental mode, which it enters because the layout has wires, it leaves them alone. A changed net must get
guides that reach its new pins, and a new net must get guides at all. The old sequence gave neither: it opened no
incremental global route, so a new net never got a guide, and it cleared the guides of every untouched net, even
when it touched none, which left the released database with none at all (DRT-0626).

The first pass covers the whole window. Even in incremental mode the router's first pass visits every gcell and
loads the routed layout of each clip, so on the whole die it costs what the first pass of the flow's own route costs:
13 minutes and 20 to 23 GB at 10 to 12 threads. That is the router's normal size on this layout, not a stall. The
earlier trials ran it beside other jobs and with markers that it could not clear, which enlarged its clips until the
machine's 47 GB ran out.

Markers that incremental mode cannot clear. Routed at full size on the die, the 137 nets of the ECO's edit left 981
markers after the first pass, 143 after the second and 102 from the fourth on, unchanged. Of those 102, 80 lay on
nets that the ECO does not touch: the pin shapes of the clock trees' root nets on M1 and M2 stood closer to the rails
than the roots' double-spacing rule (``CTS_NDR_*``) allows. The rest were shorts and end-of-line spacing between a
rerouted net and an untouched one, or between an untouched wire and a new cell. In incremental mode the router does
not rip up a net that keeps its wires, so none of them could clear.

Abutting cells. With the new cells placed against released cells, the third pass stopped on DRT-1231 at the scan
input of an untouched flop beside a new cell (``u_lanes/g_lane[0].u_lock/group[0]_reg/SI``), whose access point the
new cell had taken.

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
13   window sequence, buffer in lane 2              2        82 by 26        pass 0: 57 markers at 90% after 36 min, stopped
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

``eco/reroute.tcl`` holds the sequence. ``eco_route_begin`` opens ``global_route -start_incremental`` after
``read_db`` and before any edit, and ``eco_route_end`` is called with the nets whose pins changed:

#. It strips their wires and closes the incremental global route, which gives guides to those nets alone and
   reports any other net that it strips. A net that it leaves without guides (one whose pins share a gcell) gets a
   box of guides over its pins.
#. It takes the fillers out, as the flow routed before it filled, and takes the non-default rules off every net. The
   wires stay as they are.
#. It routes in attempts with the settings of ``flow/detail_route.tcl``, the first inside a window over all the
   stripped nets. After an attempt with markers, the nets that they name are stripped too, each printed with its
   reason, and given a box of guides, and the next attempt works in a window over those nets alone. The first three
   attempts run five passes and the fourth all that the flow allows. A stop on DRT-1231 strips the net of the pin.
   If markers remain after the fourth, the database is written for study and the stage fails.
#. It puts the rules and the fillers back, and fails on any marker or any net without wires.

``eco/cells.tcl`` places each new cell on the fillers nearest the cells that it serves, with two sites of fill
between it and every released cell. No released cell moves.

Results
=======

The routes of the ECO's edit (55 cells, 137 nets) ran on the whole die, on the released database, at 10 or 12 threads.

===============================  ======================  ======================  ===============================
Figure                           Abutting cells          Two sites of fill       Rules off, two attempts
===============================  ======================  ======================  ===============================
Commit                           ``b4e610b``             ``a90af7b``             ``48cb9e3``
Markers per pass                 972, 178, 145, then     981, 143, 131, 102,     901, 59, 35, 27, 27, 20; then
                                 DRT-1231                102 (stopped)           340, 32, 29, 27, 24, 24
Markers at the end               stopped on DRT-1231     102, 80 on clock roots  24, at new cells or their nets  
Nets rerouted                    137                     137                     137, then 21 more named by markers
Peak memory                      22.7 GB                 about 22 GB             about 22 GB
Time                             42 min                  27 min                  72 min for two attempts
===============================  ======================  ======================  ===============================

With the rules off, the 80 markers on the clock roots were gone. The 24 that stayed after the second attempt stood
at the same places as after the first, although both nets of each had been stripped and routed again: 16 shorts on
M2 and M3 and 8 end-of-line spacing markers, around four of the new flops (lanes 1, 3, 4 and 7), the lock-loss logic
of lanes 1 and 6, lane 7's gate enable and clear among the packers of the north band, and one pair in the core
bridge. Routed again from the same guides, each net took the same path, so a third attempt of five passes was
stopped. The route of the ECO is therefore not closed, and no ECO database was written.

The sequence of commit ``4bd98c5`` gives the attempts after the first a window over the nets that they strip, and
lets the fourth attempt run every pass that the flow allows (capped at 20 in that run). From a clean clone of that
commit, with release 1.0's build copied in, ``make eco-signoff THREADS=10 ROUTE_ITERATIONS=20`` routed the first
attempt as before (901, 59, 35, 27, 27, 20) and the second, in a window of 163 by 178 gcells over 21 nets, to 340,
45, 36, 24, 21 and 21 markers in 48 minutes. Its third attempt had just begun when the working time ran out, so the
fourth never ran. The other way open is to place the new cells where M2 is less crowded, since every remaining marker
stands at a new cell or on a net of the change.

Second round: sites, stripped neighbours and fresh sessions
===========================================================

Crowded sites
-------------

A count of the wires over the new cells' footprints on the edit before routing showed why the markers stayed near the
new cells. No new cell had an M1 wire over it, but 42 of the 55 had other nets' M2 wires or vias over their pins (up
to six nets a cell), and 216 untouched nets crossed them on M1 to M3 in all. Since incremental mode does not rip up those
nets, the new pins' access on M2 was blocked. ``eco/cells.tcl`` now indexes every signal wire and via on M2 by row,
and ``place_in_fill`` adds 5 um to a site's distance for each untouched net over it or one site beside it. On the
same edit, 51 of the 55 cells then have no M2 wire of another net over them. Of the other four, one is crossed by a
net of the change, and the three untouched nets that cross three core-bridge pairs (``u_registers/_0134_``,
``_0135_`` and ``core_config_data[152]``) are stripped with the change and printed with that reason. Nine cells kept
their sites, and the others moved by up to 11.6 um (x plus y).

=================================  ====================  =====================
Figure                             Nearest sites         Sites with clear M2
=================================  ====================  =====================
Cells with another net's M2 over   42 of 55              4 of 55
Other nets over new cells          216 (M1 to M3)        145 (M1 to M3)
Markers after the first attempt    20 (five passes)      6 (five passes)
=================================  ====================  =====================

Six markers that the session kept
---------------------------------

The first attempt then went 951, 81, 43, 9, 6 and 6 markers. All six lay on three scan-enable nets that the new flops
join (``net334`` of lane 0, ``net313`` of lane 3, ``net402`` of lane 7, each a leaf of the scan-enable tree with 57 to
74 pins) and on ``u_lanes/g_lane[3].u_lock/_097_``: a short with VSS on M3 at (12.83, 61.00), a short on M2 at
(41.61, 80.95), a cut spacing on V3 at (92.41, 70.78) and three recheck marks. In the same session, three more
runs stripped and routed again the four nets alone (75, 19, 11, 6, 6, 6), the four with the 102 signal nets within
0.5 um of a marker (1,075, 56, 31, 6, 6, 6, in a window of 204 by 173 gcells), and the four with 73 such nets. Each
ended with the same six markers at the same coordinates, so stripping more nets around them did not help.

The database that the third run wrote (``eco_route_edit_unfinished.odb``) does not hold the shapes that the markers
name. ``net402`` has no wire or via within 0.6 um of its V3 marker, ``_097_`` has no M2 at (41.61, 80.95), and
``net334`` has no M3 at (12.83, 61.00). ``check_drc`` of the router on that database, in boxes of 8 to 14 um around
each marker, found none of the six and four marks elsewhere (M2 spacing and end-of-line on one stripped net,
``u_lanes/g_lane[1].u_lock/u_correlator/chunk_mismatch[144]``, at (15.72, 60.39)). A new session that read this
database, stripped those five nets and routed them in a window of 173 by 49 gcells went 56 and then 0 markers, in
2 passes and about 8 minutes at 8 threads with a peak of 21 GB.

The markers therefore live in the router's state within one session, not in the layout. A session routes once:
``eco_route_end`` lists the nets of any markers left in ``ROOT.nets`` beside its report, and make runs
``eco/reroute_again.tcl`` in up to three fresh sessions on the database that the stage wrote. Each reads the
database, strips the listed nets and routes them in a window with every pass that the flow allows. A fresh session
that still leaves markers lists their nets and the signal nets within 0.5 um for the next. Make fails when markers
are left after the third.

With that sequence (commit ``f8bbe45``, ``make eco THREADS=12``), the edit's session ended at the same six markers
after 1,194 s, and the first fresh session routed their four nets in 69, 13, 5 and 0 markers, with no open net, in
1,159 s and a peak of 37 GB. The route of ECO 1 is closed. It routed 141 nets: 137 whose pins changed, three that
crossed new cells on M2, and ``_097_``. The run is recorded in *ECO 1 on release 1.0: lock-lost bit*.

=================================  ==================  ==================  ==================
Figure                             Clear M2 sites      Neighbours too      Fresh session
=================================  ==================  ==================  ==================
Commit                             ``497987a`` (1)     ``497987a``         ``f8bbe45``
First attempt, markers per pass    951, 81, 43, 9,     951, 81, 43, 9,     951, 81, 43, 9,
                                   6, 6                6, 6                6, 6
Second attempt                     75, 19, 11, 6,      1,075, 56, 31, 6,   69, 13, 5, 0 (new
                                   6, 6 (4 nets)       6, 6 (106 nets)     session, 4 nets)
Markers at the end                 6, stopped          6, stopped          0
=================================  ==================  ==================  ==================

(1) Without the stripping of neighbours, which the same commit added.

Not tried
=========

- Lowering the router's memory per clip. ``MALLOC_ARENA_MAX=2`` was tried once and only slowed pin access.
- Cells in the north band, and changes with many sinks there.
- Editing ``flow/eco.tcl``, which belongs to the frozen release 1.0 flow and still clears every net's guides.
- Finding which part of the router's state keeps the six markers within a session.
