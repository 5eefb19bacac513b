# A table entry left tied
# Refused by: spare left tied
# The table gains a row for the first spare gate, by name, that no row lists and that is still tied.
set block [ord::get_db_block]
set listed [spare_table_functions $spare_table]
set names [lsort [lmap inst [$block getInsts] {expr {[spare_cluster_of [$inst getName]] ne "" ? [$inst getName] : [continue]}}]]
foreach name $names {
  set inst [$block findInst $name]
  set cluster [spare_cluster_of $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $listed $name] && ![string match TIELO* $master]
      && [spare_change $inst [$block findNet ${cluster}_low]] eq ""} {
    lappend spare_table [list $name $cluster $master "case: listed but never connected" 0]
    puts "case: $name listed"
    break
  }
}
