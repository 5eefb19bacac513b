# Hand-off constraints
# One session per mode and corner. DATABASE names the final database, SPEF its parasitics, SDC the project's
# constraints of MODE, and OUTPUT the plain SDC to write.
set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
set started [clock seconds]
proc progress {message} {
  puts [format "handoff_sdc: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

# Read the corner's twin of every Liberty file that the setup names at SS
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file [string map [list _SS_ _${::corner}_] $file]
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_file read_liberty
progress "read Liberty at $corner"

read_db $::env(DATABASE)
read_spef $::env(SPEF)
progress "read $::env(DATABASE) and $::env(SPEF)"

# Resolve each port budget while the project constraints are read
# A delay given against a reference pin becomes a plain delay from the clock edge at the clock pin. OpenSTA times
# a reference pin with its late clock arrival for -max and its early one for -min, so that arrival is added to an
# input delay and taken from an output delay, which keeps the port slacks of the project constraints. The
# arrivals are measured in this session, with no driving cell on the ports, to match the constraints written.
rename set_input_delay project_set_input_delay
rename set_output_delay project_set_output_delay
rename set_driving_cell project_set_driving_cell
set budgets {}
set references {}
set drivers {}

# Find the early or late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {clock pin side} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  error "handoff_sdc: no $side arrival of $clock at [get_full_name $pin]"
}

proc resolve_budget {command args} {
  set words {}
  set positional {}
  set clock ""
  set reference ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      set clock [lindex $args [incr index]]
      lappend words -clock $clock
    } elseif {$word eq "-reference_pin"} {
      set reference [lindex $args [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend words $word
    } else {
      lappend positional $word
    }
  }
  if {$reference eq ""} {
    return [project_$command {*}$args]
  }
  lassign $positional budget ports
  set pin [get_full_name $reference]
  if {![dict exists $::references $clock]} {
    set early [clock_arrival $clock $reference min]
    set late [clock_arrival $clock $reference max]
    set mean [mean_clock_arrival $clock]
    dict set ::references $clock [list $pin $early $mean $late]
    progress [format "%s at %s: early %.1f ps, late %.1f ps, mean of its registers %.1f ps" $clock $pin $early \
      $late $mean]
  }
  lassign [dict get $::references $clock] known early mean late
  if {$known ne $pin} {
    error "handoff_sdc: $clock has two reference pins, $known and $pin"
  }
  set side [expr {"-min" in $words ? "min" : "max"}]
  set arrival [expr {$side eq "min" ? $early : $late}]
  set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
  set names [lmap port $ports {get_full_name $port}]
  lappend ::budgets [list [lindex [split $command _] 1] $side $clock $budget $delay $names]
  project_$command {*}$words $delay $ports
}
proc set_input_delay {args} {
  resolve_budget set_input_delay {*}$args
}
proc set_output_delay {args} {
  resolve_budget set_output_delay {*}$args
}

# Leave out the driving cells
# write_timing_model counts a clock port's driving cell into every arc of the model, so the hand-off constraints
# carry none and the top level times its own drivers.
proc set_driving_cell {args} {
  lappend ::drivers [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
progress "read $::env(SDC), [llength $budgets] port budgets resolved"
if {[llength $budgets] == 0} {
  error "handoff_sdc: $::env(SDC) sets no port budget against a reference pin"
}

# Write the constraints as the timer holds them
set body $output.body
write_sdc -no_timestamp -digits 3 $body
set stream [open $body]
set text [read $stream]
close $stream
file delete $body
foreach pattern {-reference_pin {^\s*source\s} {/opt/} {^\s*set_driving_cell\s}} {
  if {[regexp -line -- $pattern $text]} {
    error "handoff_sdc: the written constraints still match '$pattern'"
  }
}
progress "wrote the constraints"

# Name bus ports by their base and bit count
proc port_summary {names} {
  set counts {}
  foreach name $names {
    regsub {\[[0-9]+\]$} $name {} base
    dict incr counts $base
  }
  set parts {}
  dict for {base count} $counts {
    lappend parts [expr {$count > 1 ? "$base ($count)" : $base}]
  }
  return [join $parts ", "]
}

# Write the file with its derivation
set stream [open $output w]
puts $stream "# Deframer hand-off constraints, $mode mode at $corner"
puts $stream "# Generated by flow/handoff_sdc.tcl from [file tail $::env(DATABASE)], [file tail $::env(SPEF)] and\
  $::env(SDC). Do not edit."
puts $stream "#"
puts $stream "# Port budgets"
puts $stream "# The project constraints count every port budget from the clock arrival at a reference pin, the clock pin"
puts $stream "# of the register nearest the mean arrival of the clock's registers. Here the arrivals at those pins are"
puts $stream "# measured at $corner on the routed layout, with its extracted parasitics and these constraints, and the"
puts $stream "# budgets are written as plain delays from the clock edge at the clock port. As OpenSTA times a reference"
puts $stream "# pin, the late arrival serves -max and the early one -min. It is added to each input delay and taken from"
puts $stream "# each output delay, so the port slacks stay those of the project constraints."
puts $stream "#"
set width [tcl::mathfunc::max {*}[lmap {clock reference} $references {string length [lindex $reference 0]}]]
puts $stream [format "# %-9s %-*s %7s %7s %7s" clock $width "reference pin" early mean late]
dict for {clock reference} $references {
  lassign $reference pin early mean late
  puts $stream [format "# %-9s %-*s %7.1f %7.1f %7.1f" $clock $width $pin $early $mean $late]
}
puts $stream "# Arrivals are in ps. The mean is that of every register of the clock, midway between early and late."
puts $stream "#"
puts $stream [format "# %-6s %-4s %-9s %9s %9s  %s" delay side clock budget written ports]
foreach budget $budgets {
  lassign $budget kind side clock value delay names
  puts $stream [format "# %-6s %-4s %-9s %9.1f %9.1f  %s" $kind $side $clock $value $delay [port_summary $names]]
}
puts $stream "#"
puts $stream "# The ports carry no driving cell, because write_timing_model would count the clock port's driver into every"
puts $stream "# arc of the model. The project constraints drive every input with [lsort -unique $drivers], which the"
puts $stream "# top level must time as its own."
puts $stream ""
puts -nonewline $stream $text
close $stream
progress "wrote $output"
