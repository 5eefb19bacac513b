# A table entry that gives the wrong cell
# Refused by: spare table
# The table's first row names its spare as an XOR2x1, or as a NAND2x1 where the spare is an XOR2x1.
lassign [lindex $spare_table 0] name cluster cell function line
set wrong [expr {$cell eq "XOR2x1_ASAP7_75t_L" ? "NAND2x1_ASAP7_75t_L" : "XOR2x1_ASAP7_75t_L"}]
lset spare_table 0 [list $name $cluster $wrong $function $line]
puts "case: $name listed as $wrong"
