# Receive deframer sign-off, ECO 1 on release 1.0: the lock-lost bit

include = ["signoff/deframer.limits.toml", "signoff/deframer_setup.toml"]
design = "$eco/source/design.json"
patience = 4

# make passes the release and ECO build folders as -D build=DIR -D eco=DIR.
[vars]
build = "build/deframer"
eco = "build/eco"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# New cells take the fill cells in their sites, which eco/lock_lost.tcl and eco/repair.tcl list in the ECO's reports
# (eco_cells*.txt). The placement item does not count fill, and an except list naming it fails as matching no change.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 500
