=====================
Deframer integration
=====================

The deframer is one hard block, ``deframer``, of 178.416 x 107.460 um in ASAP7. It has one supply (VDD and VSS on
M9), three functional clocks and a scan clock, 778 data pins on its north edge and the rest on its south edge. Its
signals use M1 to M7, and M8 and M9 carry its power mesh. The ports and their behaviour are specified in *Deframer
interface*, and the design in *Receive deframer specification*.

The block is signed off as release 1.0 (commit ``bc1970d``, record *Release 1.0*). The figures below that depend
on the layout come from that release run, a clean build of the release commit, and each table names its run in its
caption. ``make views``, ``make integration-tables`` and ``make clock-tree`` on the final database give them again.

Clocks
======

``clk_core`` and ``clk_fec`` are system-synchronous with the neighbours that abut the block: carrier recovery drives
``rx_valid`` and ``rx_data`` on ``clk_core``, and the FEC decoder takes ``fec_valid``, ``fec_sof`` and ``fec_data`` on
``clk_fec``. The port budgets (*Deframer interface*, section Pin timing) count from the mean clock arrival at the
block's registers. Your clock tree must therefore bring each clock to the neighbour's port registers at the block's
mean insertion delay, within the skew that your own tree keeps.

.. list-table:: Clock insertion at the block pins, earliest register / mean / latest register, in ps, release run
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 175.6 / 192.8 / 220.5
     - 135.5 / 149.3 / 174.2
     - 114.1 / 126.3 / 150.4
   * - ``clk_fec``
     - 157.2 / 173.7 / 194.6
     - 125.6 / 138.2 / 156.0
     - 107.4 / 119.6 / 138.4
   * - ``pclk``
     - 92.4 / 101.4 / 110.5
     - 71.3 / 79.0 / 86.1
     - 60.1 / 67.2 / 73.9
   * - ``scan_clk`` (shift)
     - 150.6 / 191.0 / 233.2
     - 119.4 / 148.6 / 178.3
     - 101.5 / 126.1 / 150.4

The earliest and latest figures are the clock-tree paths of the timing models, without derates, for a rising edge with
no driver on the clock pin. The mean is that of every register of the clock, midway between its early and late arrival
under the 5% derates, as the hand-off constraints measure it. In shift, ``scan_clk`` reaches all three trees through
the clock multiplexers, and the ``pclk`` branch is delayed to meet the other two.

Skew is measured by the project's clock-tree check (``make clock-tree``) at every sink, SRAM clock pins included,
with the 5% derates and a ``BUFx4_ASAP7_75t_L`` driving each clock pin. The limit is 80 ps on ``clk_core`` and
``clk_fec``.

.. list-table:: Clock skew and latest insertion in func, in ps, release run with its extracted parasitics
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - skew 66.2, insertion 246.2
     - skew 55.1, insertion 192.2
     - skew 50.1, insertion 164.1
   * - ``clk_fec``
     - skew 56.5, insertion 221.6
     - skew 45.5, insertion 174.2
     - skew 43.9, insertion 152.1
   * - ``pclk``
     - skew 29.0, insertion 123.1
     - skew 23.3, insertion 95.1
     - skew 20.8, insertion 80.8

In shift at SS, the same check reads 67.5 ps of skew and 259.7 ps of insertion on the ``clk_core`` tree, and
56.6 ps and 224.7 ps on the ``clk_fec`` tree.

The early sinks of both trees get delay buffers on the global routes (``flow/clock_trim.tcl``), which keeps them
within 70 ps of each tree's latest sink there.

Port budgets
============

The hand-off constraints give each budget as a plain delay from the clock edge at the clock pin. The arrival at the
reference register of the project constraints is added to each input delay and taken from each output delay, the late
arrival for ``-max`` and the early one for ``-min``. Each file lists the arrivals that it used. Timed with the hand-off
constraints, the worst setup and hold slacks of the data and APB ports equal those of the project constraints without
their driving cells. This was compared in ``func`` at SS on the first full pass, once on the database and once in
OpenSTA from the hand-off netlist, parasitics and constraints alone.

.. list-table:: Data port budgets as written in the hand-off constraints, in ps, release run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Delay
     - SS
     - TT
     - FF
   * - ``rx_*`` input, ``-max`` (360 ps budget)
     - 568.2
     - 521.9
     - 496.8
   * - ``rx_*`` input, ``-min`` (0 ps budget)
     - 177.3
     - 136.8
     - 115.8
   * - ``fec_*`` output, ``-max`` (410 ps budget)
     - 222.2
     - 260.8
     - 281.3
   * - ``fec_*`` output, ``-min`` (0 ps budget)
     - -159.6
     - -127.3
     - -110.3

The hand-off constraints carry no driving cell. The project constraints drive every input with a
``BUFx4_ASAP7_75t_L`` and load every output with 4 fF, and you must time your own drivers at the top level.

Resets
======

Each domain has its own active-low reset pin, asynchronous to every clock. The block synchronises each pin to its
domain's clock, so the clock must run while the pin is low. Both data clocks must run while ``rst_core_n`` or
``rst_fec_n`` is low, because each of these resets clears the queue pointers on both sides, and otherwise the queues
can overflow once when the stopped clock runs again. Hold each pin low for at least its minimum length, alone or
together with the others, from any state. *Receive deframer specification*, section Minimum reset lengths, derives
these lengths, and *Deframer interface*, section Resets at the ports, gives what you see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Pin
     - Domain
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - ``clk_core``
     - 64 ``clk_core`` cycles
     - Clears the lanes, counters and frame reference, and puts every lane in HUNT with the reset configuration (all
       lanes disabled) until the register file sends the configuration again. All queues stop, and output stops until
       the lanes lock and the merger aligns again. The ``clk_fec`` counters are kept.
   * - ``rst_fec_n``
     - ``clk_fec``
     - 64 ``clk_fec`` cycles
     - Sends the merger to IDLE and clears the output register and the ``clk_fec`` counters and sticky bits. The
       queues restart at their next multiframe start, and output resumes with ``fec_sof``. The lanes keep their lock.
   * - ``presetn``
     - ``pclk``
     - 8 ``pclk`` cycles
     - Returns the register file to its reset values and abandons any transfer. Both configurations are sent again,
       each once its bridge has dropped any acknowledge from before the reset (after its clock runs again, if it is
       stopped), so every lane stays disabled until you write ``LANE_ENABLE``. The other domains' counters are kept.

The timing models show setup checks on the three reset pins. They stand for the block's bound on the wire to its
synchronisers, not for a synchronous input. Constrain the paths to the reset pins as asynchronous at the top level, as
the block does inside: a ``set_max_delay -ignore_clock_latency`` bound and ``set_false_path -hold``.

Power
=====

The block's supply pins are straps on M9 that run from y = 1.071 um to 106.389 um: 14 VDD straps and 13 VSS straps,
each 4 um wide, 12.5 um apart on each net and alternating. *Deframer pin order* lists them. You connect them from
the chip's bumps. The power analysis assumes a bump over the block in the middle of each 25 x 50 um cell counted from
the die's lower-left corner, VDD and VSS in turn, and feeds the M9 straps at these points (the sign-off configuration,
``[power]`` sources):

.. list-table:: Assumed feed points on M9, in um from the die's lower-left corner
   :header-rows: 1
   :widths: 12 88

   * - Net
     - Points (x, y)
   * - VDD
     - (34.375, 26.080), (84.375, 26.080), (134.375, 26.080), (9.375, 74.080), (59.375, 74.080), (109.375, 74.080),
       (159.375, 74.080)
   * - VSS
     - (15.625, 23.080), (65.625, 23.080), (115.625, 23.080), (165.625, 23.080), (40.625, 77.080), (90.625, 77.080),
       (140.625, 77.080)

Replace them with the chip's real bump map. The limit is a static drop of 3% per rail (18.9 mV at 0.63 V) inside the
block, with each SRAM at 3 mW. The drop of your grid between the bumps and these straps adds to it, so the two levels
must share the chip's budget.

.. list-table:: Static IR drop per rail, release run
   :header-rows: 1
   :widths: 16 28 56

   * - Rail
     - Routed layout
     - Note
   * - VDD
     - 2.35% (16.4 mV)
     - sign-off at TT, 116.6 mW, each SRAM at 9.2 mW (its Liberty's 6.2 mW and 3 mW more); worst at the SRAM of
       queue 7
   * - VSS
     - 2.02% (14.1 mV)
     - the same run

Sign-off adds the 3 mW of the limits to each SRAM's own Liberty power, so the SRAMs draw 73.4 of the 116.6 mW there,
against 24 mW at 3 mW each.

Pins
====

The pins lie on M5 at the die edge. The 392 ``rx`` pins fill the west half of the north edge in the carrier-recovery
block's order, and the 386 ``fec`` pins the east half in the FEC decoder's lane order. APB, clocks, resets and scan are
on the south edge. *Deframer pin order* gives every pin with its edge, layer and position, in order along each edge. It
is generated from the final database (``make pin-order``), and the release run's database gives the committed
table unchanged.

Scan
====

The block has full scan in eight chains, each inside one clock domain, stitched after placement in the order in which
the flops are placed. Every scan flop (``SDFHx*``) has only a QN output, so the data inverts at each flop, and a chain
of odd length returns its input inverted.

.. list-table:: Scan chains, release run
   :header-rows: 1
   :widths: 10 16 14 20 20 20

   * - Chain
     - Domain
     - Flops
     - Input
     - Output
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk_core``
     - 1,361
     - ``scan_in[0]``
     - ``scan_out[0]``
     - inverted
   * - 1
     - ``clk_core``
     - 1,362
     - ``scan_in[1]``
     - ``scan_out[1]``
     - not inverted
   * - 2
     - ``clk_core``
     - 1,362
     - ``scan_in[2]``
     - ``scan_out[2]``
     - not inverted
   * - 3
     - ``clk_core``
     - 1,362
     - ``scan_in[3]``
     - ``scan_out[3]``
     - not inverted
   * - 4
     - ``clk_core``
     - 1,362
     - ``scan_in[4]``
     - ``scan_out[4]``
     - not inverted
   * - 5
     - ``clk_fec``
     - 786
     - ``scan_in[5]``
     - ``scan_out[5]``
     - not inverted
   * - 6
     - ``clk_fec``
     - 787
     - ``scan_in[6]``
     - ``scan_out[6]``
     - inverted
   * - 7
     - ``pclk``
     - 514
     - ``scan_in[7]``
     - ``scan_out[7]``
     - not inverted

The flops of each chain, in order from its input, are listed in the scan report of the build
(``reports/scan_chains.txt``).

To shift:

#. Hold ``scan_mode`` high, so that ``scan_clk`` drives all three trees, and ``scan_en`` high, so that every scan flop
   takes its scan input and every lane clock gate is open.
#. Drive ``scan_in`` and pulse ``scan_clk`` at up to 100 MHz. In shift every port but the clocks and ``scan_mode``,
   ``scan_en`` included, has half the ``scan_clk`` period as its budget, from the mean clock arrival in the table
   above.
#. The bit driven before edge k appears on ``scan_out`` after edge k + L - 1 for a chain of L flops, inverted when L is
   odd. 1,362 edges load or unload the longest chain.
#. Return ``scan_en`` and ``scan_mode`` low, and reset all three domains before function.

Only shift is timed. A capture cycle (``scan_mode`` high, ``scan_en`` low) has no constraints of its own in the project.

Hand-off views
==============

``make views`` writes the views into ``build/deframer/views/`` from the final database, its GDS and its parasitics.
``FINAL_ODB``, ``FINAL_GDS`` and ``FINAL_SPEF`` name other inputs, ``VIEWS_DIR`` another folder, and ``THREADS`` the
threads of each OpenROAD session (4 unless you set it). Each timing model and each set of constraints is written in an
OpenROAD session of its own for one mode and one corner, because with several corners loaded a fast model gets the
slow corner's clock-to-output delay. Run it with ``-j 3`` to write three at a time.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``deframer.gds``
     - The final layout. The SRAM cells are empty, because the kit ships no layout for ``fakeregfile_128x64``.
   * - ``deframer.lef``
     - The abstract: every signal pin with its layer and shape, VDD and VSS with their M9 straps, and an obstruction over
       the whole core on every layer that the block uses (M1 to M9).
   * - ``deframer.v``, ``deframer_pg.v``
     - The final netlist, without and with the supply ports. Fill and tap cells are left out.
   * - ``deframer.spef``
     - The parasitics. One extraction serves SS, TT and FF, because the kit has one set of extraction rules.
   * - ``deframer_MODE_CORNER.lib``
     - Timing models for ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``, with VDD and VSS as supply pins.
   * - ``deframer_MODE_CORNER.sdc``
     - The hand-off constraints of the same mode and corner, in plain SDC with the port budgets resolved.
   * - ``deframer_pins.csv``
     - The pin order of *Deframer pin order*, as CSV.
   * - ``hold_buffers.txt``
     - Hold buffers by cause (shift, SRAM pins, crossings, functional), with the cell mix and utilisation.

The timing models hold no derates, because ``write_timing_model`` sets them aside, so you apply your own on-chip
variation at the top level. Their setup and hold checks are single values, and their clock-to-output delays follow the
load. The hand-off constraints keep the project's clocks, uncertainties, case analysis, derates, loads and exceptions,
with every exception written out on the pins that it names.

``make check-views`` holds the views to each other and to the RTL. Every port of ``deframer`` in the RTL must appear in
the abstract, in each timing model and in both netlists with the same direction and width, the supplies must be supply
pins, and each constraint file must stand alone. ``make test-check-views`` shows that it refuses an abstract with a pin
removed and a timing model with an output turned into an input.

Release 1.1
===========

Release 1.1 (commit ``e144165``, record *ECO 1 on release 1.0: lock-lost bit*) is release 1.0 with ECO 1, which adds
bit 3 of ``LANE_STATUS[s]``, a sticky lock-lost bit per lane. The bit, its reset value and its release are given in
the ECO's copy of *Deframer interface* (``make eco-source`` writes it to ``build/eco/source/doc``). The ports, pins,
pin order, outline and every released cell stay as they are. The ECO adds 55 cells on fill sites: eight scan flops on
their lanes' gated clocks, their logic, and the gathering of the bit into the snapshot read path. ``make eco-views``
writes the views of release 1.1 to ``build/eco/views``, in the same set and format as those of release 1.0.

Each new flop joins its lane's chain after that lane's ``lock_state[1]`` register, so four chains grow and two of
them change polarity.

.. list-table:: Scan chains after ECO 1, from the edit's chain report
   :header-rows: 1
   :widths: 12 20 16 30

   * - Chain
     - Domain
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk_core``
     - 1,363
     - inverted
   * - 1
     - ``clk_core``
     - 1,365
     - inverted
   * - 2
     - ``clk_core``
     - 1,364
     - not inverted
   * - 3
     - ``clk_core``
     - 1,363
     - inverted
   * - 4
     - ``clk_core``
     - 1,362
     - not inverted
   * - 5
     - ``clk_fec``
     - 786
     - not inverted
   * - 6
     - ``clk_fec``
     - 787
     - inverted
   * - 7
     - ``pclk``
     - 514
     - not inverted

1,365 edges load or unload the longest chain. The chain report of the ECO build (``build/eco/reports/scan_chains.txt``)
lists the flops in order.

Release 2.0
===========

Release 2.0 (commit ``1d8560c``, record *Compact derivative: full runs and release*) is the compact derivative:
release 1.1's function, ports, pin order, clocks and constraints on a block of 165.456 x 100.440 um. Its ports and
registers are those of release 1.1, so the ECO's copy of *Deframer interface* describes it. The pins keep their
order, edges and layer at new positions, and the supply mesh keeps its pitch. ``make compact-views`` writes its views
to ``build/compact/views``, in the same set and format as those of release 1.0, and the tables below come from them
(``make integration-tables`` on that folder). Read them in place of the tables of release 1.0 when you integrate
release 2.0.

.. list-table:: Clock insertion at the block pins, earliest register / mean / latest register, in ps, release 2.0 run
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 172.6 / 190.1 / 216.0
     - 133.3 / 146.9 / 168.9
     - 112.3 / 124.1 / 145.5
   * - ``clk_fec``
     - 136.6 / 148.1 / 176.2
     - 108.5 / 117.6 / 141.7
     - 93.8 / 101.9 / 123.9
   * - ``pclk``
     - 90.8 / 98.4 / 106.6
     - 70.4 / 76.6 / 83.2
     - 59.7 / 65.2 / 70.9
   * - ``scan_clk`` (shift)
     - 147.7 / 195.1 / 233.2
     - 118.9 / 153.4 / 179.8
     - 103.7 / 131.1 / 156.0

.. list-table:: Data port budgets as written in the hand-off constraints, in ps, release 2.0 run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Delay
     - SS
     - TT
     - FF
   * - ``rx_*`` input, ``-max`` (360 ps budget)
     - 565.3
     - 519.3
     - 493.6
   * - ``rx_*`` input, ``-min`` (0 ps budget)
     - 174.9
     - 134.5
     - 114.6
   * - ``fec_*`` output, ``-max`` (410 ps budget)
     - 249.0
     - 282.7
     - 300.2
   * - ``fec_*`` output, ``-min`` (0 ps budget)
     - -135.2
     - -108.0
     - -93.9

Skew at every sink, SRAM clock pins included, is 64.2 / 51.5 / 46.6 ps on ``clk_core`` and 56.7 / 46.6 / 41.6 ps on
``clk_fec`` (SS / TT / FF), and the latest sinks arrive at 239.7 and 199.8 ps at SS. Scan stitching of the derivative
ran on its own placement, so its chains differ from release 1.1's.

.. list-table:: Scan chains of release 2.0, from its chain report and scan flush
   :header-rows: 1
   :widths: 12 20 16 30

   * - Chain
     - Domain
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk_core``
     - 1,363
     - inverted
   * - 1
     - ``clk_core``
     - 1,363
     - inverted
   * - 2
     - ``clk_core``
     - 1,364
     - not inverted
   * - 3
     - ``clk_core``
     - 1,363
     - inverted
   * - 4
     - ``clk_core``
     - 1,364
     - not inverted
   * - 5
     - ``clk_fec``
     - 786
     - not inverted
   * - 6
     - ``clk_fec``
     - 787
     - inverted
   * - 7
     - ``pclk``
     - 514
     - not inverted

The bumps of the compact die are the released rule's 14, at the same coordinates as on the released die, and
``signoff/deframer_compact.toml`` lists the feed points on M9 that its power grid reports.

Release 2.1
===========

Release 2.1 (commit ``285fe16``, record *Release 2.1: spare cells*) is release 2.0 with
44 clusters of spare cells in its base layers, so that a small functional change can be made in the metal layers
alone. Its ports, registers, pins, clocks, constraints and supply are release 2.0's, and the tables of release 2.0
above hold for it, with the figures below from its release run in their place (``make integration-tables`` on its
views). ``make compact-views`` writes its views to ``build/compact/views``, with the spare report ``spares.csv``
beside them.

.. list-table:: Clock insertion at the block pins, earliest register / mean / latest register, in ps, release 2.1 release run (285fe16)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 173.1 / 190.5 / 213.3
     - 133.8 / 147.2 / 168.2
     - 112.9 / 124.4 / 144.8
   * - ``clk_fec``
     - 132.2 / 146.0 / 175.6
     - 104.6 / 115.7 / 140.8
     - 90.2 / 100.0 / 122.6
   * - ``pclk``
     - 90.5 / 99.0 / 106.9
     - 69.9 / 77.2 / 83.5
     - 59.1 / 65.7 / 71.2
   * - ``scan_clk`` (shift)
     - 143.6 / 193.8 / 234.3
     - 115.3 / 152.1 / 179.0
     - 100.3 / 129.9 / 153.8

.. list-table:: Data port budgets as written in the hand-off constraints, in ps, release 2.1 release run (285fe16)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Delay
     - SS
     - TT
     - FF
   * - ``rx_*`` input, ``-max`` (360 ps budget)
     - 565.9
     - 518.7
     - 494.6
   * - ``rx_*`` input, ``-min`` (0 ps budget)
     - 175.1
     - 135.8
     - 114.2
   * - ``fec_*`` output, ``-max`` (410 ps budget)
     - 251.4
     - 284.8
     - 302.1
   * - ``fec_*`` output, ``-min`` (0 ps budget)
     - -133.3
     - -106.1
     - -92.0

Using the spares
----------------

*Receive deframer specification*, section Spare cells, gives the kit, the names and the clusters. The spare report
``spares.csv`` lists every spare with its cell, cluster, region, origin in um and orientation. Each cluster holds two
``SDFHx1``, two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a
``BUFx4f`` and the ``TIELOx1`` that ties all their inputs, every one LVT. All spares are fixed in place, and their
outputs are open.

Freeing a spare and connecting it:

1. The gates, the tie cells and each cluster's tie net ``spare_<region>_c<NN>_low`` are dont_touch, and OpenDB
   refuses to disconnect a pin of a dont_touch instance (ODB-0370) or net (ODB-0372). Clear the flag on the spare
   gate (``$inst setDoNotTouch 0``) and on its cluster's tie net, and set it again on the tie net once the edit is
   made, so that later repairs keep the cluster's other spares.
2. Disconnect each input pin that the change uses from the tie net and connect it to its new net, and connect the
   spare's output to the net that it is to drive. Inputs that the change does not use stay on the tie and read 0,
   which the choice of gate must allow for.
3. Route as a metal-only change on the final database: ``global_route -start_incremental``, the edits,
   ``odb::dbWire_destroy`` on every net whose pins changed (the tie net among them), ``global_route
   -end_incremental`` and ``detailed_route``, with the fill left in place. Extract, time both modes at SS, TT and FF,
   and sign off as for any layout. No cell moves, so the base layers stay as they are.

The detailed router of step 3 also reroutes neighbours and clock trunks on any layer, whatever their wire type, which
changes masks that the edit does not need. To hold them, route the changed nets in a scratch session from the DEF with
every other net made special, its wires turned into special shapes, and copy the new wires into the edited database.
The router then checks no corner spacing or end-of-line rule against the special shapes, so run its rule check
(``drt::check_drc``) on the result, around every net that it routed, and route again where a marker remains. The
scripts of ECO 2 on release 2.1 do this (commit ``ca5f1b7``, section *Metal-only ECO 2 on release 2.1 (not released)* of
the release history); their last candidate still left corner-spacing markers where a route again moved a long neighbour.

A spare flip-flop in use needs:

- its ``CLK`` on a leaf net of its domain's tree, not on the tree's trunk, so that its insertion delay matches its
  neighbours'. The table below gives the nearest ungated leaf net of each clock to each cluster. Lane registers
  behind the lane clock gates are on gated nets, which the table leaves out; a flop on such a net follows the gate's
  enable. After the edit, skew (at most 80 ps) and insertion (at most 350 ps) must be measured again, since the
  flop is a new sink.
- its ``D`` from the new logic, with setup at SS and hold at SS, TT and FF met. A hold miss on the new path can be
  mended only with spare cells: the ``BUFx4f``, or a pair of inverters, of a nearby cluster.
- its reset built from gates: ``SDFHx1`` has none, so a state bit that must reset takes the domain's synchronised
  reset through a spare gate into ``D``, as the RTL's synchronous resets do.
- to join a scan chain, ``SE`` on the ``scan_en`` tree and ``SI`` from the ``QN`` of the flop before it in a chain of
  the same clock domain, with its own ``QN`` to the ``SI`` of the flop after it. Every link inverts, so one more flop
  inverts that chain's ``scan_out`` against ``scan_in`` once more. The chain report
  (``build/compact/reports/scan_chains.txt``) must list the new flop at its position, since the scan flush and the
  test patterns follow it; the shift path needs hold at FF like every link. A flop left off the chains keeps
  ``SE`` and ``SI`` tied low.

The nearest ungated leaf net of each clock to each cluster's middle, with the Manhattan distance from that middle to
the nearest register clock pin on it, in um. The lane strips hold no ``clk_fec`` registers, so their clusters lie far
from every ``clk_fec`` leaf.

.. Printed by scripts/spare_clocks.tcl (make compact-spare-clocks) from the release 2.1 release run, build/compact/6_final.odb (commit 285fe16).

===================  ============  ==========================================  ==========================================  ==========================================
Cluster              Middle, um    clk_core, um                                clk_fec, um                                 pclk, um
===================  ============  ==========================================  ==========================================  ==========================================
channel_0_c00        107.2, 17.3   ``clknet_leaf_305_core_clock_regs`` 6       ``clknet_leaf_162_fec_clock`` 15            ``clknet_leaf_19_apb_clock`` 36
channel_0_c01        107.2, 40.0   ``clknet_leaf_252_core_clock_regs`` 2       ``clknet_leaf_58_fec_clock`` 34             ``clknet_leaf_19_apb_clock`` 58
channel_0_c02        105.2, 61.6   ``clknet_leaf_224_core_clock_regs`` 2       ``clknet_leaf_58_fec_clock`` 12             ``clknet_leaf_19_apb_clock`` 78
channel_1_c00        144.0, 17.3   ``clknet_leaf_287_core_clock_regs`` 6       ``clknet_leaf_160_fec_clock`` 33            ``clknet_leaf_19_apb_clock`` 72
channel_1_c01        144.0, 39.7   ``clknet_leaf_268_core_clock_regs`` 3       ``clknet_leaf_158_fec_clock`` 35            ``clknet_leaf_19_apb_clock`` 95
channel_1_c02        142.5, 62.6   ``clknet_leaf_196_core_clock_regs`` 1       ``clknet_leaf_158_fec_clock`` 13            ``clknet_leaf_19_apb_clock`` 116
fec_strip_c00        106.3, 1.4    ``clknet_leaf_292_core_clock_regs`` 7       ``clknet_leaf_162_fec_clock`` 1             ``clknet_leaf_29_apb_clock`` 24
fec_strip_c01        145.0, 2.4    ``clknet_leaf_288_core_clock_regs`` 18      ``clknet_leaf_160_fec_clock`` 19            ``clknet_leaf_29_apb_clock`` 62
lane_0_c00           6.0, 28.6     ``clknet_leaf_36_core_clock_regs`` 3        ``clock_trim_net_1`` 107                    ``clknet_leaf_11_apb_clock`` 19
lane_0_c01           4.4, 59.4     ``clknet_leaf_37_core_clock_regs`` 32       ``clknet_leaf_169_fec_clock`` 91            ``clknet_leaf_11_apb_clock`` 51
lane_1_c00           17.5, 28.6    ``clknet_leaf_33_core_clock_regs`` 3        ``clock_trim_net_1`` 96                     ``clknet_leaf_12_apb_clock`` 18
lane_1_c01           15.2, 58.0    ``clknet_leaf_40_core_clock_regs`` 26       ``clknet_leaf_169_fec_clock`` 81            ``clknet_leaf_12_apb_clock`` 48
lane_2_c00           27.9, 28.1    ``clknet_leaf_31_core_clock_regs`` 3        ``clock_trim_net_1`` 85                     ``clknet_leaf_13_apb_clock`` 21
lane_2_c01           28.4, 58.6    ``clknet_leaf_39_core_clock_regs`` 18       ``clknet_leaf_169_fec_clock`` 67            ``clknet_leaf_14_apb_clock`` 51
lane_3_c00           40.6, 28.9    ``clknet_leaf_38_core_clock_regs`` 3        ``clock_trim_net_1`` 73                     ``clknet_leaf_14_apb_clock`` 21
lane_3_c01           40.1, 57.8    ``clknet_leaf_47_core_clock_regs`` 23       ``clknet_leaf_169_fec_clock`` 56            ``clknet_leaf_14_apb_clock`` 49
lane_4_c00           49.2, 29.2    ``clknet_leaf_318_core_clock_regs`` 6       ``clock_trim_net_1`` 64                     ``clknet_leaf_18_apb_clock`` 21
lane_4_c01           47.7, 57.2    ``clknet_leaf_47_core_clock_regs`` 31       ``clknet_leaf_169_fec_clock`` 49            ``clknet_leaf_18_apb_clock`` 49
lane_5_c00           60.1, 29.2    ``clknet_leaf_333_core_clock_regs`` 6       ``clock_trim_net_1`` 54                     ``clknet_leaf_17_apb_clock`` 21
lane_5_c01           58.8, 57.8    ``clknet_leaf_318_core_clock_regs`` 34      ``clknet_leaf_169_fec_clock`` 38            ``clknet_leaf_18_apb_clock`` 49
lane_6_c00           69.2, 28.9    ``clknet_leaf_316_core_clock_regs`` 3       ``clock_trim_net_1`` 44                     ``clknet_leaf_21_apb_clock`` 22
lane_6_c01           68.7, 57.5    ``clknet_leaf_60_core_clock_regs`` 28       ``clknet_leaf_1_fec_clock`` 36              ``clknet_leaf_21_apb_clock`` 50
lane_7_c00           79.5, 29.7    ``clknet_leaf_315_core_clock_regs`` 3       ``clock_trim_net_1`` 35                     ``clknet_leaf_19_apb_clock`` 22
lane_7_c01           79.5, 58.0    ``clknet_leaf_86_core_clock_regs`` 19       ``clknet_leaf_56_fec_clock`` 30             ``clknet_leaf_19_apb_clock`` 50
north_band_c00       11.3, 80.5    ``clknet_leaf_40_core_clock_regs`` 12       ``clknet_leaf_169_fec_clock`` 63            ``clknet_leaf_12_apb_clock`` 71
north_band_c01       33.0, 80.2    ``clknet_leaf_47_core_clock_regs`` 1        ``clknet_leaf_169_fec_clock`` 41            ``clknet_leaf_14_apb_clock`` 73
north_band_c02       52.9, 79.7    ``clknet_leaf_49_core_clock_regs`` 15       ``clknet_leaf_169_fec_clock`` 22            ``clknet_leaf_17_apb_clock`` 72
north_band_c03       72.2, 79.1    ``clknet_leaf_60_core_clock_regs`` 3        ``clknet_leaf_0_fec_clock`` 15              ``clknet_leaf_19_apb_clock`` 72
north_band_c04       94.4, 80.7    ``clknet_leaf_76_core_clock_regs`` 1        ``clknet_leaf_54_fec_clock`` 4              ``clknet_leaf_19_apb_clock`` 86
north_band_c05       111.3, 79.4   ``clknet_leaf_130_core_clock_regs`` 1       ``clknet_leaf_48_fec_clock`` 1              ``clknet_leaf_19_apb_clock`` 102
north_band_c06       134.7, 78.6   ``clknet_leaf_172_core_clock_regs`` 1       ``clknet_leaf_105_fec_clock`` 3             ``clknet_leaf_19_apb_clock`` 124
north_band_c07       155.6, 80.5   ``clknet_leaf_155_core_clock_regs`` 5       ``clknet_leaf_152_fec_clock`` 1             ``clknet_leaf_19_apb_clock`` 147
north_band_c08       11.3, 92.9    ``clknet_leaf_42_core_clock_regs`` 21       ``clknet_leaf_169_fec_clock`` 50            ``clknet_leaf_12_apb_clock`` 83
north_band_c09       31.7, 92.9    ``clknet_leaf_42_core_clock_regs`` 2        ``clknet_leaf_169_fec_clock`` 30            ``clknet_leaf_5_apb_clock`` 87
north_band_c10       53.8, 94.0    ``clknet_leaf_49_core_clock_regs`` 2        ``clknet_leaf_169_fec_clock`` 7             ``clknet_leaf_17_apb_clock`` 86
north_band_c11       70.5, 92.1    ``clknet_leaf_50_core_clock_regs`` 1        ``clknet_leaf_1_fec_clock`` 2               ``clknet_leaf_21_apb_clock`` 85
north_band_c12       94.9, 94.0    ``clknet_leaf_110_core_clock_regs`` 4       ``clknet_leaf_22_fec_clock`` 0              ``clknet_leaf_19_apb_clock`` 100
north_band_c13       115.1, 91.8   ``clknet_leaf_118_core_clock_regs`` 7       ``clknet_leaf_73_fec_clock`` 1              ``clknet_leaf_19_apb_clock`` 118
north_band_c14       135.1, 94.0   ``clknet_leaf_146_core_clock_regs`` 6       ``clknet_leaf_96_fec_clock`` 1              ``clknet_leaf_19_apb_clock`` 140
north_band_c15       156.1, 93.2   ``clknet_leaf_147_core_clock_regs`` 13      ``clknet_leaf_129_fec_clock`` 1             ``clknet_leaf_19_apb_clock`` 160
south_strip_c00      12.8, 8.4     ``clknet_leaf_2_core_clock_regs`` 3         ``clock_trim_net_1`` 80                     ``clknet_leaf_9_apb_clock`` 1
south_strip_c01      32.6, 7.0     ``clknet_leaf_383_core_clock_regs`` 1       ``clock_trim_net_1`` 59                     ``clknet_leaf_5_apb_clock`` 1
south_strip_c02      54.3, 6.5     ``clknet_leaf_357_core_clock_regs`` 2       ``clock_trim_net_1`` 37                     ``clknet_leaf_22_apb_clock`` 1
south_strip_c03      78.1, 7.6     ``clknet_leaf_350_core_clock_regs`` 1       ``clock_trim_net_1`` 14                     ``clknet_leaf_19_apb_clock`` 1
===================  ============  ==========================================  ==========================================  ==========================================

Release 2.2
===========

Release 2.2 is a new layout of the compact derivative on release 2.1's outline, pins, regions, power grid and spare
clusters, built from the RTL with three patches after ECO 1's (record *Release 2.2*). Four things change at the
registers:

- ``LANE_STATUS[s]`` bit 3 is set only when lane s leaves LOCKED by its fourth consecutive miss. A lane that leaves
  LOCKED because you disable it, by a ``LANE_ENABLE`` write or by ``presetn``, keeps the bit as it was. In a
  point-to-multipoint network the host enables and disables lanes as subcarriers are assigned to the leaf, and the bit
  is an alarm for a loss of the received signal, not for a change that the host made itself.
- ``ID`` reads ``0x44465202``, where releases 1.1 to 2.1 read ``0x44465201``.
- A lane in VERIFY follows the reference's frame number, and the reference holds through a handover, so numbering is
  continuous across every anchor handover. That includes a lane that locks just before the anchor leaves and an
  anchor that you disable.
- The register file samples the bridges' acknowledges without a reset. After ``presetn``, a domain whose clock is
  stopped gets the reset configuration once its clock runs again, with ``STATUS`` bit 8 or 9 at 1 until then, and a
  snapshot read of it ends after 32 wait states with ``pslverr`` and the clock-lost bit set.

The texts of these behaviours are in the release's copies of *Deframer interface* and *Receive deframer
specification*, which ``make compact-source`` writes to ``build/compact/source/doc``. Two constraint changes reach the
hand-off constraints:

- In shift the case analysis holds the scan flops' ``SE`` pins at 1, and ``scan_en`` has an input delay of half the
  ``scan_clk`` period like the other ports. A case on ``scan_en`` would also hold the lane clock gates' test enable at
  1, where the kit's Liberty gives the gate no rising clock arc, and the lane registers would drop out of shift timing
  at the top level.
- The Gray pointer bits are bounded to 700 ps at their synchronisers, and no other exception names those pins.

The ports, pins, pin order, outline, clocks, supply and spare clusters are release 2.1's. Every cell is placed again,
so every mask changes, and the figures below replace release 2.1's (``make integration-tables`` on the release run's
views). ``make compact-views`` writes the views to ``build/compact/views``, with the spare report ``spares.csv``. The
table of clock leaf nets near each spare cluster in section Using the spares is release 2.1's; print it for this
layout with ``make compact-spare-clocks`` before you use a spare flip-flop.

.. list-table:: Clock insertion at the block pins, earliest register / mean / latest register, in ps, release 2.2 release run (7b2e183)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 174.1 / 191.4 / 216.3
     - 134.7 / 148.2 / 167.5
     - 114.0 / 125.4 / 142.5
   * - ``clk_fec``
     - 142.1 / 153.8 / 181.9
     - 113.6 / 123.4 / 147.4
     - 97.8 / 107.6 / 129.5
   * - ``pclk``
     - 90.4 / 98.0 / 104.7
     - 70.2 / 76.3 / 81.6
     - 59.5 / 65.0 / 69.6
   * - ``scan_clk`` (shift)
     - 143.4 / 188.2 / 228.8
     - 114.8 / 146.7 / 174.4
     - 98.9 / 124.7 / 144.7

.. list-table:: Data port budgets as written in the hand-off constraints, in ps, release 2.2 release run (7b2e183)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Delay
     - SS
     - TT
     - FF
   * - ``rx_*`` input, ``-max`` (360 ps budget)
     - 567.8
     - 520.7
     - 494.9
   * - ``rx_*`` input, ``-min`` (0 ps budget)
     - 175.1
     - 135.8
     - 115.9
   * - ``fec_*`` output, ``-max`` (410 ps budget)
     - 242.9
     - 276.5
     - 293.8
   * - ``fec_*`` output, ``-min`` (0 ps budget)
     - -140.6
     - -113.3
     - -99.1

Release 2.3
===========

Release 2.3 is ECO 3, an edit of release 2.2's routed layout (record *ECO 3 on release 2.2: numbering after no
lock*). It changes one thing at the registers. When no lane is locked, the frame reference clears to frame 0, and a
lane that locks next, or verifies with it, starts from frame 0 (specification, section Frame reference).
``REFERENCE`` bits 2:0 and 7:4 read 0 while bit 3 is 0. In release 2.2 a new numbering could start from the number
of the one before it in two cases: a lane that locked in the cycle after the first lock of the new numbering, or in
the cycle after the last lock was lost, took the old number, and a handover to it before its first frame end carried
that number on. ``REFERENCE`` bits 7:4 then read the old number while bit 3 was 0. ``ID`` still reads
``0x44465202``.

The 12 new cells sit in the frame reference, in fill sites. No released cell moved or changed, and the ports, pins,
pin order, outline, clocks, supply, spare clusters and scan chains are release 2.2's. Because the new cells take fill sites and
their route ran on M2 to M7, the masks change from the base layers to M7: ``scripts/mask_changes.py`` on release
2.2's GDS and this release's lists 22 layers (Active, GCut, LIG, LISD, SDT, V0, M1 to M7 with V1 to V6, and the pin
and text layers well.pin, P_SUB.pin and M1.pin). M8 and M9, the power grid, are release 2.2's. ``make numbering-views`` writes the views to ``build/numbering/views``, with the spare report ``spares.csv``.
Their pin table is release 2.2's byte for byte, and the tables below (``make integration-tables`` on the release's
views) equal release 2.2's except one figure, the earliest ``scan_clk`` register at FF (99.0 against 98.9 ps).

.. list-table:: Clock insertion at the block pins, earliest register / mean / latest register, in ps, release 2.3 run (c06d91f)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 174.1 / 191.4 / 216.3
     - 134.7 / 148.2 / 167.5
     - 114.0 / 125.4 / 142.5
   * - ``clk_fec``
     - 142.1 / 153.8 / 181.9
     - 113.6 / 123.4 / 147.4
     - 97.8 / 107.6 / 129.5
   * - ``pclk``
     - 90.4 / 98.0 / 104.7
     - 70.2 / 76.3 / 81.6
     - 59.5 / 65.0 / 69.6
   * - ``scan_clk`` (shift)
     - 143.4 / 188.2 / 228.8
     - 114.8 / 146.7 / 174.4
     - 99.0 / 124.7 / 144.7

.. list-table:: Data port budgets as written in the hand-off constraints, in ps, release 2.3 run (c06d91f)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Delay
     - SS
     - TT
     - FF
   * - ``rx_*`` input, ``-max`` (360 ps budget)
     - 567.8
     - 520.7
     - 494.9
   * - ``rx_*`` input, ``-min`` (0 ps budget)
     - 175.1
     - 135.8
     - 115.9
   * - ``fec_*`` output, ``-max`` (410 ps budget)
     - 242.9
     - 276.5
     - 293.8
   * - ``fec_*`` output, ``-min`` (0 ps budget)
     - -140.6
     - -113.3
     - -99.1

Estimates
=========

The SRAM (``fakeregfile_128x64``) has one typical view, which serves at every corner with a 10% derate. The block's own
setup and hold on the paths to and from its SRAMs, the SRAM clock pins' part of the skew, and the SRAMs' share of the
power and the IR drop (3 mW each) rest on that view and are estimates. The port arcs of the timing models start or
end at flops, and none passes through an SRAM.
