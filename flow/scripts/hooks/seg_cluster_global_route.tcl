# ===========================================================================
# hooks/seg_cluster_global_route.tcl : hold at the top's scan inputs
# ===========================================================================
# Sourced by global_route.tcl after its hold rounds. The chains on the hold
# path (hold_procs.tcl) take a pin's setup slack as their cap, and a scan
# flop's SI pin, whose setup the flow leaves untimed (exclude_shift_setup),
# reads none, so it got no chain: the top's global route of the ninth pass
# ended at -26.5 ps of hold at FF on SI links between neighbouring
# registers of the band (fab5_data[207] to fab0_data[208]/SI, -17.5 ps).
# Such endpoints take a chain at the SI pin itself, counted from the
# margin alone, and the design is routed again. A level can give SI pins a
# margin of their own (grt_si_hold_margin_ps).
if {![info exists grt_si_hold_margin_ps]} {
    set grt_si_hold_margin_ps $grt_hold_margin_ps
}
set si_endpoints {}
foreach pin [hold_endpoints $grt_si_hold_margin_ps] {
    if {[string match */SI [get_full_name $pin]]} {
        lappend si_endpoints $pin
    }
}
set si_cells [chain_pin_holds $si_endpoints $grt_hold_cell $grt_hold_step_fast_ps $grt_hold_step_slow_ps \
    $grt_si_hold_margin_ps $grt_setup_margin_ps ""]
puts [format "scan input hold: %d SI endpoints under %.1f ps, %d cells" [llength $si_endpoints] \
    $grt_si_hold_margin_ps $si_cells]
if {$si_cells} {
    incr hold_buffers $si_cells
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -congestion_iterations 100 -allow_congestion -verbose {*}$route_modes \
        -congestion_report_file $reports/7_global_route_congestion_repair.rpt
    estimate_parasitics -global_routing
}
