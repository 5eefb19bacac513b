# SRAM turned away from its channel
# Refused by: enters the halo of
# Queue 0's SRAM stands in R0, so its pins face the lane strips rather than channel 0.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*g_queue?0?.u_memory*} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
