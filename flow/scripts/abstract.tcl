# ===========================================================================
# abstract.tcl : LEF and one corner's Liberty of the placed partition
# ===========================================================================
# The view is written from an SDC without driving cells, since
# write_timing_model would add the clock driver's delay to every arc.
set ::writing_views 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/5_place.odb
read_stage_sdc $::env(FLOW_SDC)
set_layer_parasitics
estimate_parasitics -placement

set corner $::env(FLOW_CORNER)
file mkdir $out/abstract
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $out/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
