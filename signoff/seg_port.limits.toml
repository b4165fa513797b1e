# seg_port: one PCIe port partition of the Thasos-SEG cluster.
# Limits of the specification: 1.125 GHz core clock, 100 MHz aux clock
# and scan shift, SS/FF corners with 5% OCV, M1 to M6, and this level's
# share (1.0% of 3%) of the static IR-drop limit.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the partition estimate of 24,000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "aux_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]
