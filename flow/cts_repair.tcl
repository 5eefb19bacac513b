# Timing repair after the clock tree
source flow/corners.tcl
read_db $build/6_1_tree.odb
apply_settings

# Read the constraints with the tree built, so that port budgets follow its arrivals
# The session is fresh because a second reading of the constraints would carry the first one's exceptions
# into every arrival that the port budgets measure, which takes tens of minutes. scan_en is left free so
# that the chain links get their hold repaired in the functional clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "cts: before repair"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at SS, then hold at FF with a margin
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
join_regions
detailed_placement
check_placement
estimate_parasitics -placement

# Report the worst paths per clock
puts "cts: after repair"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_fec pclk} {
  foreach delay {max min} {
    report_checks -path_delay $delay -path_group $clock -format end -group_path_count 1
  }
}
report_clock_skew -digits 1

check_supplies
write_db $build/6_2_repair.odb
