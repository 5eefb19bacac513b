# Parasitic extraction
# The extraction reorders every wire and drops the router's patches, so this session writes only the SPEF and
# never the database.
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
puts "extract: wrote $stage.spef"
