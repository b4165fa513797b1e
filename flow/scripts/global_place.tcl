# ===========================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/3_pdn.odb
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics

# CI places without timing to stay short, since it judges constraints,
# macros and supplies rather than slack.
set modes {}
if {![info exists ::env(FLOW_PLACE_TIMING)] || $::env(FLOW_PLACE_TIMING)} {
    lappend modes -timing_driven
}
if {$place_routability} {
    lappend modes -routability_driven
}
global_placement {*}$modes -density $place_density

source $root/flow/scripts/scan_stitch.tcl

# Buffers from timing-driven placement join the supplies here.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_stage 4_global_place
