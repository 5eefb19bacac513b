# ECO routing on the routed layout

# Open an incremental global route, after read_db and before any edit
# The global router then follows every edit, and at its end it routes and gives guides to the changed nets alone.
# The released database carries no guides at all, so the detailed router needs these to route anything.
proc eco_route_begin {} {
  puts "reroute: incremental global route opened"
  global_route -start_incremental -allow_congestion
}

# Boxes (dbu) of some nets' guides and pins
proc eco_route_boxes {names} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    set left 1e18
    set bottom 1e18
    set right -1e18
    set top -1e18
    set shapes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
      lappend shapes [[$iterm getInst] getBBox]
    }
    foreach box $shapes {
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
    lappend boxes [list $name $left $bottom $right $top]
  }
  return $boxes
}

# Confine the detailed router to a window over a group of net boxes, on the global router's gcell boundaries
# The router's first pass visits every gcell of the grid however small the change. On the whole die it passed
# 20 GB a fifth of the way through, and nothing outside the window is routed or checked.
proc eco_route_window {boxes full margin} {
  set grid [[ord::get_db_block] getGCellGrid]
  lassign [lindex $full 0] grid_x columns step_x
  lassign [lindex $full 1] grid_y rows step_y
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
  set first_column [expr {max(0, int($left - $grid_x) / $step_x - $margin)}]
  set last_column [expr {min($columns - 1, int($right - 1 - $grid_x) / $step_x + $margin)}]
  set first_row [expr {max(0, int($bottom - $grid_y) / $step_y - $margin)}]
  set last_row [expr {min($rows - 1, int($top - 1 - $grid_y) / $step_y + $margin)}]
  $grid resetGrid
  $grid addGridPatternX [expr {$grid_x + $first_column * $step_x}] [expr {$last_column - $first_column + 1}] $step_x
  $grid addGridPatternY [expr {$grid_y + $first_row * $step_y}] [expr {$last_row - $first_row + 1}] $step_y
  puts [format "reroute: window (%.2f, %.2f) to (%.2f, %.2f) um, %d by %d gcells, %d nets" \
    [expr {($grid_x + $first_column * $step_x) / 1000.0}] [expr {($grid_y + $first_row * $step_y) / 1000.0}] \
    [expr {($grid_x + ($last_column + 1) * $step_x) / 1000.0}] [expr {($grid_y + ($last_row + 1) * $step_y) / 1000.0}] \
    [expr {$last_column - $first_column + 1}] [expr {$last_row - $first_row + 1}] [llength $boxes]]
}

# Give a net that the incremental global route left without guides a box of guides over its pins
# It does so for a net whose pins share a gcell, and for a net whose wires were destroyed without a change of its
# pins. The box covers the gcells of the net's pins on M1 to M7, which leaves the detailed router free inside it.
proc eco_route_box_guides {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] grid_x columns step_x
  lassign [$grid getGridPatternY 0] grid_y rows step_y
  set tech [[ord::get_db] getTech]
  set left 1e18
  set bottom 1e18
  set right -1e18
  set top -1e18
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set left [expr {$grid_x + (int($left) - $grid_x) / $step_x * $step_x}]
  set bottom [expr {$grid_y + (int($bottom) - $grid_y) / $step_y * $step_y}]
  set right [expr {$grid_x + ((int($right) - $grid_x) / $step_x + 1) * $step_x}]
  set top [expr {$grid_y + ((int($top) - $grid_y) / $step_y + 1) * $step_y}]
  set rect [odb::Rect]
  $rect init $left $bottom $right $top
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $rect 0
  }
  puts "reroute: $name has no guides from the global router, given a box over its pins"
}

# Return the signal nets with wires on M1 to M4 within a distance (dbu) of any of some boxes, leaving out some nets
# Clock nets stay, so that the trees keep their wires.
proc eco_route_nearby {boxes distance exclude} {
  set block [ord::get_db_block]
  set near {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $exclude [$net getName]]} {
      continue
    }
    $iterator begin $wire
    set found 0
    while {!$found && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2 M3}} {
            continue
          }
        } elseif {[[$item getTechLayer] getName] ni {M1 M2 M3 M4}} {
          continue
        }
        set item_box [$item getBox]
        foreach box $boxes {
          lassign $box left bottom right top
          if {[$item_box xMax] >= $left - $distance && [$item_box xMin] <= $right + $distance
              && [$item_box yMax] >= $bottom - $distance && [$item_box yMin] <= $top + $distance} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {$found} {
      lappend near [$net getName]
    }
  }
  return $near
}

# Route the changed nets in this session, and leave a list of the nets that its markers name
# nets holds the names of the nets whose pins changed; reasons maps any other net that must be routed again to the
# reason, which is printed. Every net that the incremental global route strips is reported too. With markers left,
# the nets that they name go to the file ROOT.nets beside the report, for eco_route_again in a session of its own.
proc eco_route_end {nets report {reasons {}}} {
  set block [ord::get_db_block]
  set start [clock seconds]

  # Strip the changed nets
  set stripped {}
  foreach name [concat $nets [dict keys $reasons]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: net $name is not in the database"
    }
    if {[dict exists $stripped $name]} {
      continue
    }
    set reason [expr {[dict exists $reasons $name] ? [dict get $reasons $name] : "pins changed"}]
    dict set stripped $name $reason
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }

  # Route the stripped nets globally
  global_route -end_incremental -allow_congestion
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [dict exists $wired [$net getName]]} {
      dict set stripped [$net getName] "stripped by the incremental global route"
    }
  }
  dict for {name reason} $stripped {
    puts "reroute: $name, $reason"
  }
  foreach name [dict keys $stripped] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      eco_route_box_guides $name
    }
  }
  puts "reroute: [dict size $stripped] nets to route"

  # Route them in five passes, the most that this session serves
  # With ECO_ROUTE_LATER set, every stripped net goes to the fresh sessions of eco_route_again instead, so that a
  # router session that stops or runs out of memory costs only that session.
  if {[info exists ::env(ECO_ROUTE_LATER)] && $::env(ECO_ROUTE_LATER)} {
    set names {}
    foreach name [dict keys $stripped] {
      dict set names $name "left to a fresh session"
    }
  } else {
    set names [eco_route_attempt [dict keys $stripped] $report 5 0]
  }
  eco_route_left $names $report $start
  return [dict keys $stripped]
}

# Route the nets that the last session's markers named, in a session of its own, and list any that are left
# In one session the router kept reporting the same six markers however many nets around them were stripped, while
# a fresh session that read the written database routed the same nets clean in two passes (record *ECO router on
# the released layout*). Each attempt after the first therefore reads the database anew.
proc eco_route_again {report} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set file [open [file rootname $report].nets]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set names {}
  foreach line $lines {
    set split [string first " " $line]
    set name [string range $line 0 [expr {$split - 1}]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: net $name of a marker is not in the database"
    }
    puts "reroute: $name, [string range $line [expr {$split + 1}] end]"
    lappend names $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    eco_route_box_guides $name
  }
  set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
  set left [eco_route_attempt $names $report $iterations 1]
  eco_route_left $left $report $start
  return $names
}

# Write the nets that markers name to ROOT.nets, or remove that file and check that every net has wires
proc eco_route_left {names report start} {
  set list [file rootname $report].nets
  file delete $list
  if {[dict size $names]} {
    set file [open $list w]
    dict for {name reason} $names {
      puts $file "$name $reason"
    }
    close $file
    puts "reroute: [dict size $names] nets left in markers after [expr {[clock seconds] - $start}] s, listed in $list"
    return
  }
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
      continue
    }
    lappend open [$net getName]
  }
  puts "reroute: no markers and [llength $open] open nets after [expr {[clock seconds] - $start}] s"
  if {[llength $open]} {
    error "reroute: [llength $open] nets without wires [lrange $open 0 4]"
  }
}

# Route some nets in detail inside a window over them, and return the nets that the markers left name
# With nearby set, the signal nets within 0.5 um of a marker are returned too, for a further attempt.
proc eco_route_attempt {window report passes nearby} {
  set block [ord::get_db_block]

  # Take the fillers out while the router runs, and put them back as they were
  # The flow routed its layout before it filled the rows, so the router sees the rows as it did then.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "reroute: [llength $fillers] fillers taken out"

  # Take the non-default rules off while the router runs, and put them back after
  # The clock trees' root nets carry double spacing. Read back from their wires, their pin shapes on M1 and M2 stand
  # closer than that to the rails, which the router reported as 80 markers on untouched nets that it could not
  # clear. Their wires stay as they are.
  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "reroute: [dict size $rules] nets run without their non-default rule"

  # Route in detail with the settings of flow/detail_route.tcl, inside a window over the nets
  # Nets that keep their wires count as routed, so the first passes route only the stripped nets, and the later
  # passes work only where a marker stands. The first pass still visits every gcell of the window and loads the
  # routed layout of each clip, about 22 GB on the whole die at 10 threads, as in the flow's own routing.
  set grid [$block getGCellGrid]
  set full [list [$grid getGridPatternX 0] [$grid getGridPatternY 0]]
  eco_route_window [eco_route_boxes $window] $full 7
  set log [file rootname $report].log
  file delete $report
  set failed [catch {tee -file $log [list detailed_route -output_drc $report -drc_report_iter_step 1 \
    -droute_end_iter $passes -verbose 1]} message]
  set file [open $log]
  set text [read $file]
  close $file
  set pass 0
  foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $text] {
    puts "reroute: pass $pass, $count markers"
    incr pass
  }

  # Collect the nets that the markers name, or the nets of pins without access
  set names {}
  if {$failed} {
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      dict set names [[[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet] getName] \
        "pin $pin had no access point"
    }
    if {![dict size $names]} {
      error "reroute: the router stopped: $message"
    }
  } elseif {[file exists $report]} {
    set file [open $report]
    set marker_text [read $file]
    close $file
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker_text] {
      if {$name ni {VDD VSS}} {
        dict set names $name "named by a marker"
      }
    }
    set boxes {}
    set scale [$block getDbUnitsPerMicron]
    foreach {match x1 y1 x2 y2} [regexp -all -inline \
        {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $marker_text] {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
    }
    puts "reroute: [llength $boxes] markers name [dict size $names] nets"

    # Strip the nets around each marker too, once a fresh session has failed
    if {$nearby} {
      set named [dict size $names]
      foreach name [eco_route_nearby $boxes [expr {round(0.5 * $scale)}] [dict merge $rules $names]] {
        dict set names $name "within 0.5 um of a marker"
      }
      puts "reroute: [expr {[dict size $names] - $named}] more nets lie within 0.5 um of them"
    }
  }

  # Put the rules, the full gcell grid and the fillers back
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  $grid resetGrid
  $grid addGridPatternX {*}[lindex $full 0]
  $grid addGridPatternY {*}[lindex $full 1]
  foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect
  unset -nocomplain ::fill_rows
  puts "reroute: [llength $fillers] fillers put back"
  return $names
}
