# Clock nets near each spare cluster, for the integration notes (section Spare cells)
# Usage: DATABASE=FILE RUN=TEXT openroad -exit -no_init scripts/spare_clocks.tcl, from the project's root, on a
# final database with spares. Prints a reStructuredText table: for each cluster its middle and, for clk_core,
# clk_fec and pclk, the leaf net of the built tree with the register clock pin nearest that middle, ungated, and its
# distance (Manhattan, um). A leaf net is a tree net that reaches register clock pins; one behind a clock gate is
# gated and left out, since a flop there would follow the gate's enable.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source scripts/spare_rules.tcl

# Register clock pins of each clock, on ungated leaf nets, traced from the port through buffers, inverters and the
# clock multiplexers; clock gates end the trace
set sinks [dict create]
foreach clock {clk_core clk_fec pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "spare_clocks: clock port $clock not found"
  }
  set queue [list [$port getNet]]
  set done {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $done [$net getId]]} {
      continue
    }
    dict set done [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$pin eq "CLK" && [regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set box [$inst getBBox]
        dict lappend sinks $clock [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        continue
      }
      if {[string match ICG* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {![dict exists $sinks $clock]} {
    error "spare_clocks: no ungated register on $clock"
  }
}

# Middles of the clusters
set clusters [dict create]
foreach inst [$block getInsts] {
  set cluster [spare_cluster_of [$inst getName]]
  if {$cluster ne ""} {
    dict lappend clusters $cluster [$inst getBBox]
  }
}
if {[dict size $clusters] == 0} {
  error "spare_clocks: no spare in the database"
}

puts ".. Printed by scripts/spare_clocks.tcl (make compact-spare-clocks) from $::env(RUN)."
puts ""
set bar [string repeat = 42]
set rule "===================  ============  $bar  $bar  $bar"
puts $rule
puts [string trimright [format "%-19s  %-12s  %-42s  %-42s  %-42s" Cluster "Middle, um" "clk_core, um" "clk_fec, um" "pclk, um"]]
puts $rule
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set boxes [dict get $clusters $cluster]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [expr {($left + $right) / 2.0}]
  set y [expr {($bottom + $top) / 2.0}]
  set cells {}
  foreach clock {clk_core clk_fec pclk} {
    set best ""
    foreach sink [dict get $sinks $clock] {
      lassign $sink net sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    lappend cells [format "``%s`` %.0f" [lindex $best 0] [expr {[lindex $best 1] / $dbu}]]
  }
  puts [string trimright [format "%-19s  %-12s  %-42s  %-42s  %-42s" [string range $cluster 6 end] \
    [format "%.1f, %.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]] {*}$cells]]
}
puts $rule
