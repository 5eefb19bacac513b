# Cells and nets of an ECO on a routed, filled layout
# New cells take the fill cells in their sites, so that no released cell moves. Every procedure that adds or
# rewires a pin notes the net in ::touched, and every new cell in ::added, for the router and the records.

# Give a name as the database keeps it, with its brackets escaped
proc db_name {pattern args} {
  return [string map {[ \\[ ] \\]} [format $pattern {*}$args]]
}

# Look up an instance or stop
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}

# Return the net on a pin of an instance
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

# Return the cells that a net drives, with the pin names
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Return the driving instance of a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index the fill cells of each row as runs of abutting fillers
# A new cell takes the fillers that tile its footprint exactly, so that no gap needs new fill.
proc index_fill {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set ::site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set ::fill_rows {}
  dict for {y cells} $rows {
    dict set ::fill_rows $y [lsort -integer -index 0 $cells]
  }
  index_m2
}

# Index, row by row, the signal wires on M2 and the vias that land on M2, each as {left right net}
# A new cell's pins are on M1 and reach the router through M2 above them. In incremental mode the router does not
# rip up a net that keeps its wires, so an untouched M2 wire over a new cell's pins left shorts that no pass
# cleared (record *ECO router on the released layout*). place_in_fill therefore counts such wires at each free site.
proc index_m2 {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set ::row_origin [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set ::row_height [[[lindex $rows 0] getSite] getHeight]
  set entries {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} {
            continue
          }
        } elseif {[[$item getTechLayer] getName] ne "M2"} {
          continue
        }
        set box [$item getBox]
        set first [expr {([$box yMin] - $::row_origin) / $::row_height}]
        set last [expr {([$box yMax] - 1 - $::row_origin) / $::row_height}]
        for {set row $first} {$row <= $last} {incr row} {
          dict lappend entries $row [list [$box xMin] [$box xMax] $name]
        }
      }
    }
  }
  set ::m2_rows {}
  set ::m2_lefts {}
  set ::m2_longest {}
  dict for {row items} $entries {
    set items [lsort -integer -index 0 $items]
    dict set ::m2_rows $row $items
    dict set ::m2_lefts $row [lmap item $items {lindex $item 0}]
    dict set ::m2_longest $row [tcl::mathfunc::max {*}[lmap item $items {expr {[lindex $item 1] - [lindex $item 0]}}]]
  }
  puts "eco: [llength [join [dict values $::m2_rows]]] M2 wires and vias indexed"
}

# Return the nets of other M2 wires and vias over a span of a row, leaving out the nets that the change strips
proc m2_nets {row_y left right} {
  set row [expr {($row_y - $::row_origin) / $::row_height}]
  if {![dict exists $::m2_rows $row]} {
    return {}
  }
  set items [dict get $::m2_rows $row]
  set index [lsearch -integer -sorted -bisect [dict get $::m2_lefts $row] [expr {$left - [dict get $::m2_longest $row]}]]
  set nets {}
  for {set i [expr {max(0, $index)}]} {$i < [llength $items]} {incr i} {
    lassign [lindex $items $i] item_left item_right name
    if {$item_left >= $right} {
      break
    }
    if {$item_right > $left && ![dict exists $::touched $name]} {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# Tell whether abutting fillers cover two sites beside an edge, going left (-1) or right (1) from an index
# A new cell keeps that gap from every released cell, whose pins were given their access by the router with fill
# beside them. Abutting cells took an untouched flop's SI pin its access point (DRT-1231) in a trial.
proc fill_margin {cells index step edge} {
  set covered 0
  if {$step < 0} {
    incr index -1
  }
  while {$covered < 2 * $::site_width && $index >= 0 && $index < [llength $cells]} {
    lassign [lindex $cells $index] left right
    if {($step < 0 && $right != $edge - $covered) || ($step > 0 && $left != $edge + $covered)} {
      break
    }
    incr covered [expr {$right - $left}]
    incr index $step
  }
  return [expr {$covered >= 2 * $::site_width}]
}

# Return the untouched nets with an M2 wire or via over a new cell or a site beside it, each with that reason
# Those wires are stripped with the change, so that the router lays them again around the new cell's pins.
proc nets_over_cells {names} {
  set reasons {}
  foreach name $names {
    set box [[instance $name] getBBox]
    foreach net [m2_nets [$box yMin] [expr {[$box xMin] - $::site_width}] [expr {[$box xMax] + $::site_width}]] {
      if {![dict exists $reasons $net]} {
        dict set reasons $net "an M2 wire or via over new cell $name"
      }
    }
  }
  return $reasons
}

# Place a new cell on the free sites nearest a point, taking out the fillers there
# Each net with an M2 wire or via over the sites, or one site beside them, counts as m2_cost of distance, so that a
# free site with clear M2 tracks wins over a crowded one up to that much nearer. The fillers are two sites wide,
# so a cell of an odd number of sites leaves one site, which gets a filler of its own.
set m2_cost 5000
proc place_in_fill {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e18
  dict for {row_y cells} $::fill_rows {
    if {abs($row_y - $y) > 20000 || abs($row_y - $y) >= $best_distance} {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      set last $first
      while {$last < $count && [lindex $cells $last 0] == $end && $end - $start < $width} {
        set end [lindex $cells $last 1]
        incr last
      }
      if {$end - $start < $width || ![fill_margin $cells $first -1 $start] || ![fill_margin $cells $last 1 $end]} {
        continue
      }
      set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set crossing [llength [m2_nets $row_y [expr {$start - $::site_width}] [expr {$start + $width + $::site_width}]]]
      set distance [expr {$distance + $crossing * $::m2_cost}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row_y $first [expr {$last - 1}] $start $end]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$inst getName] near $x $y"
  }
  lassign $best row_y first last start end
  set cells [dict get $::fill_rows $row_y]
  set orient [[lindex $cells $first 2] getOrient]
  set vt [lindex [split [[[lindex $cells $last 2] getMaster] getName] _] end]
  foreach cell [lrange $cells $first $last] {
    lappend ::removed_fill [[lindex $cell 2] getName]
    odb::dbInst_destroy [lindex $cell 2]
  }
  set cells [lreplace $cells $first $last]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED

  # Fill the site that the two-site fillers leave over
  set half [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
  for {set x [expr {$start + $width}]} {$x < $end} {incr x [$half getWidth]} {
    set filler [odb::dbInst_create [ord::get_db_block] $half FILLER_eco_[incr ::eco_fill_count]]
    $filler setOrient $orient
    $filler setLocation $x $row_y
    $filler setPlacementStatus PLACED
    lappend cells [list $x [expr {$x + [$half getWidth]}] $filler]
  }
  dict set ::fill_rows $row_y [lsort -integer -index 0 $cells]
}

# Add a cell, connect its pins, and place it nearest the centre of the placed cells that it serves
proc add_cell {master name connections near} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: cell $master not found"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  set x 0
  set y 0
  foreach anchor $near {
    lassign [centre $anchor] anchor_x anchor_y
    incr x $anchor_x
    incr y $anchor_y
  }
  place_in_fill $inst [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]

  # Join the region group of the first cell served, which the reports count by
  set group [[lindex $near 0] getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lappend ::added $name
  return $inst
}

# Make a new net
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  dict set ::touched $name $net
  return $net
}

# Move one load pin to another net
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$old getName] $old
  dict set ::touched [$net getName] $net
}

# Return the inverse of a net: an inverter that it already drives, or a new one beside its driver
proc inverse_net {net name} {
  foreach load [net_loads $net] {
    lassign $load inst pin
    if {[string match INV* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  set inverse [new_net $name]
  set driver [net_driver $net]
  add_cell INVx1_ASAP7_75t_L ${name}_inverter [dict create A $net Y $inverse] [list $driver]
  return $inverse
}

# Collect every net that carries the core reset, through its buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach load [net_loads [lindex $copies $i]] {
      lassign $load inst pin
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend copies [pin_net $inst Y]
      }
    }
  }
  return $copies
}
