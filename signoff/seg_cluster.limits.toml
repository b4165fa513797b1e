# seg_cluster: the Thasos-SEG cluster top with six seg_port placements.
# Limits of the specification: clocks, top I/O budgets, M1 to M7, this
# level's share (2.0% of 3%) of the static IR-drop limit, latency and
# throughput.
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top estimate of 16,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# PCIe receive inputs and credit-return outputs: controllers abut
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# fabric cell outputs and credit inputs: planes across the die
[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# configuration link, each way
[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# first TLP beat to first cell beat on a fabric link, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 22

# lowest port's accepted receive beats per cycle, sustained workload
[[goal]]
figure = "bench_rx_beats_per_cycle"
min = 1.0
