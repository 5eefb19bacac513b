# Global routing with repair
source flow/corners.tcl
read_db $build/6_cts.odb
apply_settings
set block [ord::get_db_block]
set reports $build/reports

# Read the constraints with the tree built, so that port budgets follow its arrivals
# scan_en is left free, as in the repair after the tree, so that the chain links keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# Route globally on M2 to M7, leaving M8 and M9 to the supply mesh
# Extra rounds against overflow are capped at 5, because on this floorplan 26 rounds ran for 40 minutes
# without clearing it, and the router then repeats them for every clock net that it strips of its rule.
# The router's pin access comes first, so that global routes start from the access points that it will use.
pin_access
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
puts "route: before repair on global routes"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Delay the clock sinks that the global routes' parasitics show as early, ahead of the timing repairs
# The design is then routed globally again from scratch, with the parasitics estimated from placement meanwhile:
# with the global routes' estimate left standing over the new cells, both an incremental and a full global route
# stopped with EST-0104 (inconsistent parasitics state).
source flow/clock_trim.tcl
join_regions
detailed_placement
estimate_parasitics -placement
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

# Repair slew and capacitance, then setup at SS and hold at FF, on the global routes' parasitics
# The margins cover what the routed and extracted layout lost against global routes. At 10% the release
# candidate's extracted wires still put 31 pins over 288 ps at SS, which the ECO stage's Vt swaps mend, and one
# over the SDC's 320 ps: 327 ps at a NOR2 input 100 um from the SDFHx1 that drives it, already SLVT, whose wire the
# global routes had estimated at least 13% lighter. Wider drivers have other footprints, which the ECO stage cannot
# place without the router, so the margin is 20% here.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 4
join_regions
detailed_placement

# Route globally again, from scratch
# Incremental global routes of the repaired nets ran for over half an hour around the few overflowing tiles,
# while a full global route takes minutes.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
puts "route: after repair on global routes"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_fec pclk} {
  foreach delay {max min} {
    report_checks -path_delay $delay -path_group $clock -format end -group_path_count 1
  }
}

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

write_guides $build/route.guide
check_supplies
write_db $build/6_1_global_route.odb
