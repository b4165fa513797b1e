# ===========================================================================
# seg_cluster_func.sdc : seg_cluster functional mode
# ===========================================================================

set core_period 889
set aux_period  10000
set scan_enable 0
set test_enable 0

source [file join [file dirname [info script]] seg_cluster_common.sdc]

# The partitions' scan inputs in functional mode. With scan_en held at 0,
# each scan_in pin of a partition reaches only SI pins of scan flops whose
# SE follows scan_en, so no value on it is captured; scripts/scan_links.py
# proves both on the final netlists (make scan-links). Timed in func, the
# link from the top's segment to partition 0 read -323.9 ps of setup in the
# top's whole run of c8736a5 against the partition view's scan_in arcs.
# Shift mode times every link at the shift clock. The aux_clk chain's
# inputs (scan_in[8]) stay timed in func at aux_clk's 10 ns: cut as well,
# they left no path at the top timed against aux_clk in func, which the
# sign-off's exceptions check fails as a blanket exception (early run on
# the partition's views of fc2f3fa), and at 10 ns they need no cut.
set_false_path -to [get_pins {u_port_*/scan_in[0] u_port_*/scan_in[1] u_port_*/scan_in[2] u_port_*/scan_in[3]
                             u_port_*/scan_in[4] u_port_*/scan_in[5] u_port_*/scan_in[6] u_port_*/scan_in[7]}]

# The top's own scan inputs in functional mode. Each scan_in port reaches
# only SI pins of the top's first scan flops (whose SE follows scan_en) and
# partitions' scan_in pins, which scripts/scan_links.py proves too. Timed in
# func, scan_in[5] read -117.6 ps of setup in flat timing on the top of
# d374ad7, through the four hold cells that shift mode needs there. Only
# setup is cut: the flow repairs hold on the func constraints, and with hold
# cut as well the whole run of 0c4f247 read -89.0 ps of shift hold at SS
# from scan_in[3] to fab3_data[1]/SI, which no stage had seen.
set_false_path -setup -from [get_ports {scan_in[*]}]
