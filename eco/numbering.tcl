# Frame reference clear on release 2.2's layout
# ECO_START names release 2.2's final database, ECO the ECO's build folder. The frame reference's frame and
# half_frame registers load 0 whenever no lane is locked. The anchor_valid register's next state is that condition
# with the core reset, so each of those registers gets an AND of its next state and anchor_valid's. The adder that
# forms nearest_frame reads those registers through gates that give 0 while no lane is locked, so that its output
# nets, which run to all eight lanes, keep their drivers and wires.
source flow/setup.tcl
source eco/reroute.tcl
source eco/cells.tcl
set eco $::env(ECO)
read_db $::env(ECO_START)
apply_settings
set block [ord::get_db_block]
eco_route_begin

set added {}
set removed_fill {}
set touched {}

index_fill
puts "eco: [dict size $::fill_rows] rows hold fill cells"

# Find anchor_valid's next state: the OR of the lanes' locked flags, ANDed with the core reset
set prefix u_lanes/u_reference
set anchor_valid [instance $prefix/anchor_valid_reg]
set any_locked [pin_net $anchor_valid D]
set driver [net_driver $any_locked]
if {$driver eq "NULL"} {
  error "eco: anchor_valid's next state [$any_locked getName] has no driving cell"
}
puts "eco: anchor_valid's next state is [$any_locked getName], driven by [$driver getName]\
  ([[$driver getMaster] getName])"

# Gate the next state of each reference register with it
set registers [list [db_name {frame[0]_reg}] [db_name {frame[1]_reg}] [db_name {frame[2]_reg}] \
  [db_name {frame[3]_reg}] half_frame_reg]
foreach register $registers {
  set flop [instance $prefix/$register]
  set next [pin_net $flop D]
  set bit [string map {[ _ ] {} _reg {}} [string map {\\ {}} $register]]
  set gated [new_net "$prefix/${bit}_next_cleared"]
  move_pin $flop D $gated
  add_cell AND2x2_ASAP7_75t_L "$prefix/eco_clear_$bit" [dict create A $next B $any_locked Y $gated] \
    [list $flop]
  puts "eco: [$flop getName] now loads [$next getName] AND [$any_locked getName]"
}

# Form "no lane locked" from the two halves of the lanes' OR in anchor_valid's next state
if {[[$driver getMaster] getName] ne "OA21x2_ASAP7_75t_L" || [[pin_net $driver B] getName] ne "core_reset_n"} {
  error "eco: [$driver getName] is not the OA21 of the lanes' OR and the core reset"
}
set none_locked [new_net "$prefix/none_locked"]
add_cell NOR2x1_ASAP7_75t_L "$prefix/eco_none_locked" \
  [dict create A [pin_net $driver A1] B [pin_net $driver A2] Y $none_locked] [list $driver]

# Walk back from the four nearest_frame nets to the registers' outputs
set register_bits {}
foreach register $registers {
  set flop [instance $prefix/$register]
  set bit [string map {[ _ ] {} _reg {}} [string map {\\ {}} $register]]
  dict set register_bits [[pin_net $flop QN] getName] $bit
}
set leaves {}
set visited {}
set queue {}
for {set bit 0} {$bit < 4} {incr bit} {
  set net [$block findNet [db_name {u_lanes/nearest_frame[%d]} $bit]]
  if {$net eq "NULL"} {
    error "eco: nearest_frame\[$bit\] not found"
  }
  lappend queue [net_driver $net]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue cell]
  if {[dict exists $visited [$cell getName]]} {
    continue
  }
  dict set visited [$cell getName] 1
  if {[dict size $visited] > 16 || ![string match $prefix/* [$cell getName]]} {
    error "eco: the walk from nearest_frame reached [$cell getName]"
  }
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set source [net_driver $net]
    set master [[$source getMaster] getName]
    if {[dict exists $register_bits [$net getName]]} {
      lappend leaves [list $cell [[$iterm getMTerm] getName] [$net getName] inverted]
    } elseif {[string match INV* $master] && [dict exists $register_bits [[pin_net $source A] getName]]} {
      lappend leaves [list $cell [[$iterm getMTerm] getName] [[pin_net $source A] getName] true]
    } else {
      lappend queue $source
    }
  }
}
puts "eco: the adder is [dict size $visited] cells with [llength $leaves] inputs from the registers"

# Give each register output one gate, OR with none_locked for a QN and NOR for the true value, and move the
# adder's pins to it
set gates {}
foreach leaf $leaves {
  lassign $leaf cell pin name polarity
  set bit [dict get $register_bits $name]
  set key $bit/$polarity
  if {![dict exists $gates $key]} {
    set suffix [expr {$polarity eq "inverted" ? "_n" : ""}]
    set gated [new_net "$prefix/sum_$bit$suffix"]
    set loads [lmap other $leaves {
      lassign $other other_cell other_pin other_name other_polarity
      if {$other_name ne $name || $other_polarity ne $polarity} continue
      set other_cell
    }]
    set master [expr {$polarity eq "inverted" ? "OR2x2_ASAP7_75t_L" : "NOR2x1_ASAP7_75t_L"}]
    add_cell $master "$prefix/eco_sum_$bit$suffix" \
      [dict create A [$block findNet $name] B $none_locked Y $gated] $loads
    dict set gates $key $gated
  }
  move_pin $cell $pin [dict get $gates $key]
  puts "eco: [$cell getName]/$pin now reads [[dict get $gates $key] getName]"
}

puts "eco: added [llength $added] cells, took out [llength $removed_fill] fill cells, touched [dict size $touched] nets"
global_connect
check_placement

# Route the nets of the change
set crossing [nets_over_cells $added]
puts "eco: [dict size $crossing] untouched nets have M2 wires or vias over the new cells"
eco_route_end [dict keys $touched] $eco/reports/eco_route_edit.rpt $crossing
check_supplies

# Record the change, and keep release 2.2's chains, which the edit leaves as they are
set file [open $eco/reports/eco_cells.txt w]
foreach name $added {
  puts $file "added $name [[[instance $name] getMaster] getName]"
}
foreach name $removed_fill {
  puts $file "fill $name"
}
close $file
file copy -force $::env(ECO_CHAINS_IN) $eco/reports/scan_chains.txt
puts "eco: wrote eco_cells.txt and scan_chains.txt"

write_db $eco/6_1_edit.odb
puts "eco: wrote 6_1_edit.odb"
