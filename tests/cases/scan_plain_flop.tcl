# Flop without a scan twin
# Refused by: which has no scan input
# Put one register back on a DFFHQNx1, which the scan check must refuse. The new flop joins the fence group of
# the flop that it replaces, since a flop outside its group is refused by the fence check first.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFHx1_ASAP7_75t_L [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set location [$inst getLocation]
    set group [$inst getGroup]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    foreach pin {CLK D QN} net $nets {
      [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    break
  }
}
