# Timing repair on the routed layout
source flow/corners.tcl
read_db $build/6_1_route.odb
apply_settings
set block [ord::get_db_block]
set reports $build/reports

# Extract the routed wires and read the constraints with the tree built
# scan_en is left free, as before the route, so that the chain links keep their hold repair.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_1_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
read_spef -corner ss $build/6_1_route.spef
read_spef -corner ff $build/6_1_route.spef
puts "eco: before repair"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair and reroute unless ECO_REPAIR is 0
# With the router's markers left in the layout, the incremental detailed route after repair started again from
# over a million markers, so a first pass can finish the layout without it.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
  puts "eco: repair and reroute skipped, ECO_REPAIR is 0"
} else {
  # Note where every cell stands, to find the nets that the repair touches
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }

  # Repair setup at SS by sizing only, and hold at FF, and legalise the changes
  # The rebuffering moves need the global routes, which a routed database doesn't keep (RSZ-0074 on a reread
  # and on a fresh global route), so setup repair only sizes cells. A repair that stops is reported, and the
  # stage goes on to finish the layout.
  global_route -start_incremental
  if {[catch {repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 5} message]} {
    puts "eco: setup repair stopped: $message"
  }
  if {[catch {repair_timing -hold -hold_margin 3 -max_buffer_percent 4} message]} {
    puts "eco: hold repair stopped: $message"
  }
  join_regions
  detailed_placement
  check_placement

  # Strip the wires of every net whose pins were added, resized or moved, then route them again
  # The detailed router keeps a routed net's old wires otherwise, which then end off its moved pins.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $iterations -verbose 1
  set markers 0
  if {[file exists $reports/eco_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type:} [exec cat $reports/eco_drc.rpt]]]
  }
  puts "eco: $markers DRC markers left by the router"
}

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

# Write the layout, its netlist and its parasitics
# The database and DEF come first, because extraction drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list {*}$fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
puts "eco: wrote 6_final.odb, .def, .v and .spef"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
