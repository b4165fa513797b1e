# ===========================================================================
# seg_port_func.sdc : seg_port functional mode
# ===========================================================================

set core_period 889
set aux_period  10000
set scan_enable 0
set test_enable 0

source [file join [file dirname [info script]] seg_port_common.sdc]
