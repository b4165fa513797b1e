# ===========================================================================
# seg_cluster.toml : sign-off configuration of the cluster top
# ===========================================================================
include = ["signoff/seg_cluster.limits.toml", "signoff/seg_cluster.timing.toml"]
design  = "design.json"

[files]
synth = "build/seg_cluster/1_synth.v"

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

[[macro]]
name = "seg_port"
lef  = "build/seg_port/abstract/seg_port.lef"
lib  = { slow = "build/seg_port/abstract/seg_port_slow.lib", fast = "build/seg_port/abstract/seg_port_fast.lib", typical = "build/seg_port/abstract/seg_port_typical.lib" }
