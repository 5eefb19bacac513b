# Scan shift mode

# Clock
# scan_clk reaches every register through the three clock muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Select scan_clk at the clock muxes and the scan inputs at every scan flop
# The case goes on the flops' SE pins rather than on scan_en. scan_en also drives the lane clock gates' test
# enable, and with that pin held at 1 the kit's gate has no rising clock arc, which leaves the lanes unclocked.
# The spare flops keep SE on their tie cell and are left out.
set_case_analysis 1 [get_ports scan_mode]
set scan_enables {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend scan_enables $pin
  }
}
set_case_analysis 1 $scan_enables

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

# Every port at half the scan_clk period, from the mean clock arrival at the registers
# The functional clock pins are left out because the muxes block them.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {rx_* paddr* psel penable pwrite pwdata* rst_* presetn scan_in* scan_en}]
set outputs [all_outputs]
set_input_delay {*}$scan_arrival -max 5000 $inputs
set_input_delay {*}$scan_arrival -min 0 $inputs
set_output_delay {*}$scan_arrival -max 5000 $outputs
set_output_delay {*}$scan_arrival -min 0 $outputs
