# Timing repair of the ECO on its routed layout
# ECO_MODE is func or shift, and ECO_IN and ECO_OUT name the stages read and written in BUILD. Setup is repaired at
# SS, hold at SS, TT and FF, each corner on the parasitics extracted from ECO_IN by flow/extract.tcl.

# Copy a SEQ Liberty file without the condition on the clock gates' first GCLK fall arc
# With SE held at 1 in shift that condition is true, and OpenSTA then disables the gate's unconditional arc, the only
# one with a rising edge. The lane registers would drop out of the mean clock arrival from which the shift SDC's port
# delays count, and input hold would read 1.3 ps above sign-off's (runs/shift_hold_gap.rst).
proc gate_arc_copy {file} {
  set folder $::env(BUILD)/liberty
  file mkdir $folder
  set copy $folder/[file tail $file]
  if {![file exists $copy]} {
    set input [open $file]
    set text [read $input]
    close $input
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set output [open $copy.[pid] w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

# Slow, typical and fast corners
define_corners ss tt ff
rename read_liberty read_liberty_file
proc read_liberty {file} {
  foreach corner {ss tt ff} {
    set twin [string map [list _SS_ _[string toupper $corner]_] $file]
    if {[string match *_SEQ_* [file tail $twin]]} {
      set twin [gate_arc_copy $twin]
    }
    read_liberty_file -corner $corner $twin
  }
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_file read_liberty
source eco/reroute.tcl
source eco/cells.tcl

set mode $::env(ECO_MODE)
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
read_db $build/$stage_in.odb
apply_settings
set block [ord::get_db_block]
eco_route_begin
set added {}
set removed_fill {}
set touched {}

# Read the extracted wires at each corner, then the constraints with the tree built
# The wires come first because the shift SDC picks the register that its port delays count from as it is read. In
# shift the case on scan_en then moves to the scan flops' SE pins, as in flow/timing.tcl.
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/$stage_in.spef
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
} else {
  read_sdc $::env(SDC_FUNC)
}

# Report the worst slacks of the mode at each corner
proc report_mode {when} {
  foreach corner {ss tt ff} {
    puts "repair: $::mode $when, $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
}
report_mode before

# Note every cell and its master, to find what the repair adds or resizes
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup at SS in func with footprint-keeping swaps, then hold in the mode with swaps and buffers
# No buffer is removed and no cell is moved or resized out of its footprint, so that every released cell stays.
# In shift this session picks one reference register for the three corners where sign-off picks one a corner, which
# read input hold 0.10 ps off sign-off's on the release layout. The margin covers five times that.
set hold_margin [expr {$mode eq "shift" ? 0.5 : 2.0}]
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 5 -match_cell_footprint -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -repair_tns 100 -max_passes 5
}
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -max_buffer_percent 1

# Put each new buffer on the free sites nearest where the repair left it, and route what changed
index_fill
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    lassign [centre $inst] x y
    $inst setPlacementStatus UNPLACED
    place_in_fill $inst $x $y
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
report_mode after
global_connect
check_placement
puts "repair: $mode added [llength $added] buffers, swapped [llength $resized] cells, took out [llength $removed_fill] fill cells"
if {[dict size $touched]} {
  eco_route_end [dict keys $touched] $build/reports/eco_route_$stage_out.rpt [nets_over_cells $added]
}
check_supplies

# Record the change
set file [open $build/reports/eco_cells_$stage_out.txt w]
foreach name $added {
  puts $file "added $name [[[instance $name] getMaster] getName]"
}
foreach name $resized {
  puts $file "resized $name [dict get $masters $name] [[[instance $name] getMaster] getName]"
}
foreach name $removed_fill {
  puts $file "fill $name"
}
close $file

# Write the layout, with its DEF and netlist at the last stage
write_db $build/$stage_out.odb
if {$stage_out eq "6_final"} {
  write_def $build/6_final.def
  set fill_masters {TAPCELL_ASAP7_75t_L}
  foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $fill_masters $build/6_final.v
}
puts "repair: wrote $stage_out"
