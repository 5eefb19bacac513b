# Compact timing after the clock tree
# One session per mode and corner, read as sign-off reads them. STAGE names the database, and SPEF its parasitics
# where extracted; without it wires are estimated from placement.
set mode $::env(MODE)
set stage $::env(STAGE)

source flow/compact/corner.tcl

read_db $build/$stage.odb
apply_settings

# Load the wires before the constraints
# The shift SDC picks the register that its port delays count from as it is read, by the clock arrivals then.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]

# Let scan_clk through the lane clock gates in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the gated lanes would go untimed.
# The case moves from the port to the scan flops' own SE pins, which keeps the capture paths blocked.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
}

# Worst slack and total negative slack per capturing clock
proc clock_slack {clock delay} {
  tee -quiet -variable text [list report_checks -path_delay $delay -path_group $clock -group_path_count 1000000 \
    -format end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list $worst $total $failing]
}

set summary [open $build/reports/timing_${stage}_${mode}_$corner.txt w]
puts $summary [format "%-6s %-3s %-9s %-5s %9s %11s %8s" mode cnr clock check "WNS ps" "TNS ps" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {delay check} {max setup min hold} {
    lassign [clock_slack $name $delay] worst total failing
    if {$worst eq ""} {
      continue
    }
    puts $summary [format "%-6s %-3s %-9s %-5s %9.1f %11.1f %8d" $mode $corner $name $check $worst $total $failing]
    report_checks -path_delay $delay -path_group $name -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $build/reports/worst_${stage}_${mode}_${corner}_${name}_$check.txt
  }
}
close $summary
puts [exec cat $build/reports/timing_${stage}_${mode}_$corner.txt]
report_clock_skew -digits 1
