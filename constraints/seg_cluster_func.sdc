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
# Shift mode times every link at the shift clock.
set_false_path -to [get_pins {u_port_*/scan_in[*]}]
