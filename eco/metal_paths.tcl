# Metal-only ECO 2: slack of the changed paths, before or after the edit

# DATABASE and SPEF name the layout and its parasitics, MODE and CORNER the case, NETS the edit's list of changed
# nets, REPORT the table to write. Setup is read at every lock-lost flop's D and at read data bits 0 and 1, and
# hold on every path through each changed net that the database holds, one row per endpoint. Nets of the edit that
# the database lacks (the new ones, before the edit) are left out and listed.
set mode $::env(MODE)
source flow/compact/corner.tcl
read_db $::env(DATABASE)
apply_settings
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]

# Let scan_clk through the lane clock gates in shift, as the flow's timing does
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
}

set report [open $::env(REPORT) w]
puts $report "# Slack of the paths that metal-only ECO 2 changes, written by eco/metal_paths.tcl"
puts $report "# $::env(DATABASE), $mode at $corner"
puts $report "check,net,endpoint,slack_ps"

# Setup at the changed registers' D pins
set endpoints {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend endpoints "u_lanes/g_lane\[$lane\].lock_lost_reg/D"
}
lappend endpoints "u_registers/prdata\[0\]_reg/D" "u_registers/prdata\[1\]_reg/D"
set worst_setup ""
foreach endpoint $endpoints {
  set ends [find_timing_paths -to [get_pins $endpoint] -path_delay max]
  if {![llength $ends]} {
    puts $report "setup,,$endpoint,untimed"
    continue
  }
  set slack [get_property [lindex $ends 0] slack]
  puts $report [format "setup,,%s,%.1f" $endpoint $slack]
  if {$worst_setup eq "" || $slack < $worst_setup} {
    set worst_setup $slack
  }
}

# Hold on every path through each changed net, worst per endpoint
set file [open $::env(NETS)]
set lines [split [string trim [read $file]] \n]
close $file
set missing {}
set worst_hold ""
set rows 0
foreach line $lines {
  set name [lindex $line 0]
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    lappend missing $name
    continue
  }
  set ends [find_timing_paths -through $net -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    set slack [get_property $end slack]
    puts $report [format "hold,%s,%s,%.1f" $name [get_full_name [get_property $end endpoint]] $slack]
    incr rows
    if {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
}
close $report
puts [format "paths: %s %s, setup at the changed registers %s ps, hold through the changed nets %s ps on %d endpoints" \
  $mode $corner $worst_setup $worst_hold $rows]
if {[llength $missing]} {
  puts "paths: [llength $missing] nets not in this database: [join $missing { }]"
}
