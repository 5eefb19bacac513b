# Flow checks after global placement
source flow/setup.tcl
read_db $build/4_gplace.odb
apply_settings
set block [ord::get_db_block]
set mode $::env(MODE)
set sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
set failures {}

# Read the constraints and refuse any name or option that matched nothing
tee -quiet -variable messages [list read_sdc $sdc]
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-\d+.*(not found|no valid|matches no|ignored)} $line]} {
    lappend failures "constraint: $line"
  }
}

# Count endpoints that no check or path delay times
tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $messages \n] {
  set pin [string trim $line]
  if {![regexp {^\S+/\S+$} $pin]} {
    continue
  }
  tee -quiet -variable path [list report_checks -to [get_pins $pin] -path_delay max -format end]
  if {[string match "*No paths found*" $path]} {
    incr unconstrained
    lappend failures "unconstrained endpoint: $pin"
  }
}
puts "checks: $mode has $unconstrained unconstrained endpoints"

# Hold every Gray pointer first stage to the 700 ps bound on each path from the other clock
# The bound is read from the timed paths rather than the SDC, because where two path delays name one pin the timer
# keeps only the later one. The stage's own reset reaches the pin from its own clock and is left aside.
if {$mode eq "func"} {
  set pointer_pins [get_pins -hierarchical *_pointer_synchronizer/metastable*/D]
  if {![llength $pointer_pins]} {
    lappend failures "pointer bound: no pin matches *_pointer_synchronizer/metastable*/D"
  }
  set bounded 0
  foreach pin $pointer_pins {
    set name [get_full_name $pin]
    tee -quiet -variable report [list report_checks -to $pin -path_delay max -format full -digits 3 \
      -group_path_count 8 -endpoint_path_count 8]
    set bounds {}
    foreach path [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
      set launch ""
      set capture ""
      regexp {^[^\n]*\n[^\n]*clocked by (\S+)\)} $path -> launch
      regexp {Endpoint:[^\n]*\n[^\n]*clocked by (\S+)\)} $path -> capture
      if {$launch ne $capture} {
        lappend bounds [expr {[regexp {(\S+)\s+\S+\s+max_delay\n} $path -> bound] ? "max_delay $bound" : "no max_delay"}]
      }
    }
    set bounds [lsort -unique $bounds]
    if {![llength $bounds]} {
      lappend failures "pointer bound: $name has no timed path from another clock"
    } elseif {$bounds ne [list "max_delay 700.000"]} {
      lappend failures "pointer bound: $name has [join $bounds { and }] from another clock, not 700 ps"
    } else {
      incr bounded
    }
  }
  puts "checks: $mode has $bounded of [llength $pointer_pins] pointer first stages bounded at 700 ps"
}

# Macros placed and fixed inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net, and each supply net whole
# Cells are not yet on their rows, so the grid is judged without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply net $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "checks: $mode failed with [llength $failures] findings"
  exit 1
}
puts "checks: $mode passed"
