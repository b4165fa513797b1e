# ===========================================================================
# eco.tcl : hold repair on the routed database
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $root/flow/scripts/clock_tree_procs.tcl

read_db $out/8_route.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# extraction
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, and the parasitics are read
# into each corner, since extraction alone annotates only the first.
proc extract_corners {name} {
    global platform corners out
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $out/$name.spef
    }
}

define_process_corner -ext_model_index 0 X
extract_corners 8_route
set routed_setup_ps [sta::worst_slack -max]
set routed_hold_ps  [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $routed_setup_ps $routed_hold_ps]

# ---------------------------------------------------------------------------
# hold chains
# ---------------------------------------------------------------------------
# Each endpoint under the margin gets a chain of hold buffers at its own
# pin, sized from its extracted slack and held to its setup slack. Only the
# nets of the new cells and of cells that legalization moved are routed
# again.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set endpoints [hold_endpoints $eco_hold_margin_ps]
set hold_cells [chain_pin_holds $endpoints $eco_hold_cell $eco_hold_step_fast_ps $eco_hold_step_slow_ps \
    $eco_hold_margin_ps $eco_setup_margin_ps $eco_hold_driver_cell]
detailed_placement
global_connect

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
global_route -end_incremental
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold chains: [llength $endpoints] endpoints, $hold_cells cells, [dict size $touched] nets to route again"

# ---------------------------------------------------------------------------
# detailed route of the touched nets
# ---------------------------------------------------------------------------
detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
extract_corners 8_eco
report_checks -corner slow -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/8_eco_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/8_eco_hold_paths.txt

set violations 0
if {[file exists $reports/8_eco_drc.rpt]} {
    set file [open $reports/8_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
set file [open $reports/8_eco_figures.txt w]
puts $file [format "%-24s %.1f" routed_setup_wns_ps $routed_setup_ps]
puts $file [format "%-24s %.1f" routed_hold_wns_ps  $routed_hold_ps]
puts $file [format "%-24s %d"   hold_endpoints      [llength $endpoints]]
puts $file [format "%-24s %d"   hold_cells          $hold_cells]
puts $file [format "%-24s %d"   rerouted_nets       [dict size $touched]]
puts $file [format "%-24s %d"   drc_violations      $violations]
puts $file [format "%-24s %.1f" setup_wns_ps        [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps         [sta::worst_slack -min]]
puts $file [format "%-24s %d"   cells               [llength [get_cells *]]]
close $file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_stage 8_eco
