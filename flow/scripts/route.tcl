# ===========================================================================
# route.tcl : detailed route and antenna check
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/7_global_route.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/8_route_antennas.txt] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
    incr rounds
}

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
# The estimate from the routed wires stands in for extraction until the
# views are written.
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/8_route_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/8_route_hold_paths.txt

set violations 0
if {[file exists $reports/8_route_drc.rpt]} {
    set file [open $reports/8_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
set file [open $reports/8_route_figures.txt w]
puts $file [format "%-24s %d"   drc_violations  $violations]
puts $file [format "%-24s %d"   antenna_rounds  $rounds]
puts $file [format "%-24s %.1f" setup_wns_ps    [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" setup_tns_ps    [sta::total_negative_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps     [sta::worst_slack -min]]
puts $file [format "%-24s %d"   cells           [llength [get_cells *]]]
close $file
write_stage 8_route
# The stage ends with the routed database whatever the router left, so that
# the finish stage and sign-off's own DRC can judge it: the count is in the
# figures and on the last line of the log.
if {$violations} {
    puts "detailed route: $violations violations remain, see $reports/8_route_drc.rpt"
} else {
    puts "detailed route: no violations"
}
