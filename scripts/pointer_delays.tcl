# Gray pointer delays
# Usage: DATABASE=FILE SPEF=FILE CORNER=SS|TT|FF BUILD=DIR openroad -exit -no_init scripts/pointer_delays.tcl, from
# the project's root. Without SPEF, wires are estimated from placement.
source flow/compact/corner.tcl
read_db $::env(DATABASE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Read each pointer bit's path from the other clock against its bound
# The bound is the constraints' max delay, so its slack gives the bit's delay as the timer counts it.
set bound 700.0
set pins [get_pins -hierarchical *_pointer_synchronizer/metastable*/D]
if {[llength $pins] != 128} {
  puts "pointer_delays: found [llength $pins] pointer synchroniser inputs, not 128"
  exit 1
}
set worst ""
set delays [dict create]
foreach pin $pins {
  set source [expr {[string match *_write_pointer_synchronizer/* [get_full_name $pin]] ? "clk_core" : "clk_fec"}]
  set ends [find_timing_paths -from [get_clocks $source] -to $pin -path_delay max]
  if {[llength $ends] == 0} {
    puts "pointer_delays: no path to [get_full_name $pin]"
    exit 1
  }
  set slack [get_property [lindex $ends 0] slack]
  set name [get_full_name $pin]
  set pointer [regsub {/metastable.*$} $name ""]
  dict lappend delays $pointer [expr {$bound - $slack}]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $name
  }
}

# Report the worst bit and the widest spread within one pointer
set widest 0.0
dict for {pointer values} $delays {
  set values [lsort -real $values]
  set spread [expr {[lindex $values end] - [lindex $values 0]}]
  if {$spread > $widest} {
    set widest $spread
    set widest_pointer $pointer
  }
}
puts [format "pointer_delays: %s worst slack %.1f ps against %.0f ps at %s" $::env(CORNER) $worst $bound $worst_pin]
puts [format "pointer_delays: %s largest bit delay %.1f ps, widest spread within a pointer %.1f ps (%s)" \
  $::env(CORNER) [expr {$bound - $worst}] $widest $widest_pointer]
