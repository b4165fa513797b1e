# ===========================================================================
# seg_port.toml : sign-off configuration of the port partition
# ===========================================================================
include = ["signoff/seg_port.limits.toml", "signoff/seg_port.timing.toml"]
design  = "designs/seg_port.json"

[files]
synth = "build/seg_port/1_synth.v"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
