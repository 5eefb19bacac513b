# A spare's output driving a load
# Refused by: spare output
# In a channel cluster, an inverter's output drives input B of the cluster's second NAND2, taken off its tie.
set block [ord::get_db_block]
[$block findNet spare_channel_0_c01_low] setDoNotTouch 0
[$block findInst spare_channel_0_c01_inv0] setDoNotTouch 0
[$block findInst spare_channel_0_c01_nand1] setDoNotTouch 0
set net [odb::dbNet_create $block spare_case_link]
[[$block findInst spare_channel_0_c01_inv0] findITerm Y] connect $net
set iterm [[$block findInst spare_channel_0_c01_nand1] findITerm B]
$iterm disconnect
$iterm connect $net
[$block findNet spare_channel_0_c01_low] setDoNotTouch 1
