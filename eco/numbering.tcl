# Frame reference clear on release 2.2's layout
# ECO_START names release 2.2's final database, ECO the ECO's build folder. The frame reference's frame and
# half_frame registers load 0 whenever no lane is locked. The anchor_valid register's next state is that condition
# with the core reset, so each of those registers gets an AND of its next state and anchor_valid's.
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
