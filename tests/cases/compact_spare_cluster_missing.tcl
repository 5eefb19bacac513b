# A spare cluster missing
# Refused by: spare count
# The cluster at the top of lane 3 and its tie net are taken out of the database.
set block [ord::get_db_block]
[$block findNet spare_lane_3_c01_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_lane_3_c01_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy [$block findNet spare_lane_3_c01_low]
