# Spare-cell rules, shared by the floorplan check (placed database) and the spare check (final database)
# The caller defines 'fail', and passes the figures of its rules file: the clusters wanted, the kit of one cluster
# as {master count ...}, and the farthest a standard cell may lie from a cluster's middle, in um (Manhattan).
# A spare is any instance named spare_REGION_cNN_CELL; the cluster is spare_REGION_cNN, and its tie is the TIELO
# of that cluster. Fill, taps' twins and SRAMs are not standard cells of the design here; taps are.

# The cluster of a spare's instance name, or an empty string
proc spare_cluster_of {name} {
  if {[regexp {^(spare_(\w+)_c\d+)_[a-z]+\d?$} $name -> cluster region]} {
    return $cluster
  }
  return ""
}

# Is the instance fill or decap, which serves no function
proc spare_is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]}]
}

# Check every rule and return a dict of figures: clusters, cells, area (um2), farthest (um)
# chain_names, when not empty, is a dict of every instance on a scan chain.
proc check_spare_rules {block want_clusters kit max_distance {chain_names {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set clusters [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    set cluster [spare_cluster_of [$inst getName]]
    if {$cluster ne ""} {
      dict lappend clusters $cluster $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    } elseif {[string match spare_* [$inst getName]]} {
      fail "spare count: [$inst getName] is named as a spare but names no cluster and cell"
    }
  }

  # Count: the clusters wanted, each with the whole kit
  set cells 0
  dict for {cluster insts} $clusters {
    incr cells [llength $insts]
    set held [dict create]
    foreach inst $insts {
      dict incr held [[$inst getMaster] getName]
    }
    foreach {master count} $kit {
      set found [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
      if {$found != $count} {
        fail "spare count: $cluster holds $found $master, $count wanted"
      }
    }
    dict for {master count} $held {
      if {[lsearch -exact [dict keys $kit] $master] < 0} {
        fail "spare count: $cluster holds $count $master, which is not in the kit"
      }
    }
  }
  set kit_cells [tcl::mathop::+ 0 {*}[dict values $kit]]
  puts [format "spares: %d clusters (%d wanted) of %d cells each, %d cells, %.1f um2" [dict size $clusters] \
    $want_clusters $kit_cells $cells $area]
  if {[dict size $clusters] != $want_clusters} {
    fail "spare count: [dict size $clusters] clusters, $want_clusters wanted"
  }
  if {$cells != $want_clusters * $kit_cells} {
    fail "spare count: $cells spare cells, [expr {$want_clusters * $kit_cells}] wanted"
  }

  # Places: fixed, inside their region and in its group; gates and ties dont_touch
  set middles {}
  set by_region [dict create]
  dict for {cluster insts} $clusters {
    regexp {^spare_(\w+)_c\d+$} $cluster -> region_name
    dict incr by_region $region_name
    set region [$block findRegion $region_name]
    set group [$block findGroup $region_name]
    set left Inf
    set bottom Inf
    set right -Inf
    set top -Inf
    foreach inst $insts {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
      if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
        fail "spare place: [$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      if {![string match SDF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        fail "spare place: [$inst getName] is not dont_touch"
      }
      if {$region eq "NULL" || $group eq "NULL"} {
        fail "spare place: $cluster names no region of the floorplan"
        continue
      }
      set fence [lindex [$region getBoundaries] 0]
      if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin]
          || [$box yMax] > [$fence yMax]} {
        fail "spare place: [$inst getName] lies outside region $region_name"
      }
      if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $region_name} {
        fail "spare place: [$inst getName] is not in the group of region $region_name"
      }
    }
    lappend middles [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  }
  puts "spares: clusters by region: [join [lmap {name count} [lsort -stride 2 -index 0 $by_region] {list $name $count}] {, }]"

  # Distance: every standard cell of the design within reach of a cluster's middle
  set farthest 0.0
  set far_cells 0
  set reach [expr {$max_distance * $dbu}]
  if {[llength $middles]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [spare_is_fill $inst] || [spare_cluster_of [$inst getName]] ne ""} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest Inf
      foreach middle $middles {
        set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
      if {$nearest > $reach} {
        incr far_cells
        if {$far_cells <= 10} {
          fail [format "spare distance: %s lies %.1f um from the nearest cluster, over %.0f um" [$inst getName] \
            [expr {$nearest / $dbu}] $max_distance]
        }
      }
    }
  } elseif {$want_clusters > 0} {
    fail "spare distance: no cluster to measure from"
  }
  if {$far_cells > 10} {
    fail "spare distance: $far_cells cells in all lie over $max_distance um from every cluster"
  }
  puts [format "spares: farthest standard cell %.1f um from a cluster's middle (at most %.0f um)" \
    [expr {$farthest / $dbu}] $max_distance]

  # Ties, open outputs, chains and clocks
  dict for {cluster insts} $clusters {
    set tie ""
    foreach inst $insts {
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie $inst
      }
    }
    set tie_net [expr {$tie eq "" ? "NULL" : [[$tie findITerm L] getNet]}]
    if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch]} {
      fail "spare tie: [$tie_net getName] is not dont_touch"
    }
    foreach inst $insts {
      set is_flop [string match SDF* [[$inst getMaster] getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || $tie_net eq "NULL" || $net ne $tie_net} {
            fail "spare tie: [$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}],\
              not on its cluster's tie"
            if {$is_flop && $pin eq "SI"} {
              fail "spare chain: [$inst getName] takes its scan input from [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
            if {$is_flop && $pin eq "CLK"} {
              fail "spare clock: [$inst getName] takes its clock from [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
          }
        } elseif {[$iterm isOutputSignal] && $inst ne $tie} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "spare output: [$inst getName]/$pin drives [$net getName]"
            if {$is_flop} {
              fail "spare chain: [$inst getName] drives [$net getName] from $pin"
            }
          }
        }
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          fail "spare clock: [$inst getName]/$pin is on clock net [$net getName]"
        }
      }
      if {[dict exists $chain_names [$inst getName]]} {
        fail "spare chain: [$inst getName] is listed on a scan chain"
      }
    }
  }
  return [dict create clusters [dict size $clusters] cells $cells area $area farthest [expr {$farthest / $dbu}]]
}
