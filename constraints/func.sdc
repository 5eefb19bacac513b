# Functional mode

# Clocks
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_fec -period 914.286 [get_ports clk_fec]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -setup 27.429 [get_clocks clk_fec]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fec pclk}]

# Hold the clock muxes on the functional clocks and the scan flops on their data inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the margin of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Symbol input
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 360 [get_ports {rx_valid[*] rx_data[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {rx_valid[*] rx_data[*]}]

# FEC output
set fec_arrival [at_mean_arrival clk_fec]
set_output_delay {*}$fec_arrival -max 410 [get_ports {fec_valid fec_sof fec_data[*]}]
set_output_delay {*}$fec_arrival -min 0 [get_ports {fec_valid fec_sof fec_data[*]}]

# APB
set apb_arrival [at_mean_arrival pclk]
set_input_delay {*}$apb_arrival -max 4500 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_arrival -max 4500 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {prdata[*] pready pslverr}]

# Scan ports, at half the period of the chain's own domain
# Chains 0 to 4 shift in clk_core, 5 and 6 in clk_fec and 7 in pclk.
foreach {clock chains half} {clk_core {0 1 2 3 4} 444.445 clk_fec {5 6} 457.143 pclk {7} 5000} {
  set arrival [at_mean_arrival $clock]
  set inputs [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set_input_delay {*}$arrival -max $half $inputs
  set_input_delay {*}$arrival -min 0 $inputs
  set_output_delay {*}$arrival -max $half $outputs
  set_output_delay {*}$arrival -min 0 $outputs
}

# Synchroniser first stages, by the clock that captures them
# The Gray pointer bits are left out of the default set. Two exceptions of one kind on the same pin replace each
# other, so the pointers' tighter bound must be the only one that names them.
proc first_stages {clock {pattern */metastable*/D}} {
  set stages {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    if {![string match $pattern $name]} {
      continue
    }
    if {$pattern eq "*/metastable*/D" && [string match *_pointer_synchronizer/* $name]} {
      continue
    }
    lappend stages $pin
  }
  return $stages
}

# The reset pins are asynchronous and reach only synchronisers. Bound them to one clk_core period and leave
# their hold to the synchronisers.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {rst_core_n rst_fec_n presetn}] \
  -to [get_pins -hierarchical */metastable*/D]
set_false_path -hold -from [get_ports {rst_core_n rst_fec_n presetn}] -to [get_pins -hierarchical */metastable*/D]

# Gray pointer bits must arrive within one write or read period of each other. Bound each bit to 700 ps,
# so that their spread plus 80 ps of clock skew stays below the 888.889 ps clk_core period.
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_fec] \
  -to [first_stages clk_core *_read_pointer_synchronizer/metastable*/D]
set_false_path -hold -from [get_clocks clk_fec] -to [first_stages clk_core *_read_pointer_synchronizer/metastable*/D]
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_core] \
  -to [first_stages clk_fec *_write_pointer_synchronizer/metastable*/D]
set_false_path -hold -from [get_clocks clk_core] -to [first_stages clk_fec *_write_pointer_synchronizer/metastable*/D]

# Levels and handshake requests between the asynchronous clocks. Bound them to one clk_core period, which
# keeps every synchroniser's latency known. The two stages take care of hold.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_fec pclk}] -to [first_stages clk_core]
set_false_path -hold -from [get_clocks {clk_fec pclk}] -to [first_stages clk_core]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_core pclk}] -to [first_stages clk_fec]
set_false_path -hold -from [get_clocks {clk_core pclk}] -to [first_stages clk_fec]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_core clk_fec}] -to [first_stages pclk]
set_false_path -hold -from [get_clocks {clk_core clk_fec}] -to [first_stages pclk]

# Configuration and snapshot words stay stable from request to acknowledge, and are captured only after a
# synchronised handshake edge. Bound them like the handshake that qualifies them.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_core_bridge/* u_fec_bridge/*}]
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_core_bridge/* u_fec_bridge/*}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {clk_core clk_fec}] -to [get_cells u_registers/*]
set_false_path -hold -from [get_clocks {clk_core clk_fec}] -to [get_cells u_registers/*]
