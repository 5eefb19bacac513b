# A spare in use whose output drives nothing
# Refused by: spare load
# The first spare in the table with an input off its tie has its output moved to a net of its own, with no load.
set block [ord::get_db_block]
set chosen ""
foreach row $spare_table {
  set inst [$block findInst [lindex $row 0]]
  set tie [$block findNet [lindex $row 1]_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
      set chosen $inst
    }
  }
  if {$chosen ne ""} {
    break
  }
}
if {$chosen eq ""} {
  error "case: no spare in the table has an input off its tie"
}
foreach iterm [$chosen getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block spare_case_open]
  }
}
puts "case: [$chosen getName] drives nothing"
