# Receive deframer sign-off

include = ["signoff/deframer.limits.toml", "signoff/deframer_setup.toml"]
design = "design.json"
patience = 4

# The build folder can be moved with -D build=DIR, as make does for BUILD.
[vars]
build = "build/deframer"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
