# Filling and the final views of the layout
source flow/setup.tcl
read_db $build/$::env(FINISH_IN).odb
set block [ord::get_db_block]

# Fill every gap in the rows
# Plain fillers of each threshold voltage, since each implant takes its own, and no decaps, which can break
# spacing to the wires above them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
check_supplies

# Give every signal port's net the port's name
# The scan stage puts a buffer between each output port and its logic, and the logic's net keeps the port's name.
# A netlist written so ties the buffer's input and output to the one port name, a loop with two drivers.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set holder [$block findNet $name]
  if {$holder ne "NULL"} {
    set free "${name}_inner"
    if {[$block findNet $free] ne "NULL" || ![$holder rename $free]} {
      error "finish: net $name can't be renamed to $free"
    }
  }
  if {![$net rename $name]} {
    error "finish: net [$net getName] can't take the name of port $name"
  }
  incr renamed
}
puts "finish: $renamed port nets took their ports' names"

# Write the layout, its DEF and its netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
puts "finish: wrote 6_final.odb, .def and .v"
