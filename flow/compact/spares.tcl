# Spare cells of the compact derivative: the kit, the cluster grid of each region and their creation
# Sourced by the compact global placement stage, and by the spare check for the kit and the grid.

# The kit of one cluster, in two rows: the cell's name in the cluster and its master, west to east
# The rows are about 3.2 and 3.5 um long, so that a cluster keeps to a small window of its region.
set ::spare_rows {
  {sdfh0 SDFHx1_ASAP7_75t_L xor XOR2x1_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L
   inv0 INVx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L}
  {sdfh1 SDFHx1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
   nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L}
}
proc spare_kit {} {
  return [concat {*}$::spare_rows]
}

# Clusters across and up each region, by the region's name (specification, section Spare cells)
set ::spare_grid {
  north_band {8 2}
  lane_* {1 2}
  south_strip {4 1}
  channel_* {1 3}
  fec_strip {2 1}
}

# The cluster points of every region: a list of {cluster region x y}, in database units
# Each region is cut into equal cells, one cluster at the middle of each.
proc spare_clusters {block} {
  set clusters {}
  foreach region [$block getRegions] {
    set name [$region getName]
    set grid ""
    foreach {pattern counts} $::spare_grid {
      if {[string match $pattern $name]} {
        set grid $counts
        break
      }
    }
    if {$grid eq ""} {
      error "spares: region $name has no cluster grid"
    }
    lassign $grid across up
    set box [lindex [$region getBoundaries] 0]
    set index 0
    for {set row 0} {$row < $up} {incr row} {
      for {set column 0} {$column < $across} {incr column} {
        set x [expr {round([$box xMin] + ($column + 0.5) * [$box getDX] / $across)}]
        set y [expr {round([$box yMin] + ($row + 0.5) * [$box getDY] / $up)}]
        lappend clusters [list [format "spare_%s_c%02d" $name $index] $name $x $y]
        incr index
      }
    }
  }
  return $clusters
}

# The cluster and the cell of a spare's instance name, or an empty list for any other instance
proc spare_parts {name} {
  if {[regexp {^(spare_\w+_c\d+)_([a-z]+\d?)$} $name -> cluster cell]} {
    return [list $cluster $cell]
  }
  return {}
}

# Overlap of two boxes {left bottom right top}
proc spare_overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Create every cluster in the two rows nearest its point where the placer left the most room
# Each candidate window is scored by the area of placed cells under it; windows that leave the region, meet a row's
# end or cover a fixed cell are not taken. The spares are placed on legal sites and fixed, so the legaliser moves the
# design's cells off them, and they join the group of their region. Every input is tied to the cluster's own
# TIELO, every output is left open. Gates and ties are dont_touch, and so is each tie net, so that no repair buffers,
# resizes or removes them; the flops are left free, because a dont_touch flop stops the tree builder (ODB-0370), and
# their tied clock keeps them off every tree.
proc create_spares {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_left [[$block getCoreArea] xMin]

  # Widths of the two rows
  set row_widths {}
  foreach kit_row $::spare_rows {
    set width 0
    foreach {cell master} $kit_row {
      set found [$db findMaster $master]
      if {$found eq "NULL"} {
        error "spares: master $master not found"
      }
      incr width [$found getWidth]
    }
    lappend row_widths $width
  }
  set window_width [tcl::mathfunc::max {*}$row_widths]

  # Placed cells by bins of 5 um, to score the windows
  set bin [expr {5 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx $by" $inst
      }
    }
  }

  set created 0
  foreach cluster [spare_clusters $block] {
    lassign $cluster cluster_name region_name x y
    set region [$block findRegion $region_name]
    set fence [lindex [$region getBoundaries] 0]
    set group [$block findGroup $region_name]

    # Candidate windows: two rows, up to four rows and 2 um either way of the point, on the site grid
    set best ""
    set pair_bottom [expr {round(double($y - [lindex $row_ys 0]) / $row_height) - 1}]
    for {set shift_y -4} {$shift_y <= 4} {incr shift_y} {
      set first [expr {$pair_bottom + $shift_y}]
      if {$first < 0 || $first + 1 >= [llength $row_ys]} {
        continue
      }
      set bottom [lindex $row_ys $first]
      set top [expr {[lindex $row_ys [expr {$first + 1}]] + $row_height}]
      if {$top - $bottom != 2 * $row_height} {
        continue
      }
      for {set shift_x -2000} {$shift_x <= 2000} {incr shift_x 108} {
        set left [expr {$x + $shift_x - $window_width / 2}]
        set left [expr {$core_left + (($left - $core_left) / $site) * $site}]
        set right [expr {$left + $window_width}]
        if {$left < [$fence xMin] || $right > [$fence xMax] || $bottom < [$fence yMin] || $top > [$fence yMax]} {
          continue
        }
        set on_rows 1
        foreach row_y [list $bottom [lindex $row_ys [expr {$first + 1}]]] {
          set inside 0
          foreach span [dict get $rows $row_y] {
            if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
              set inside 1
            }
          }
          set on_rows [expr {$on_rows && $inside}]
        }
        if {!$on_rows} {
          continue
        }
        set window [list $left $bottom $right $top]
        set cost 0.0
        set blocked 0
        set seen {}
        for {set bx [expr {$left / $bin}]} {$bx <= $right / $bin} {incr bx} {
          for {set by [expr {$bottom / $bin}]} {$by <= $top / $bin} {incr by} {
            if {![dict exists $bins "$bx $by"]} {
              continue
            }
            foreach inst [dict get $bins "$bx $by"] {
              if {[dict exists $seen $inst]} {
                continue
              }
              dict set seen $inst 1
              set box [$inst getBBox]
              set area [spare_overlap $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
              if {$area > 0 && [$inst isFixed]} {
                set blocked 1
              } else {
                set cost [expr {$cost + $area}]
              }
            }
          }
        }
        if {$blocked} {
          continue
        }
        # A tenth of a site row per um away from the point breaks ties towards the point
        set distance [expr {abs(($left + $right) / 2 - $x) + abs(($bottom + $top) / 2 - $y)}]
        set cost [expr {$cost + 0.1 * $site * $row_height * $distance / $dbu}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $first]
        }
      }
    }
    if {$best eq ""} {
      error "spares: no room for $cluster_name near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    lassign $best cost left first

    # Place the two rows, each cell in its row's orientation, and tie every input to the cluster's TIELO
    set insts {}
    foreach kit_row $::spare_rows offset {0 1} {
      set row_y [lindex $row_ys [expr {$first + $offset}]]
      set orient [lindex [dict get $rows $row_y] 0 2]
      set cell_x $left
      foreach {cell master} $kit_row {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster_name}_$cell]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        $group addInst $inst
        dict set insts $cell $inst
        incr cell_x [[$inst getMaster] getWidth]
      }
    }
    set tie_net [odb::dbNet_create $block ${cluster_name}_low]
    [[dict get $insts tie] findITerm L] connect $tie_net
    dict for {cell inst} $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    incr created
  }

  # Join the supply first, since global_connect passes over dont_touch cells
  global_connect
  foreach inst [$block getInsts] {
    set parts [spare_parts [$inst getName]]
    if {[llength $parts] && ![string match sdfh* [lindex $parts 1]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_\w+_c\d+_low$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $created
}
