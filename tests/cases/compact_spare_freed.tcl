# A spare gate left free to move and to be repaired
# Refused by: spare place
# The XOR2 of a fec_strip cluster loses its fixed place and its dont_touch.
set block [ord::get_db_block]
set inst [$block findInst spare_fec_strip_c00_xor]
$inst setPlacementStatus PLACED
$inst setDoNotTouch 0
