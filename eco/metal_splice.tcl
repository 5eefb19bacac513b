# Metal-only ECO 2: splice the scratch session's wiring into the edited database

# Only the nets that the scratch session routed take new wires; every other net keeps its wires as they are in the
# database. The first pass splices into the edited database, a later one (FIX set) into the spliced one.
source flow/setup.tcl
set out $::env(METAL)
set fix [expr {[info exists ::env(FIX)] ? $::env(FIX) : ""}]
read_db [expr {$fix eq "" ? "$out/6_1_edit.odb" : "$out/6_final.odb"}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $out/6_2_scratch.odb
set scratch_block [[$scratch getChip] getBlock]

proc fail {message} {
  puts "splice: FAIL $message"
  exit 1
}

# Copy one net's wire, path by path, mapping junctions, vias and pins by name
proc copy_wire {source target} {
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set wire [odb::dbWire_create $target]
  $decoder begin [$source getWire]
  $encoder begin $wire
  set junctions {}
  set layers {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        $encoder newPath [$::tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        dict set layers [[$decoder getLayer] getName] 1
      }
      1 {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
        dict set layers [[$decoder getLayer] getName] 1
      }
      2 {
        dict set layers [[$decoder getLayer] getName] 1
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [$::tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      3 {
        dict set layers [[$decoder getLayer] getName] 1
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
          [$::tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      }
      6 {
        set via [$::block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          fail "via [[$decoder getVia] getName] of [$source getName] is not in the edited database"
        }
        dict set layers [[$via getTopLayer] getName] 1
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        set via [$::tech findVia [[$decoder getTechVia] getName]]
        dict set layers [[$via getTopLayer] getName] 1
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      8 {
        # A patch's four offsets are the entry that the decoder stands on and the three after it, since the Tcl
        # interface of getRect returns none of them
        set entry [$decoder getJunctionId]
        set offsets [lmap step {0 1 2 3} {[$source getWire] getData [expr {$entry + $step}]}]
        $encoder addRect {*}$offsets
      }
      9 {
        set iterm [$decoder getITerm]
        set inst [$::block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
      }
      11 {
        fail "[$source getName] carries a non-default rule"
      }
      12 {
        break
      }
      default {
        fail "unknown wire opcode $opcode on [$source getName]"
      }
    }
  }
  $encoder end
  foreach layer [dict keys $layers] {
    if {$layer ni {M1 M2 M3 M4}} {
      fail "[$source getName] has wires on $layer, above M4"
    }
  }
  return [dict keys $layers]
}

# Copy the routed nets, on a later pass every net that a check so far has named
set names {}
set lists [expr {$fix eq "" ? "$out/reports/changed_nets.txt" : [lsort [glob [file dirname $fix]/metal_check_*.nets]]}]
foreach list $lists {
  set file [open $list]
  foreach line [split [string trim [read $file]] \n] {
    set name [string range $line 0 [string first " " $line]-1]
    if {$line ne "" && $name ni $names} {
      lappend names $name
    }
  }
  close $file
}
set copied 0
foreach name $names {
  set source [$scratch_block findNet $name]
  set target [$block findNet $name]
  if {$source eq "NULL" || $target eq "NULL"} {
    fail "net $name is missing from one of the databases"
  }
  if {[$source getWire] eq "NULL"} {
    if {[llength [$target getITerms]] + [llength [$target getBTerms]] > 1} {
      fail "$name has no wires in the scratch session"
    }
    continue
  }
  set layers [copy_wire $source $target]
  set entries [[$source getWire] count]
  if {[[$target getWire] count] != $entries} {
    fail "$name copied with [[$target getWire] count] wire entries, not $entries"
  }
  puts "splice: $name, $entries wire entries on [join [lsort $layers] { }]"
  incr copied
}
puts "splice: $copied nets copied from the scratch session"
check_supplies
write_db $out/6_final.odb
write_def $out/6_final.def
set fill_masters {TAPCELL_ASAP7_75t_L}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fill_masters $out/6_final.v
puts "splice: wrote $out/6_final.odb"
