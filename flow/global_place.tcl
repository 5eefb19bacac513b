# Global placement
source flow/setup.tcl
open_stage 3_pdn

# Stop at 5% overflow, not the default 10%
# At 10% the legaliser spilled the overfilled bins to the ends of the lane strips, moving cells by 0.8 um on average
# and up to 25 um, which emptied the strips' middles; at 5% it moves them by 0.4 um and at most 12 um.
global_placement -density 0.62 -overflow 0.05
join_regions
check_supplies
write_db $build/4_gplace.odb
