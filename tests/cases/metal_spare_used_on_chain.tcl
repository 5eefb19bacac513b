# A spare in use that drives a scan input
# Refused by: spare chain
# The scan input of the first of the design's scan flops moves to the output net of the table's first spare.
set block [ord::get_db_block]
set spare [$block findInst [lindex $spare_table 0 0]]
foreach iterm [$spare getITerms] {
  if {[$iterm isOutputSignal]} {
    set net [$iterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    puts "case: [$inst getName]/SI on [$net getName]"
    break
  }
}
