# Hand-off views against the RTL
# Usage: VIEWS=DIR tclsh scripts/check_views.tcl, from the project's root. RTL names the top module's file
# (rtl/deframer.sv), WORK a scratch folder, and CASE a Tcl file that replaces a view with a bad copy first.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_views: $message  FAIL"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "check_views: [llength $::failures] failures"
    puts "check_views: FAIL"
    exit 1
  }
  puts "check_views: PASS"
  exit 0
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# List the views
set design deframer
set directory [setting VIEWS ""]
set rtl [setting RTL rtl/$design.sv]
set work [setting WORK [file join [pwd] build checks check_views]]
if {$directory eq "" || ![file isdirectory $directory]} {
  fail "no views folder in VIEWS"
  finish
}
set views [dict create lef $directory/$design.lef netlist $directory/$design.v netlist_pg $directory/${design}_pg.v]
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    dict set views liberty_${mode}_$corner $directory/${design}_${mode}_$corner.lib
    dict set views sdc_${mode}_$corner $directory/${design}_${mode}_$corner.sdc
  }
}
set case [setting CASE ""]
if {$case ne ""} {
  file mkdir $work
  puts "check_views: applying $case"
  source $case
}
dict for {kind file} [dict merge [dict create rtl $rtl] $views] {
  if {![file readable $file]} {
    fail "$kind view $file not found"
  }
}
if {[llength $failures]} {
  finish
}

# Read the ports of the top module from the RTL
# Every line of the port list must be understood, so a port cannot slip past the check.
set expected [dict create]
set inside 0
foreach line [split [read_text $rtl] \n] {
  if {!$inside} {
    set inside [regexp "^\\s*module\\s+$design\\M" $line]
    continue
  }
  if {[regexp {^\s*\);} $line]} {
    break
  }
  if {[regexp {^\s*(//.*)?$} $line] || [regexp {^\s*(import\s.*;|#\(|\)\s*\(|\(|parameter\s.*)\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*,?\s*(//.*)?$} \
      $line -> direction msb lsb name]} {
    if {$msb ne "" && $lsb != 0} {
      fail "RTL port $name is \[$msb:$lsb\], and only ports counted from bit 0 are understood"
    }
    dict set expected $name [list $direction [expr {$msb eq "" ? 1 : $msb + 1}]]
  } else {
    fail "RTL line not understood: [string trim $line]"
  }
}
if {[dict size $expected] == 0} {
  fail "no ports of module $design found in $rtl"
  finish
}
puts "check_views: $rtl gives $design [dict size $expected] ports"

# Gather bits into ports, name to {direction width}
# A bit must be named base[index], and the indices of a bus must run from 0 without a gap.
proc gather {kind bits} {
  set ports [dict create]
  dict for {bit direction} $bits {
    if {[regexp {^(\w+)\[(\d+)\]$} $bit -> base index]} {
      dict lappend ports $base [list $index $direction]
    } else {
      dict lappend ports $bit [list "" $direction]
    }
  }
  set result [dict create]
  dict for {name members} $ports {
    set directions [lsort -unique [lmap member $members {lindex $member 1}]]
    if {[llength $directions] > 1} {
      fail "$kind: the bits of $name have directions $directions"
    }
    set indices [lsort -unique [lmap member $members {lindex $member 0}]]
    if {$indices eq "{}"} {
      set width 1
    } elseif {"" in $indices} {
      fail "$kind: $name is both a single pin and a bus"
      set width 1
    } else {
      set indices [lsort -integer $indices]
      set width [expr {[lindex $indices end] + 1}]
      set missing {}
      for {set index 0} {$index < $width} {incr index} {
        if {$index ni $indices} {
          lappend missing $index
        }
      }
      if {[llength $missing]} {
        fail "$kind: $name lacks bits [join $missing {, }] of 0 to [expr {$width - 1}]"
      }
    }
    dict set result $name [list [lindex $directions 0] $width]
  }
  return $result
}

# Hold one view's ports to the RTL, with the supply ports that it must have
# The view passes when no failure has been added since it was opened.
proc compare {kind found supplies since} {
  dict for {name port} $::expected {
    lassign $port direction width
    if {![dict exists $found $name]} {
      fail "$kind: port $name of the RTL is missing"
      continue
    }
    lassign [dict get $found $name] view_direction view_width
    if {$view_direction ne $direction} {
      fail "$kind: port $name is $view_direction, in the RTL $direction"
    }
    if {$view_width != $width} {
      fail "$kind: port $name has $view_width bits, in the RTL $width"
    }
  }
  dict for {name port} $found {
    if {![dict exists $::expected $name] && $name ni $supplies} {
      fail "$kind: port $name is not in the RTL"
    }
  }
  foreach name $supplies {
    if {![dict exists $found $name]} {
      fail "$kind: supply port $name is missing"
    }
  }
  if {[llength $::failures] == $since} {
    puts "check_views: $kind matches the RTL, [dict size $found] ports"
  }
}

# Check the abstract
# Each signal pin needs a shape on a signal layer, the supply pins their use, and M1 to M7 an obstruction.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set file [dict get $views lef]
set since [llength $failures]
set bits [dict create]
set supplies [dict create]
set pin ""
set shapes 0
set obstructed {}
set in_macro 0
set in_obstruction 0
foreach line [split [read_text $file] \n] {
  set line [string trim $line]
  if {[regexp "^MACRO $design\$" $line]} {
    set in_macro 1
  } elseif {!$in_macro} {
    continue
  } elseif {[regexp "^END $design\$" $line]} {
    break
  } elseif {$line eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
    lappend obstructed $layer
  } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    set direction ""
    set use SIGNAL
    set layers {}
    set shapes 0
  } elseif {$pin ne "" && [regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
    set direction [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^USE (\S+) ;$} $line -> use]} {
  } elseif {$pin ne "" && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
    lappend layers $layer
  } elseif {$pin ne "" && [regexp {^RECT } $line]} {
    incr shapes
  } elseif {$pin ne "" && $line eq "END $pin"} {
    if {$use in {POWER GROUND}} {
      dict set supplies $pin [list $direction $use]
    } else {
      dict set bits $pin $direction
      if {$shapes == 0 || [llength $layers] == 0} {
        fail "LEF: pin $pin has no shape"
      }
      foreach layer $layers {
        if {$layer ni $signal_layers} {
          fail "LEF: pin $pin lies on $layer, not on a signal layer"
        }
      }
    }
    set pin ""
  }
}
if {!$in_macro} {
  fail "LEF: $file has no MACRO $design"
}
set found [gather LEF $bits]
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    continue
  }
  lassign [dict get $supplies $name] direction found_use
  dict set found $name [list $direction 1]
  if {$found_use ne $use} {
    fail "LEF: supply pin $name is USE $found_use, not $use"
  }
}
foreach layer $signal_layers {
  if {$layer ni $obstructed} {
    fail "LEF: no obstruction on $layer"
  }
}
compare "LEF [file tail $file]" $found {VDD VSS} $since

# Check each timing model
# A bus takes its width from its member pins, which must agree with its type. The supplies must be supply pins
# of their own kind, never signal pins.
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    set file [dict get $views liberty_${mode}_$corner]
    set since [llength $failures]
    set types [dict create]
    foreach {match name width} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_width\s*:\s*(\d+)\s*;} \
        [read_text $file]] {
      dict set types $name $width
    }
    set bits [dict create]
    set supplies [dict create]
    set depth 0
    set cell_depth -1
    set port ""
    set supply ""
    foreach line [split [read_text $file] \n] {
      if {[regexp "^\\s*cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $line]} {
        set cell_depth $depth
      } elseif {$cell_depth >= 0 && $depth == $cell_depth + 1
                && [regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group name]} {
        set port $name
        set port_group $group
        set port_direction ""
        set port_type ""
        set members {}
      } elseif {$cell_depth >= 0 && $depth == $cell_depth + 1
                && [regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> supply]} {
        dict set supplies $supply ""
      } elseif {$supply ne "" && $depth == $cell_depth + 2 && [regexp {^\s*pg_type\s*:\s*(\w+)\s*;} $line -> type]} {
        dict set supplies $supply $type
      } elseif {$port ne "" && $depth == $cell_depth + 2 && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
        set port_direction $direction
      } elseif {$port ne "" && $depth == $cell_depth + 2 && [regexp {^\s*bus_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
        set port_type $type
      } elseif {$port ne "" && $depth == $cell_depth + 2 && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> member]} {
        lappend members $member
      }
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      if {$port ne "" && $depth == $cell_depth + 1} {
        if {$port_group eq "pin"} {
          dict set bits $port $port_direction
        } else {
          foreach member $members {
            dict set bits $member $port_direction
          }
          if {![dict exists $types $port_type]} {
            fail "Liberty $mode $corner: bus $port has no type"
          } elseif {[dict get $types $port_type] != [llength $members]} {
            fail "Liberty $mode $corner: bus $port has [llength $members] pins and a type of [dict get $types $port_type] bits"
          }
        }
        set port ""
      }
      if {$depth == $cell_depth + 1} {
        set supply ""
      }
      if {$cell_depth >= 0 && $depth <= $cell_depth} {
        break
      }
    }
    if {$cell_depth < 0} {
      fail "Liberty $mode $corner: $file has no cell $design"
      continue
    }
    foreach {name type} {VDD primary_power VSS primary_ground} {
      if {![dict exists $supplies $name]} {
        fail "Liberty $mode $corner: supply pin $name is missing"
      } elseif {[dict get $supplies $name] ne $type} {
        fail "Liberty $mode $corner: supply pin $name is '[dict get $supplies $name]', not $type"
      }
    }
    compare "Liberty [file tail $file]" [gather "Liberty $mode $corner" $bits] {} $since
  }
}

# Check both netlists
# Only the module's port list and declarations are read. The netlist with supplies must add exactly VDD and VSS.
foreach {kind supplies} {netlist {} netlist_pg {VDD VSS}} {
  set file [dict get $views $kind]
  set since [llength $failures]
  set stream [open $file]
  set header ""
  set declared [dict create]
  set listed {}
  set in_module 0
  while {[gets $stream line] >= 0} {
    if {!$in_module} {
      if {![regexp "^\\s*module\\s+$design\\s*\\(" $line]} {
        continue
      }
      set in_module 1
    }
    if {$listed eq ""} {
      append header " " $line
      if {[regexp {\((.*)\)\s*;} $header -> list]} {
        set listed [lmap name [split $list ,] {string trim $name}]
      }
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\S+)\s*;} $line -> direction msb lsb name]} {
      dict set declared $name [list $direction [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]]
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] || [regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $stream
  if {!$in_module} {
    fail "$kind: $file has no module $design"
    continue
  }
  foreach name $listed {
    if {![dict exists $declared $name]} {
      fail "$kind: port $name is listed but not declared"
    }
  }
  compare "[string map {netlist_pg {netlist with supplies} netlist netlist} $kind] [file tail $file]" $declared $supplies \
    $since
}

# Check that each hand-off SDC stands alone
foreach mode {func shift} {
  foreach corner {ss tt ff} {
    set file [dict get $views sdc_${mode}_$corner]
    set errors [llength $failures]
    set text [read_text $file]
    foreach {pattern meaning} {
      {^\s*(source|read_sdc|include)\s} "reads another file"
      {-reference_pin} "keeps a reference pin"
      {(^|\s)/\w} "names an absolute path"
      {^\s*(proc|foreach|set)\s} "is Tcl rather than plain SDC"
    } {
      if {[regexp -line -- $pattern $text line]} {
        fail "SDC [file tail $file] $meaning: [string trim $line]"
      }
    }
    foreach command {create_clock set_input_delay set_output_delay} {
      if {![regexp -line -- "^$command\\s" $text]} {
        fail "SDC [file tail $file] has no $command"
      }
    }
    if {[llength $failures] == $errors} {
      puts "check_views: SDC [file tail $file] stands alone"
    }
  }
}

finish
