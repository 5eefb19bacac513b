# Timing repair on the routed layout
# ECO_MODE is func or shift, and ECO_IN and ECO_OUT name the stages read and written. The parasitics come from
# flow/extract.tcl in a session of their own, because an extraction here would drop the router's patches from the
# database that this stage writes.
source flow/corners.tcl
set mode $::env(ECO_MODE)
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
read_db $build/$stage_in.odb
apply_settings
set block [ord::get_db_block]
set reports $build/reports

# Read the constraints with the tree built, and the extracted wires at both corners
# scan_en is left free, as before the route. In shift the case moves to the scan flops' SE pins, as in
# flow/shift_repair.tcl.
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
} else {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}
read_spef -corner ss $build/$stage_in.spef
read_spef -corner ff $build/$stage_in.spef
puts "eco: $mode before repair"
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note where every cell stands, to find what the repair changes
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $places
}
proc unchanged {places inst} {
  set name [$inst getName]
  return [expr {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]}]
}
set places [cell_places]

# Repair slew and setup at SS in func, then hold at FF in the mode, within margins that cover the step from
# these parasitics to sign-off's
# Setup is repaired by sizing and threshold-voltage swaps only: rebuffering on a routed database needs global
# routes for the nets that it splits, which the stored guides don't give (RSZ-0074).
global_route -start_incremental
if {$mode eq "func"} {
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 \
    -max_passes 5
}
repair_timing -hold -hold_margin 4 -max_buffer_percent 2

# Legalise the new and changed cells only, leaving the rest where the router found them
set moved {}
foreach inst [$block getInsts] {
  if {[unchanged $places $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
join_regions
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

# Strip the wires of every net whose pins were added, resized or moved, then route them again
# The detailed router keeps a routed net's old wires otherwise, which then end off its moved pins.
set touched {}
foreach inst [$block getInsts] {
  if {[unchanged $places $inst]} {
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
global_route -end_incremental
puts "eco: $mode repair touched [dict size $touched] nets"
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/eco_${mode}_drc.rpt -verbose 1
  set markers 0
  if {[file exists $reports/eco_${mode}_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type:} [exec cat $reports/eco_${mode}_drc.rpt]]]
  }
  puts "eco: $mode reroute left $markers DRC markers"
}

check_supplies
write_db $build/$stage_out.odb
puts "eco: wrote $stage_out.odb"
