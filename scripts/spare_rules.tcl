# Spare-cell rules, shared by the floorplan check (placed database) and the spare check (final database)
# The caller defines 'fail', and passes the figures of its rules file: the clusters wanted, the kit of one cluster
# as {master count ...}, and the farthest a standard cell may lie from a cluster's middle, in um (Manhattan).
# A spare is any instance named spare_REGION_cNN_CELL; the cluster is spare_REGION_cNN, and its tie is the TIELO
# of that cluster. Fill, taps' twins and SRAMs are not standard cells of the design here; taps are.
# After a metal-only change, a table of the spares in use (spare,cluster,cell,function) frees the spares that it
# lists from the built state; the cell mix reads the same table.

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
# chain_names, when not empty, is a dict of every instance on a scan chain. in_use, when not empty, is a dict of the
# spares that a metal change uses: they keep the count, place, distance, chain and clock rules here, and
# check_used_spares holds them to the rest. A spare in use keeps its place, so it stays in its cluster's middle for
# the distance rule.
proc check_spare_rules {block want_clusters kit max_distance {chain_names {}} {in_use {}}} {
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
      if {![string match SDF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
          && ![dict exists $in_use [$inst getName]]} {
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
      set built [expr {![dict exists $in_use [$inst getName]]}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $built} {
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
        } elseif {[$iterm isOutputSignal] && $inst ne $tie && $built} {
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

# Split one CSV line into its fields, with quoted fields as RFC 4180 writes them
# With a count, the last field takes the rest of the line, so that a function written with commas and no quotes
# stays whole.
proc spare_csv_fields {line {count 0}} {
  set fields {}
  set field ""
  set quoted 0
  for {set index 0} {$index < [string length $line]} {incr index} {
    set char [string index $line $index]
    if {$quoted} {
      if {$char ne "\""} {
        append field $char
      } elseif {[string index $line $index+1] eq "\""} {
        append field "\""
        incr index
      } else {
        set quoted 0
      }
    } elseif {$char eq "\""} {
      set quoted 1
    } elseif {$char eq "," && ($count == 0 || [llength $fields] < $count - 1)} {
      lappend fields [string trim $field]
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    error "a quoted field is not closed"
  }
  lappend fields [string trim $field]
  return $fields
}

# Quote a CSV field where it needs it
proc spare_csv_field {text} {
  if {[regexp {[,"\n]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

# Read the table of spares in use, a list of {spare cluster cell function line}
# Blank lines and lines that begin with # are left out, and the first other line must be the header.
proc read_spare_table {path} {
  if {![file readable $path]} {
    fail "spare table: $path is not readable"
    return {}
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set rows {}
  set header {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trimright $line \r]
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {[catch {spare_csv_fields $line 4} fields]} {
      fail "spare table: line $number of $path: $fields"
      continue
    }
    if {$header eq ""} {
      set header $fields
      if {$header ne {spare cluster cell function}} {
        fail "spare table: $path begins with '$line', not the header spare,cluster,cell,function"
        return {}
      }
      continue
    }
    if {[llength $fields] != 4} {
      fail "spare table: line $number of $path has [llength $fields] fields, 4 wanted"
      continue
    }
    lassign $fields spare cluster cell function
    if {$function eq ""} {
      fail "spare table: line $number of $path gives no function for $spare"
    }
    lappend rows [list $spare $cluster $cell $function $number]
  }
  if {$header eq ""} {
    fail "spare table: $path holds no header"
  }
  return $rows
}

# The spares that the table lists, as a dict of their functions
proc spare_table_functions {rows} {
  set functions [dict create]
  foreach row $rows {
    dict set functions [lindex $row 0] [lindex $row 3]
  }
  return $functions
}

# How a spare differs from its built state, or an empty string while every input is on the tie and every output open
proc spare_change {inst tie_net} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
      return "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return "$pin drives [$net getName]"
    }
  }
  return ""
}

# The drivers of a net: output pins of cells and input ports
proc spare_net_drivers {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

# Hold the spares that the table lists to the rules of a spare in use, and every other spare to its built state
# rows is the table as read_spare_table gives it. Returns a dict of figures: used, left, ties, by_cluster.
proc check_used_spares {block rows} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set cluster [spare_cluster_of [$inst getName]]
    if {$cluster ne ""} {
      dict lappend clusters $cluster $inst
    }
  }

  # Ties: each cluster's tie cell still drives its own tie net
  # The spares' built state is judged against the tie net by name, so that a tie cell moved off its net is
  # reported once here and does not make every spare of its cluster look used.
  set tie_nets [dict create]
  dict for {cluster insts} $clusters {
    set tie_net [$block findNet ${cluster}_low]
    set ties [lmap inst $insts {expr {[string match TIELO* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {[llength $ties] != 1} {
      fail "spare tie: $cluster holds [llength $ties] tie cells, 1 wanted"
    } elseif {$tie_net eq "NULL" || [[[lindex $ties 0] findITerm L] getNet] ne $tie_net} {
      set driven [[[lindex $ties 0] findITerm L] getNet]
      fail "spare tie: [[lindex $ties 0] getName] drives [expr {$driven eq "NULL" ? "no net" : [$driven getName]}],\
        not ${cluster}_low"
    }
    dict set tie_nets $cluster $tie_net
  }

  # Rows: each names a spare gate or flop of the database, with its cell and cluster, once
  set in_use [dict create]
  foreach row $rows {
    lassign $row name cluster cell function line
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [spare_cluster_of $name] eq ""} {
      fail "spare table: line $line names $name, which is not a spare of the database"
      continue
    }
    if {[dict exists $in_use $name]} {
      fail "spare table: line $line lists $name again"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
      fail "spare table: line $line gives $name as $cell, but it is $master"
    }
    if {[spare_cluster_of $name] ne $cluster} {
      fail "spare table: line $line puts $name in $cluster, but it is in [spare_cluster_of $name]"
    }
    if {[string match TIELO* $master]} {
      fail "spare table: line $line lists $name, the tie cell that its cluster keeps"
      continue
    }
    dict set in_use $name [list $inst $function]
  }

  # Spares in use: changed, every input on a driven net or its tie, and reaching a load of the design
  dict for {name entry} $in_use {
    lassign $entry inst function
    set cluster [spare_cluster_of $name]
    set tie_net [dict get $tie_nets $cluster]
    if {[spare_change $inst $tie_net] eq ""} {
      fail "spare left tied: $name is listed as '$function', but its inputs are all on its tie and its output is open"
      continue
    }
    set is_flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "spare input: $name/$pin is on no net"
        } elseif {$net ne $tie_net && [llength [spare_net_drivers $net]] == 0} {
          fail "spare input: $name/$pin is on [$net getName], which nothing drives"
        }
        if {$is_flop && $pin eq "CLK" && $net ne $tie_net} {
          fail "spare clock: $name, in use, takes its clock from [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
        if {$is_flop && $pin in {SE SI} && $net ne $tie_net} {
          fail "spare chain: $name, in use, has $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [spare_net_drivers $net]] > 1} {
          fail "spare output: $name/$pin shares [$net getName] with another driver"
        }
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getName] eq "SI" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
            fail "spare chain: $name drives the scan input of [[$load getInst] getName]"
          }
        }
      }
    }

    # Follow the outputs through other spares in use to a cell or port of the design
    set reached 0
    set seen [dict create $name 1]
    set queue [list $inst]
    while {!$reached && [llength $queue]} {
      set queue [lassign $queue source]
      foreach output [$source getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT] >= 0} {
          set reached 1
        }
        foreach load [$net getITerms] {
          set sink [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$sink getName]]} {
            continue
          }
          if {[spare_cluster_of [$sink getName]] eq ""} {
            set reached 1
          } elseif {[dict exists $in_use [$sink getName]]} {
            dict set seen [$sink getName] 1
            lappend queue $sink
          }
        }
      }
    }
    if {!$reached} {
      fail "spare load: $name drives no cell or port of the design, directly or through other spares in use"
    }
  }

  # Other spares: as built
  set left 0
  set tie_cells 0
  set by_cluster [dict create]
  dict for {cluster insts} $clusters {
    foreach inst $insts {
      set name [$inst getName]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        incr tie_cells
      } elseif {[dict exists $in_use $name]} {
        dict incr by_cluster $cluster
      } elseif {[set change [spare_change $inst [dict get $tie_nets $cluster]]] ne ""} {
        fail "spare not in table: $name is in use ($change), but the table does not list it"
      } else {
        incr left
      }
    }
  }

  # Hold reserve: a BUFx4f or both inverters left as built in each cluster in use
  dict for {cluster count} $by_cluster {
    set free [dict create]
    foreach inst [dict get $clusters $cluster] {
      if {![dict exists $in_use [$inst getName]]
          && [spare_change $inst [dict get $tie_nets $cluster]] eq ""} {
        dict incr free [[$inst getMaster] getName]
      }
    }
    if {![dict exists $free BUFx4f_ASAP7_75t_L] && (![dict exists $free INVx1_ASAP7_75t_L]
        || [dict get $free INVx1_ASAP7_75t_L] < 2)} {
      puts "spares: note: $cluster keeps neither its BUFx4f nor both inverters free for a hold fix"
    }
  }

  puts "spares: [dict size $in_use] spares in use, $left gates and flops left as built, $tie_cells tie cells"
  set counts [lmap {cluster count} [lsort -stride 2 -index 0 $by_cluster] {list [string range $cluster 6 end] $count}]
  puts "spares: in use by cluster: [expr {[llength $counts] ? [join $counts {, }] : "none"}]"
  return [dict create used [dict size $in_use] left $left ties $tie_cells by_cluster $by_cluster]
}
