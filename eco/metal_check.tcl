# Metal-only ECO 2: the router's own rule check on the spliced layout, around the changed nets

# The scratch route holds its neighbours as special shapes, and the router checks no corner spacing against those,
# so this session reads the spliced database, in which every net is an ordinary one again. Markers that name a
# changed net go to PASS.nets and PASS.boxes for the next scratch route; a marker between two other nets is
# release 2.1's and is left out. ROUTED names the list of the nets that the last pass routed.
source flow/setup.tcl
set out $::env(METAL)
read_db $out/6_final.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set changed {}
set file [open $out/reports/changed_nets.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set changed [string range $line 0 [string first " " $line]-1] 1
}
close $file

# Check a box over every pin of the changed nets, with 10 um of margin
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
drt::check_drc -box $area -output_file $report -marker_name metal_check

# Keep the markers that name a changed net
set text [expr {[file exists $report] ? [exec cat $report] : ""}]
set nets {}
set boxes {}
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
  lappend boxes [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]]
  puts "check: $type on $layer at ($x1, $y1), [join $names { and }]"
}
set total [regexp -all {violation type:} $text]
if {$total != [llength $boxes] + $others} {
  puts "check: FAIL read [expr {[llength $boxes] + $others}] of the report's $total markers"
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
puts "check: [llength $boxes] markers on [dict size $nets] changed nets, $others between other nets left out"
