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

# Describe one tree: each net's driver with its arrival and place, and the register clock pins with their places
proc describe_tree {root} {
  set drivers {}
  set registers {}
  foreach net [tree_nets $root] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [list $net [late_arrival $pin] [iterm_location [sta::sta_to_db_pin $pin]]]
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers [list [late_arrival $pin] [iterm_location [sta::sta_to_db_pin $pin]]]
      }
    }
  }
  return [list $drivers $registers]
}

# Give each SRAM clock pin a buffer of its own, hung on the tree net that gives it the arrival it needs
# The write clock leads the mean late arrival of the clk_core registers within 25 um of the pin by 30 ps at
# SS, which keeps the SRAM's 50 ps hold at FF on the write data, which comes from flops beside it, mostly out of
# the buffers' hands. The read clock's address comes over tens of microns from the north band, so it needs no
# lead and aims at the middle of the clk_fec registers' spread, to keep that tree's skew. The pin loads 25 fF,
# as much as fifty flops, so it never shares a tree net. A driver's arrival is predicted as its own plus 20 ps
# for the new buffer and 0.7 ps for each um of wire to the pin, which is what a 66 um hookup cost in an
# earlier tree. Only drivers within 40 um take part, because a long hookup on a trunk net moves the whole tree.
set buffer_delay 20.0
set wire_delay 0.7
set reach 25.0
set hookup 40.0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
sta::worst_slack_cmd max
set trees {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [describe_tree $root]
  }
  lassign [dict get $trees [$root getName]] drivers registers
  lassign [$iterm getAvgXY] found pin_x pin_y
  set where [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
  set nearby {}
  set all {}
  foreach register $registers {
    lassign $register arrival location
    lappend all $arrival
    if {[distance $location $where] < $reach} {
      lappend nearby $arrival
    }
  }
  if {[[$iterm getMTerm] getName] eq "rclk"} {
    set target [expr {([tcl::mathfunc::min {*}$all] + [tcl::mathfunc::max {*}$all]) / 2}]
  } elseif {[llength $nearby]} {
    set target [expr {[tcl::mathop::+ {*}$nearby] / [llength $nearby] - 30.0}]
  } else {
    error "cts: no register of [$root getName] within $reach um of [[$iterm getInst] getName]/wclk"
  }
  set best ""
  set best_cost 1e9
  foreach driver $drivers {
    lassign $driver net arrival location
    if {[distance $location $where] > $hookup} {
      continue
    }
    set cost [expr {abs($arrival + $buffer_delay + $wire_delay * [distance $location $where] - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $driver
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $hookup um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best net arrival location

  # Place the buffer just outside the halo, in front of the pin
  set sram [$iterm getInst]
  set name [string map {/ _ \\ {} [ {} ] {} . _} [$sram getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set macro_box [$sram getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 2500}] $pin_y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block $name]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  puts [format "cts: %s/%s buffered from %s, driver at %.0f ps, target %.0f ps, %.0f um away" [$sram getName] \
    [[$iterm getMTerm] getName] [$net getName] $arrival $target [distance $location $where]]
}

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
set shift_delay [expr {[probe_arrival u_apb_clock_mux/u_mux/B1] - [probe_arrival u_core_clock_mux/u_mux/B1]}]
while {$shift_delay < $shift_target - 6.0 && $added < 40} {
  set input [$mux findITerm B1]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master shift_pclk_delay_$added]
  $buffer setLocation [$mux_box xMin] [$mux_box yMin]
  $buffer setPlacementStatus PLACED
  lappend delay_buffers $buffer
  set delayed [odb::dbNet_create $block shift_pclk_delay_net_$added]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
  incr added
  estimate_parasitics -placement
  set shift_delay [expr {[probe_arrival u_apb_clock_mux/u_mux/B1] - [probe_arrival u_core_clock_mux/u_mux/B1]}]
}
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}
puts [format "cts: shift pclk branch delayed %.1f ps by %d buffers, against %.1f ps between the clk_core and pclk means at SS" \
  $shift_delay $added $shift_target]
join_regions
detailed_placement

write_db $build/6_1_tree.odb
