# Hold repair in shift
# In shift, scan_clk drives all three trees, so the paths between domains become paths of one clock with the
# trees' difference as skew, and the chains' links are timed on scan_clk. Hold is repaired here at FF with the
# shift constraints. As in flow/timing.tcl, the case on scan_en moves to the scan flops' SE pins, so that scan_clk
# passes the lane clock gates while the flops still select their scan inputs.
source flow/corners.tcl
read_db $build/6_2_repair.odb
apply_settings
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "shift: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_timing -hold -hold_margin 8 -max_buffer_percent 10
join_regions
detailed_placement
check_placement
estimate_parasitics -placement
puts "shift: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -format end -group_path_count 5

check_supplies
write_db $build/6_cts.odb
