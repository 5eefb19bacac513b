# Compact ECO route in a fresh session, over a window that widens with each attempt
# The released session (eco/reroute_again.tcl) routes the nets that the last session's markers named inside a window
# seven gcells wider than their pins. On release 2.1's first layout the shift repair's route stopped on DRT-1231 at a
# crossbar flop's D pin, and the fresh session over that one net, in a window of 19 by 15 gcells, stopped inside the
# router (vector<bool>::_M_fill_insert) without a marker. ATTEMPT 1 keeps the released window, attempt 2 widens it to
# WIDE gcells around the nets, and attempt 3 routes on the whole die. The released script stays as it is, since
# release 1.1 hashes it.
source flow/setup.tcl
source eco/reroute.tcl
set attempt $::env(ATTEMPT)
set wide 30
rename eco_route_window eco_route_window_released
proc eco_route_window {boxes full margin} {
  switch $::attempt {
    1 {eco_route_window_released $boxes $full $margin}
    2 {eco_route_window_released $boxes $full $::wide}
    default {puts "reroute: window the whole die, [llength $boxes] nets"}
  }
}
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
