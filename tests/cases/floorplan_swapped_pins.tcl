# Receive pins out of order
# Refused by: is out of order
# Swap the first two data pins of subcarrier 0, which the floorplan check must refuse.
set block [ord::get_db_block]
set centres {}
foreach name {rx_data[0] rx_data[1]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMax]]]
}
place_pin -pin_name {rx_data[0]} -layer M5 -location [lindex $centres 1] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name {rx_data[1]} -layer M5 -location [lindex $centres 0] -pin_size {0.024 0.192} -force_to_die_boundary
