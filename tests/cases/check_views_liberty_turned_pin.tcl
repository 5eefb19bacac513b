# Timing model with an output turned into an input
# Copy the func model at FF with pready declared as an input, as a model written from the wrong netlist would be.
set good [dict get $views liberty_func_ff]
set bad $work/deframer_func_ff_turned_pin.lib
set stream [open $good]
set text [read $stream]
close $stream
if {![regsub {(pin\("pready"\) \{\s*direction : )output;} $text {\1input;} text]} {
  error "case: $good has no output pin pready to turn"
}
set stream [open $bad w]
puts -nonewline $stream $text
close $stream
dict set views liberty_func_ff $bad
puts "case: $bad declares pready as an input"
