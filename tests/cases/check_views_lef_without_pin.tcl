# Abstract without one output pin
# Copy the abstract with the PIN block of fec_data[17] cut out, as if the pin had been lost in the layout.
set good [dict get $views lef]
set bad $work/deframer_without_pin.lef
set stream [open $good]
set text [read $stream]
close $stream
set start [string first "  PIN fec_data\[17\]\n" $text]
set end [string first "  END fec_data\[17\]\n" $text]
if {$start < 0 || $end < 0} {
  error "case: $good has no pin fec_data\[17\] to remove"
}
set stream [open $bad w]
puts -nonewline $stream [string replace $text $start [expr {$end + [string length "  END fec_data\[17\]\n"] - 1}]]
close $stream
dict set views lef $bad
puts "case: $bad lacks pin fec_data\[17\]"
