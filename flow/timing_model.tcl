# Timing model of the block
# One session per mode and corner, since with several corners loaded a fast model gets the slow corner's
# clock-to-output. DATABASE names the final database, SPEF its parasitics, SDC the hand-off constraints of MODE
# at CORNER, and OUTPUT the Liberty file to write.
set mode $::env(MODE)
set started [clock seconds]
proc progress {message} {
  puts [format "timing_model: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
}

source flow/corner.tcl
progress "read Liberty at $corner"

read_db $::env(DATABASE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
progress "read $::env(DATABASE), $::env(SPEF) and $::env(SDC)"

set output $::env(OUTPUT)
write_timing_model -library_name deframer_${mode}_[string tolower $corner] -cell_name deframer $output
progress "wrote the model"

# Declare the supply ports as supply pins
# write_timing_model gives VDD and VSS as plain inputs, which the top level would take for signals.
set stream [open $output]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "timing_model: $output has no nom_voltage"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
  set replacement "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
  set pattern [string map [list NET $net] {pin\("NET"\) \{[^\}]*\}}]
  if {![regsub $pattern $text $replacement text]} {
    error "timing_model: $output has no pin $net"
  }
}
regsub {nom_voltage\s*:\s*[0-9.]+\s*;} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set stream [open $output w]
puts -nonewline $stream $text
close $stream
progress "wrote $output with VDD at $voltage V"
