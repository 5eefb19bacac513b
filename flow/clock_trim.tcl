# Clock skew trim on the global routes, sourced by flow/route.tcl inside an incremental global route
# Skew counts each tree's latest late arrival against its earliest early one, SRAM clock pins included, at SS with
# the SDC's derates. On the routed layout of commit be9efad a few sinks stood apart at the early end: on clk_core the
# synchroniser u_fec_ready_synchronizer/metastable_reg and the SRAM write clocks, 7 to 19 ps before the tree's tenth
# percentile (86.9 ps of skew on the extracted layout against 79.2 ps estimated after the tree), and on clk_fec the
# register fec_hold[0], 14 ps before the next one. The trim was first written for the ECO stage, whose router could
# not finish an incremental route on that layout, so it now runs on the global routes, ahead of the timing repairs
# and of detailed routing. Each sink whose early arrival on the global routes' parasitics lies more than
# $trim_window ps before its tree's latest gets BUFx2 delay buffers ahead of it: at a register's clock pin, or ahead
# of an SRAM clock pin's own hookup buffer, which drives the pin's 25 fF, one for each $trim_step ps of the excess.
# The window: on the closure build the clk_core registers' early arrivals on the global routes lay 30.4 ps later
# than on the extracted layout (2.6 ps standard deviation, 23 to 37 ps), and the tree's spread 2.4 ps narrower
# (84.6 against 87.0 ps), so a window of 70 ps leaves the extracted trees about 73 ps, under the 80 ps limit.
set trim_window 70.0
set trim_step 12.0
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set trim_count 0

proc sink_arrival {pin clock side} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 1] eq "ss" && [lindex $key 2] eq "rise"} {
      lappend found [expr {$time * 1e12}]
    }
  }
  if {![llength $found]} {
    error "clock_trim: no $clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$found]
}

# The clock pins of a tree's registers and SRAMs; an SRAM's wclk is on clk_core and its rclk on clk_fec
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend sinks $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/[dict get {clk_core wclk clk_fec rclk} $clock]]
    }
  }
  return $sinks
}

# Put one delay buffer ahead of an input, beside its cell
proc trim_pad {iterm} {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set index [incr ::trim_count]
  set pad [odb::dbInst_create $::block $::trim_master clock_trim_$index]
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set padded [odb::dbNet_create $::block clock_trim_net_$index]
  $padded setSigType CLOCK
  $iterm disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $iterm connect $padded
}

# The input to pad for a sink: a register's clock pin, or the input of the buffer that drives an SRAM clock pin
proc trim_input {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] findITerm A]
    }
  }
  error "clock_trim: [get_full_name $pin] has no driver"
}

sta::worst_slack_cmd max
set plan {}
foreach clock {clk_core clk_fec} {
  set sinks [tree_sinks $clock]
  set latest [tcl::mathfunc::max {*}[lmap pin $sinks {sink_arrival $pin $clock max}]]
  set earliest 1e9
  set early_sinks 0
  foreach pin $sinks {
    set early [sink_arrival $pin $clock min]
    set earliest [expr {min($earliest, $early)}]
    if {$early < $latest - $trim_window} {
      lappend plan [list $pin [expr {int(ceil(($latest - $trim_window - $early) / $trim_step))}] $early $latest]
      incr early_sinks
    }
  }
  puts [format "clock_trim: %s from %.1f to %.1f ps (%.1f ps) over %d sinks, %d of them early" $clock $earliest \
    $latest [expr {$latest - $earliest}] [llength $sinks] $early_sinks]
}
foreach item $plan {
  lassign $item pin count early latest
  set input [trim_input $pin]
  for {set i 0} {$i < $count} {incr i} {
    trim_pad $input
  }
  puts [format "clock_trim: %s at %.1f ps early against %.1f ps late, %d delay buffers" [get_full_name $pin] $early \
    $latest $count]
}
puts "clock_trim: $trim_count delay buffers ahead of [llength $plan] sinks"
