# Clock tree synthesis
source flow/corners.tcl

read_db $build/5_scan.odb
apply_settings
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would put them on a macro tree of their own, clocked apart from their registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held out of the tree"

# Build the trees from SLVT buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the buffered nets of one tree, leaving out gated branches
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Measure the late SS arrival of a clock pin in ps
proc late_arrival {pin} {
  set latest {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 1] eq "ss" && [lindex $key 2] eq "rise"} {
      lappend latest $time
    }
  }
  return [expr {[tcl::mathfunc::max {*}$latest] * 1e12}]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Describe one tree: every pin of its nets with its arrival, place and whether its net clocks registers itself,
# and the register clock pins with their places
proc describe_tree {root} {
  set points {}
  set registers {}
  foreach net [tree_nets $root] {
    set found {}
    set leaf 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set arrival [late_arrival $pin]
      set location [iterm_location [sta::sta_to_db_pin $pin]]
      if {[get_property $pin direction] ne "output" && [get_property $pin is_register_clock]} {
        set leaf 1
        lappend registers [list $arrival $location]
      }
      lappend found [list $net $arrival $location]
    }
    foreach point $found {
      lappend points [list {*}$point $leaf]
    }
  }
  return [list $points $registers]
}

# Bring the estimated wires and the arrivals up to date
proc update_arrivals {} {
  set start [clock milliseconds]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Pick the tree net whose pin, with the hookup's own delay, lands nearest the target, counting a late landing
# three times an early one, since an early pin can be padded with delay buffers and a late one can't
# Nets that clock registers themselves are taken only where no other net is near: the hookup's wire would slow
# their registers. Nets already tried for this pin are left out.
proc choose_driver {points where target offset tried} {
  foreach allow_leaf {0 1} {
    set best ""
    set best_cost 1e9
    foreach point $points {
      lassign $point net arrival location leaf
      set length [distance $location $where]
      if {$length > $::hookup || ($leaf && !$allow_leaf) || [$net getName] in $tried} {
        continue
      }
      set late [expr {$arrival + $offset + $::wire_delay * $length - $target}]
      set cost [expr {$late > 0 ? 3 * $late : -$late}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $point
      }
    }
    if {$best ne ""} {
      return [list $best $best_cost]
    }
  }
  return ""
}

# The input that takes the hookup's tree net: the first delay buffer's, else the hookup buffer's
proc place_at {inst location} {
  set dbu [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc hook_input {hook} {
  set pads [dict get $hook pads]
  if {[llength $pads]} {
    return [[lindex $pads 0] findITerm A]
  }
  return [[dict get $hook buffer] findITerm A]
}

# Put a BUFx2 delay buffer ahead of a clock input, at x y
proc insert_pad {input x y prefix} {
  set net [$input getNet]
  set index [incr ::pad_count]
  set pad [odb::dbInst_create $::block $::pad_master ${prefix}_$index]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set padded [odb::dbNet_create $::block ${prefix}_net_$index]
  $padded setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $input connect $padded
  return $pad
}

# Add delay buffers to a hookup, next to its buffer, ahead of it
proc add_pads {hook count} {
  set buffer [dict get $hook buffer]
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    dict lappend hook pads [insert_pad [$buffer findITerm A] $x $y sram_clock_pad]
  }
  return $hook
}

# Take delay buffers out of a hookup, the last ones first
proc remove_pads {hook count} {
  set buffer [dict get $hook buffer]
  for {set i 0} {$i < $count && [llength [dict get $hook pads]]} {incr i} {
    set pad [lindex [dict get $hook pads] end]
    set net [[$pad findITerm A] getNet]
    set padded [[$pad findITerm Y] getNet]
    set input [$buffer findITerm A]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    $input connect $net
    dict set hook pads [lrange [dict get $hook pads] 0 end-1]
  }
  return $hook
}

# Give each SRAM clock pin a buffer of its own, hung on the tree net that gives it the arrival it needs
# The write clock leads the mean late arrival of the clk_core registers within 25 um of the pin by 30 ps at
# SS, which keeps the SRAM's 50 ps hold at FF on the write data, which comes from flops beside it, mostly out of
# the buffers' hands; but it comes no earlier than the tree's earliest register, nor more than the leaf window
# and 5 ps before its latest, so that the lead doesn't widen the skew, and hold repair covers what it then leaves.
# With the SDC's 5% derates, skew counts the latest late arrival against 0.905 of the earliest: a pin 45 ps
# before the latest of a 300 ps tree counts as 69 ps of skew. The read clock's address comes over tens of
# microns from the north band, so it needs no lead and aims at the middle of the clk_fec registers' spread, to
# keep that tree's skew. The pin loads 25 fF,
# as much as fifty flops, so it never shares a tree net; a BUFx12f drives it. Only tree pins within 40 um take
# part, because a long hookup on a trunk net moves the whole tree.
# The arrival that a tree pin gives is first predicted as its own plus 45 ps for the new buffer and 0.7 ps for
# each um of wire, which is what the hookups of an earlier tree cost. Then every SRAM pin's arrival is measured,
# and a pin more than 10 ps off its target is mended, for up to five rounds: a late pin learns its own hookup
# delay from the measurement and moves to the net that this predicts best, or sheds delay buffers; an early pin
# gets BUFx2 delay buffers ahead of its hookup buffer, each first counted at 12 ps and then at what it measured.
set buffer_delay 45.0
set pad_delay 12.0
set wire_delay 0.7
set reach 25.0
set leaf_window 40.0
set leaf_pad_delay 12.0
set hookup 40.0
set tolerance 10.0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set pad_count 0
proc hook_target {iterm root registers where} {
  set nearby {}
  set all {}
  foreach register $registers {
    lassign $register arrival location
    lappend all $arrival
    if {[distance $location $where] < $::reach} {
      lappend nearby $arrival
    }
  }
  if {[[$iterm getMTerm] getName] eq "rclk"} {
    return [expr {([tcl::mathfunc::min {*}$all] + [tcl::mathfunc::max {*}$all]) / 2}]
  } elseif {[llength $nearby]} {
    return [expr {max([tcl::mathop::+ {*}$nearby] / [llength $nearby] - 30.0, [tcl::mathfunc::min {*}$all],
      [tcl::mathfunc::max {*}$all] - $::leaf_window - 5.0)}]
  }
  error "cts: no register of [$root getName] within $::reach um of [[$iterm getInst] getName]/wclk"
}
sta::worst_slack_cmd max
set trees {}
set hooks {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [describe_tree $root]
  }
  lassign [dict get $trees [$root getName]] points registers
  lassign [$iterm getAvgXY] found pin_x pin_y
  set where [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
  set target [hook_target $iterm $root $registers $where]
  set chosen [choose_driver $points $where $target $buffer_delay {}]
  if {$chosen eq ""} {
    error "cts: no tree net within $hookup um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set best [lindex $chosen 0]
  lassign $best net arrival location

  # Place the buffer beside the tree pin, so that the tree net takes only its input and the buffer drives the
  # wire to the SRAM
  set sram [$iterm getInst]
  set name [string map {/ _ \\ {} [ {} ] {} . _} [$sram getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  place_at $buffer $location
  set buffered [odb::dbNet_create $block $name]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  lappend hooks [dict create iterm $iterm buffer $buffer root [$root getName] where $where target $target \
    driver $best tried [list [$net getName]] pads {} pad_delay $pad_delay last {}]
}

# Measure, and mend the pins that are off their targets
proc hook_label {hook} {
  set iterm [dict get $hook iterm]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc mend_hooks {pass} {
  global hooks trees wire_delay tolerance
  for {set round 1} {$round <= 6} {incr round} {
    set seconds [update_arrivals]
    set mended 0
    set updated {}
    foreach hook $hooks {
      lassign [dict get $hook driver] net arrival location
      set actual [late_arrival [get_pins [hook_label $hook]]]
      set error [expr {$actual - [dict get $hook target]}]
      set pads [llength [dict get $hook pads]]
      puts [format "cts: %s round %d, %s at %.1f ps on %s (%.1f ps, %.0f um away) with %d delay buffers, target %.1f ps, off by %+.1f ps" \
        $pass $round [hook_label $hook] $actual [$net getName] $arrival [distance $location [dict get $hook where]] $pads \
        [dict get $hook target] $error]

      # Learn a delay buffer's worth where only the count changed since the last round
      lassign [dict get $hook last] last_net last_pads last_actual
      if {$last_net eq [$net getName] && $last_pads != $pads} {
        set step [expr {($actual - $last_actual) / ($pads - $last_pads)}]
        if {$step > 3.0} {
          dict set hook pad_delay $step
        }
      }
      dict set hook last [list [$net getName] $pads $actual]
      if {abs($error) > $tolerance && $round < 6} {
        incr mended
        set step [dict get $hook pad_delay]
        if {$error < 0} {
          set hook [add_pads $hook [expr {max(1, int(round(-$error / $step)))}]]
        } elseif {$pads} {
          set hook [remove_pads $hook [expr {max(1, int(round($error / $step)))}]]
        } else {
          lassign [dict get $trees [dict get $hook root]] points
          set offset [expr {$actual - $arrival - $wire_delay * [distance $location [dict get $hook where]]}]
          set chosen [choose_driver $points [dict get $hook where] [dict get $hook target] $offset [dict get $hook tried]]
          if {$chosen ne "" && [lindex $chosen 1] < 3 * $error} {
            set next [lindex $chosen 0]
            set input [hook_input $hook]
            $input disconnect
            $input connect [lindex $next 0]
            place_at [dict get $hook buffer] [lindex $next 2]
            dict set hook driver $next
            dict lappend hook tried [[lindex $next 0] getName]
          } else {
            incr mended -1
          }
        }
      }
      lappend updated $hook
    }
    set hooks $updated
    puts [format "cts: %s round %d measured in %.0f s, %d pins mended" $pass $round $seconds $mended]
    if {$mended == 0} {
      break
    }
  }
}
proc report_hooks {pass} {
  foreach hook $::hooks {
    set actual [late_arrival [get_pins [hook_label $hook]]]
    puts [format "cts: %s, %s hooked on %s with %d delay buffers at %.1f ps, target %.1f ps, off by %+.1f ps" $pass \
      [hook_label $hook] [[lindex [dict get $hook driver] 0] getName] [llength [dict get $hook pads]] $actual \
      [dict get $hook target] [expr {$actual - [dict get $hook target]}]]
  }
}
mend_hooks hookup
report_hooks hookup

# Delay the early leaves of the clk_core and clk_fec trees
# Skew is judged from the latest late arrival to the earliest early one, and the routed trees of the first full
# pass spread about 18 ps wider than these estimates. So each leaf whose registers arrive more than $leaf_window
# ps before the tree's latest sink gets BUFx2 delay buffers ahead of its leaf buffer, as many as keep its own latest
# register at least 5 ps before the tree's latest, over two rounds: the first counts each at $leaf_pad_delay ps,
# the second at what that leaf measured. A window of 30 ps, three rounds and a first count of 18 ps were tried:
# pads overshot the tree's latest in each round, which the next round chased, and the trees grew to 331 and
# 339 ps.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
            if {[llength [[$output getNet] getITerms]] > 1} {
              incr branches
            }
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    # A net that also drives a branch is no leaf: delay ahead of its buffer would move the whole branch, and on
    # the first tries 141 of 185 padded nets were such, which pushed the trees' latest sinks up by 30 to 60 ps.
    if {[llength $registers] && $branches == 0} {
      dict set leaves [$net getName] [list $net $registers]
    }
  }
  return $leaves
}
proc pin_arrival {iterm} {
  return [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc delay_leaf {driver count} {
  lassign [$driver getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_pad [$driver findITerm A] $x $y leaf_clock_pad
  }
}

proc trim_tree {mux sram_clock rounds} {
  global block hooks leaf_window leaf_pad_delay leaf_steps
  set root [[[$block findInst $mux] findITerm Y] getNet]
  set leaves [tree_leaves $root]
  foreach round $rounds {
    update_arrivals
    set spans {}
    set latest 0.0
    dict for {name leaf} $leaves {
      set arrivals [lmap iterm [lindex $leaf 1] {pin_arrival $iterm}]
      dict set spans $name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
    }
    foreach hook $hooks {
      if {[[[dict get $hook iterm] getMTerm] getName] eq $sram_clock} {
        set latest [expr {max($latest, [late_arrival [get_pins [hook_label $hook]]])}]
      }
    }
    set padded 0
    set added 0
    dict for {name span} $spans {
      lassign $span first last
      set driver [leaf_driver [lindex [dict get $leaves $name] 0]]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || $first >= $latest - $leaf_window} {
        continue
      }
      set step $leaf_pad_delay
      if {[dict exists $leaf_steps $name]} {
        lassign [dict get $leaf_steps $name] before pads
        set step [expr {max(($first - $before) / $pads, 3.0)}]
      }
      set count [expr {min(int(ceil(($latest - $leaf_window - $first) / $step)), int(floor(($latest - 5.0 - $last) / $step)))}]
      if {$count <= 0} {
        continue
      }
      delay_leaf $driver $count
      dict set leaf_steps $name [list $first $count]
      incr padded
      incr added $count
    }
    puts [format "cts: %s round %d, latest sink %.1f ps, %d leaves delayed by %d buffers" $mux $round $latest $padded $added]
  }
}
set leaf_steps {}
foreach {mux sram_clock} {u_core_clock_mux/u_mux wclk u_fec_clock_mux/u_mux rclk} {
  trim_tree $mux $sram_clock {1 2}
}

# Aim the SRAM clock pins again, at the trimmed trees
# The delay buffers on the early leaves move those registers' arrivals later, and the SRAM pins, hooked before
# them, were left as the trees' earliest sinks: 110.6 ps of skew on clk_core and 115.7 ps on clk_fec at SS after
# the tree. Each pin's target is taken again from the trimmed tree, and the pin is mended to it as before. The
# hookup and delay-buffer nets are no choice for a move.
update_arrivals
foreach name [dict keys $trees] {
  lassign [describe_tree [$block findNet $name]] points registers
  set kept {}
  foreach point $points {
    if {![regexp {^sram_clock_pad_net_|_(wclk|rclk)$} [[lindex $point 0] getName]]} {
      lappend kept $point
    }
  }
  dict set trees $name [list $kept $registers]
}
set updated {}
foreach hook $hooks {
  lassign [dict get $trees [dict get $hook root]] points registers
  dict set hook target [hook_target [dict get $hook iterm] [$block findNet [dict get $hook root]] $registers \
    [dict get $hook where]]
  lassign [dict get $hook driver] net arrival location
  foreach point $points {
    if {[lindex $point 0] eq $net && [distance [lindex $point 2] $location] < 0.01} {
      dict set hook driver $point
      break
    }
  }
  dict set hook tried [list [$net getName]]
  dict set hook last {}
  lappend updated $hook
}
set hooks $updated
mend_hooks retarget
report_hooks retarget


# Legalise the tree buffers inside the regions
join_regions
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# Delay scan_clk on its way into the pclk tree
# In shift, scan_clk reaches all three trees through the clock muxes, and the pclk tree is much shorter than the
# others, so the register file's paths into the bridges and the neighbouring chains would miss hold. Buffers ahead
# of the apb mux's scan input bring the pclk tree's mean arrival up to that of clk_core, measured here at SS on a
# probe clock at the scan_clk port. They are dont_touch, so that repair keeps them.
set core_mean [mean_clock_arrival clk_core ss]
set apb_mean [mean_clock_arrival pclk ss]
set shift_target [expr {$core_mean - $apb_mean}]
create_clock -name shift_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_probe]
proc probe_arrival {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max]
  dict for {key time} $found {
    if {[lindex $key 0] eq "shift_probe" && [lindex $key 1] eq "ss" && [lindex $key 2] eq "rise"} {
      return [expr {$time * 1e12}]
    }
  }
  error "cts: no shift probe arrival at $pin"
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set mux [$block findInst u_apb_clock_mux/u_mux]
set mux_box [$mux getBBox]
set added 0
set delay_buffers {}
proc add_delay_buffers {count} {
  for {set i 0} {$i < $count} {incr i} {
    set input [$::mux findITerm B1]
    set net [$input getNet]
    set buffer [odb::dbInst_create $::block $::delay_master shift_pclk_delay_$::added]
    $buffer setLocation [$::mux_box xMin] [$::mux_box yMin]
    $buffer setPlacementStatus PLACED
    lappend ::delay_buffers $buffer
    set delayed [odb::dbNet_create $::block shift_pclk_delay_net_$::added]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    incr ::added
  }
}
proc shift_delay {} {
  update_arrivals
  return [expr {[probe_arrival u_apb_clock_mux/u_mux/B1] - [probe_arrival u_core_clock_mux/u_mux/B1]}]
}

# One buffer first, to learn what a buffer of the chain adds, then the rest at once, then one at a time until
# the delay lies within 6 ps of its target
set before [shift_delay]
set delay $before
if {$delay < $shift_target - 6.0} {
  add_delay_buffers 1
  set delay [shift_delay]
  set step [expr {max($delay - $before, 1.0)}]
  set more [expr {int(round(($shift_target - $delay) / $step))}]
  if {$more > 0} {
    add_delay_buffers [expr {min($more, 40 - $added)}]
    set delay [shift_delay]
  }
  while {$delay < $shift_target - 6.0 && $added < 40} {
    add_delay_buffers 1
    set delay [shift_delay]
  }
}
set shift_delay $delay
puts [format "cts: shift pclk branch delayed %.1f ps by %d buffers, against %.1f ps between the clk_core and pclk means at SS" \
  $shift_delay $added $shift_target]

# Join the supply before marking them dont_touch, since global_connect passes over dont_touch cells
join_regions
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}
detailed_placement
check_supplies

write_db $build/6_1_tree.odb
