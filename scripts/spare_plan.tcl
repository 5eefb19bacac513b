# Spare plan tables of the specification (section Spare cells), from a placed database without spares
# Usage: DATABASE=FILE CELLS=N openroad -exit -no_init scripts/spare_plan.tcl, from the project's root. DATABASE is
# release 2.0's placed database (build/compact/5_place.odb of its commit) and CELLS its final standard-cell count.
# Prints the kit and the clusters by region as reStructuredText tables. The cluster grid is the flow's
# (flow/compact/spares.tcl); for each region the table gives its share of the design's cell area, the clusters that
# share of 1% of the cells would take, the fewest clusters on a grid that reaches every cell within 25 um, and the
# farthest cell from the flow's cluster middles.

source flow/compact/spares.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set final_cells $::env(CELLS)
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# The kit, with the LEF's area of each cell
set kit {}
foreach {cell master} [spare_kit] {
  dict incr kit $master
}
set kit_cells 0
set kit_area 0.0
puts "Kit"
puts ""
puts "==========================  =====  ==========  =========="
puts "Cell                        Count  Area, um2   Total, um2"
puts "==========================  =====  ==========  =========="
dict for {master count} $kit {
  set found [$db findMaster $master]
  set area [expr {[um [$found getWidth]] * [um [$found getHeight]]}]
  puts [format "%-26s  %5d  %10.4f  %10.4f" ``$master`` $count $area [expr {$count * $area}]]
  incr kit_cells $count
  set kit_area [expr {$kit_area + $count * $area}]
}
puts [format "%-26s  %5d  %10s  %10.4f" "cluster" $kit_cells "" $kit_area]
puts "==========================  =====  ==========  =========="
puts ""

# Cells of each region: the group's members, taps left out
set total_area 0.0
set regions {}
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  set points {}
  set area 0.0
  set count 0
  set group [$block findGroup $name]
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
  set total_area [expr {$total_area + $area}]
  dict set regions $name [list $box $area $count]
}

# Every standard cell's middle, for the distances
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Farthest cell of a region's box from the middles of a grid of across x up clusters over it, with the other
# regions' middles given, in um
proc farthest {cells box middles} {
  set worst 0.0
  foreach cell $cells {
    lassign $cell name x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set nearest Inf
    foreach middle $middles {
      set nearest [expr {min($nearest, abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1]))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return [um $worst]
}
proc grid_middles {box across up} {
  set middles {}
  for {set row 0} {$row < $up} {incr row} {
    for {set column 0} {$column < $across} {incr column} {
      lappend middles [list [expr {[$box xMin] + ($column + 0.5) * [$box getDX] / $across}] \
        [expr {[$box yMin] + ($row + 0.5) * [$box getDY] / $up}]]
    }
  }
  return $middles
}

# The flow's clusters
set flow_middles [dict create]
foreach cluster [spare_clusters $block] {
  lassign $cluster name region x y
  dict lappend flow_middles $region [list $x $y]
}
set want [expr {round(ceil(0.01 * $final_cells / $kit_cells))}]
puts "Clusters by region ($final_cells cells at release 2.0; 1% of them is $want clusters of $kit_cells)"
puts ""
puts "================  ===============  ==========  =====  ============  ==========  ========  =========="
puts "Region            Size, um         Cells, um2  Share  In proportion  For 25 um   Clusters  Farthest"
puts "================  ===============  ==========  =====  ============  ==========  ========  =========="
set clusters 0
foreach name [lsort -dictionary [dict keys $regions]] {
  lassign [dict get $regions $name] box area count
  set share [expr {$area / $total_area}]
  # Fewest clusters on a grid that reaches every cell of the region alone within 25 um
  set fewest ""
  for {set n 1} {$n <= 16 && $fewest eq ""} {incr n} {
    for {set up 1} {$up <= $n} {incr up} {
      if {$n % $up} {
        continue
      }
      if {[farthest $cells $box [grid_middles $box [expr {$n / $up}] $up]] <= 25.0} {
        set fewest "$n ([expr {$n / $up}] x $up)"
        break
      }
    }
  }
  set mine [llength [dict get $flow_middles $name]]
  incr clusters $mine
  puts [format "%-16s  %-15s  %10.0f  %4.1f%%  %12.1f  %-10s  %8d  %7.1f um" $name \
    [format "%.1f x %.1f" [um [$box getDX]] [um [$box getDY]]] $area [expr {100 * $share}] [expr {$share * $want}] \
    $fewest $mine [farthest $cells $box [dict get $flow_middles $name]]]
}
puts "================  ===============  ==========  =====  ============  ==========  ========  =========="
puts ""
puts [format "%d clusters, %d cells, %.1f um2: %.2f%% of %d cells, %.2f%% of %.0f um2 of placed cell area" $clusters \
  [expr {$clusters * $kit_cells}] [expr {$clusters * $kit_area}] [expr {100.0 * $clusters * $kit_cells / $final_cells}] \
  $final_cells [expr {100.0 * $clusters * $kit_area / $total_area}] $total_area]
