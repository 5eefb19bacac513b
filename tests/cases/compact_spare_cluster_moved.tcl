# The west end of the north band out of a cluster's reach
# Refused by: spare distance
# Both clusters of the band's west column move 20 um east, where they stay fixed, so the band's western cells lie
# over 25 um from every cluster's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp {^spare_north_band_c0[08]_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
}
