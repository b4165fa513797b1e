# ===========================================================================
# seg_cluster_func.sdc : seg_cluster functional mode
# ===========================================================================

set core_period 889
set aux_period  10000
set scan_enable 0
set test_enable 0

source [file join [file dirname [info script]] seg_cluster_common.sdc]
