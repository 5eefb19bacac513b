=========================================
Closure pass: pin access, supplies and ECO
=========================================

The frozen RTL (last change ``25c823a``) on the frozen outline, rebuilt from the floorplan at 8 threads with the
flow of commit ``f881d25`` and the stage scripts named below. This record takes the first full pass's misses class by
class. Figures without a corner are at SS.

Router markers of the first full pass
=====================================

``flow/plot_markers.tcl`` draws a router report over the floorplan (``runs/markers_full_l16.png``: end-of-line
keep-outs red, rectangle-only shapes blue, shorts black, metal spacing orange, end-of-line spacing purple, cut spacing
green). The capped route's 5,335 markers fall in two places:

- along the pin edges of all eight SRAMs (4,050 markers, every one on a net of an SRAM pin: ``write_mask``,
  ``read_data``, ``write_data``, addresses), on M4 and M5;
- in two clusters at the north and south ends of lane strips 2 and 5, on M2 and M3 (about 700 markers and most of
  the 206 shorts).

The SRAM pins are 24 nm squares at the macro's edge on a 144 nm pitch. The floorplan had placed the macros at
y = 46.590 and 7.050 um, which put every pin centre 30 nm off the M4 track grid (origin 12 nm, pitch 48 nm), and their
x 28 to 36 nm off the M5 tracks. Every wire into a pin then needed a jog, which is what the rectangle-only and
end-of-line markers mark. ``flow/floorplan.tcl`` now moves each SRAM by less than a track so that its pin centres lie on
the M4 and M5 tracks (each column moves only towards its own pin side, so that back-to-back pairs never overlap).

The lane clusters sit where placement packed the lane logic against the north band and the south strip: in 4 um
tiles the cells fill 85 to 105% of the rows there, against 0 to 20% in the middle of the same strips.

Patches lost to extraction
==========================

Sign-off's ``routing`` check of the first full pass counted 17,130 minimum-area and 10,906 corner-spacing items that
the router had not reported. ``flow/eco.tcl`` had extracted the routed database before writing it, and the extraction
reorders every wire and drops the router's patches: the same database written before and after
``extract_parasitics`` held 108,368 and 893 ``RECT`` patches in its DEF. Extraction now runs in a session of its own
(``flow/extract.tcl``), which writes only the SPEF.

Supplies
========

The eight shift-clock delay buffers were made dont_touch before ``global_connect``, which skips dont_touch cells.
``flow/cts.tcl`` now connects them first, and every stage ends with ``check_supplies`` (``flow/setup.tcl``), which stops
the stage if any cell has a supply pin on no net.

Ports
=====

``flow/scan_chains.tcl`` gives every signal port that meets logic a BUFx2 of its own (872 ports; the four clock ports
lead into the clock multiplexers and are left as they are).
