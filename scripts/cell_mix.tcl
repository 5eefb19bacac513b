# Cell mix and hold buffers
# Usage: DATABASE=FILE openroad -exit -no_init scripts/cell_mix.tcl, from the project's root. CASE, when set, names a
# Tcl file that edits the database first. SPARES_USED, when set, names the table of spares that a metal change uses.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "cell_mix: $message"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "cell_mix: FAIL"
    exit 1
  }
  puts "cell_mix: PASS"
  exit 0
}

# Open the database
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  fail "no readable database in DATABASE"
  finish
}

# Read the table of spares in use
set in_use [dict create]
set table_given [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
if {$table_given} {
  source scripts/spare_rules.tcl
  puts "cell_mix: reading the spares in use from $::env(SPARES_USED)"
  set in_use [spare_table_functions [read_spare_table $::env(SPARES_USED)]]
  if {[llength $::failures]} {
    finish
  }
}

puts "cell_mix: reading $::env(DATABASE)"
read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "cell_mix: applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "the database holds no placed design"
  finish
}
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Sort the instances
# Taps, fill and decap serve no function and stay out of the cell counts, as in the sign-off figures. Spare cells
# (instances spare_*) are a class of their own: the cell counts, the SLVT share and the hold buffers' share are the
# design's cells alone, with the figures including spares printed beside them. The spares that a metal change uses
# are a second class, reported between the two. The limits stay on the design's cells alone, the stricter figure,
# because every spare is LVT and none is a hold buffer.
set cells {}
set macros {}
set physical {}
set spares {}
set used_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    if {[dict exists $in_use [$inst getName]]} {
      lappend used_spares $inst
      dict unset in_use [$inst getName]
    }
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* $name]
            || [string match FILLER* $name]} {
    lappend physical $inst
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name]} {
    lappend cells $inst
  } else {
    fail "instance [$inst getName] has master $name, which is neither a kit cell nor a macro"
  }
}
if {[llength $cells] == 0} {
  fail "no standard cells found"
  finish
}
foreach name [dict keys $in_use] {
  fail "the table of spares in use lists $name, which is no spare of the database"
}
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [area $inst]}]
}
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [area $inst]}]
}
puts [format "cell_mix: %d standard cells, %.1f um2; %d macros; %d tap, fill and decap cells" \
  [llength $cells] $cell_area [llength $macros] [llength $physical]]
set used_area 0.0
foreach inst $used_spares {
  set used_area [expr {$used_area + [area $inst]}]
}
if {$table_given} {
  puts [format "cell_mix: %d spare cells in use, %.1f um2; with them %d cells, %.1f um2" [llength $used_spares] \
    $used_area [expr {[llength $cells] + [llength $used_spares]}] [expr {$cell_area + $used_area}]]
  set by_master [dict create]
  foreach inst $used_spares {
    dict incr by_master [[$inst getMaster] getName]
  }
  puts "cell_mix: spare cells in use by cell: [join [lsort -stride 2 -index 0 $by_master] { }]"
  puts [format "cell_mix: %d spare cells left tied, %.1f um2, left out of the cell figures; with every spare %d\
    cells, %.1f um2" [expr {[llength $spares] - [llength $used_spares]}] [expr {$spare_area - $used_area}] \
    [expr {[llength $cells] + [llength $spares]}] [expr {$cell_area + $spare_area}]]
} else {
  puts [format "cell_mix: %d spare cells, %.1f um2, left out of the cell figures; with them %d cells, %.1f um2" \
    [llength $spares] $spare_area [expr {[llength $cells] + [llength $spares]}] [expr {$cell_area + $spare_area}]]
}

# Count SLVT cells against their share
set slvt 0
set slvt_area 0.0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + [area $inst]}]
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
set verdict [expr {$share <= 25.0 ? "PASS" : "FAIL"}]
puts [format "cell_mix: SLVT %6d cells  %5.1f%% of cells (limit 25%%), %5.1f%% of area  %s" \
  $slvt $share [expr {100.0 * $slvt_area / $cell_area}] $verdict]
set spare_slvt [llength [lsearch -all [lmap inst $spares {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
set used_slvt [llength [lsearch -all [lmap inst $used_spares {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
if {$table_given} {
  puts [format "cell_mix: SLVT with spares in use %6d cells  %5.1f%% of cells" [expr {$slvt + $used_slvt}] \
    [expr {100.0 * ($slvt + $used_slvt) / ([llength $cells] + [llength $used_spares])}]]
}
if {[llength $spares]} {
  puts [format "cell_mix: SLVT with spares %6d cells  %5.1f%% of cells" [expr {$slvt + $spare_slvt}] \
    [expr {100.0 * ($slvt + $spare_slvt) / ([llength $cells] + [llength $spares])}]]
}
if {$verdict eq "FAIL"} {
  fail [format "SLVT share %.1f%% is over 25%%" $share]
}

# Find the clock of each register, clock gate and SRAM clock pin
# The trees are traced forward from the functional clock ports, through buffers, the clock muxes and the lane
# gates, so that a register reached at its CLK pin takes that port's clock.
set functional_clocks {clk_core clk_fec pclk}
set register_pattern {^(DFF|SDF|DHL|DLL)}
set domains [dict create]
set macro_clocks [dict create]
set clock_nets [dict create]
foreach clock $functional_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock port $clock not found"
    continue
  }
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getId]]} {
      continue
    }
    dict set clock_nets [$net getId] $clock
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict set macro_clocks [$inst getName] $pin $clock
        continue
      }
      if {$pin eq "CLK"} {
        dict set domains [$inst getName] $clock
        if {[regexp $register_pattern [$master getName]]} {
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "cell_mix: [dict size $domains] registers and clock gates on [join $functional_clocks {, }]"
if {[dict size $domains] == 0} {
  fail "no register reached from the clock ports"
  finish
}

# Find the clocks of the registers and SRAM outputs that feed a net, through any logic
# The SRAM's outputs are registered inside it on rclk.
set sram_read_clock rclk
set source_cache [dict create]
interp recursionlimit {} 20000
proc source_clocks {net} {
  global source_cache domains macro_clocks clock_nets register_pattern sram_read_clock
  set id [$net getId]
  if {[dict exists $source_cache $id]} {
    return [dict get $source_cache $id]
  }
  dict set source_cache $id {}
  if {[dict exists $clock_nets $id]} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      if {[dict exists $macro_clocks $name $sram_read_clock]} {
        lappend found [dict get $macro_clocks $name $sram_read_clock]
      }
    } elseif {[regexp $register_pattern [$master getName]]} {
      if {[dict exists $domains $name]} {
        lappend found [dict get $domains $name]
      }
    } else {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend found {*}[source_clocks [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set source_cache $id $found
  return $found
}

# Recognise hold buffers
# repair_timing -hold names every buffer that it inserts hold<N> (Resizer's makeUniqueInstName "hold"), and no
# other step of the flow uses that prefix, so the last part of the name identifies a hold buffer. A buffer that an
# ECO inserts by hand must be named so too, or it is counted as functional logic.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
}

# Follow a chain of hold buffers to the pins it drives
proc chain_sinks {inst} {
  set sinks {}
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend sinks {*}[chain_sinks [$iterm getInst]]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Give a hold buffer the cause of the first rule that one of its sinks meets
# Shift: a scan flop's SI pin. SRAM pins: any SRAM input. Crossings: a synchroniser's first stage (a register
# named *metastable*, as in the SDC) or a register whose data comes from registers of another clock.
# Functional: everything else.
proc hold_cause {inst} {
  global domains
  set sinks [chain_sinks $inst]
  set causes {}
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set sources [source_clocks [$iterm getNet]]
    }
  }
  foreach iterm $sinks {
    set sink [$iterm getInst]
    set master [$sink getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend causes shift
    } elseif {[$master isBlock]} {
      lappend causes sram
    } elseif {[string match *metastable* [$sink getName]]} {
      lappend causes crossings
    } elseif {[dict exists $domains [$sink getName]]
              && [llength [lsearch -all -inline -not $sources [dict get $domains [$sink getName]]]]} {
      lappend causes crossings
    } else {
      lappend causes functional
    }
  }
  foreach cause {shift sram crossings functional} {
    if {$cause in $causes} {
      return $cause
    }
  }
  return functional
}

# Sum the hold buffers by cause against the budget
set hold_count [dict create shift 0 sram 0 crossings 0 functional 0]
set hold_area [dict create shift 0.0 sram 0.0 crossings 0.0 functional 0.0]
foreach inst $cells {
  if {[is_hold_buffer $inst]} {
    set cause [hold_cause $inst]
    dict incr hold_count $cause
    dict set hold_area $cause [expr {[dict get $hold_area $cause] + [area $inst]}]
  }
}
set buffers [tcl::mathop::+ {*}[dict values $hold_count]]
set buffer_area [tcl::mathop::+ {*}[dict values $hold_area]]
set share [expr {100.0 * $buffer_area / $cell_area}]
set verdict [expr {$share <= 8.0 ? "PASS" : "FAIL"}]
puts [format "cell_mix: hold buffers %6d cells %8.1f um2  %5.2f%% of standard-cell area (limit 8%%)  %s" \
  $buffers $buffer_area $share $verdict]
if {$table_given} {
  puts [format "cell_mix: hold buffers with spares in use in the area  %5.2f%% of standard-cell area" \
    [expr {100.0 * $buffer_area / ($cell_area + $used_area)}]]
}
if {[llength $spares]} {
  puts [format "cell_mix: hold buffers with spares in the area  %5.2f%% of standard-cell area" \
    [expr {100.0 * $buffer_area / ($cell_area + $spare_area)}]]
}
foreach {cause label} {shift "shift" sram "SRAM pins" crossings "crossings" functional "functional"} {
  puts [format "cell_mix:   %-11s %6d cells %8.1f um2  %5.2f%%" $label [dict get $hold_count $cause] \
    [dict get $hold_area $cause] [expr {100.0 * [dict get $hold_area $cause] / $cell_area}]]
}
if {$buffers == 0} {
  puts "cell_mix: note: no instance is named hold<N>, as in a database from before hold repair"
}
if {$verdict eq "FAIL"} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, over 8%%" $share]
}

# Report the utilisation of the core and of each placement region
# Cells count where their centre lies, taps included and fill left out, over the area that no SRAM covers.
proc box_overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy / $::dbu / $::dbu : 0.0}]
}
proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set core [box [$block getCoreArea]]
set core_area [expr {double([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) / $dbu / $dbu}]
set used 0.0
foreach inst [concat $cells $macros $physical $spares] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match FILLER* [[$inst getMaster] getName]]} {
    set used [expr {$used + [area $inst]}]
  }
}
puts [format "cell_mix: utilisation core %28.1f%% (cells, taps, spares and SRAMs over the core)" \
  [expr {100.0 * $used / $core_area}]]
set regions [$block getRegions]
if {[llength $regions] == 0} {
  fail "the database has no placement regions"
}
foreach region $regions {
  set bounds [lmap rect [$region getBoundaries] {box $rect}]
  set free 0.0
  foreach bound $bounds {
    set free [expr {$free + [box_overlap $bound $bound]}]
    foreach inst $macros {
      set free [expr {$free - [box_overlap $bound [box [$inst getBBox]]]}]
    }
  }
  set filled 0.0
  foreach inst [concat $cells $physical $spares] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set rect [$inst getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    foreach bound $bounds {
      if {$x >= [lindex $bound 0] && $x < [lindex $bound 2] && $y >= [lindex $bound 1] && $y < [lindex $bound 3]} {
        set filled [expr {$filled + [area $inst]}]
        break
      }
    }
  }
  if {$free <= 0.0} {
    fail "region [$region getName] has no free area"
    continue
  }
  puts [format "cell_mix: utilisation region %-12s %8.1f um2 in %8.1f um2  %5.1f%%" [$region getName] $filled $free \
    [expr {100.0 * $filled / $free}]]
}

finish
