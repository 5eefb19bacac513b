# Scan chain stitching
source flow/setup.tcl
read_db $build/5_place.odb
apply_settings
set block [ord::get_db_block]

# Find the clock domain of each scan flop
# The trace runs back from the clock pin through lane clock gates and buffers to one of the clock muxes.
set domain_of_mux {u_core_clock_mux clk_core u_fec_clock_mux clk_fec u_apb_clock_mux pclk}
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set path [$driver getName]
    if {[regexp {^(u_\w+_clock_mux)/} $path -> mux]} {
      return [dict get $::domain_of_mux $mux]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
}

set flops {clk_core {} clk_fec {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    error "scan: [$inst getName] has no traceable clock domain"
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {domain members} $flops {
  puts "scan: $domain has [llength $members] flops"
}

# Order one chain as a serpentine over columns of equal flop count
# The chain climbs the first column from the south edge, where its ports are, and an even number of columns
# brings it back there.
proc serpentine {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [llength $members]
  set columns [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2))}]
  set members [lsort -integer -index 1 $members]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $members $first $last]]
  }
  return $order
}

# Split each domain into chains by x, west to east, like the scan pins
set chain_plan {clk_core {0 1 2 3 4} clk_fec {5 6} pclk {7}}
set chains {}
dict for {domain numbers} $chain_plan {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set count [llength $members]
  set parts [llength $numbers]
  set part 0
  foreach chain $numbers {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set order [lmap member [serpentine [lrange $members $first $last]] {lindex $member 0}]

    # Move the last flop that the RTL resets to the end
    # A chain that ends on a metastable flop would carry an unsynchronised level to scan_out, and one that ends on
    # a register that the RTL leaves out of reset leaves scan_out unknown after reset: on the closure build the
    # queues' word registers (write_data, word) did so in the netlist's four-state simulation. Queue pointers,
    # the bridges' configuration and the register file's wait counter are reset, and each chain holds some.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && ![regexp {(write|read|commit)_pointer\\\[|configuration\\\[|wait_count\\\[} \
                           [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end == 0} {
      error "scan: chain $chain holds no register that the RTL resets"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    dict set chains $chain [list $domain $order]
    incr part
  }
}

# Free scan_out from its tie and its buffer
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Stitch each chain from scan_in through SI and QN to scan_out
set report [open $build/reports/scan_chains.txt w]
puts $report "# chain domain flops; every SDFH link inverts, so scan_out sees scan_in inverted once per flop"
dict for {chain plan} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $plan domain order
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  remove_driver $tied
  $port disconnect
  odb::dbNet_destroy $tied
  $port connect $previous
  puts $report "chain $chain $domain [llength $order]"
  set position 0
  foreach inst $order {
    puts $report "$chain [incr position] [$inst getName]"
  }
  puts "scan: chain $chain in $domain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

# Drop the tie that held SI low
set tie_net [$block findNet scan_in_low]
foreach iterm [$tie_net getITerms] {
  if {![$iterm isOutputSignal]} {
    error "scan: [[$iterm getInst] getName] still hangs on the scan input tie"
  }
}
odb::dbInst_destroy [$block findInst scan_in_low_tie]
odb::dbNet_destroy $tie_net

# Give every signal port a buffer of its own
# A port that meets logic directly leaves its load to the neighbour, so each one gets a BUFx2 beside its pin.
# Inputs that already drive only buffers keep them, and the clock ports lead into the clock muxes.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || $name in {clk_core clk_fec pclk scan_clk}} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[$bterm getIoType] eq "INPUT" && [llength $cells] > 0 && [lsearch -not -regexp $cells {^BUFx}] < 0} {
    continue
  }
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$label]
  set port_net [odb::dbNet_create $block port_$label]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "scan: $buffered ports buffered"

# Buffer scan_en and the chain links
# The functional constraints hold scan_en at 0, and a net under case analysis is never repaired, so the
# case is lifted here to give its thousands of loads a buffer tree.
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
check_placement

check_supplies
write_db $build/5_scan.odb
