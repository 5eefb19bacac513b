====
Runs
====

Each run that decided something has a record of its own. Figures are at SS (0.63 V, 100 C) with ideal clocks unless
the row says otherwise.

====================================  ==============  ==============  =============  ======  ========  ======  ================
Run                                   Stage reached   WNS core / fec  TNS core/fec   Hold    Overflow  DRC     Cells, um2
====================================  ==============  ==============  =============  ======  ========  ======  ================
*Trial placement at length 24*        placed          -0.5 / +4.0     -0.5 / 0       n/a     not run   n/a     58,151, 8,041
*Placement at length 16*              placed          -141.5/-211.8   -41.0k/-47.5k  n/a     not run   n/a     51,801, 7,170
(no record) read sides in band        global place    GPL-0305 stop                          not run
(no record) north-row writes moved    global place    GPL-0305 stop                          not run
*Read sides in the north band*        placed          0.0 / +2.4      0 / 0          n/a     not run   n/a     52,138, 7,247
Back-end trial, length 16 placement   detailed route  -213.0/-190.5   after CTS      -88.1   6,333     65,254  n/a
*Scan chains and clock trees*         route pass 0    -3.9 / +0.7     -3.9 / 0       +1.4    3         46,504  55,222, 7,932
*First full pass*                     GDS, signoff    -37.2 / -44.2   -260 / -781    -10.7   0         5,335   55,613, 7,962
*Closure pass*                        route pass 1    -228.7 / +17.3  -1,490 total   -43.7   5         39,015  56,717, 8,043
*Rebuild from the new placement*      route pass 0    -23.3 / +22.5   -35.8 total    -0.6    3         44,204  56,556, 8,028
*Route trial, released placement*     GDS, signoff    +15.0 / +15.0   0 / 0          +6.1    0         0       not counted
*Closure build*                       GDS, signoff    +68.5 / +17.6   0 / 0          +0.1    0         0       55,805, n/a
*Clock trim test*                     GDS             +76.4 / +23.1   0 / 0          -3.5    0         0       not counted
*Closure build 2*                     GDS, signoff    +31.3 / +22.0   0 / 0          +0.9    0         0       56,524, 8,015
*Release candidate 1*                 GDS, signoff    +25.2 / +18.4   0 / 0          +4.3    0         0       56,525, 8,015
*Release 1.0*                         GDS, signoff    +57.0 / +14.1   0 / 0          +2.4    0         0       56,575, 8,022
*ECO route, abutting cells*           ECO pass 2      not timed       n/a            n/a     n/a       145     +55 cells
*ECO route, fill margins*             ECO pass 4      not timed       n/a            n/a     n/a       102     +55 cells
*ECO route, rules off*                ECO, 2 tries    not timed       n/a            n/a     n/a       24      +55 cells
*ECO route, windowed attempts*        ECO, 2 tries    not timed       n/a            n/a     n/a       21      +55 cells
*ECO route, clear M2 sites*           ECO, 2 tries    not timed       n/a            n/a     n/a       6       +55 cells
*ECO route, neighbours stripped*      ECO, 2 tries    not timed       n/a            n/a     n/a       6       +55 cells
*ECO 1 on release 1.0*                GDS, signoff    +53.4 / +14.1   0 / 0          +2.7    n/a       0       +55 cells
*ECO 1 on release 1.0*, release run   GDS, signoff    +53.4 / +14.1   0 / 0          +2.7    n/a       0       +55 cells
*Compact placement*, runs 1 to 3      global place    GPL stall or    n/a            n/a     not run   n/a     49,157, 7,239
                                                      GPL-0305
*Compact placement*, run 4            placed          +84.0 / +3.1    0 / 0          n/a     0         n/a     49,157, 7,239
*Compact, first full run*             GDS, signoff    +18.1 / +25.4   0 / 0          +0.6    0         0       55,719, 7,936
*Compact, release 2.0*                GDS, signoff    +18.1 / +25.4   0 / 0          +0.6    0         0       55,719, 7,936
*Spares*, on release 2.0's placement  legalised       n/a             n/a            n/a     not run   n/a     +572 spares
*Spares*, first full run              scan (stopped)  not timed       n/a            n/a     not run   n/a     49,157, 7,239
*Spares*, second full run             last repair     +15.6 / +21.7   0 / 0          -10.9   0         0       55,931, n/a
                                      (stopped)
*Spares*, release 2.1 candidate       GDS, signoff    +15.6 / +21.7   0 / 0          +1.6    0         0       55,936, 7,952
*Spares*, release 2.1                 GDS, signoff    +15.6 / +21.7   0 / 0          +1.6    0         0       55,936, 7,952
*ECO 2*, scratch routes 1 and 2       ECO route       not timed       n/a            n/a     n/a       0       +0 cells
*ECO 2*, scratch route 3              ECO splice      not timed       n/a            n/a     n/a       0       +0 cells
*ECO 2*, release 2.2 candidate        GDS, signoff    +15.5 / +21.7   0 / 0          +1.5    n/a       10      55,936, 7,952
*Release 2.2*                         GDS, signoff    +20.1 / +31.8   0 / 0          +2.0    0         0       55,905, 7,952
*ECO 3*, first layout                 last repair     not timed       n/a            n/a     n/a       0       +5 cells
*ECO 3*, release 2.3                  GDS, signoff    +20.1 / +31.8   0 / 0          +2.0    n/a       0       +12 cells
====================================  ==============  ==============  =============  ======  ========  ======  ================

The cell area is that of the synthesised cells on the floorplan, and after the clock tree that of the repaired
database. In the clock-tree row, timing is that of the repaired tree with estimated wires, hold is the worst of both
modes at FF, the overflow is that of the global route of the repaired tree, and the DRC count is the router's markers
after its first pass. In the full-pass row, timing is routed and extracted (``make final``), hold is the worst of both
modes at FF, and the DRC count is the capped router's markers. In the closure-pass row, timing is that of global routes after
repair (``flow/route.tcl``, TNS of both clocks together, hold at FF), and the DRC count is the router's after its second pass (first pass in the rebuild row). Both rows of ``runs/released_l16.rst`` give routed and extracted timing and the router's final count: the
route trial's as the ECO's two-corner session read it (worst of both clocks), the closure build's one corner a session
(``flow/timing.tcl``), with hold the worst of both modes (``shift`` at FF); its cell count is that after repair on global
routes. The rows of ``runs/signoff_l16.rst`` (clock trim test, closure build 2) are read the same way, with their
cells and area from the final database; the clock trim test's hold is that of ``shift`` at FF, which missed. The rows of
``runs/release_1_0.rst`` are read the same way; sign-off read their worst hold (``shift`` at FF) at +3.6 and +1.1 ps.
``runs/routed.png`` is the picture of the release 1.0 run. ``runs/placed.png`` is the picture of the last placed
run, written by ``flow/image.tcl`` and scaled to 800 pixels wide.
The ECO rows are the routes of ECO 1's edit on the release 1.0 database (``runs/eco_router.rst``), with the
router's markers at their end. Only the last two wrote a database; their timing is ``flow/timing.tcl`` on the ECO's SPEF,
with hold the worst of both modes (``shift`` at FF), and their record is ``runs/eco_1.rst``. The release run is the
clean clone of commit ``e144165`` that made release 1.1, recorded in the same file.
The compact rows are the derivative's placements on its own outline (``runs/compact_placement.rst``), with the
overflow of the placement report's global route, and its full runs (``runs/compact_2_0.rst``), read as the release
rows are, with the overflow of the global route after repair. The first full run failed sign-off on slew and on the
die-area goal's rounding; the release run passed.
The spare rows are release 2.1's runs (``runs/spares_2_1.rst``), read as the compact rows are; their cells leave the
spares out. The second full run's hold is that of ``shift`` at FF before the last repair, which added five buffers;
its figures after that repair are the candidate's, whose stages from the fill onward ran again in the same folder.
The release 2.1 row is the release run, a clean clone of commit ``285fe16`` built from an empty folder.
The ECO 2 rows are the scratch routes of metal-only ECO 2 on release 2.1's final database (``runs/metal_eco_2.rst``),
with the router's markers at their end. Routes 1 and 2 wrote no usable database (a script stop, and changed nets held by
a name misread), route 3 routed the first edit, whose changes of nets above M4 ended it, and the candidate is the
edit that leaves those nets as they are, after five routes again; its DRC count is the sign-off routing check's
markers. Its cells and area are release 2.1's, since no cell changes.
The release 2.2 row is its release run (``runs/release_2_2.rst``), a new layout of the compact flow, read as the
spare rows are, with the overflow of the global route after repair and the sign-off routing check's markers.
The ECO 3 rows are edits of release 2.2's final database (``runs/eco_3.rst``), read as the ECO 1 rows are. The first
layout had only the register clear and was not signed off; its DRC count is its route's markers at the end. The
release 2.3 row is the layout with both mends, whose DRC count is the sign-off routing check's markers.
