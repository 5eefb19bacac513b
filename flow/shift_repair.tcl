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

# Delay each chain's scan input by one buffer after its port buffer
# The scan_in paths run from the south-edge pins to the chains' first flops, and routed they lost more hold at FF
# than the shared margin covers: with the clock trim in place, scan_in[7] ended at -3.5 ps while every other shift
# endpoint kept its margin. An RVT buffer adds about 12 ps at FF, and shift setup has over 4 ns to spare. The
# buffers go in after the repair, since ahead of it the repair only added fewer hold buffers there (sign-off then
# read -1.6 ps at scan_in[7]), and they are dont_touch, so that later repairs keep them.
set block [ord::get_db_block]
set scan_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_delays {}
foreach port [get_ports scan_in*] {
  set buffer [$block findInst port_buffer_[string map {[ _ ] {}} [get_full_name $port]]]
  if {$buffer eq "NULL"} {
    error "shift: no port buffer for [get_full_name $port]"
  }
  set net [[$buffer findITerm Y] getNet]
  set index [llength $scan_delays]
  set delay [odb::dbInst_create $block $scan_delay_master scan_in_delay_$index]
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block scan_in_delay_net_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  lappend scan_delays $delay
}
join_regions
foreach delay $scan_delays {
  $delay setDoNotTouch 1
}
puts "shift: [llength $scan_delays] scan inputs delayed by one buffer"
detailed_placement
check_placement
estimate_parasitics -placement
puts "shift: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -format end -group_path_count 5

check_supplies
write_db $build/6_cts.odb
