# ===========================================================================
# seg_cluster.toml : sign-off configuration of the cluster top
# ===========================================================================
include = ["signoff/seg_cluster.limits.toml", "signoff/seg_cluster.timing.toml"]
design  = "design.json"

# Each timing audit runs on one thread. At SS in shift mode it took 65
# minutes on the top of 7bcf04b and passed the hour that the default
# patience allows on the top of d374ad7, which left clocks, sdc,
# constrained and exceptions unreported; six allows two hours.
patience = 6

# The build folder, which a trial run may move with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/seg_cluster/1_synth.v"
odb   = "$build/seg_cluster/9_final.odb"
gds   = "$build/seg_cluster/9_final.gds"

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
name   = "seg_port"
lef    = "$build/seg_port/abstract/seg_port.lef"
gds    = "$build/seg_port/9_final.gds"
report = "$build/signoff/seg_port/report.json"
lib    = { slow = "$build/seg_port/abstract/seg_port_slow.lib", fast = "$build/seg_port/abstract/seg_port_fast.lib", typical = "$build/seg_port/abstract/seg_port_typical.lib" }

# ===========================================================================
# Netlist
# ===========================================================================

# Partition 0's chain inputs take the tail of the top's own segments (the
# core chains and the aux_clk chain's head) instead of the scan_in ports,
# and the partition reads them only while scan_en is high, so they are held
# for the comparison.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_port_0/scan_in[0]" = 0, "u_port_0/scan_in[1]" = 0, "u_port_0/scan_in[2]" = 0, "u_port_0/scan_in[3]" = 0, "u_port_0/scan_in[4]" = 0, "u_port_0/scan_in[5]" = 0, "u_port_0/scan_in[6]" = 0, "u_port_0/scan_in[7]" = 0, "u_port_0/scan_in[8]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan swaps every flop for a scan flop and ties the synthesised gates' test enables to scan_en, and the chains are stitched after placement, through the top's segments (core and aux_clk) into partition 0"

# ===========================================================================
# Faults
# ===========================================================================

# One-line faults of the partition's RTL that had passed every run, each
# with the case that now catches it (Thasos-SEG verification, section 2.4).
[[fault]]
patch = "tests/faults/residue_hold_pins.patch"
fails = "bench:run/test=completion,seed=3"

[[fault]]
patch = "tests/faults/page_high_bit.patch"
fails = "bench:run/test=errors,seed=5"
