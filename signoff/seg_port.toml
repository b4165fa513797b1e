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

# ===========================================================================
# Netlist
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan swaps every flop for a scan flop and ties the synthesised gates' test enables to scan_en, and the chains are stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]", "cfg_addr[2]"]
reason = "registers are 64 bits wide and the address's bits 2:0 are ignored (Thasos-SEG ports, formats and registers, section 8)"

[[allow]]
what   = "unread_input"
names  = ["rx_tag_context[47]", "rx_tag_context[48]", "rx_tag_context[49]", "rx_tag_context[50]",
          "rx_tag_context[51]", "rx_tag_context[52]", "rx_tag_context[53]", "rx_tag_context[54]",
          "rx_tag_context[55]", "rx_tag_context[56]", "rx_tag_context[57]", "rx_tag_context[58]",
          "rx_tag_context[59]", "rx_tag_context[60]", "rx_tag_context[61]", "rx_tag_context[62]",
          "rx_tag_context[63]"]
reason = "bits 63:47 of the tag context are reserved and written as zero (Thasos-SEG ports, formats and registers, section 4)"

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
