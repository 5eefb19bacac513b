# ECO route in a fresh session
# ECO_DB names the database that a stage wrote with markers left, ECO_REPORT the router report of that stage, whose
# .nets file lists the nets to route again. The database is written back in place.
source flow/setup.tcl
source eco/reroute.tcl
read_db $::env(ECO_DB)
apply_settings

eco_route_again $::env(ECO_REPORT)
check_supplies
write_db $::env(ECO_DB)

# Keep the DEF of the final layout in step with its database
if {[file tail $::env(ECO_DB)] eq "6_final.odb"} {
  write_def [file rootname $::env(ECO_DB)].def
}
puts "reroute: wrote $::env(ECO_DB)"
