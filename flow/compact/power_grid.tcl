# Compact power grid
source flow/setup.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array over the block
# The chip's bumps sit in the middle of 25 x 50 um cells counted from the die's lower-left corner, VSS and VDD in
# turn along each row and between rows, so each net has a bump every 50 um. Every bump whose middle lies over the
# die feeds it: the compact die keeps the released die's 14 bumps, the east column 3 um inside its edge. On M9
# each bump column gets a VDD strap 3.125 um west of it and a VSS strap 3.125 um east, where the core allows.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set bump_columns {}
for {set x 12.5} {$x < $die_width} {set x [expr {$x + 25}]} {
  lappend bump_columns $x
}
set bump_rows {}
for {set y 25.0} {$y < $die_height} {set y [expr {$y + 50}]} {
  lappend bump_rows $y
}
set mesh_pitch 12.5
set mesh_offset [expr {fmod(12.5 - 3.125 - $core_left, $mesh_pitch)}]

# Core grid
# The mesh on M8 and M9 spreads the bump current, most of which the SRAMs draw, and its straps are as wide as the
# layers allow: 2 um on M8 (the LEF's maximum) and 4 um on M9, since the kit's deck flags anything wider there
# (M9.W.5, found on 5.5 um straps). M5 and M6 follow the platform's own grid (5.4 um), and M7 runs under the M9
# straps of each bump column.
# With M5 and M6 every 10.8 um (0.12 and 0.16 um wide), M7 every 25 um and a thinner mesh, the closure build dropped
# 5.3% on VDD and 5.8% on VSS in sign-off at 116 mW, against 3%. Its routed layout left M5 to M7 at 27%, 17% and 6%
# of their tracks, and a study on it with M5, M6 and M7 lossless in turn took 1.6, 1.5 and 0.9 points off VDD's drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] -pitch $mesh_pitch \
  -offset $mesh_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 4.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing [expr {$mesh_pitch / 2 - 4.0}] -pitch $mesh_pitch \
  -offset $mesh_offset

# Via spacing on V6 and V8 needs wider cut pitches than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Sign-off gives each SRAM 9.2 mW (its Liberty's 6.2 mW and 3 mW more), 13 mA through its M4 pins. Four strap pairs
# on M5 cross the pins, and via stacks of up to six rows take them straight up to the M8 mesh, which keeps M6 over
# the macro free for the signals that cross it. With two pairs and two rows the stacks alone cost 0.9 points of
# drop. The grid has no halo, because the core straps that a halo cuts leave a channel between the SRAM rows that
# pdngen cannot repair.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.829 -pitch 2.09 -offset 0.3 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Report the feed points for sign-off
# Each bump feeds its net where the nearest M9 strap of that net crosses the nearest M8 strap of it.
foreach net {VDD VSS} {
  set points {}
  foreach y $bump_rows {
    foreach x $bump_columns {
      set bump [expr {round(($x - 12.5) / 25 + ($y - 25) / 50)}]
      if {($bump % 2 ? "VDD" : "VSS") ne $net} {
        continue
      }
      set feed_x 1e9
      set feed_y 1e9
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set layer [[$box getTechLayer] getName]
          set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {$layer eq "M9" && abs($centre_x - $x) < abs($feed_x - $x)} {
            set feed_x $centre_x
          }
          if {$layer eq "M8" && abs($centre_y - $y) < abs($feed_y - $y)} {
            set feed_y $centre_y
          }
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $feed_x $feed_y]
    }
  }
  puts "power_grid: sources.$net = \[[join $points {, }]\]"
}

check_supplies
write_db $build/3_pdn.odb
