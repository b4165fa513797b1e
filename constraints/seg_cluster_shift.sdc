# ===========================================================================
# seg_cluster_shift.sdc : seg_cluster scan shift mode
# ===========================================================================

# Both clock ports carry 100 MHz shift clocks.
set core_period 10000
set aux_period  10000
set scan_enable 1
set test_enable 1

source [file join [file dirname [info script]] seg_cluster_common.sdc]
