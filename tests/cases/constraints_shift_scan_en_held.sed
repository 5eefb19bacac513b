# scan_en held at 1 in shift at the port, with no input delay
# Refused by: unconstrained endpoint
# The case then reaches the lane clock gates' SE pins too. The kit's Liberty gives a gate held that way no rising
# clock arc, so the registers behind the gates have no clock.
s/^set_case_analysis 1 \$scan_enables$/set_case_analysis 1 [get_ports scan_en]/
s/ scan_in\* scan_en}\]$/ scan_in*}]/
