===========
Release 2.2
===========

Release 2.2 is a new layout of the compact derivative, built from the RTL with ECO 1's patch, ECO 2's change (lock
lost only by a fourth miss, ``ID`` 0x44465202) and four repairs. ECO 2 was first made as a metal-only change on release
2.1 (``runs/metal_eco_2.rst``), which did not close its route; the repairs need new logic, so all of it went into one
new run of the compact flow, on release 2.1's outline, pins, regions, power grid and spare clusters.

Repairs
=======

**A stale acknowledge after presetn.** The register file's synchroniser of the four acknowledge levels was reset by
the synchronised ``presetn``. During the reset and for two cycles after it, it showed 0 while a bridge whose clock had
stopped still held its acknowledge high. The configuration and snapshot requests took that 0 as "no answer", rose,
and were closed two cycles later by the stale acknowledge, which the bridge had raised for the transfer before the
reset. When the clock ran again, the bridge saw its old request low and dropped the acknowledge, and both sides took
the handshake as done: the core domain kept its configuration from before ``presetn`` while ``STATUS`` showed the
reset configuration as sent, and the first snapshot read after the reset returned the value captured for the read
before it. The synchroniser now has no reset, like the observers of the other domains' reset pins and ready levels,
so the register file waits for the acknowledge to fall before it raises a request. No other synchroniser is reset by
``presetn``: the reset pin and ready observers have no reset, and the bridges' request synchronisers and the queue
pointers' take their own domain's reset.

**Frame numbering across an anchor handover.** The frame reference loaded the anchor lane's frame number and
position in every cycle. A lane that had locked but not yet passed a frame end while LOCKED still held the 0 that
VERIFY loaded, and when it became the anchor the numbering started again from 0. A disabled anchor's lane is held in
reset, which clears its number, and the reference sampled that 0 in the cycle before the anchor moved, so a lane whose
frame ended in that cycle took frame 0 and passed it on when it became the anchor. A lane in VERIFY now follows the
reference's nearest frame number (0 while no lane is the anchor), so it enters LOCKED numbered, and the reference holds
while the anchor is not locked.

**The Gray pointers' bound.** ``func.sdc`` set 700 ps from each clock to the pointer synchronisers' first stages, and
then 888.889 ps from the same clocks to every first stage of the other clock, whose default pattern matched the same
pins. Both are ``-from`` clock, ``-to`` pin exceptions of equal priority, and OpenSTA keeps the later one, so the
flow, sign-off and the hand-off constraints held the pointer bits to 888.889 ps. ``first_stages`` now leaves the
pointer pins out of its default set.

**The shift constraints of the gated lanes.** ``shift.sdc`` held ``scan_en`` at 1 by case analysis. That also holds
the lane clock gates' test enable at 1, and the kit's Liberty conditions the gate's only rising CLK to GCLK arc on
it, so the registers behind the eight lane gates had no clock in shift for any reader with the kit's Liberty.
The flow and sign-off timed them only because they move the case to the scan flops' ``SE`` pins or read a Liberty copy
without the condition; the hand-off constraints, written from ``shift.sdc``, did not. The case now holds the scan
flops' ``SE`` pins (the spare flops, whose ``SE`` stays on a tie, are left out), and ``scan_en`` has a port budget like
the other inputs. On the floorplan of this run, with the kit's Liberty:

.. code-block:: text

   checks: shift has 2152 unconstrained endpoints        (case on scan_en)
   checks: shift has 0 unconstrained endpoints           (case on the SE pins)
   checks: func has 128 of 128 pointer first stages bounded at 700 ps
   FAIL pointer bound: u_queues/g_queue[0].u_read_pointer_synchronizer/metastable[0]_reg/D has max_delay 888.889 from
   another clock, not 700 ps                             (pointers in the default set)

``flow/ci_checks.tcl`` now fails on an unconstrained endpoint in both modes and holds the 128 pointer bits to 700 ps,
and its two bad cases are the faulty constraints, made by sed from the current ones.

Release run
===========

The run is a clean clone of commit ``fd3ef39`` in a cache folder, built from an empty folder with ``make compact-gds
compact-final THREADS=12``. Two later commits changed stage inputs while it ran, and the clone was moved to each of them,
so that make ran again the stages whose inputs changed and kept the rest: ``04908ca`` (the spare flops left out of the
shift case) before the clock tree stage had finished, and ``7b2e183`` (the repairs' routes in fresh sessions) after the
shift repair had been killed. A clone has no locked limits beside it, so its ``lock`` check reads N/A, as in CI.

==================================  ========  ============================================================
Stage                               Seconds   Result
==================================  ========  ============================================================
synthesis, floorplan, grid          242       8,904 flops replaced by scan flops; regions as release 2.1
global placement with spares        109       44 clusters, 572 spare cells
placement and repair                56
scan chains                         93        eight chains, 1,363 to 514 flops
clock trees and their repair        1,228     ``clk_core`` +49.3 ps, ``clk_fec`` +11.4 ps setup at SS; insertion
                                              260.1 and 221.5 ps, skew 61.9 and 64.3 ps (SS)
global route and repair             822       +36.2 ps setup, +0.9 ps hold after repair
detailed route                      7,431     26,125, 6,835, 6,145, 832, 481, 355, 331, 178, 173, 173, 126, 94,
                                              26, 11, 11, 3, 3, 3, 3, 0 markers
fill, slew swap, extraction         259       18 drivers to SLVT, 3 pins left over 288 ps at SS
repair in ``func``                  294       nothing to repair: setup +20.0 / +31.7 ps (SS), hold +3.2 ps (FF)
repair in ``shift``                 205       five hold buffers for -5.2 ps at FF (reset observers, APB inputs)
==================================  ========  ============================================================

Detailed routing took 20 passes against release 2.1's 14, and its last 125 markers lay in one place, between the
packers of queues 4 and 6 in the crossbar (x 120 to 130 um, y 70 to 90 um), which the router worked through one clip at
a time. It ended with no marker.

The first shift repair stopped in its own ECO route. Its 11 nets run from the south pins (``rst_fec_n``,
``pwdata[16]`` and the register file's inputs), in a window of 213 by 21 gcells along the south edge, and in the
router's first pass the session grew to 47 GB and the kernel killed it:

.. code-block:: text

   reroute: window (8.55, 0.00) to (129.96, 11.97) um, 213 by 21 gcells, 11 nets
       Completing 10% with 0 violations.
       elapsed time = 00:00:12, memory = 31202.71 (MB).
   Killed

The stage then had no database to go on from. The compact repairs now leave every repaired net to the fresh route
sessions (``ECO_ROUTE_LATER``), whose window widens after a session that stops, so that such a stop costs only its
session. In the run again the first fresh session, over the same window, peaked at 41 GB and went on.

The final reports (``flow/compact/timing.tcl`` on the final SPEF, one session a mode and corner, and
``scripts/clock_tree.tcl``):

.. code-block:: text

   func   SS  clk_core  setup      20.1        func   SS  clk_core  hold       27.9
   func   SS  clk_fec   setup      31.8        func   FF  clk_core  hold        3.2
   func   TT  clk_core  setup     254.1        func   FF  clk_fec   hold        3.5
   func   FF  clk_core  setup     296.4        shift  FF  scan_clk  hold        2.0
   SS clock_tree: clk_core    insertion  242.1 ps (limit 350)  PASS    skew  63.3 ps (limit 80)  PASS
   SS clock_tree: clk_fec     insertion  210.0 ps (limit 350)  PASS    skew  57.8 ps (limit 80)  PASS

The Gray pointer bits, read by ``scripts/pointer_delays.tcl`` on the final database and SPEF against their 700 ps
bound, one session a corner:

.. code-block:: text

   pointer_delays: SS worst slack 447.8 ps against 700 ps at u_queues/g_queue[0].u_read_pointer_synchronizer/metastable[2]_reg/D
   pointer_delays: SS largest bit delay 252.2 ps, widest spread within a pointer 71.3 ps (u_queues/g_queue[0].u_read_pointer_synchronizer)
   pointer_delays: TT largest bit delay 171.2 ps, widest spread within a pointer 48.1 ps (u_queues/g_queue[0].u_read_pointer_synchronizer)
   pointer_delays: FF largest bit delay 126.5 ps, widest spread within a pointer 33.0 ps (u_queues/g_queue[0].u_read_pointer_synchronizer)

A spread of 71.3 ps plus the 80 ps skew limit stays far below the 888.889 ps period, as the bound intends.

Sign-off
========

``make compact-signoff THREADS=12 SIGNOFF_FLAGS="-j 10 --record"`` at ``7b2e183`` in the same clone, with
``make compact-check-views THREADS=3`` beside it once the sign-off run had started:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  bench        18 of 18 items passed, 572 s
   PASS  routing      5 of 5 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  slack        36 of 36 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1409 s
   PASS  gatesim      24 of 24 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 1665 s
   PASS  clocks       16 of 16 items passed, 1935 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_payload_gsps=34.326 synth_cells=49226 die_area_um2=16618 core_area_um2=16049 cell_area_um2=8030.6
   wire_length_um=4.0871e+05 power_mw=115.75 period_ns=0.88889 setup_slack_ns=0.020049 hold_slack_ns=0.002027 ...
   SIGNOFF PASS deframer_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off run took 32 minutes. ``crossings`` passed with the acknowledge synchroniser's first stage now without a
reset, and ``sdc``, ``constrained`` and ``exceptions`` with the new shift case and the pointers' bound. The figure
``max_delays_ns`` reads 1.5889, which is 0.7 + 0.888889, against release 2.1's 0.8889, so the 700 ps bound now reaches
the timer. ``--record`` wrote the 14 figures to ``runs/signoff.csv``. Coverage was 99.7% of lines and
99.4% of branches, and mutants 93.3% (95% in control), with survivors 10, 11 and 106 as before. IR drop was 2.01% on
VDD and 2.15% on VSS.

``make compact-check-views`` wrote the 19 views and the spare report (572 rows), and ``check_views`` passed, with both
bad cases refused. The shift constraints of the views now hold the case on the 8,904 chain flops' ``SE`` pins and
``scan_mode`` (8,905 ``set_case_analysis 1`` lines) and give ``scan_en`` its port delays (172.0 ps min, 5,204.4 ps max
at SS), and the ``func`` constraints bound all 128 pointer bits to 700 ps in two exceptions of 64 pins and name them
in no 888.889 ps exception from a clock.

The own checks passed on the final layout: four-state simulation of the patched RTL and of the final netlist, the cell
mix (hold buffers 3.39% of the standard-cell area, SLVT 3.1% of 55,905 cells, the 572 spares left out), the clock
trees in both modes at SS, TT and FF, the scan flush through all eight chains, the spare check with its seven bad
cases refused by their rules, and ``make compact-pointer-delays``, whose lines equal those above.

Tests of the repairs
====================

The bench's tests of the two RTL repairs (``eco/repairs_bench.patch``) run in two of the bench's runs,
``+test=anchor,handover_unnumbered,handover_disable`` and ``+test=apb,stopped_transfer,stopped_read``. They came
after the sign-off run, whose bench ran the earlier 18 runs. ``signoff run --only design,bench`` on two copies of the
source with the tests, one with all patches and one without ``eco/repairs.patch``, gave:

.. code-block:: text

   with the repairs     PASS  bench  18 of 18 items passed, 180 s
   without them         FAIL  bench  16 of 18 items passed, 165 s
     fail run/test=anchor,handover_unnumbered,handover_disable: 17211.700 ns: lane 2 locks 102 symbols ahead,
       after the handover: REFERENCE reads 0000000a, expected anchor 2 and frame 5, mod 16 5
     fail run/test=apb,stopped_transfer,stopped_read: 24272.765 ns: memory 0 address 29: first write after a
       renumber is no multiframe start

A run stops at its first error, so each failing run shows its first failing test only. CI's function step on commit
``957616f`` ran the bench with these tests, with coverage (lines 99.7%, branches 99.4%) and mutants (93.3%, 95% in
control, survivors 10, 11 and 106 as before).

Before and after
================

====================================  =====================  =====================
Figure                                Release 2.1            Release 2.2
====================================  =====================  =====================
Setup ``func`` at SS, core / fec      +15.6 / +21.7 ps       +20.1 / +31.8 ps
Worst hold (``shift``, FF)            +1.6 ps                +2.0 ps
Insertion at SS, core / fec           240.0 / 203.5 ps       242.1 / 210.0 ps
Skew at SS, core / fec                61.2 / 60.7 ps         63.3 / 57.8 ps
Cells, area (spares left out)         55,936, 7,952 um2      55,905, 7,952 um2
Hold buffers                          3.49%                  3.39%
SLVT                                  3.0%                   3.1%
Wire                                  410,710 um             408,713 um
Power                                 115.70 mW              115.75 mW
IR drop VDD / VSS                     2.20 / 2.36%           2.01 / 2.15%
Detailed routing                      14 passes              20 passes
====================================  =====================  =====================
