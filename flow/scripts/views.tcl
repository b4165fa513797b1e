# ===========================================================================
# views.tcl : hand-off views of a routed design, one corner or mode
# ===========================================================================
# Each corner is written in a session of its own, since with several loaded
# the fast view takes the slow clock-to-output. The timing view's SDC leaves
# out the driving cells, which write_timing_model would add to every arc.
# A mode's SDC view is written from the mode's own file, drivers included.
set mode ""
if {[info exists ::env(FLOW_VIEW_MODE)]} {
    set mode $::env(FLOW_VIEW_MODE)
}
set ::writing_views [expr {$mode eq ""}]
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/9_final.odb
set ::clock_tree_built 1
set views $out/abstract
file mkdir $views

# ---------------------------------------------------------------------------
# constraints of one mode, as signed off
# ---------------------------------------------------------------------------
if {$mode ne ""} {
    read_sdc $root/constraints/${design}_$mode.sdc
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    exit
}

read_stage_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set corner $::env(FLOW_CORNER)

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
# physical view and netlist
# ---------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $out/9_final.v $views/$design.v
}
