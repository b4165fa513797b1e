# ===========================================================================
# seg_port.timing.toml : seg_port modes, port budgets and crossings
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/seg_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seg_port_shift.sdc"]

# ===========================================================================
# Port budgets, outside the partition
# ===========================================================================

# receive and tag context: top's port buffers in the south strip
[[timing.port]]
name      = "rx_*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

# cell port: top's crossbar slices and plane registers in the band
[[timing.port]]
name      = "cell_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# configuration bus: top's decoder registers in the band
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# scan chains between neighbouring partitions
[[timing.port]]
name      = "scan_in"
input_ns  = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out"
output_ns = [0.0, 0.400]
load_ff   = 3

# clocks from the top's tree, resets and strap from its band
[[timing.port]]
name   = "*_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name     = "*_rst_n"
input_ns = [0.0, 0.650]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "port_id"
driver = "BUFx2_ASAP7_75t_L"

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
scheme = "reset"
from   = ["core_rst_n", "aux_rst_n"]
reason = "asserted asynchronously, released in step with the clock and timed to each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["activity", "limit_toggle", "idle_level", "limit_ack"]
reason = "idle control levels, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["limit_hold"]
to     = ["u_idle_timer.limit"]
reason = "IDLE_LIMIT stays still from its toggle until the acknowledge returns, and the aux side loads it only on a synchronized toggle"

[[crossing]]
scheme = "static"
from   = ["port_id"]
reason = "tied to the partition number at the top"
