# Floorplan and scan check
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl, with DATABASE naming a placed .odb, CASE, when set,
# a Tcl file that edits the database first, LEGALISE=1 for a database from global placement, and RULES, when set,
# a Tcl file that sets the figures of another outline in place of the release's below.

# Figures of the released outline
set outline {}
set ratio_of die
set max_utilisation 0.65
set max_region 0.75
set south_spans {}
set rows_below_srams 0
set pins_over_rows {}
set pins_west_of_srams {}
set spare_clusters 0
set spare_kit {}
set spare_distance 25.0
if {[info exists ::env(RULES)] && $::env(RULES) ne ""} {
  puts "check: rules of $::env(RULES)"
  source $::env(RULES)
}

read_db $::env(DATABASE)
if {[info exists ::env(LEGALISE)] && $::env(LEGALISE)} {
  puts "check: legalising"
  detailed_placement
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check: applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Outline: 5:3, long edge north, and the outline that the rules fix
puts "check: outline"
set die [$block getDieArea]
set shape [expr {$ratio_of eq "core" ? [$block getCoreArea] : $die}]
set width [microns [$shape dx]]
set height [microns [$shape dy]]
if {abs($width / $height - 5.0 / 3.0) > 0.01 * 5.0 / 3.0} {
  fail [format "$ratio_of %.3f x %.3f um is not 5:3 with the long edge north" $width $height]
}
if {[llength $outline]} {
  lassign $outline want_width want_height
  if {abs([microns [$die dx]] - $want_width) > 0.001 || abs([microns [$die dy]] - $want_height) > 0.001} {
    fail [format "die %.3f x %.3f um is not the %.3f x %.3f um outline" [microns [$die dx]] [microns [$die dy]] \
      $want_width $want_height]
  }
}

# Utilisation of the core and of each region, whose cells must lie inside it
# Global placement leaves a few added cells on the halo of an SRAM, up to 3 um outside their region, until
# legalising moves them in. The core's rule holds the design's own cells, taps and SRAMs, which sized it; spare
# cells are reported beside it.
puts "check: utilisation"
source scripts/spare_rules.tcl
set tolerance [expr {round(3.0 * $dbu)}]
proc inside {x y box {margin 0}} {
  return [expr {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[spare_cluster_of [$inst getName]] ne ""} {
    set spare_area [expr {$spare_area + [area $inst]}]
  } else {
    set used [expr {$used + [area $inst]}]
  }
}
set utilisation [expr {$used / $core_area}]
puts [format "check: core utilisation %.1f%% without spares, %.1f%% with %.1f um2 of spares" \
  [expr {100 * $utilisation}] [expr {100 * ($used + $spare_area) / $core_area}] $spare_area]
if {$utilisation > $max_utilisation} {
  fail [format "core utilisation %.1f%% is over %.0f%%" [expr {100 * $utilisation}] [expr {100 * $max_utilisation}]]
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set region_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set cells 0.0
  set group [$block findGroup [$region getName]]
  foreach inst [$group getInsts] {
    set cells [expr {$cells + [area $inst]}]
    lassign [centre $inst] x y
    if {![inside $x $y $box $tolerance]} {
      fail "[$inst getName] lies outside its region [$region getName]"
    }
  }
  puts [format "check: region %-12s %.1f%%" [$region getName] [expr {100 * $cells / $region_area}]]
  if {$cells / $region_area > $max_region} {
    fail [format "region %s is %.1f%% full (at most %.0f%%)" [$region getName] [expr {100 * $cells / $region_area}] \
      [expr {100 * $max_region}]]
  }
}

# Keep-outs: no row within the 2 um halo of an SRAM, and no cell of another unit in a fence
# Cell centres are used, so that a database from global placement can be checked too. Cells on an SRAM are
# left to check_placement after legalising.
puts "check: keep-outs"
set halo [expr {round(2.0 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
        && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      fail "row [$row getName] enters the halo of [$sram getName]"
    }
  }
}
set fences [lmap region [$block getRegions] {lindex [$region getBoundaries] 0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre $inst] x y
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  foreach fence $fences {
    if {[inside $x $y $fence]} {
      fail "[$inst getName] lies in a fence but belongs to none of its units"
    }
  }
}

# Pins: sides, order and layer
# The receive groups run west to east across the west half of the north edge, subcarrier 0 first, and the FEC
# lanes across the east half, lane 0 first. Everything else sits on the south edge. Every pin is on an M5 track.
puts "check: pins"
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin $name is missing"
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M5"} {
    fail "pin $name is on [[$box getTechLayer] getName], not M5"
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($centre - round(0.012 * $::dbu)) % round(0.048 * $::dbu) != 0} {
    fail "pin $name is off the M5 tracks"
  }
  return [list $centre [$box yMin] [$box yMax]]
}
proc check_row {names edge from to} {
  set last -1
  foreach name $names {
    lassign [pin_box $name] x bottom top
    if {$x eq ""} {
      continue
    }
    if {($edge eq "north" && $top != [$::die yMax]) || ($edge eq "south" && $bottom != [$::die yMin])} {
      fail "pin $name is not on the $edge edge"
    }
    if {$x < $from || $x > $to} {
      fail "pin $name lies outside its span of the $edge edge"
    }
    if {$x <= $last} {
      fail "pin $name is out of order"
    }
    set last $x
  }
}
proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set receive_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend receive_pins "rx_valid\[$lane\]" {*}[bus rx_data [expr {48 * $lane}] [expr {48 * $lane + 47}]]
}
check_row $receive_pins north [$die xMin] $middle
check_row [list fec_valid fec_sof {*}[bus fec_data 0 383]] north $middle [$die xMax]
set placed [concat $receive_pins fec_valid fec_sof [bus fec_data 0 383]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} {
    continue
  }
  set from [$die xMin]
  set to [$die xMax]
  foreach {pattern span} $south_spans {
    if {[string match $pattern [$bterm getName]]} {
      lassign $span from to
      set from [expr {round($from * $dbu)}]
      set to [expr {round($to * $dbu)}]
      break
    }
  }
  check_row [list [$bterm getName]] south $from $to
}

# SRAMs: queue q in column q/2 and row q%2, each pair's pin edges facing the channel between them
puts "check: macros"
set columns [lsort -unique -integer [lmap sram $srams {[$sram getBBox] xMin}]]
set rows [lsort -unique -integer -decreasing [lmap sram $srams {[$sram getBBox] yMin}]]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  fail "the SRAMs do not stand in two rows of four"
}
foreach sram $srams {
  set name [string map {\\ {}} [$sram getName]]
  regexp {\[(\d+)\]} $name -> queue
  set box [$sram getBBox]
  set column [lsearch $columns [$box xMin]]
  set row [lsearch $rows [$box yMin]]
  if {$column != $queue / 2 || $row != $queue % 2} {
    fail "queue $queue SRAM stands in column $column, row $row"
  }
  set wanted [expr {$column % 2 ? "R0" : "MY"}]
  if {[$sram getOrient] ne $wanted} {
    fail "queue $queue SRAM is [$sram getOrient], so its pins do not face its channel"
  }
  if {[$box xMin] < $middle} {
    fail "queue $queue SRAM lies outside the east half"
  }
}

# Rows below the SRAMs, and south pins over those rows or west of the SRAMs' halo
set sram_left [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
set sram_right [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
set sram_bottom [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]
set strip {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $sram_bottom - $halo && [$box xMin] < $sram_right && [$box xMax] > $sram_left} {
    dict set strip [$box yMin] [list [expr {max([$box xMin], $sram_left - $halo)}] [expr {min([$box xMax], $sram_right + $halo)}]]
  }
}
puts "check: [dict size $strip] rows below the SRAMs' halo"
if {[dict size $strip] < $rows_below_srams} {
  fail "[dict size $strip] rows below the SRAMs' halo, at least $rows_below_srams wanted"
}
foreach name $pins_over_rows {
  lassign [pin_box $name] x
  set over 0
  dict for {y span} $strip {
    if {$x ne "" && $x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set over 1
    }
  }
  if {!$over} {
    fail "pin $name lies over no row below the SRAMs"
  }
}
foreach pattern $pins_west_of_srams {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lassign [pin_box [$bterm getName]] x
      if {$x ne "" && $x >= $sram_left - $halo} {
        fail "pin [$bterm getName] lies east of the SRAMs' west halo"
      }
    }
  }
}

# Scan: every flop has a scan twin, with its enable on scan_en and its scan input driven
puts "check: scan"
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] is a $master, which has no scan input"
  }
  if {[string match SDFH* $master] && [spare_cluster_of [$inst getName]] eq ""} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [$enable getName] ne "scan_en"} {
      fail "[$inst getName] has its scan enable off scan_en"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      fail "[$inst getName] has its scan input undriven"
    }
  }
}
puts "check: $scan_flops scan flops, spares left out"

# Spares: clusters and cells, distance, ties, open outputs, no chain and no clock
puts "check: spares"
check_spare_rules $block $spare_clusters $spare_kit $spare_distance

# Layers: signals on M1 to M7, and M8 and M9 for the supply alone
puts "check: layers"
set top_signal [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [concat [$net getSWires]] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {!$supply && $layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
        fail "net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

foreach failure [lrange $failures 0 29] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check: [llength $failures] findings"
  exit 1
}
puts "check: floorplan and scan pass"
