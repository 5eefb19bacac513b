# A spare flop on a clock net
# Refused by: spare clock
# A spare flop in lane 5 takes its clock from the net that clocks the first of the design's scan flops.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
[$block findNet spare_lane_5_c00_low] setDoNotTouch 0
set iterm [[$block findInst spare_lane_5_c00_sdfh1] findITerm CLK]
$iterm disconnect
$iterm connect $clock
[$block findNet spare_lane_5_c00_low] setDoNotTouch 1
