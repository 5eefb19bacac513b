# One corner, as sign-off reads it
# Read the twin at CORNER of every Liberty file that the setup names at SS. SEQ files come from copies without
# the condition on the clock gates' first GCLK fall arc: with SE held at 1 in shift that condition is true, OpenSTA
# then disables the gate's only rising arc, and the lane registers drop out of the mean clock arrival from which
# the shift SDC's port delays count (runs/shift_hold_gap.rst).
set corner $::env(CORNER)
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
rename read_liberty read_liberty_file
proc read_liberty {file} {
  set twin [string map [list _SS_ _${::corner}_] $file]
  if {[string match *_SEQ_* [file tail $twin]]} {
    set twin [gate_arc_copy $twin]
  }
  read_liberty_file $twin
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_file read_liberty
