# Placement reports
source flow/setup.tcl
set mode $::env(MODE)
read_db $build/5_place.odb
apply_settings
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
estimate_parasitics -placement
set reports $build/reports
set block [ord::get_db_block]

# Worst path, WNS and TNS per clock at SS
# Endpoints are grouped by their capturing clock, and TNS sums the violating ones.
proc clock_slack {clock} {
  tee -quiet -variable worst_text [list report_checks -path_delay max -path_group $clock -group_path_count 1 -format end]
  set worst 0.0
  regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $worst_text -> worst
  tee -quiet -variable violating [list report_checks -path_delay max -path_group $clock -group_path_count 1000000 \
    -slack_max 0 -format end]
  set total 0.0
  foreach line [split $violating \n] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}
set summary [open $reports/timing_$mode.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/worst_${mode}_$name.txt
  lassign [clock_slack $name] worst total
  puts $summary [format "%-6s %-9s WNS %8.1f ps  TNS %10.1f ps" $mode $name $worst $total]
}
close $summary
puts [exec cat $reports/timing_$mode.txt]
report_tns -digits 1
report_worst_slack -max -digits 1
if {$mode eq "shift"} {
  exit
}

# Utilisation of the core and of each region
set dbu [$block getDbUnitsPerMicron]
report_design_area
set file [open $reports/utilisation.txt w]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  foreach inst [[$block findGroup [$region getName]] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set region_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  puts $file [format "%-12s %7.0f um2 of cells in %7.0f um2  %5.1f%%" [$region getName] $area $region_area [expr {100 * $area / $region_area}]]
}
close $file
puts [exec cat $reports/utilisation.txt]

# Cells by threshold voltage
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set file [open $reports/threshold_voltage.txt w]
dict for {flavour count} $flavours {
  puts $file [format "%-3s %6d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file
puts [exec cat $reports/threshold_voltage.txt]

# Static IR drop with each SRAM at 3 mW
# The platform gives M8 and M9 no resistance; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
set_power_activity -global -activity 0.2
report_power > $reports/power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
}

# Global-route congestion, with a bounded effort so that the report ends
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt -verbose
