# Detailed routing
source flow/setup.tcl
read_db $build/6_1_global_route.odb
set reports $build/reports

# Route in detail on the pinned thread count
# ROUTE_ITERATIONS caps the router's passes where a run must end in time; markers then remain.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $iterations -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $markers DRC markers left by the router"
check_supplies
write_db $build/6_1_route.odb
