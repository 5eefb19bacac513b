# Receive deframer: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.88889

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.026667]

[[timing.clock]]
name = "clk_fec"
modes = ["func"]
period_ns = 0.91429
uncertainty_ns = [0.010, 0.027429]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_payload_gsps"
min = 34.3

# Outline fixed at RTL freeze: 178.416 x 107.460 um, 5:3, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 19172.6
