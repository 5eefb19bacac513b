# Flow setup
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Liberty at SS, LVT first
# ASAP7 cells must be read before the SRAM so that the session's units stay ps and fF.
source $platform/liberty_suppressions.tcl
set cell_lefs {}
foreach vt {L R SL} {
  set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    read_liberty $library/asap7sc7p5t_[string map [list % $vt_name] $group]
  }
}
read_liberty $library/fakeregfile_128x64.lib

# Apply the cell choice, wire estimates and routing layers to the loaded design
# Repair may not use what synthesis kept out of mapping.
proc apply_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Open the database that a stage wrote
proc open_stage {name} {
  read_db $::build/$name.odb
  apply_settings
  read_sdc $::env(SDC_FUNC)
}

# Put cells that placement, repair or the tree builder added into the group of the region under them, which the
# reports and checks count by region. A cell off the rows (on an SRAM or in its halo) joins the nearest region,
# and any other cell outside every region stays with the top level. The new cells are joined to the supply too.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set core_bottom [[$block getCoreArea] yMin]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_bottom [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    set on_row 0
    if {[dict exists $spans $row_bottom]} {
      foreach span [dict get $spans $row_bottom] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set on_row 1
        }
      }
    }
    set nearest ""
    set best 1e18
    foreach region $regions {
      lassign $region left bottom right top group
      set distance [expr {hypot(max(0, $left - $x, $x - $right), max(0, $bottom - $y, $y - $top))}]
      if {$distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    # Regions are cut on site boundaries and leave slivers between them, so a cell within a row height of
    # a region belongs to it.
    if {$best < $row_height || !$on_row} {
      $nearest addInst $inst
      incr joined
    }
  }
  global_connect
  puts "regions: $joined added cells joined a region"
}

# Release the fences once global placement has used them
# The legaliser places a fenced unit as a whole: when one of its cells finds no site within the displacement
# limit, it lifts every cell of that unit and packs them toward the fence's edges. Repair and scan buffers set
# that off in four lane strips, whose middles emptied (5-40% full) while their ends packed to 80-107%. Each
# group is taken from its region, so that the legaliser moves cells only locally; the groups keep their cells
# and names for the reports and checks, and the regions keep their boxes.
proc release_fences {} {
  set released 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      $region removeGroup $group
      incr released
    }
  }
  puts "regions: $released fences released to the legaliser"
}

# Stop the stage if any cell has a supply pin on no net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "supplies: [llength $open] supply pins on no net, first [lrange $open 0 4]"
  }
  puts "supplies: every supply pin is on a net"
}
