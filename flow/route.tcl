# Routing and finishing
source flow/setup.tcl

# Read the constraints with ideal clocks, which is quick and enough to mark the clock nets for the router
open_stage 6_cts
set block [ord::get_db_block]
set reports $build/reports

# Route globally on M2 to M7, leaving M8 and M9 to the supply mesh
# Extra rounds against overflow are capped at 5, because on this floorplan 26 rounds ran for 40 minutes
# without clearing it, and the router then repeats them for every clock net that it strips of its rule.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt
write_guides $build/route.guide
write_db $build/6_1_global_route.odb

# Count congested tiles by placement region
# Tiles outside every region are the SRAMs and their halos.
set dbu [$block getDbUnitsPerMicron]
set areas {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend areas [list [$region getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set congested {}
set text ""
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt]
  set text [read $file]
  close $file
}
foreach {match left bottom right top} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set name outside
  foreach area $areas {
    lassign $area region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set name $region
    }
  }
  dict incr congested $name
}
set file [open $reports/congestion_by_region.txt w]
puts $file "region        congested tiles"
dict for {name count} $congested {
  puts $file [format "%-12s  %6d" $name $count]
}
close $file
puts "route: congested tiles by region"
puts [exec cat $reports/congestion_by_region.txt]

# Check antennas, and repair only what the rules flag
# ASAP7's technology LEF carries no antenna rules, so this normally finds nothing.
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
puts "route: $antenna_nets nets break an antenna rule after global routing"
if {[string is integer -strict $antenna_nets] && $antenna_nets > 0} {
  repair_antennas -jumper_only
}

# Route in detail on the pinned thread count
# ROUTE_ITERATIONS caps the router's passes where a run must end in time; markers then remain.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $iterations -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $markers DRC markers left by the router"
write_db $build/6_1_route.odb
