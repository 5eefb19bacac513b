# A spare in use on a clock net
# Refused by: spare clock
# The first input of the table's first spare moves to the net that clocks the first of the design's scan flops.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
set spare [$block findInst [lindex $spare_table 0 0]]
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $clock
    puts "case: [$spare getName]/[[$iterm getMTerm] getName] on [$clock getName]"
    break
  }
}
