# One corner
# Read the twin at CORNER of every Liberty file that the setup names at SS.
set corner $::env(CORNER)
rename read_liberty read_liberty_file
proc read_liberty {file} {
  read_liberty_file [string map [list _SS_ _${::corner}_] $file]
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_file read_liberty
