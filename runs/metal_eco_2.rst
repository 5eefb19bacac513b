===================================
Metal-only ECO 2 on release 2.1
===================================

Metal-only ECO 2 makes lock lost a loss by misses alone and moves the identifier to ``0x44465202`` (integration notes,
section Release 2.2), with spares of release 2.1 wired in the metal layers. Every run below started from release 2.1's
final database, build folder copied from the release 2.1 release run (clean clone of ``285fe16``), whose stage files
are those of that run byte for byte. The ECO's stages ran in the working checkout with ``THREADS=8`` for the route
and 4 for the rest, while release 2.2's release run built release 2.1's layout beside them.

Edit
====

``eco/metal_edit.tcl`` finds the cells by query: each lane's loss gate is the NOR2 that drives ``lock_loss[s]``, its
decode input the one whose NAND2 reads ``lock_state[0]``, and the identifier's term the OA222 of ``prdata[0]`` that
reads ``lane_enable[0]`` and ``queue_map[0]``. The first edit wired 19 spares and changed 47 nets, and ``signoff run
--only equiv`` on the edited netlist passed (6 of 6 items, 65 s).

The first design took each NAND2's run enable from ``lane_running[s]`` itself, whose driver stands at the south edge,
40 um from the lane's upper cluster. It now takes the copy of the enable's buffer tree nearest to the NAND2.

Scratch route
=============

``eco/metal_route.tcl`` reads the edited DEF, turns every other net's wires into special shapes and routes the changed
nets on M2 to M4. Each session held 56,159 nets as 1.13 million special shapes in 25 to 41 s, and took 20 to 24
minutes at 8 threads, most of it in pin access for the whole die, with the machine loaded about 20.

==========  ==========================================================================================================
Session     Result
==========  ==========================================================================================================
1           The detailed router ended with 0 markers, and the layer check after it stopped on a NULL object, before
            the database was written.
2           0 markers, database written. The changed-net list had been read with ``lindex``, which strips the
            backslashes of names such as ``u_lanes/g_lane\[0\].u_lock/_280_``, so 11 changed nets were held as special
            and not routed. The scripts now cut each line at its first space, and the route stops on a listed net that
            the DEF lacks.
3           0 markers after pass 17, all 47 nets routed, database written (152 markers after pass 0).
4           After the edit's redesign below: 0 markers, 47 nets, database written.
==========  ==========================================================================================================

The splice (``eco/metal_splice.tcl``) copies each changed net's wire into the edited database through a wire decoder
and encoder. Its first two tries stopped on the Tcl interface, which returns ``getLength`` and ``getBBox`` as pointers
and ``getRect`` not at all. The splice now compares wire entries and reads a patch's offsets from the wire's data.

Nets above M4
=============

After session 3, a read of release 2.1's wires found three changed nets with wires above M4: lane 4's run-enable
copy ``_245_`` (M5, M6, V4, V5), lane 7's state decode ``_278_`` (M5, V4) and the identifier's upper address decode
``u_registers/_1114_`` (M5, M6, V4, V5). Routed again on M4 and below, they would have changed the masks from M4 up.
The edit now changes no pin of such a net and fails if it would:

- Lane 4 takes the nearest copy of the run enable with no wires above M4 (``net63``).
- The identifier's OAI22 takes the upper decode from its buffer's input, ``_1113_``, the same signal, and the spare
  constant goes on the OA222's other decode pin (A2, ``_1277_``).
- Lane 7's decode and its loss net ``lock_loss[7]`` (M5) both run above M4, so no early-side edit leaves them as they
  are. The run enable joins the compare's input of the loss gate: NOR2(not locked, not running or stay), from a
  spare inverter on the stay term and a NAND2. Rebuilding the decode from the state register, tried first, would have
  moved the loss net's load.

Equivalence passed again on the new edit (6 of 6, in the full sign-off run below).

Paths that the edit changes
===========================

``make metal-paths`` reads setup at the lock-lost flops' and ``prdata[1:0]`` ``D`` pins, and hold on every path through
each changed net, on release 2.1's extracted layout (``build/compact/6_final.spef``) and on the ECO's, one session per
mode and corner. Worst figures, func:

==============================================  =======  =======
Figure                                          2.1      2.2
==============================================  =======  =======
setup at the changed registers, SS              +265.4   +265.5
setup at lane 7's lock-lost flop, SS            +312.3   +282.3
hold through the changed nets, SS               +111.6   +115.4
hold through the changed nets, TT               +75.4    +76.2
hold through the changed nets, FF               +51.8    +52.4
endpoints through the changed nets              574      592
==============================================  =======  =======

Shift gives the same hold figures. Worst hold through each net that loses a pin, func, in ps:

==================================  =============  =============
Net                                 TT, 2.1 / 2.2  FF, 2.1 / 2.2
==================================  =============  =============
``g_lane[0..6]`` state decodes      79.1 / 81.2    54.7 / 55.1
``g_lane[7].u_lock/_218_``          75.4 / 76.2    51.8 / 52.4
``u_registers/_1277_``              138.1 / 144.1  98.8 / 104.0
``u_registers/_1355_``              141.6 / 175.6  102.7 / 128.6
==================================  =============  =============

Each row gives the worst of its nets. The nets that gain a pin only (the run-enable copies and ``_1113_``) read 54.3 ps
or more at FF after the edit; ``_1113_`` went from 95.4 to 90.6 ps, since the OAI22 path has one gate fewer than the
OA222 path of bit 0. No hold fix was needed.

First sign-off run
==================

``signoff run signoff/deframer_metal.toml -j 10`` on the layout of session 4 gave ``SIGNOFF FAIL deframer_metal: 27
passed; failed: routing, drc, record``. Every other group passed, ``frozen`` among them (16 of 16 items: no cell added,
removed, moved or resized, base layers, clock trees, pins, pin order, outline and the layers from M5 up unchanged), and
``equiv``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the patched copy. The two failures were corner
spacing on M2 and M3, 20 markers between a changed net and a held neighbour:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2555 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (16.09, 58.11) ...
           fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (25.16, 4.06) ...
   FAIL  routing      4 of 6 items passed, 2648 s
           fail rules/Corner_Spacing/M2: 7 ... lane_state[9] and u_lanes/g_lane[4].u_lock/_280_ at 48.013 65.745 um ...
           fail rules/Corner_Spacing/M3: 13 ... clknet_leaf_33_apb_clock and u_registers/_1113_ at 46.647 2.671 um ...

The scratch route had ended with no marker, so the detailed router does not check corner spacing between its own
wires and special shapes. The route now ends with the router's own rule check (``drt::check_drc``) on the spliced
database, where every net is an ordinary one, over the changed nets' pins and 10 um around them
(``eco/metal_check.tcl``). It found 21 markers that name a changed net, on 11 changed nets, and 350 markers between
other nets, which are release 2.1's and which the sign-off check leaves out too.

Routes again after the check
============================

Each further scratch session read the spliced DEF and routed the nets that the check named, at 10 threads:

=====================  ======================================================  =================================
Session                Nets and keep-outs                                      Result
=====================  ======================================================  =================================
after check 1, first   the 11 changed nets, a keep-out 20 nm beyond each of    the router stalled at 7 markers
                       the 21 markers                                          on the keep-outs, which covered
                                                                               pin access; stopped at pass 20
after check 1          the 11 changed nets and the 16 neighbours that may      0 router markers; check 2: 7
                       move; a keep-out on each of the 5 markers whose         markers on changed nets, 4 of
                       neighbour stays held (a clock leaf, four nets with      them in the same places
                       wires above M4)
after check 2          10 nets; keep-outs 40 nm beyond the 4 markers with      0 router markers; check 3: 7
                       held neighbours                                         markers, end-of-line rules
                                                                               among them, every neighbour
                                                                               movable
after check 3          8 nets, no keep-out                                     0 router markers; check 4: 3
                                                                               markers, the three with held
                                                                               neighbours back in place
after check 4          3 nets; the keep-outs of every check so far (12)        0 router markers; check 5: 2
                                                                               markers, with neighbours that an
                                                                               earlier pass had moved
after check 5          every net that a check so far named (32), with the      0 router markers; check 6: 2
                       12 keep-outs
=====================  ======================================================  =================================

A net routed again without the keep-outs of an earlier check, or without a neighbour that it had moved away from,
went back into the same markers, so each pass now keeps every keep-out and routes every net that a check has named.
One check over the whole box grew to 29 GB and was stopped by the kernel's out-of-memory killer while release 2.2's
release run routed beside it; the check now runs in four strips. The check's boxes are in database units of 1 nm.
The marker between ``u_registers/_1113_`` and the clock leaf ``clknet_leaf_33_apb_clock`` was a VIA34 of the changed net 14 nm above the clock's VIA23 on M3; the keep-out moved
the via. The router also misses end-of-line rules against special shapes: check 3 found them once the corner markers
were gone.

Candidate
=========

Check 6 left two corner-spacing markers on M3, between ``u_registers/_1277_`` (the identifier's word decode, which
gained the OAI22's input) and ``_1242_``, which may move, and ``_1701_``, which has wires above M4:

.. code-block:: text

   check: Corner Spacing on M3 at (42.3540, 6.0350), u_registers/_1242_ and u_registers/_1277_
   check: Corner Spacing on M3 at (41.7060, 6.0350), u_registers/_1277_ and u_registers/_1701_
   check: 2 markers name changed nets, 354 between other nets left out; 2 nets to route again, 1 keep-outs

The passes had taken the markers from 21 to 7, 7, 3, 2 and 2, so the candidate is the layout after check 6. The check
counted only markers that name a changed net, and its box covered only their pins. The sign-off run on the candidate
found five corner-spacing markers on M3 in the north band, at (61.16, 87.45), (62.20, 83.76), (59.57, 79.68) um and
two more, among crossbar nets and ``lane_symbols[277]``, a neighbour that the pass after check 3 had moved, which runs
from lane 5 to the crossbar. The check now counts markers that name any net routed so far and covers their pins, which
would have named these. Both failures stand in ``signoff/pending`` with the sign-off run's figures. The stages after
the route ran on it in ``build/metal`` by hand, in the order that make runs them, since the route passes above had
been run one at a time.

Timing of the candidate (``make metal-final``, ``flow/compact/timing.tcl`` on the ECO's SPEF), in ps:

==============  ==================  ==================
Check           Release 2.1         Release 2.2
==============  ==================  ==================
setup func      +15.6 / +204.4 /    +15.5 / +204.4 /
(SS / TT / FF)  +280.6              +280.6
hold func       +26.2 / +13.5 /     +26.2 / +13.5 /
                +4.3                +4.3
hold shift      +8.7 / +5.5 /       +7.7 / +4.6 /
                +1.6                +1.5
==============  ==================  ==================

Clock trees at SS: ``clk_core`` insertion 240.1 ps, skew 61.2 ps; ``clk_fec`` 203.5 ps and 60.7 ps, as release 2.1.

The mask change list (``scripts/mask_changes.py``, 128 s) found seven layers changed, M1, V1, M2, V2, M3, V3 and M4,
and every other layer of the GDS as release 2.1's:

.. code-block:: text

   mask_changes: M1 (19/0) differs, XOR shapes 86, text changes 0, shapes 1057200 old and 1057208 new
   mask_changes: M2 (20/0) differs, XOR shapes 873, text changes 0, shapes 822129 old and 822638 new
   mask_changes: V1 (21/0) differs, XOR shapes 360, text changes 0, shapes 1623994 old and 1624002 new
   mask_changes: V2 (25/0) differs, XOR shapes 1550, text changes 0, shapes 348027 old and 348367 new
   mask_changes: M3 (30/0) differs, XOR shapes 954, text changes 0, shapes 682545 old and 683416 new
   mask_changes: V3 (35/0) differs, XOR shapes 521, text changes 0, shapes 112981 old and 113224 new
   mask_changes: M4 (40/0) differs, XOR shapes 247, text changes 0, shapes 219637 old and 219999 new
   mask_changes: 7 layers differ: M1 M2 V1 V2 M3 V3 M4

Sign-off of the candidate
=========================

``signoff run signoff/deframer_metal.toml -j 10 --record`` on the candidate (1,900 s):

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 400 s
   FAIL  drc          3 of 4 items passed, 1150 s
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (61.16, 87.45) ...
   FAIL  routing      4 of 6 items passed, 1582 s
           fail rules/Corner_Spacing/M2: 1 ... u_lanes/g_lane[0].u_lock/_249_ and u_lanes/g_lane[0].u_lock/_251_ ...
           fail rules/Corner_Spacing/M3: 9 ... lane_symbols[211] and lane_symbols[277] at 61.155 87.451 um ...
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  mutants      2 of 2 items passed, 1854 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL deframer_metal (not signed off): 27 passed; failed: routing, drc

Goals: no cell added, removed, moved or resized, 66 nets rerouted (at most 200). IR drop 2.20% VDD and 2.36% VSS,
power 115.70 mW (clock 13.30, sequential 16.88, combinational 12.11, macro 73.40; internal 76.37, switching 14.20,
leakage 1.129), wire 411,010 um against release 2.1's 410,710, clock-pin slew 19.4 ps at TT. ``--record`` wrote
the candidate's rows of ``runs/signoff.csv``. The own checks, the spare check (19 spares in use, 509 gates and flops
left as built) with its six bad cases and the mask change list with its bad case passed on the candidate; the views
were not written from it.

Release run
===========

Release 2.2's release run builds release 2.1's layout and then the ECO from an empty folder. It was started in a clean
clone of commit ``58bee8a``, whose stage inputs for release 2.1's layout are those of every later commit, with
``make compact-gds compact-final THREADS=12`` at low priority beside the ECO's work. Synthesis to global routing ran
(synthesis 140 s, global placement 657 s, clock trees 1,604 s, global routing 1,269 s, all slower than release 2.1's
release run on the shared machine). Detailed routing was stopped by the kernel's out-of-memory killer after 24 minutes
(21.6 GB, pass 0 at 70%), while the ECO's sign-off run, its own checks and a scratch route ran beside it. It started
again from the global routes in the same folder. The clone moves to the release commit before ``make metal-signoff``, and the record
of that run says where each stage ran.
