# Abstract and netlists of the block
# DATABASE names the final database and VIEWS the folder to write into.
set views $::env(VIEWS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Write the abstract
# Every layer that the block uses is obstructed across the block, so no wire of the top level crosses it. The
# signal pins keep their shapes on M5 at the edges, and the supply pins their M9 straps.
write_abstract_lef -bloat_occupied_layers $views/deframer.lef
puts "abstract: wrote $views/deframer.lef"

# Leave out the cells without a function, as the flow's own netlist does
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
puts "abstract: left out of the netlists: [lsort [dict keys $physical]]"

write_verilog -remove_cells [dict keys $physical] $views/deframer.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $views/deframer_pg.v
puts "abstract: wrote $views/deframer.v and $views/deframer_pg.v"
