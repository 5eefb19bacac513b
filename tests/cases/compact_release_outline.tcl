# Released outline in place of the compact one
# Refused by: is not the 165.456 x 100.440 um outline
# Give the die the released 178.416 x 107.460 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [odb::Rect]
$die init 0 0 [expr {round(178.416 * $dbu)}] [expr {round(107.460 * $dbu)}]
$block setDieArea $die
