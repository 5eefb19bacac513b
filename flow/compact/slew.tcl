# Compact slew repair on the routed layout
# ECO_IN and ECO_OUT name the stages read and written, and the parasitics are those that flow/extract.tcl wrote
# for ECO_IN.
source flow/setup.tcl
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
read_db $build/$stage_in.odb
apply_settings
read_spef $build/$stage_in.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Swap the driver of every pin over 288 ps at SS to its SLVT twin, which keeps the footprint and the wires
# The repair on global routes leaves a 20% margin under the SDC's 320 ps, yet the extracted wires put three crossbar
# flop inputs of the first compact layout over it (334 ps at most), each driven by an LVT OR3x1. The 10% margin here
# is the release's ECO stage's.
proc vt_swap_slew {limit} {
  set swapped {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
        $inst swapMaster $twin
        lappend swapped [$inst getName]
      }
    }
  }
  return [lsort -unique $swapped]
}
foreach round {1 2} {
  set swapped [vt_swap_slew 288.0]
  puts "slew: round $round swapped [llength $swapped] drivers to SLVT"
}

# Report what is left over the margin
set over 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 288.0} {
    puts [format "slew: %s still at %.1f ps" [get_full_name $pin] $slew]
    incr over
  }
}
puts "slew: $over pins over 288 ps at SS"

check_supplies
write_db $build/$stage_out.odb
puts "slew: wrote $stage_out"
