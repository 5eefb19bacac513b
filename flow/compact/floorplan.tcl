# Compact floorplan
source flow/setup.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $build/1_synth.v
link_design deframer
source flow/scan.tcl
set block [ord::get_db_block]

# Measure the synthesised cells and SRAMs
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of SRAM in %d macros" $cell_area $sram_area [llength $srams]]

# Fix the compact outline
# The core is 5:3 with the long edge north, sized so that the released design's placed cells and taps
# (7,354 um2) and the SRAMs (2,247 um2) fill 60% of it, on whole site and row pitches: 163.296 x 98.280 um, 59.8%.
set margin 1.08
set die_width 165.456
set die_height 100.440
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
apply_settings
puts [format "floorplan: die %.3f x %.3f um, core %.0f um2" $die_width $die_height [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]]

# Pins on M5 tracks, spread at a whole number of track pitches over a span of an edge
set track_pitch 0.048
set track_offset 0.012
proc place_pin_row {pins from to edge} {
  set count [llength $pins]
  set step [expr {max(1, floor(($to - $from) / $count / $::track_pitch)) * $::track_pitch}]
  set first [expr {($from + $to - ($count - 1) * $step) / 2}]
  set first [expr {$::track_offset + round(($first - $::track_offset) / $::track_pitch) * $::track_pitch}]
  set y [expr {$edge eq "north" ? $::die_height : 0}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $first $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set first [expr {$first + $step}]
  }
}
proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set middle [expr {$die_width / 2}]

# Receive groups across the west half of the north edge, subcarrier 0 first
set receive_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend receive_pins "rx_valid\[$lane\]" {*}[bus rx_data [expr {48 * $lane}] [expr {48 * $lane + 47}]]
}
place_pin_row $receive_pins $core_left $middle north

# FEC lanes across the east half, lane 0 first
place_pin_row [list fec_valid fec_sof {*}[bus fec_data 0 383]] $middle $core_right north

# APB, clocks, resets and scan on the south edge, spans in um
# The scan span ends west of the SRAMs' halo, and clk_fec with rst_fec_n lies over the rows below the SRAMs,
# beside the clk_fec clock mux and reset synchroniser.
set apb_pins [list {*}[bus paddr 0 11] psel penable pwrite {*}[bus pwdata 0 31] {*}[bus prdata 0 31] pready pslverr]
place_pin_row $apb_pins 9.9 56.3 south
place_pin_row {presetn pclk} 58.7 62.0 south
place_pin_row {clk_core rst_core_n} 65.4 68.7 south
place_pin_row [list scan_clk scan_mode scan_en {*}[bus scan_in 0 7] {*}[bus scan_out 0 7]] 72.8 86.0 south
place_pin_row {clk_fec rst_fec_n} 123.3 126.6 south

# SRAM rows below the north band, against the east edge
# Queue q sits in column q/2 (west to east, like its output lane) and row q%2 (north first).
# Each pair of columns mirrors its west SRAM so that both pin edges face the channel between them.
# The two rows abut, which leaves ten rows below them after the halo for the clk_fec root, and end one 2 um
# halo from the east core edge.
set sram_width 8.36
set sram_height 33.6
set channel_width 20.0
set band_depth 26.0
set halo 2.0
set row_height 0.27
set site_width 0.054
set band_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $band_depth) / $row_height) * $row_height}]
set row_width [expr {4 * $sram_width + 2 * $channel_width}]
set columns_left [expr {floor(($core_right - $halo - $row_width) / $site_width) * $site_width}]
set sram_bottom [expr {$band_bottom - 2 * $sram_height}]

# Move an SRAM by less than a track so that its signal pins' centres lie on M4 tracks (y) and M5 tracks (x)
# The pins are 24 nm squares at the macro's edge. Off the tracks, every wire into them needs a jog, and the
# first full route left thousands of rectangle-only and end-of-line markers on M4 and M5 at the pin edges.
proc track_pattern {layer direction} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    return [list [$grid getGridPatternX 0]]
  }
  return [list [$grid getGridPatternY 0]]
}
proc nearest_track {value layer direction rounding} {
  lassign {*}[track_pattern $layer $direction] origin count step
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set value [expr {round($value * $dbu)}]
  set index [tcl::mathfunc::$rounding [expr {double($value - $origin) / $step}]]
  return [expr {double($origin + $index * $step) / $dbu}]
}
proc on_track {sram orientation x y} {
  set master [$sram getMaster]
  set box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$orientation eq "MY"} {
    set pin_x [expr {[ord::dbu_to_microns [$master getWidth]] - $pin_x}]
  }
  # Move each column towards its pins' side only, so that back-to-back pairs never overlap
  set rounding [expr {$orientation eq "MY" ? "ceil" : "floor"}]
  set x [expr {[nearest_track [expr {$x + $pin_x}] M5 x $rounding] - $pin_x}]
  set y [expr {[nearest_track [expr {$y + $pin_y}] M4 y round] - $pin_y}]
  return [list $x $y]
}
# The upper row is put on the tracks and the lower row abuts it, since the SRAM height is a whole number of M4
# pitches.
foreach sram $srams {
  regexp {\[(\d+)\\?\]} [$sram getName] -> queue
  set column [expr {$queue / 2}]
  set row [expr {$queue % 2}]
  set x [expr {$columns_left + ($column / 2) * (2 * $sram_width + $channel_width) + ($column % 2) * ($sram_width + $channel_width)}]
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  lassign [on_track $sram $orientation $x [expr {$band_bottom - $sram_height}]] x y
  set y [expr {$y - $row * $sram_height}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
}

# Taps, with rows kept a halo from the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Placement regions, each a fence for the units that the data flow ties to it
# A cell joins the first region whose patterns match its path, taps aside. Boxes shrink to whole sites and rows.
proc matching_cells {patterns} {
  set cells {}
  foreach inst [$::block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]
        && [regexp [join $patterns |] $path]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
proc add_region {name box cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box left bottom right top
  set left [expr {$::core_left + ceil(($left - $::core_left) / $::site_width - 1e-6) * $::site_width}]
  set right [expr {$::core_left + floor(($right - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  set bottom [expr {$::core_bottom + ceil(($bottom - $::core_bottom) / $::row_height - 1e-6) * $::row_height}]
  set top [expr {$::core_bottom + floor(($top - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: region %s holds %.0f um2 of cells in %.0f um2" $name [cell_area $cells] [expr {($right - $left) * ($top - $bottom)}]]
}

# North band: input registers and lane outputs under the rx pins, the crossbar, the merger with the output
# register under the fec pins, every queue's read side, and the synchroniser of the queues' activity into clk_fec
# The merger decides every read side's pointers each cycle and interleaves their read data, so the read sides
# sit beside it; the SRAM read address and data have most of a cycle for the wire to the channel.
add_region north_band [list $core_left $band_bottom $core_right $core_top] [matching_cells {
  {^u_lanes/g_lane\[\d\]\.u_input/}
  {^u_lanes/g_lane\[\d\]\.u_lock/lane_}
  {^u_queues/u_crossbar/}
  {^u_queues/u_merger/}
  {^u_queues/g_queue\[\d\]\.(u_read|u_write_pointer_synchronizer)/}
  {^u_queues/u_active_synchronizer/}
}]

# SRAM channels: the write sides of the pair's queues, beside their SRAMs' pins
for {set pair 0} {$pair < 2} {incr pair} {
  set left [expr {$columns_left + $pair * (2 * $sram_width + $channel_width) + $sram_width}]
  set bottom $sram_bottom
  set queues [lmap queue {0 1 2 3} {expr {4 * $pair + $queue}}]
  add_region channel_$pair [list $left $bottom [expr {$left + $channel_width}] $band_bottom] \
    [matching_cells [list "^u_queues/g_queue\\\[\[[join $queues {}]\]\\\]\\."]]
}

# FEC strip: the clk_fec bridge, the queues' ready levels with their synchronisers and pointer holds, and the
# clk_fec clock mux and reset synchroniser, in the rows below the SRAMs
# Left outside every fence, the global placer put 111 of these 266 cells inside the lanes and other fences, which
# then took them in and overfilled. The abutting SRAM rows leave no free rows, so every cell joins a region.
add_region fec_strip [list [expr {$columns_left - $halo}] $core_bottom $core_right [expr {$sram_bottom - $halo}]] \
  [matching_cells {{^u_fec_bridge/} {^u_fec_clock_mux/} {^u_fec_reset_synchronizer/} {^u_queues/(core|fec)_ready}
    {^u_queues/u_(core|fec)_ready_synchronizer/} {^u_queues/[^/]*$}}]

# South strip: register file, clk_core bridge, frame reference, the lanes' clock-gate enables, the clock muxes and
# reset synchronisers of clk_core and pclk, and the top level's ties and scan-out buffers, at 58% fill
# At the release's 50% the lane strips above it were 67% full as the global placer counts them, with its allowance
# for pins, and at a target density of 0.70 its overflow stalled near 12%. At 65% the strip itself was 72% so
# counted, and at 0.72 the placer diverged (GPL-0305). At 58% both come to about 65%.
set south_cells [matching_cells {
  {^u_registers/} {^u_core_bridge/} {^u_lanes/u_reference/}
  {^u_(core|apb)_clock_mux/} {^u_(core|apb)_reset_synchronizer/}
  {^u_lanes/[^/]*$} {^[^/]*$}
}]
set west_right [expr {$columns_left - $halo}]
set south_top [expr {$core_bottom + ceil([cell_area $south_cells] / 0.58 / ($west_right - $core_left) / $row_height) * $row_height}]
add_region south_strip [list $core_left $core_bottom $west_right $south_top] $south_cells

# Lane strips under their pins, subcarrier 0 in the west
set strip_width [expr {($west_right - $core_left) / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
  set left [expr {$core_left + $lane * $strip_width}]
  add_region lane_$lane [list $left $south_top [expr {$left + $strip_width}] $band_bottom] \
    [matching_cells [list "^u_lanes/g_lane\\\[$lane\\\]\\."]]
}

write_db $build/2_floorplan.odb
