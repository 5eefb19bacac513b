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

# Write the layout, its DEF and its netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
puts "finish: wrote 6_final.odb, .def and .v"
