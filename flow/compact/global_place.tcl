# Compact global placement
source flow/setup.tcl
open_stage 3_pdn

# Aim at 74% and stop at 5% overflow
# The lane strips and the south strip are the fullest regions, both about 65% as the placer counts them, with its
# allowance for pins. The release's margin of about ten points between them and the target is kept.
global_placement -density 0.74 -overflow 0.05
join_regions

# Spare clusters on fixed sites where the placer left room; the legaliser moves the design's cells off them
source flow/compact/spares.tcl
puts "spares: [create_spares [ord::get_db_block]] clusters created"
check_supplies
write_db $build/4_gplace.odb
