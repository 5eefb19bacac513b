# Compact scan chain stitching: the released stitcher, with the spare flops left out
# The spare flops are SDFH cells like the chain flops, but their clock comes from a tie cell, so the stitcher's trace
# of each flop's clock would stop on them. The released script stays as it is, since release 1.0 and 1.1 hash it;
# this stage runs its text with the one line that selects flops by master also leaving out names spare_*, and stops
# unless that line is found exactly once.
set file [open flow/scan_chains.tcl]
set text [read $file]
close $file
set select {  if {![string match SDFH* [[$inst getMaster] getName]]}}
set first [string first $select $text]
if {$first < 0 || $first != [string last $select $text]} {
  error "scan: the released stitcher's flop selection was not found exactly once"
}
puts "scan: spare flops (spare_*) left out of the chains"
uplevel #0 [string map [list $select \
  {  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]}}] $text]
