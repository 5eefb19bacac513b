=====================================
Shift hold: sign-off against the flow
=====================================

Release 1.0 (commit ``bc1970d``, ``6_final.odb`` and ``6_final.spef``) read shift hold at FF as +1.1 ps in
sign-off and +2.4 ps in ``flow/timing.tcl``. Both report the same worst path, from ``pwdata[7]`` through its hold
buffer and port buffer to ``u_registers/lane_enable[7]_reg/D``. The shift SDC sets every input's delay from the
clock pin that ``at_mean_arrival scan_clk`` picks, the register nearest the mean scan_clk arrival. The two sessions
picked different registers.

Terms of the path
=================

Shift mode at FF, times in ps. The rows marked (*) differ.

====================================  ==========================================  ==========================================
Term                                  Sign-off                                    ``flow/timing.tcl``
====================================  ==========================================  ==========================================
Liberty (*)                           FF, LVT, RVT and SLVT, SRAM typical view.   FF, LVT, RVT and SLVT, SRAM typical view.
                                      SEQ from a copy without the condition on    SEQ as installed
                                      the clock gates' first GCLK fall arc
Parasitics (*)                        Own extraction, read before and after the   ``6_final.spef``, read after the SDC.
                                      SDC. Same R and C                           Same R and C
Case analysis when the SDC is read    ``scan_mode`` and ``scan_en`` ports at 1    ``scan_mode`` and ``scan_en`` ports at 1
Case analysis when timed (*)          ``scan_en`` port at 1                       Scan flops' SE pins at 1
Derates                               0.95 and 1.05 on cells and nets, SRAM       Same
                                      0.90 and 1.10
Port driver, slew at ``pwdata[7]``    BUFx4_ASAP7_75t_L, 6.3                      Same
Registers in the mean (*)             8,896, mean 136.63                          5,832, mean 91.16
Reference pin (*)                     ``g_lane[4].u_lock/u_correlator/``          ``u_queues/g_queue[3].u_write/``
                                      ``chunk_mismatch[58]_reg/CLK``              ``write_data[0]_reg/CLK``
Reference pin, early arrival (*)      125.91                                      127.24
Input delay                           0                                           0
Port to D, four cells and wires       51.59                                       51.59
Data arrival (*)                      177.50                                      178.83
Capture clock, source and network     0 and 160.80                                0 and 160.80
Uncertainty and CRPR                  10.00 and 0                                 10.00 and 0
Library hold time                     5.61                                        5.61
Slack (*)                             +1.09                                       +2.41
====================================  ==========================================  ==========================================

Cause
=====

The SDC picks its reference pin when it is read, from the clock arrivals at that moment. In ``flow/timing.tcl`` the
SPEF is read after the SDC, so the pick is made with pin loads only. The ASAP7 clock gates have three CLK to GCLK
arcs, two of them falling-only with a ``when`` condition. With SE at 1, ``(ENA) + (!ENA * SE)`` is true, and OpenSTA
then disables the unconditional arc, the only one with a rising edge (``report_edges`` shows it "Disabled by
constant"). The 3,064 registers behind the lane clock gates therefore have no rising clock and drop out of the mean.
They arrive about 3 ps earlier than the rest, so leaving them out moves the mean 1.0 ps later, and every input hold
path reads high. The flow moves the case to the scan flops' SE pins only after the SDC, too late for the pick.
Sign-off reads its SPEF first and a Liberty copy without that condition, so it counts every register.

Confirming runs
===============

Each run reads the release database and SPEF as ``flow/timing.tcl`` does, changing only what its row names.

==================================  ========  ===========================================  ========
Session                             Mean, ps  Reference pin                                Hold, ps
==================================  ========  ===========================================  ========
As ``flow/timing.tcl``              91.16     ``g_queue[3].u_write/write_data[0]_reg``     +2.413
SPEF read before the SDC            137.67    ``g_lane[1].u_counters/block_count[8]_reg``  +2.603
SEQ without the gate condition      91.01     ``g_lane[5].u_input/data[23]_reg``           +1.127
Both                                136.63    ``g_lane[4]...chunk_mismatch[58]_reg``       +1.087
Sign-off                            136.63    ``g_lane[4]...chunk_mismatch[58]_reg``       +1.087
==================================  ========  ===========================================  ========

With both changes all 19,276 shift hold endpoints agree with sign-off's to 0.001 ps at FF, SS and TT, and so does
worst setup. Without them the 631 endpoints reached from input ports read 1.326 ps high at FF and the 428 output
ports 1.326 ps low. Register-to-register paths agree either way. The flow's own reports of the release also show
that the sign of the gap follows the pick. Shift hold read 18.0 ps at SS and 6.8 ps at TT, against sign-off's 15.3
and 7.7 ps.

``flow/timing.tcl`` with the change described under Fix, run on a copy of the flow, gives these figures at FF.

=============================  ==========  ============  ==========
Figure at FF, ps               Before      After         Sign-off
=============================  ==========  ============  ==========
Shift hold                     2.4         1.1           1.087
Shift setup                    4382.3      4382.4        4382.410
Func ``clk_core`` setup        279.9       283.1         283.145
Func ``clk_core`` hold         6.2         6.2           6.193
=============================  ==========  ============  ==========

Fix
===

The release flow is frozen, so ``flow/timing.tcl`` and ``flow/eco.tcl`` keep their reading, and their shift hold
figures of release 1.0 stay 0.7 to 2.5 ps off sign-off's. The ECO's repair (``eco/repair.tcl``) reads as sign-off
does: SEQ Liberty from copies without the gate condition, and the SPEF of each corner before the SDC. It times SS,
TT and FF in one session, where the SDC picks one reference pin for all three. With both changes a reading of the
release layout so came out 0.10 ps below sign-off at FF (+0.99 ps), because two registers at the same mean arrival
differ slightly in their early and late spread. The ECO's shift hold repair keeps a margin of 0.5 ps, five times that
offset, for a pick that falls on the other side of sign-off's.

A copy of the flow with these changes was run for the reading only, on the release layout. Other layouts and the
stages with estimated wires were not run.
