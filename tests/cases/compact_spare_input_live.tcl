# A spare gate's input on a design net
# Refused by: spare tie
# Input A of a NAND2 in the south strip leaves its tie for the net of the scan_en port.
set block [ord::get_db_block]
[$block findNet spare_south_strip_c00_low] setDoNotTouch 0
[$block findInst spare_south_strip_c00_nand0] setDoNotTouch 0
set iterm [[$block findInst spare_south_strip_c00_nand0] findITerm A]
$iterm disconnect
$iterm connect [[$block findBTerm scan_en] getNet]
[$block findNet spare_south_strip_c00_low] setDoNotTouch 1
