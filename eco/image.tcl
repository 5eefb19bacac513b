# ECO layout picture, new cells and their nets highlighted
read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the cells that the ECO added
set added {}
foreach record [glob $::env(BUILD)/reports/eco_cells*.txt] {
  set file [open $record]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "added"} {
      lappend added [$block findInst [lindex [split $line " "] 1]]
    }
  }
  close $file
}
puts "image: [llength $added] added cells"

# Highlight them and the nets on their pins over the dimmed layout
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] < 50} {
      gui::highlight_net [$net getName] 1
    }
  }
}
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1600 \
  $::env(BUILD)/reports/routed_eco.png
exit
