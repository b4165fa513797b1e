# ===========================================================================
# views.tcl : hand-off views of the routed partition, one corner
# ===========================================================================
# Each corner is written in a session of its own, since with several loaded
# the fast view takes the slow clock-to-output. The SDC leaves out the
# driving cells, which write_timing_model would add to every arc.
set ::writing_views 1
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/9_final.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set corner $::env(FLOW_CORNER)
set views  $out/abstract
file mkdir $views

# ---------------------------------------------------------------------------
# parasitics
# ---------------------------------------------------------------------------
# The kit gives one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef

# The date is left out, so that an unchanged layout gives the same views and
# the top's stages, which hash them, do not run again.
set file [open $views/${design}_$corner.spef]
set text [read $file]
close $file
set file [open $views/${design}_$corner.spef w]
puts -nonewline $file [regsub {\*DATE "[^"]*"} $text {*DATE ""}]
close $file
read_spef $views/${design}_$corner.spef

# ---------------------------------------------------------------------------
# timing view
# ---------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ---------------------------------------------------------------------------
# physical view, netlist and constraints
# ---------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $out/9_final.v $views/$design.v
    write_sdc -no_timestamp $views/$design.sdc
}
