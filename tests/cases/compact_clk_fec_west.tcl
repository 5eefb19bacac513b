# clk_fec beside clk_core
# Refused by: lies over no row below the SRAMs
# Move clk_fec to x = 70 um, west of the SRAMs, where no row below them lies under it.
set block [ord::get_db_block]
set box [lindex [[lindex [[$block findBTerm clk_fec] getBPins] 0] getBoxes] 0]
place_pin -pin_name clk_fec -layer M5 -location [list 70.092 [ord::dbu_to_microns [$box yMin]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
