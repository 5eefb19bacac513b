# Lock-lost bit per lane on the released layout
# ECO_START names the released database, ECO is the ECO's build folder. Every object is found by query: the
# lane's lock-state registers and their next-state pins, its clear, its gated clock, the core reset and the
# snapshot read path of LANE_STATUS bit 3.
source flow/setup.tcl
source eco/reroute.tcl
source eco/cells.tcl
set eco $::env(ECO)
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]
set lanes 8
eco_route_begin

set added {}
set removed_fill {}
set touched {}

index_fill
puts "eco: [dict size $::fill_rows] rows hold fill cells"
set reset_copies [buffered_copies [$block findNet core_reset_n]]
puts "eco: the core reset reaches its loads on [llength $reset_copies] nets"
set chain_after {}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix [db_name {u_lanes/g_lane[%d]} $lane]

  # Find the lock state, its next state and the lane's gated clock
  set state0 [instance $prefix.u_lock/[db_name {lock_state[0]_reg}]]
  set state1 [instance $prefix.u_lock/[db_name {lock_state[1]_reg}]]
  set state0_n [pin_net $state0 QN]
  set state1_n [pin_net $state1 QN]
  set next0 [pin_net $state0 D]
  set next1 [pin_net $state1 D]
  set lane_clock [pin_net $state1 CLK]
  set scan_enable [pin_net $state1 SE]

  # Find the lane clear and the counters' keep term, core reset and not clear
  # The clear is counter_clear[lane], bit lane + 1 of the clk_core configuration.
  set clear [pin_net [instance [db_name {u_core_bridge/configuration[%d]_reg} [expr {$lane + 1}]]] QN]
  set clear [inverse_net $clear [db_name {core_configuration[%d]} [expr {$lane + 1}]]]
  set keep ""
  foreach load [net_loads $clear] {
    lassign $load inverter pin
    if {![string match INV* [[$inverter getMaster] getName]]
        || [string first $prefix.u_counters/ [$inverter getName]] != 0} {
      continue
    }
    foreach gate_load [net_loads [pin_net $inverter Y]] {
      lassign $gate_load gate gate_pin
      if {![string match AND2* [[$gate getMaster] getName]]} {
        continue
      }
      set other [pin_net $gate [expr {$gate_pin eq "A" ? "B" : "A"}]]
      if {[lsearch -exact $reset_copies $other] >= 0} {
        set keep [pin_net $gate Y]
      }
    }
  }
  if {$keep eq ""} {
    error "eco: lane $lane has no AND of the core reset and its inverted clear in its counters"
  }
  puts "eco: lane $lane keeps on [$keep getName], clears on [$clear getName], clocked by [$lane_clock getName]"

  # Flag the cycle that leaves LOCKED: state 2 now and a next state other than 2
  set state0_true [inverse_net $state0_n "$prefix.u_lock/lock_state_0"]
  set next0_n [new_net "$prefix.lock_next_0_n"]
  add_cell INVx1_ASAP7_75t_L "$prefix.eco_next_inverter" [dict create A $next0 Y $next0_n] [list $state0]
  set loss [new_net "$prefix.lock_loss"]
  add_cell AOI211x1_ASAP7_75t_L "$prefix.eco_lock_loss" \
    [dict create A1 $next1 A2 $next0_n B $state1_n C $state0_true Y $loss] [list $state0 $state1]

  # Add the sticky flag on the gated clock, between lock_state[1] and its successor in the scan chain
  set lost_n [new_net "$prefix.lock_lost_n"]
  set lost [new_net "$prefix.lock_lost"]
  set next_lost [new_net "$prefix.lock_lost_next"]
  set successor ""
  foreach load [net_loads $state1_n] {
    lassign $load inst pin
    if {$pin eq "SI"} {
      set successor $inst
    }
  }
  if {$successor eq ""} {
    error "eco: lock_state\[1\] of lane $lane drives no scan input"
  }
  set flop [add_cell SDFHx1_ASAP7_75t_L "$prefix.lock_lost_reg" \
    [dict create CLK $lane_clock D $next_lost SE $scan_enable SI $state1_n QN $lost_n] [list $state1]]
  move_pin $successor SI $lost_n
  dict set chain_after [$state1 getName] [$flop getName]
  add_cell INVx2_ASAP7_75t_L "$prefix.eco_lost_inverter" [dict create A $lost_n Y $lost] [list $flop]
  add_cell OA21x2_ASAP7_75t_L "$prefix.eco_lost_next" [dict create A1 $loss A2 $lost B $keep Y $next_lost] \
    [list $flop [net_driver $keep]]
  dict set lost_nets $lane $lost

  # Open the lane's clock gate on its clear too
  set gate [instance $prefix.u_gate/u_icg]
  # Buffers between the enable's gate and the ICG stay in place, and the OR goes ahead of the first.
  set sink $gate
  set sink_pin ENA
  set enable [pin_net $gate ENA]
  while {[string match BUF* [[[net_driver $enable] getMaster] getName]]} {
    set sink [net_driver $enable]
    set sink_pin A
    set enable [pin_net $sink A]
  }
  set gate_enable [new_net "$prefix.gate_enable_or_clear"]
  move_pin $sink $sink_pin $gate_enable
  add_cell OR2x2_ASAP7_75t_L "$prefix.eco_gate_enable" [dict create A $enable B $clear Y $gate_enable] [list $sink]
}

# Gather bit 3 of the selected lane's status word into the snapshot register
# source_select[4s] decodes LANE_STATUS[s]. The new term joins the old next state only while the bridge captures.
set bit3 [instance [db_name {u_core_bridge/read_data[3]_reg}]]
set capture [inverse_net [pin_net [instance u_core_bridge/read_capture_reg] QN] "u_core_bridge/read_capture"]
set pairs {}
for {set pair 0} {$pair < $lanes / 2} {incr pair} {
  set connections {}
  foreach {lane a b} [list [expr {2 * $pair}] A1 A2 [expr {2 * $pair + 1}] B1 B2] {
    set select [pin_net [instance [db_name {u_core_bridge/source_select[%d]_reg} [expr {4 * $lane}]]] QN]
    dict set connections $a [dict get $lost_nets $lane]
    dict set connections $b [inverse_net $select "u_core_bridge/source_select_[expr {4 * $lane}]"]
  }
  set pair_net [new_net "u_core_bridge/lock_lost_pair_$pair"]
  dict set connections Y $pair_net
  add_cell AO22x1_ASAP7_75t_L "u_core_bridge/eco_lock_lost_pair_$pair" $connections [list $bit3]
  lappend pairs $pair_net
}
set any_lost [new_net "u_core_bridge/lock_lost_selected"]
add_cell OR4x1_ASAP7_75t_L "u_core_bridge/eco_lock_lost_any" \
  [dict create A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] D [lindex $pairs 3] Y $any_lost] [list $bit3]
set old_next [pin_net $bit3 D]
set new_next [new_net "u_core_bridge/read_data_3_next"]
move_pin $bit3 D $new_next
add_cell AO21x1_ASAP7_75t_L "u_core_bridge/eco_read_data_3" [dict create A1 $capture A2 $any_lost B $old_next Y $new_next] \
  [list $bit3]

puts "eco: added [llength $added] cells, took out [llength $removed_fill] fill cells, touched [dict size $touched] nets"
global_connect
check_placement

# Route the nets of the change
set crossing [nets_over_cells $added]
puts "eco: [dict size $crossing] untouched nets have M2 wires or vias over the new cells"
eco_route_end [dict keys $touched] $eco/reports/eco_route_edit.rpt $crossing
check_supplies

# Record the change: cells, fill taken out, and the chains with the new flops in place
set file [open $eco/reports/eco_cells.txt w]
foreach name $added {
  puts $file "added $name [[[instance $name] getMaster] getName]"
}
foreach name $removed_fill {
  puts $file "fill $name"
}
close $file
set input [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $input] \n] \n]
close $input
set chains {}
set lengths {}
foreach line $lines {
  if {[string match "#*" $line] || [lindex $line 0] eq "chain"} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    error "eco: unread line in the chain report: $line"
  }
  dict lappend chains $chain $name
  if {[dict exists $chain_after $name]} {
    dict lappend chains $chain [dict get $chain_after $name]
  }
}
set output [open $eco/reports/scan_chains.txt w]
foreach line $lines {
  if {[string match "#*" $line]} {
    puts $output $line
  } elseif {[lindex $line 0] eq "chain"} {
    lassign $line - chain domain
    puts $output "chain $chain $domain [llength [dict get $chains $chain]]"
    set position 0
    foreach name [dict get $chains $chain] {
      puts $output "$chain [incr position] $name"
    }
  }
}
close $output
puts "eco: wrote eco_cells.txt and scan_chains.txt"

write_db $eco/6_1_edit.odb
puts "eco: wrote 6_1_edit.odb"
