# Router markers by class over the floorplan
# Usage: DATABASE=FILE MARKERS=REPORT IMAGE=FILE.png openroad -exit -no_init flow/plot_markers.tcl
# Colours: end-of-line keep-out red, rectangle-only blue, short black, metal spacing orange, end-of-line spacing
# purple, cut spacing and cut short green, anything else grey. SRAMs are filled light grey and regions outlined.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width 1600
set scale [expr {double($width) * $dbu / [$die dx]}]
set height [expr {int(ceil(double([$die dy]) / $dbu * $scale))}]

# Start from a white canvas, one byte string a row
set white [binary format c3 {-1 -1 -1}]
set rows {}
for {set y 0} {$y < $height} {incr y} {
  lappend rows [string repeat $white $width]
}
proc paint {x0 y0 x1 y1 colour} {
  set left [expr {max(0, int($x0 * $::scale))}]
  set right [expr {min($::width - 1, int($x1 * $::scale))}]
  set top [expr {max(0, $::height - 1 - int($y1 * $::scale))}]
  set bottom [expr {min($::height - 1, $::height - 1 - int($y0 * $::scale))}]
  if {$right < $left || $bottom < $top} {
    return
  }
  set pixels [string repeat [binary format c3 $colour] [expr {$right - $left + 1}]]
  for {set y $top} {$y <= $bottom} {incr y} {
    lset ::rows $y [string replace [lindex $::rows $y] [expr {3 * $left}] [expr {3 * $right + 2}] $pixels]
  }
}
proc outline {x0 y0 x1 y1 colour} {
  set line [expr {1.0 / $::scale}]
  paint $x0 $y0 $x1 [expr {$y0 + $line}] $colour
  paint $x0 [expr {$y1 - $line}] $x1 $y1 $colour
  paint $x0 $y0 [expr {$x0 + $line}] $y1 $colour
  paint [expr {$x1 - $line}] $y0 $x1 $y1 $colour
}
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

# Draw the SRAMs and the placement regions
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    paint {*}[microns [$inst getBBox]] {-56 -56 -56}
  }
}
foreach region [$block getRegions] {
  outline {*}[microns [lindex [$region getBoundaries] 0]] {-106 -106 -1}
}
outline {*}[microns $die] {0 0 0}

# Mark each violation by class
set colours {
  {EolKeepOut} {-1 0 0}
  {Rect Only} {0 0 -1}
  {Short} {0 0 0}
  {Metal Spacing} {-1 -116 0}
  {SpacingEndOfLine} {-116 0 -116}
  {Cut} {0 -106 0}
}
set file [open $::env(MARKERS)]
set text [read $file]
close $file
set counts {}
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    continue
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    continue
  }
  set colour {-128 -128 -128}
  foreach {pattern value} $colours {
    if {[string first $pattern $kind] >= 0} {
      set colour $value
      break
    }
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set half [expr {1.5 / $scale}]
  paint [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] $colour
  dict incr counts "$kind $layer"
}
if {[dict size $counts] == 0 && [string first "violation type" $text] >= 0} {
  error "plot_markers: no marker of $::env(MARKERS) could be read"
}

# Write an 8-bit RGB PNG
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $rows {
  append raw \x00 $row
}
set png [binary format c8 {-119 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 6]]
append png [chunk IEND ""]
set file [open $::env(IMAGE) wb]
puts -nonewline $file $png
close $file
dict for {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "markers: %6d %s" $count $key]
}
puts "markers: wrote $::env(IMAGE), $width x $height"
