# Timing repair on the routed layout
# ECO_MODE is func or shift, and ECO_IN and ECO_OUT name the stages read and written. The parasitics come from
# flow/extract.tcl in a session of their own, because an extraction here would drop the router's patches from the
# database that this stage writes.
source flow/corners.tcl
set mode $::env(ECO_MODE)
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
read_db $build/$stage_in.odb
apply_settings
set block [ord::get_db_block]
set reports $build/reports

# Read the constraints with the tree built, and the extracted wires at both corners
# scan_en keeps its case here, unlike before the route, so that no repair lands on the scan-enable nets: a hold
# buffer there left an SE pin without an access point for the router (DRT-1231) in two trials. In shift the case
# moves to the scan flops' SE pins, as in flow/shift_repair.tcl.
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
} else {
  read_sdc $::env(SDC_FUNC)
}
read_spef -corner ss $build/$stage_in.spef
read_spef -corner ff $build/$stage_in.spef
puts "eco: $mode before repair"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note where every cell stands, to find what the repair changes
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $places
}
set places [cell_places]

# Repair slew and setup at SS in func, and hold in the mode, without moving a routed cell where that serves
# The router's incremental passes on this layout stalled near 85 markers, and its memory then grew past the
# machine's 47 GB (killed twice, with 29 slew buffers and 3 hold buffers to route, and with the clock trim's 11
# delay buffers and 215 hold buffers). So by default the stage changes only what keeps every pin's shape: Vt swaps
# for slew, setup and hold. The clock trim (flow/clock_trim.tcl), whose delay buffers need the router, runs on the
# global routes instead.
# Slew: the extracted wires load some drivers beyond the estimates. On the released route trial 31 pins (lane
# outputs that an INVx1 drives to all eight packers, about 75 um) were over the SDC's 320 ps at SS, by up to 43 ps.
# Each driver of a pin over 288 ps (a 10% margin) becomes its SLVT twin, which has the same footprint.
proc vt_swap_slew {limit} {
  set swapped {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
        $inst swapMaster $twin
        lappend swapped [$inst getName]
      }
    }
  }
  return [lsort -unique $swapped]
}
if {$mode eq "func"} {
  set swapped [vt_swap_slew 288.0]
  puts "eco: func swapped [llength $swapped] slew drivers to SLVT"
  set swapped [vt_swap_slew 288.0]
  puts "eco: func swapped [llength $swapped] more after the first swaps"
  repair_timing -setup -setup_margin 5 -match_cell_footprint -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -repair_tns 100 -max_passes 5
}

# Hold: each path that misses outright slows the last cell before its endpoint that has a slower Vt twin (SLVT to
# LVT, LVT to RVT), which keeps the footprint, for up to four rounds; a buffer would need the router. The cells
# nearest the endpoint are often RVT hold buffers already, which have none. In shift the
# one miss of the closure layout was 0.7 ps at FF, from scan_in[7] through its port buffer.
proc vt_slow_hold {} {
  set slower {SL L L R}
  set swapped {}
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set changed 0
    foreach end $ends {
      set pins [[$end path] pins]
      for {set i [expr {[llength $pins] - 2}]} {$i >= 0} {incr i -1} {
        set pin [lindex $pins $i]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem vt]} {
          set twin [[ord::get_db] findMaster $stem[dict get $slower $vt]]
          if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
            $inst swapMaster $twin
            lappend swapped [$inst getName]
            incr changed
            break
          }
        }
      }
    }
    puts "eco: hold round $round, [llength $ends] endpoints below 0, $changed cells slowed"
    if {!$changed} {
      break
    }
  }
  return $swapped
}
set slowed [vt_slow_hold]
puts "eco: $mode slowed [llength $slowed] cells for hold"

# Legalise the new and widened cells only, leaving every other routed cell where the router found it
# They keep one site from their neighbours, so that no routed pin loses its access.
proc kept {places inst} {
  set name [$inst getName]
  return [expr {[dict exists $places $name] && [[lindex [dict get $places $name] 0] getWidth] == [[$inst getMaster] getWidth]
    && [lrange [dict get $places $name] 1 2] eq [$inst getLocation]}]
}
set moved {}
set changed {}
foreach inst [$block getInsts] {
  if {[kept $places $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  } else {
    lappend changed [$inst getName]
  }
}
join_regions
if {[llength $changed]} {
  set_placement_padding -instances [lmap name $changed {sta::find_instance $name}] -left 1 -right 1
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

# Strip the wires of every net of a new cell or of one whose footprint changed, then route them again
# A swap within the footprint keeps the pins' shapes, so those nets keep their wires.
set touched {}
foreach inst [$block getInsts] {
  if {[kept $places $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets of pins that an earlier attempt's router found without an access point (DRT-1231) are routed again too
# The router then stopped on nets that the repair had not touched, next to cells that it had put in.
if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
  set file [open $::env(ECO_REROUTE)]
  foreach pin [split [string trim [read $file]] \n] {
    if {$pin eq ""} {
      continue
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"} {
      error "eco: pin $pin from $::env(ECO_REROUTE) is not in the database"
    }
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    puts "eco: $mode routes [$net getName] again, for pin $pin"
  }
  close $file
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Keep the global routes of the touched nets only, so that the detailed router routes those and leaves the rest
# Every net of a routed database keeps its guides, and with them the router started the whole layout again.
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [llength [$net getGuides]] > 0} {
    $net clearGuides
  }
}
puts "eco: $mode repair touched [dict size $touched] nets"
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/eco_${mode}_drc.rpt -verbose 1
  set markers 0
  if {[file exists $reports/eco_${mode}_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type:} [exec cat $reports/eco_${mode}_drc.rpt]]]
  }
  puts "eco: $mode reroute left $markers DRC markers"
}

# Stop if any signal net with two pins or more has no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
    continue
  }
  lappend unrouted [$net getName]
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets have no wires, first [lrange $unrouted 0 4]"
}

check_supplies
write_db $build/$stage_out.odb
puts "eco: wrote $stage_out.odb"
