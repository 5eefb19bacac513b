# Rows below the SRAMs taken away
# Refused by: rows below the SRAMs' halo
# Remove the eight lowest rows of the core, which leaves two rows for the clk_fec root below the SRAMs.
set block [ord::get_db_block]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set lowest [lsort -integer -unique [lmap entry $rows {lindex $entry 1}]]
foreach entry $rows {
  if {[lindex $entry 1] < [lindex $lowest 8]} {
    odb::dbRow_destroy [lindex $entry 0]
  }
}
