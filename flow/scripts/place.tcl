# ===========================================================================
# place.tcl : repair and detailed placement at the slow corner
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/4_global_place.odb
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics

# ---------------------------------------------------------------------------
# electrical repair
# ---------------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant, so each load gets its own.
repair_tie_fanout -separation 0.5 [get_lib_pins -quiet */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0.5 [get_lib_pins -quiet */TIELOx1_ASAP7_75t_L/L]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# setup repair
# ---------------------------------------------------------------------------
# The slow corner alone sets the repairs here, and hold waits for the tree.
# A repair that stops short is run again on the legalized result, up to
# place_repair_rounds times.
for {set round 1} {$round <= $place_repair_rounds} {incr round} {
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 70
    detailed_placement
    estimate_parasitics -placement
    puts [format "placement repair round %d: setup %.1f ps" $round [sta::worst_slack -max]]
    if {[sta::worst_slack -max] >= 0} {
        break
    }
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
set reports $out/reports
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_place_setup_paths.txt
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/5_place_setup_endpoints.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/5_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt
check_setup -verbose > $reports/5_place_check_setup.txt

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        incr cells
        if {$vt eq "SL"} {
            incr slvt
        }
    }
}
set file [open $reports/5_place_figures.txt w]
puts $file [format "%-24s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps  [sta::worst_slack -min]]
puts $file [format "%-24s %d"   cells        $cells]
puts $file [format "%-24s %.1f" slvt_pct     [expr {100.0 * $slvt / $cells}]]
puts $file [format "%-24s %.1f" utilization_pct [expr {100.0 * [rsz::utilization]}]]
close $file
set stage_name 5_place
source $root/flow/scripts/layout_boxes.tcl
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_stage 5_place
