# Placement
source flow/setup.tcl
open_stage 4_gplace
release_fences
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalise
repair_design -slew_margin 15 -cap_margin 15
join_regions
detailed_placement

# Repair setup at SS, then legalise again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
join_regions
detailed_placement
check_placement

check_supplies
write_db $build/5_place.odb
