# Metal-only ECO 2: the router's own rule check on the spliced layout, around the changed nets

# The scratch route holds its neighbours as special shapes, and the router checks no corner spacing against those,
# so this session reads the spliced database, in which every net is an ordinary one again. Markers that name a net
# routed so far (a changed net, or a neighbour that an earlier pass moved) go to PASS.nets for the next scratch route,
# with the marker's other net where that may move (a signal net with no wires above M4), and otherwise the marker to
# PASS.boxes as a keep-out; a marker between two other nets is release 2.1's and is left out.
source flow/setup.tcl
source eco/metal_wires.tcl
set out $::env(METAL)
read_db $out/6_final.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# The nets routed so far: the changed ones, and every net that an earlier check named
set changed {}
foreach list [concat [list $out/reports/changed_nets.txt] [lsort [glob -nocomplain $out/reports/metal_check_*.nets]]] {
  if {[file tail $list] eq "$::env(PASS).nets"} {
    continue
  }
  set file [open $list]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set changed [string range $line 0 [string first " " $line]-1] 1
    }
  }
  close $file
}

# Check a box over every pin of the nets routed so far, with 10 um of margin
set left 1e18
set bottom 1e18
set right -1e18
set top -1e18
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
set margin [expr {10 * $scale}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], int($left) - $margin)}] [expr {max([$die yMin], int($bottom) - $margin)}] \
  [expr {min([$die xMax], int($right) + $margin)}] [expr {min([$die yMax], int($top) + $margin)}]]
puts [format "check: rules checked in (%.1f, %.1f) to (%.1f, %.1f) um" {*}[lmap value $area {expr {$value / double($scale)}}]]
set report $out/reports/$::env(PASS).rpt
file delete $report

# Check in four strips, one after another, since one check over the whole box took 29 GB
lassign $area area_left area_bottom area_right area_top
set strips 4
set text ""
for {set strip 0} {$strip < $strips} {incr strip} {
  set strip_left [expr {$area_left + ($area_right - $area_left) * $strip / $strips}]
  set strip_right [expr {$area_left + ($area_right - $area_left) * ($strip + 1) / $strips}]
  file delete $report.$strip
  drt::check_drc -box [list $strip_left $area_bottom $strip_right $area_top] -output_file $report.$strip \
    -marker_name metal_check_$strip
  if {[file exists $report.$strip]} {
    append text [exec cat $report.$strip] \n
  }
}
set file [open $report w]
puts -nonewline $file $text
close $file

# Keep the markers that name a changed net
# A marker on a strip's edge can be reported by both strips, and counts once for each.
set nets {}
set boxes {}
set kept 0
set others 0
foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
    $text] {
  set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
  set mine [lmap name $names {expr {[dict exists $changed $name] ? $name : [continue]}}]
  if {![llength $mine]} {
    incr others
    continue
  }
  foreach name $mine {
    dict set nets $name "$type with [join $names { }]"
  }
  foreach name $names {
    if {[dict exists $changed $name]} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![above_m4 $net]} {
      dict set nets $name "neighbour in $type with [join $names { }]"
    } else {
      lappend boxes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]]
    }
  }
  incr kept
  puts "check: $type on $layer at ($x1, $y1), [join $names { and }]"
}
set total [regexp -all {violation type:} $text]
if {$total != $kept + $others} {
  puts "check: FAIL read [expr {$kept + $others}] of the report's $total markers"
  exit 1
}
set file [open $out/reports/$::env(PASS).nets w]
dict for {name reason} $nets {
  puts $file "$name $reason"
}
close $file
set file [open $out/reports/$::env(PASS).boxes w]
foreach box $boxes {
  puts $file $box
}
close $file
puts "check: $kept markers name changed nets, $others between other nets left out; [dict size $nets] nets to route again,\
  [llength $boxes] keep-outs"
