# A spare flop on a scan chain
# Refused by: spare chain
# A spare flop in lane 0 takes its scan input from the net of port scan_in[0].
set block [ord::get_db_block]
[$block findNet spare_lane_0_c00_low] setDoNotTouch 0
set iterm [[$block findInst spare_lane_0_c00_sdfh0] findITerm SI]
$iterm disconnect
$iterm connect [[$block findBTerm {scan_in[0]}] getNet]
[$block findNet spare_lane_0_c00_low] setDoNotTouch 1
