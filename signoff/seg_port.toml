# ===========================================================================
# seg_port.toml : sign-off configuration of the port partition
# ===========================================================================
include = ["signoff/seg_port.limits.toml", "signoff/seg_port.timing.toml"]
design  = "designs/seg_port.json"

# The build folder, which a trial run may move with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/seg_port/1_synth.v"
odb   = "$build/seg_port/9_final.odb"
gds   = "$build/seg_port/9_final.gds"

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
