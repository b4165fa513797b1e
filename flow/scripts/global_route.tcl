# ===========================================================================
# global_route.tcl : global route, antennas and routed repair
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/6_cts.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# global route
# ---------------------------------------------------------------------------
foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layers x0 y0 x1 y1 adjustment} $grt_region_adjustments {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layers -adjustment $adjustment
}

# Guides and reports are written even when the route ends congested, and
# make then fails the stage on the router's overflow warning (GRT-0115).
# The extra passes stop at 10, because overflow that outlasts them sits on
# gcells without capacity, which further passes cannot clear.
set route_modes {}
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
    lappend route_modes -resistance_aware
}
global_route -congestion_iterations 10 -allow_congestion -verbose {*}$route_modes \
    -congestion_report_file $reports/7_global_route_congestion.rpt
estimate_parasitics -global_routing
set routed_wns_ps  [sta::worst_slack -max]
set routed_tns_ps  [sta::total_negative_slack -max]
set routed_hold_ps [sta::worst_slack -min]
puts [format "after global route: setup %.1f ps, tns %.1f ps, hold %.1f ps" $routed_wns_ps $routed_tns_ps $routed_hold_ps]

# ---------------------------------------------------------------------------
# antennas
# ---------------------------------------------------------------------------
# The kit's LEF has no antenna rules today, so this finds nothing, but it
# stays in step for a LEF that has them.
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/7_global_route_antennas.txt

# ---------------------------------------------------------------------------
# routed repair
# ---------------------------------------------------------------------------
# Repair inside an incremental route stopped on a corrupt edge count
# (GRT-0228, usage 65526 against 3300), so the repairs work on the first
# route's parasitics and the design is then routed again whole.
if {![info exists grt_slew_margin_pct]} {
    set grt_slew_margin_pct 10
}
# A fanout limit for the repair alone (the sign-off SDC sets none): a net
# of 106 loads behind one BUFx24 read 308 ps of slew at SS once extracted,
# where the routed estimate had stayed under the repair's margin.
if {[info exists grt_max_fanout] && $grt_max_fanout > 0} {
    set_max_fanout $grt_max_fanout [current_design]
}
repair_design -slew_margin $grt_slew_margin_pct -cap_margin 10
if {$grt_setup_repair} {
    repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 100 -max_utilization 70 \
        -max_passes $grt_repair_passes
}
set cells_before_hold [llength [get_cells *]]
if {$grt_hold_repair} {
    repair_timing -hold -hold_margin $grt_hold_margin_ps -max_utilization 70 \
        -max_buffer_percent $grt_hold_buffer_pct
}

# endpoint hold chains
# grt_pin_hold_extra pairs a pin pattern with the hold (ps) that its
# endpoints keep over grt_hold_margin_ps, for pins whose extracted hold
# reads worse than the routed estimate.
proc chain_extra_holds {} {
    global grt_pin_hold_extra grt_hold_margin_ps grt_hold_cell grt_hold_step_fast_ps \
        grt_hold_step_slow_ps grt_setup_margin_ps grt_hold_driver_cell
    set added 0
    if {![info exists grt_pin_hold_extra]} {
        return 0
    }
    foreach {pattern extra_ps} $grt_pin_hold_extra {
        set margin_ps [expr {$grt_hold_margin_ps + $extra_ps}]
        set pins {}
        foreach pin [hold_endpoints $margin_ps] {
            if {[string match $pattern [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        set made [path_hold_passes $pins $margin_ps]
        puts [format "hold extra %s: %d endpoints under %.1f ps, %d cells" $pattern [llength $pins] $margin_ps $made]
        incr added $made
    }
    return $added
}
# Each endpoint under its margin gets a chain on its worst hold path, at
# the pin with the most setup slack (hold_procs.tcl), in passes until no
# chain is added, since an endpoint's next worst path shows only once its
# worst has its chain.
proc path_hold_passes {endpoints margin_ps} {
    global grt_hold_cell grt_hold_step_fast_ps grt_hold_step_slow_ps grt_setup_margin_ps
    set added 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set made [chain_path_holds $endpoints $grt_hold_cell $grt_hold_step_fast_ps $grt_hold_step_slow_ps \
            $margin_ps $grt_setup_margin_ps]
        puts [format "hold chains, pass %d: %d cells" $pass $made]
        if {!$made} {
            break
        }
        incr added $made
    }
    return $added
}
if {[info exists grt_hold_cell] && $grt_hold_cell ne ""} {
    source $root/flow/scripts/clock_tree_procs.tcl
    source $root/flow/scripts/hold_procs.tcl
    path_hold_passes [hold_endpoints $grt_hold_margin_ps] $grt_hold_margin_ps
    chain_extra_holds
}
set hold_buffers [expr {[llength [get_cells *]] - $cells_before_hold}]
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 100 -allow_congestion -verbose {*}$route_modes \
    -congestion_report_file $reports/7_global_route_congestion_repair.rpt
estimate_parasitics -global_routing

# Chains chosen on the first route's parasitics miss endpoints whose hold
# the second route moves (SRAM write data at -5.5 ps after one round in the
# partition), so later rounds chain what is still under the margin on the
# latest route and route again.
if {![info exists grt_hold_rounds]} {
    set grt_hold_rounds 1
}
for {set round 2} {$round <= $grt_hold_rounds && [info exists grt_hold_cell] && $grt_hold_cell ne ""} {incr round} {
    if {[sta::worst_slack -min] >= $grt_hold_margin_ps} {
        break
    }
    set added [path_hold_passes [hold_endpoints $grt_hold_margin_ps] $grt_hold_margin_ps]
    incr added [chain_extra_holds]
    puts [format "hold round %d: %d cells, hold %.1f ps before" $round $added [sta::worst_slack -min]]
    if {!$added} {
        break
    }
    incr hold_buffers $added
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -congestion_iterations 100 -allow_congestion -verbose {*}$route_modes \
        -congestion_report_file $reports/7_global_route_congestion_repair.rpt
    estimate_parasitics -global_routing
}

# A level may add to the repair in flow/scripts/hooks/DESIGN_global_route.tcl,
# which the stage's hash then covers.
set hook $root/flow/scripts/hooks/${design}_global_route.tcl
if {[file exists $hook]} {
    source $hook
}

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
report_checks -corner slow -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_global_route_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/7_global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_global_route_electrical.txt
report_wire_length -global_route -summary > $reports/7_global_route_wire_length.txt

set file [open $reports/7_global_route_figures.txt w]
puts $file [format "%-24s %.1f" routed_setup_wns_ps $routed_wns_ps]
puts $file [format "%-24s %.1f" routed_setup_tns_ps $routed_tns_ps]
puts $file [format "%-24s %.1f" routed_hold_wns_ps  $routed_hold_ps]
puts $file [format "%-24s %d"   hold_buffers        $hold_buffers]
puts $file [format "%-24s %.1f" setup_wns_ps        [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" setup_tns_ps        [sta::total_negative_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps         [sta::worst_slack -min]]
puts $file [format "%-24s %d"   cells               [llength [get_cells *]]]
puts $file [format "%-24s %.1f" utilization_pct     [expr {100.0 * [rsz::utilization]}]]
close $file
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_guides $out/7_global_route.guide
write_stage 7_global_route
