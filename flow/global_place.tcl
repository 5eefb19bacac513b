# Global placement
source flow/setup.tcl
open_stage 3_pdn

global_placement -density 0.62
join_regions
check_supplies
write_db $build/4_gplace.odb
