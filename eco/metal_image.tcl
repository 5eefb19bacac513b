# Layout picture of metal-only ECO 2: the spares in use and the nets whose pins changed, over the dimmed layout
# Usage: DATABASE=FILE NETS=FILE OUTPUT=FILE openroad -no_splash -gui eco/metal_image.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Highlight the changed nets, then the spares that drive them
set file [open $::env(NETS)]
set nets 0
set spares {}
foreach line [split [string trim [read $file]] \n] {
  set net [$block findNet [string range $line 0 [string first " " $line]-1]]
  if {$net eq "NULL"} {
    error "image: a changed net of $::env(NETS) is not in $::env(DATABASE)"
  }
  gui::highlight_net [$net getName] 1
  incr nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match spare_* [$inst getName]] && ![string match TIELO* [[$inst getMaster] getName]]} {
      dict set spares [$inst getName] 1
    }
  }
}
foreach name [dict keys $spares] {
  gui::highlight_inst $name 0
}
puts "image: $nets changed nets and [dict size $spares] spares in use highlighted"
if {$nets == 0 || [dict size $spares] == 0} {
  error "image: nothing to highlight in $::env(DATABASE)"
}
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1600 \
  $::env(OUTPUT)
exit
