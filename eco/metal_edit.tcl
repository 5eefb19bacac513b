# Metal-only ECO 2: spares into the lock-lost terms and the identifier

source flow/setup.tcl
source eco/metal_wires.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]
set out $::env(METAL)

set changed {}
set used {}

proc fail {message} {
  puts "edit: FAIL $message"
  exit 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $iterm
}

proc net_of {inst name} {
  return [[pin $inst $name] getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    fail "[$inst getName] is [master_of $inst], expected $pattern"
  }
}

proc note_net {net reason} {
  dict lappend ::changed [$net getName] $reason
}

# Move one pin to another net, noting both nets
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$old ne "NULL"} {
    note_net $old "loses $name"
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net "gains $name"
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc expect_low {net} {
  if {[above_m4 $net]} {
    fail "[$net getName] has wires above M4, so the edit may not change its pins"
  }
}

# Return a net and the nets that buffers repeat it on
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match BUFx* [master_of $inst]]} {
      lappend nets {*}[buffer_tree [net_of $inst Y]]
    }
  }
  return $nets
}

# Pick the net with a pin nearest to a cell, among those with no wires above M4
proc nearest_net {inst nets} {
  lassign [middle $inst] x y
  set best ""
  foreach net $nets {
    if {[above_m4 $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [middle [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "every net of [[lindex $nets 0] getName] has wires above M4"
  }
  return $best
}

# Pick the cluster nearest to a cell among some clusters, by the middle of each cluster's tie cell
proc nearest_cluster {inst clusters} {
  lassign [middle $inst] x y
  set best ""
  foreach cluster $clusters {
    lassign [middle [find_inst ${cluster}_tie]] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  return $best
}

# Free a spare of a cluster: lift dont_touch on it and on the cluster's tie net
proc take_spare {cluster kinds master function} {
  foreach kind $kinds {
    set inst [find_inst ${cluster}_$kind]
    if {[dict exists $::used [$inst getName]]} {
      continue
    }
    expect_master $inst $master
    set tie [find_net ${cluster}_low]
    $tie setDoNotTouch 0
    $inst setDoNotTouch 0
    dict set ::used [$inst getName] [list $cluster [master_of $inst] $function]
    puts "edit: [$inst getName] ([master_of $inst]) serves as $function"
    return $inst
  }
  fail "no free $master left in $cluster"
}

# Lock lost by misses only
# The loss term is NOR2(!locked, stay), where stay holds the lane's run enable and the next-state compare. The
# locked decode input becomes NAND2(locked, lane_running), built from two spares beside the NOR2, so that the run
# enable joins the early side and the compare's late path keeps its gates. lane_running starts at the south edge and
# is buffered up the lane strip, so the NAND2 takes the buffered copy nearest to it.
for {set lane 0} {$lane < 8} {incr lane} {
  set flop [find_inst "u_lanes/g_lane\\\[$lane\\\].lock_lost_reg"]
  set loss [find_net "u_lanes/lock_loss\\\[$lane\\\]"]
  set state0 [find_inst "u_lanes/g_lane\\\[$lane\\\].u_lock/lock_state\\\[0\\\]_reg"]
  set state0_out [net_of $state0 QN]

  set nor [driver_of $loss]
  expect_master $nor NOR2x*
  if {[llength [loads_of $loss]] != 1} {
    fail "[$loss getName] drives [llength [loads_of $loss]] pins, expected only the lock-lost flop's D logic"
  }

  # Tell the decode input from the compare input by the decode's gate, which reads the state register
  set decode_pin ""
  foreach name {A B} {
    set gate [driver_of [net_of $nor $name]]
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $state0_out} {
        set decode_pin $name
      }
    }
  }
  if {$decode_pin eq ""} {
    fail "neither input of [$nor getName] comes from a gate that reads [$state0 getName]"
  }
  set decode [net_of $nor $decode_pin]
  expect_master [driver_of $decode] NAND2x*
  puts "edit: lane $lane, loss [$nor getName], locked decode [$decode getName] on $decode_pin"

  set compare_pin [expr {$decode_pin eq "A" ? "B" : "A"}]
  set compare [net_of $nor $compare_pin]
  set cluster [nearest_cluster $nor [list spare_lane_${lane}_c00 spare_lane_${lane}_c01]]

  if {![above_m4 $decode]} {
    # Move the NOR2's decode input to NAND2(locked, lane_running)
    set locked [new_net "eco2_lane${lane}_locked"]
    set gated [new_net "eco2_lane${lane}_locked_running_n"]
    set inverter [take_spare $cluster {inv0 inv1} INVx1* "lane $lane locked from the state decode"]
    set nand [take_spare $cluster {nand0 nand1} NAND2x1* "lane $lane locked and running (inverted) into the loss term"]
    set running [nearest_net $nand [buffer_tree [find_net "u_lanes/lane_running\\\[$lane\\\]"]]]
    puts "edit: lane $lane, running enable from [$running getName]"
    move_pin [pin $inverter A] $decode
    move_pin [$inverter findITerm Y] $locked
    move_pin [pin $nand A] $locked
    move_pin [pin $nand B] $running
    move_pin [$nand findITerm Y] $gated
    move_pin [pin $nor $decode_pin] $gated
  } else {
    # The decode and the loss net both have wires above M4 in one lane, so neither may change its pins. The NOR2's
    # other input then takes the run enable: NOR2(not locked, not running or stay) is locked and running and not
    # stay, as wanted, from an inverter on the compare's stay term and a NAND2 with the nearest copy of lane_running.
    # That puts two gates behind the compare, whose slack at SS the record gives before and after.
    expect_low $compare
    puts "edit: lane $lane, [$decode getName] has wires above M4, the run enable joins the compare input"
    set inverter [take_spare $cluster {inv0 inv1} INVx1* "lane $lane stay term of the compare (inverted)"]
    set nand [take_spare $cluster {nand0 nand1} NAND2x1* "lane $lane not running or stay into the loss term"]
    set running [nearest_net $nand [buffer_tree [find_net "u_lanes/lane_running\\\[$lane\\\]"]]]
    puts "edit: lane $lane, running enable from [$running getName]"
    set stay_n [new_net "eco2_lane${lane}_stay_n"]
    set stopped_or_stay [new_net "eco2_lane${lane}_stopped_or_stay"]
    move_pin [pin $inverter A] $compare
    move_pin [$inverter findITerm Y] $stay_n
    move_pin [pin $nand A] $running
    move_pin [pin $nand B] $stay_n
    move_pin [$nand findITerm Y] $stopped_or_stay
    move_pin [pin $nor $compare_pin] $stopped_or_stay
  }
}

# Identifier 0x44465202
# Bit 0 of the read data takes the identifier's 1 through an OA222 of prdata[0]'s local terms, whose first pair
# (A1, A2) is the address decode of ID. A spare inverter with its input on the tie drives one pin of that pair to 1,
# which removes the term. Bit 1 gains the same decode: its status term becomes status or (not A1 and not A2), from a
# spare inverter and OAI22 in front of the OA31 that gathers bit 1's local terms. Where a decode net has wires above
# M4, the OAI22 takes the input of the buffer that drives it, the same signal.
set read0 [find_inst "u_registers/prdata\\\[0\\\]_reg"]
set read1 [find_inst "u_registers/prdata\\\[1\\\]_reg"]
set enable0 [net_of [find_inst "u_registers/lane_enable\\\[0\\\]_reg"] QN]
set map0 [net_of [find_inst "u_registers/queue_map\\\[0\\\]_reg"] QN]
set ready_fec [find_net u_registers/fec_ready_seen]

# Find the OA222 that reads lane_enable[0] and queue_map[0] on its B and C pairs
set local0 ""
foreach iterm [loads_of $enable0] {
  set gate [$iterm getInst]
  if {[string match OA222x* [master_of $gate]] && [net_of $gate B2] eq $enable0 && [net_of $gate C1] eq $map0} {
    set local0 $gate
  }
}
if {$local0 eq ""} {
  fail "no OA222 reads lane_enable\[0\] on B2 and queue_map\[0\] on C1"
}
set id_upper [net_of $local0 A1]
set id_word [net_of $local0 A2]
puts "edit: bit 0 local terms [$local0 getName], identifier decode [$id_upper getName] and [$id_word getName]"

# Walk bit 1's D logic back to the OA31 whose A1 is AND2(fec_ready_seen, status decode)
set gate [driver_of [net_of $read1 D]]
expect_master $gate BUFx*
set gate [driver_of [net_of $gate A]]
expect_master $gate OA211x*
set local1 [driver_of [net_of $gate A1]]
expect_master $local1 OA31x*
set status1 [net_of $local1 A1]
set status_gate [driver_of $status1]
expect_master $status_gate AND2x*
if {[net_of $status_gate A] ne $ready_fec && [net_of $status_gate B] ne $ready_fec} {
  fail "[$status_gate getName] does not read fec_ready_seen"
}
if {[llength [loads_of $status1]] != 1} {
  fail "[$status1 getName] drives more than bit 1's local terms"
}
puts "edit: bit 1 local terms [$local1 getName], status term [$status1 getName]"

set clusters {spare_south_strip_c00 spare_south_strip_c01 spare_south_strip_c02 spare_south_strip_c03}
set cluster [nearest_cluster $local0 $clusters]
set one [take_spare $cluster {inv0 inv1} INVx1* "constant 1 that removes the identifier term of read data bit 0"]
set high [new_net eco2_id_bit0_high]
move_pin [$one findITerm Y] $high
set constant_pin [expr {[above_m4 $id_upper] ? "A2" : "A1"}]
expect_low [net_of $local0 $constant_pin]
move_pin [pin $local0 $constant_pin] $high

# Take a buffer's input where the decode net itself has wires above M4
proc low_copy {net} {
  if {![above_m4 $net]} {
    return $net
  }
  set buffer [driver_of $net]
  expect_master $buffer BUFx*
  set input [net_of $buffer A]
  expect_low $input
  puts "edit: [$net getName] has wires above M4, its buffer's input [$input getName] serves instead"
  return $input
}

set cluster [nearest_cluster $local1 $clusters]
set inverter [take_spare $cluster {inv0 inv1} INVx1* "inverted status term of read data bit 1"]
set oai [take_spare $cluster {oai} OAI22x1* "read data bit 1 status or identifier term"]
set status_n [new_net eco2_id_bit1_status_n]
set merged [new_net eco2_id_bit1_local]
move_pin [pin $inverter A] $status1
move_pin [$inverter findITerm Y] $status_n
expect_low $status1
move_pin [pin $oai A1] [low_copy $id_upper]
move_pin [pin $oai A2] [low_copy $id_word]
move_pin [pin $oai B1] $status_n
move_pin [$oai findITerm Y] $merged
move_pin [pin $local1 A1] $merged

# Hold every changed net to M4 and below once more, the tie nets included
foreach name [dict keys $changed] {
  expect_low [find_net $name]
}

# Keep the clusters' other spares: dont_touch back on every tie net
foreach net [$block getNets] {
  if {[regexp {^spare_.*_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Report the spares used and the nets whose pins changed
set file [open $out/reports/spares_used.csv w]
puts $file "# Spares used by metal-only ECO 2, written by eco/metal_edit.tcl; make metal-edit holds it to eco/spares_used.csv"
puts $file "spare,cluster,cell,function"
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] cluster master function
  puts $file "$name,$cluster,$master,$function"
}
close $file
set file [open $out/reports/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $file "$name [join [dict get $changed $name] {, }]"
}
close $file
puts "edit: [dict size $used] spares used, [dict size $changed] nets changed"

write_db $out/6_1_edit.odb
write_def $out/6_1_edit.def
puts "edit: wrote $out/6_1_edit.odb"
