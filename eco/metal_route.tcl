# Metal-only ECO 2: route the changed nets in a scratch session

# The detailed router moves neighbours and clock trunks on any layer whatever their wire type, so every net but the
# changed ones becomes special here, its wires turned into special shapes that the router only avoids. The session
# starts from the DEF, since the same conversion on the database stopped the router. The changed nets route on M2 to
# M4, which keeps every layer from M5 up and the vias from V4 up as they are. The fill stays in place.
# The first pass routes every net whose pins changed on the edited DEF. A later pass (FIX set to the check's file root)
# routes the changed nets that the rule check named, with their neighbours in the markers where those may move, on
# the spliced DEF, and puts a keep-out on each marker whose neighbour stays held.
source flow/setup.tcl
set out $::env(METAL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
set fix [expr {[info exists ::env(FIX)] ? $::env(FIX) : ""}]
read_def [expr {$fix eq "" ? "$out/6_1_edit.def" : "$out/6_final.def"}]
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the nets to route: on a later pass, every net that a check so far has named, since a net held again went
# back into markers with the neighbours that it had moved away from
set changed {}
set lists [expr {$fix eq "" ? "$out/reports/changed_nets.txt" : [lsort [glob [file dirname $fix]/metal_check_*.nets]]}]
foreach list $lists {
  set file [open $list]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set changed [string range $line 0 [string first " " $line]-1] 1
    }
  }
  close $file
}
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    puts "route: FAIL net $name of the edit is not in the DEF"
    exit 1
  }
}
puts "route: [dict size $changed] nets to route"

# Keep the nets away from each marker whose other net stays held, on its layer, 40 nm beyond it
# The keep-outs of every check so far stay, since a net routed again without them went back to the same places.
if {$fix ne ""} {
  set keepouts 0
  foreach boxes [lsort [glob [file dirname $fix]/metal_check_*.boxes]] {
    set file [open $boxes]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line layer left bottom right top
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$left - 40}] [expr {$bottom - 40}] \
        [expr {$right + 40}] [expr {$top + 40}]
      incr keepouts
    }
    close $file
  }
  puts "route: $keepouts keep-outs over the markers of the checks so far"
}

# Hold every other net: its wires become special shapes
set start [clock seconds]
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set item [$path_shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        set point [$path_shape cget -point]
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        set box [$item getBox]
        odb::dbSBox_create $special [$item getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as $shapes special shapes in [expr {[clock seconds] - $start}] s"

# Route the changed nets on M2 to M4
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -allow_congestion -verbose
set reports $out/reports
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $reports/route_drc.rpt]]]
}
puts "route: $markers DRC markers left by the router"

# Keep the session's result, then hold every routed net with two or more pins to having wires
# The splice holds their layers to M4 and below as it copies them.
write_db $out/6_2_scratch.odb
puts "route: wrote $out/6_2_scratch.odb"
set open 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "route: FAIL $name has no wires"
    incr open
  }
}
if {$open || $markers} {
  puts "route: FAIL $open nets without wires, $markers markers"
  exit 1
}
