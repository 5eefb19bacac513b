# Clock insertion and port budget tables of the integration notes, from the hand-off views
# Prints the two list-tables of the sections Clocks and Port budgets in reStructuredText. VIEWS names the folder
# that `make views` wrote, and RUN the run named in the captions. Every figure comes from a view: the earliest and
# latest insertion from the clock-tree paths of the timing models (rising edge), the mean from the arrivals listed
# in the hand-off constraints, and the budgets from the delays that those constraints write. A missing file, clock
# or line stops the script with an error.
set views $::env(VIEWS)
set run $::env(RUN)
set corners {ss SS tt TT ff FF}

proc read_file {path} {
  if {![file readable $path]} {
    error "integration_tables: cannot read $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Rising-edge delay of a clock pin's min or max clock-tree path in a timing model
proc tree_path {lib pin kind} {
  set start [string first "pin(\"$pin\")" $lib]
  if {$start < 0} {
    error "integration_tables: no pin $pin in a timing model"
  }
  set end [string first "pin(" $lib [expr {$start + 1}]]
  set block [string range $lib $start [expr {$end < 0 ? "end" : $end - 1}]]
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $block -> value]} {
    error "integration_tables: no $kind clock-tree path of $pin"
  }
  return $value
}

# Mean register arrival of a clock, from a hand-off constraints file's header
proc mean_arrival {sdc clock} {
  if {![regexp -line [format {^# %s\s+\S+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+$} $clock] $sdc -> mean]} {
    error "integration_tables: no arrival line of $clock"
  }
  return $mean
}

# Written delay of a port group, from a hand-off constraints file's header
proc written_delay {sdc direction side clock ports} {
  set pattern [format {^# %s\s+%s\s+%s\s+([-0-9.]+)\s+([-0-9.]+)\s+%s$} $direction $side $clock $ports]
  if {![regexp -line $pattern $sdc -> budget written]} {
    error "integration_tables: no $direction $side line of $clock for $ports"
  }
  return [list $budget $written]
}

set insertion {}
set budgets {}
foreach {corner upper} $corners {
  foreach mode {func shift} {
    set lib($mode) [read_file [file join $views deframer_${mode}_${corner}.lib]]
    set sdc($mode) [read_file [file join $views deframer_${mode}_${corner}.sdc]]
  }
  foreach {clock mode pin} {clk_core func clk_core clk_fec func clk_fec pclk func pclk scan_clk shift scan_clk} {
    set early [tree_path $lib($mode) $pin min]
    set late [tree_path $lib($mode) $pin max]
    set mean [mean_arrival $sdc($mode) $clock]
    dict lappend insertion $clock [format "%.1f / %.1f / %.1f" $early $mean $late]
  }
  foreach {key direction side clock ports} {
    rx_max input max clk_core {rx_valid \(8\), rx_data \(384\)}
    rx_min input min clk_core {rx_valid \(8\), rx_data \(384\)}
    fec_max output max clk_fec {fec_valid, fec_sof, fec_data \(384\)}
    fec_min output min clk_fec {fec_valid, fec_sof, fec_data \(384\)}
  } {
    lassign [written_delay $sdc(func) $direction $side $clock $ports] budget written
    dict set budget_of $key $budget
    dict lappend budgets $key [format "%.1f" $written]
  }
}

proc table {caption widths header rows} {
  puts ".. list-table:: $caption"
  puts "   :header-rows: 1"
  puts "   :widths: $widths"
  puts ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts ""
}

set rows {}
foreach {clock label} {clk_core ``clk_core`` clk_fec ``clk_fec`` pclk ``pclk`` scan_clk {``scan_clk`` (shift)}} {
  lappend rows [concat [list $label] [dict get $insertion $clock]]
}
table "Clock insertion at the block pins, earliest register / mean / latest register, in ps, $run" \
  "16 28 28 28" {Clock SS TT FF} $rows

set rows {}
foreach {key label} {
  rx_max {``rx_*`` input, ``-max``} rx_min {``rx_*`` input, ``-min``}
  fec_max {``fec_*`` output, ``-max``} fec_min {``fec_*`` output, ``-min``}
} {
  set budget [format "%.0f" [dict get $budget_of $key]]
  lappend rows [concat [list "$label ($budget ps budget)"] [dict get $budgets $key]]
}
table "Data port budgets as written in the hand-off constraints, in ps, $run" "34 22 22 22" {Delay SS TT FF} $rows
