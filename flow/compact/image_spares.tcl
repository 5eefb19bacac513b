# Layout picture of the spare cells: each cluster's cells and tie net highlighted over the dimmed routed layout
# Usage: DATABASE=FILE OUTPUT=FILE openroad -no_splash -gui flow/compact/image_spares.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\w+_c\d+_[a-z]+\d?$} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr spares
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\w+_c\d+_low$} [$net getName]]} {
    gui::highlight_net [$net getName] 1
  }
}
puts "image: $spares spare cells highlighted"
if {$spares == 0} {
  error "image: no spare cells in $::env(DATABASE)"
}
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1600 \
  $::env(OUTPUT)
exit
