# Receive deframer sign-off, ECO 3 on release 2.2: the frame reference gives frame 0 while no lane is locked
# Modes, macros, scan, workload, crossings and feed points are release 2.2's (signoff/deframer_compact.toml). Included
# files cannot override each other's files and design, so they are repeated here.

include = ["signoff/deframer.limits.toml"]
design = "$numbering/source/design.json"
patience = 4

# make passes release 2.2's and the ECO's build folders as -D compact=DIR -D numbering=DIR.
[vars]
compact = "build/compact"
numbering = "build/numbering"

[files]
synth = "$numbering/1_synth.v"
odb = "$numbering/6_final.odb"
gds = "$numbering/6_final.gds"

# Twelve new gates and any repair buffers take fill sites; every cell of release 2.2 and its clock trees stay
# New cells take the fill cells in their sites, which eco/numbering.tcl and eco/repair.tcl list in the ECO's reports
# (eco_cells*.txt). The placement item does not count fill.
[frozen]
start = "$compact/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 500

# Outline of the derivative: 165.456 x 100.440 um, its core 5:3 and 59.8% full at the first placement
# The die's area is 16,618.40064 um2, so the bound is rounded up at the third decimal. At 16,618.4 the fixed die itself
# failed the goal by 0.0006 um2.
[[goal]]
figure = "die_area_um2"
max = 16618.401

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"
# The chip's bumps over the block, at the feed points that flow/compact/power_grid.tcl reports
sources.VDD = [["M9", 34.375, 26.080], ["M9", 84.375, 26.080], ["M9", 134.375, 26.080], ["M9", 9.375, 74.080],
               ["M9", 59.375, 74.080], ["M9", 109.375, 74.080], ["M9", 159.375, 74.080]]
sources.VSS = [["M9", 15.625, 23.680], ["M9", 65.625, 23.680], ["M9", 115.625, 23.680], ["M9", 153.125, 23.680],
               ["M9", 40.625, 76.480], ["M9", 90.625, 76.480], ["M9", 140.625, 76.480]]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_queues.g_queue[*].u_read.read_pointer_gray[*]_reg", "u_queues.g_queue[*].u_write.write_pointer_gray[*]_reg"]
reason = "queue pointers cross in Gray code, one bit changing a step, through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_queues.g_queue[*].u_write.active_reg", "u_queues.core_ready_reg", "u_queues.fec_ready_reg"]
reason = "levels that change at most once in many cycles of the receiving clock; each bit is used on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_config_request_reg", "u_registers.core_read_request_reg", "u_registers.fec_config_request_reg",
        "u_registers.fec_read_request_reg", "u_core_bridge.u_config_responder.acknowledge_reg",
        "u_core_bridge.u_read_responder.acknowledge_reg", "u_fec_bridge.u_config_responder.acknowledge_reg",
        "u_fec_bridge.u_read_responder.acknowledge_reg"]
reason = "request and acknowledge of the four-phase transfers between the register file and the bridges"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_config_data[*]_reg", "u_registers.fec_config_data_reg", "u_registers.core_read_offset[*]_reg",
        "u_registers.fec_read_offset[*]_reg"]
to = ["u_core_bridge.configuration[*]_reg", "u_fec_bridge.configuration_reg", "u_core_bridge.source_select[*]_reg",
      "u_fec_bridge.source_select[*]_reg"]
reason = "held in pclk while the request is raised; a bridge loads them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_bridge.read_data[*]_reg", "u_fec_bridge.read_data[*]_reg"]
to = ["u_registers.prdata[*]_reg"]
reason = "held in the bridge while its acknowledge is raised; the register file loads prdata only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_synchronizer.metastable_reg", "u_registers.u_core_reset_observer.metastable_reg"]
modes = ["func"]
reason = "asynchronous assertion, deassertion synchronised to clk_core; the register file samples the reset level for its status"

[[crossing]]
scheme = "reset"
from = ["rst_fec_n"]
to = ["u_fec_reset_synchronizer.metastable_reg", "u_registers.u_fec_reset_observer.metastable_reg"]
modes = ["func"]
reason = "asynchronous assertion, deassertion synchronised to clk_fec; the register file samples the reset level for its status"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_synchronizer.metastable_reg"]
modes = ["func"]
reason = "asynchronous assertion, deassertion synchronised to pclk"

# Inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
         "pwdata[30]", "pwdata[31]"]
reason = "accesses are word-aligned, so paddr bits 1:0 are ignored, and no register has a writable bit above 23"
