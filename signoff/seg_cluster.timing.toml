# ===========================================================================
# seg_cluster.timing.toml : seg_cluster modes, port budgets and crossings
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/seg_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seg_cluster_shift.sdc"]

# ===========================================================================
# Drivers, loads and shift-mode budgets of the top's ports
# ===========================================================================

# PCIe controllers abut the south edge
[[timing.port]]
name      = "rx*"
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

# fabric planes across the die
[[timing.port]]
name      = "fab*"
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx8_ASAP7_75t_L"
load_ff   = 10

# configuration link
[[timing.port]]
name      = "cfg*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx8_ASAP7_75t_L"
load_ff   = 10

# scan chains
[[timing.port]]
name      = "scan_in"
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out"
output_ns = [0.0, 0.400]
load_ff   = 5

[[timing.port]]
name   = "*_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name     = "*_rst_n"
input_ns = [0.0, 0.150]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

# ===========================================================================
# Crossings and asynchronous inputs
# ===========================================================================

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "aux_rst_n"]
to     = ["u_port_*"]
reason = "each partition synchronizes both resets inside, where its own run judges the crossing"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asserted asynchronously, released in step with the clock and timed to the top's two-flop reset synchronizer"
