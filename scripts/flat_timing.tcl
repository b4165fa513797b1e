# ===========================================================================
# flat_timing.tcl : one corner and mode of the flat cluster in sta
# ===========================================================================
set root      $::env(FLAT_ROOT)
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set platform  $::env(FLOW_HOME)/platforms/asap7
set report    $::env(FLAT_REPORT)
set placements {u_port_0 u_port_1 u_port_2 u_port_3 u_port_4 u_port_5}

# ---------------------------------------------------------------------------
# libraries
# ---------------------------------------------------------------------------
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L SL} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
        if {![regexp {DFFHQN[VH]|FAKE} $file]} {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------------------
# netlists and parasitics
# ---------------------------------------------------------------------------
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design seg_cluster

set top_spef  $::env(FLAT_TOP_SPEF)
set port_spef $::env(FLAT_PORT_SPEF)
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$port_spef ne ""} {
    foreach placement $placements {
        read_spef -path $placement $port_spef
    }
}

# ---------------------------------------------------------------------------
# constraints
# ---------------------------------------------------------------------------
# With propagated clocks the port budgets count from the registers' mean
# arrival, as in sign-off, and the SDC asks for the built tree to find it.
if {!$::env(FLAT_IDEAL_CLOCKS)} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/seg_cluster_$mode.sdc
if {!$::env(FLAT_IDEAL_CLOCKS)} {
    set_propagated_clock [all_clocks]
}

# The top's functional false path to the partitions' scan inputs names the
# blocks' pins, which are endpoints in sign-off's flat layout but only
# hierarchical pins here, so it is stated again through them. Its proof is
# scripts/scan_links.py.
if {$mode eq "func"} {
    set_false_path -through [get_pins {u_port_*/scan_in[*]}]
}

# The partition's own constraints are restated here, because the top's SDC
# knows nothing inside the partitions. Its crossings between core_clk and
# aux_clk are bounded to 889 ps in both modes with no hold check, as in its SDC.
set async_bound 889
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks core_clk] -to [get_clocks aux_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks aux_clk]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks aux_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks aux_clk] -to [get_clocks core_clk]

# The fakeram views are typical only, so their delays take 10% each way.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ---------------------------------------------------------------------------
# figures
# ---------------------------------------------------------------------------
set boundary [get_pins -of_objects [get_cells $placements]]
set out [open $report w]
puts $out "clock core_clk [get_property [get_clocks core_clk] period]"
puts $out "clock aux_clk [get_property [get_clocks aux_clk] period]"
puts $out "parasitics top [expr {$top_spef ne ""}] port [expr {$port_spef ne ""}]"
puts $out "ideal_clocks $::env(FLAT_IDEAL_CLOCKS)"
puts $out "endpoints [llength [sta::endpoints]]"

foreach {check side} {setup max hold min} {
    puts $out "wns $check [sta::worst_slack_cmd $side]"
    puts $out "tns $check [sta::total_negative_slack_cmd $side]"

    # Paths through a partition's pins, worst endpoint first
    set crossing 0
    set failing 0
    foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 10000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$crossing < 10} {
            puts $out [format "crossing %s %.2f %s -> %s" $check $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        incr crossing
        if {$slack < 0} {
            incr failing
        }
    }
    puts $out "crossings $check $crossing failing $failing"
}

report_checks -path_delay max -group_path_count 5 -format end > $report.setup_ends
report_checks -path_delay min -group_path_count 5 -format end > $report.hold_ends
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 > $report.setup_path
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 > $report.hold_path
puts $out "done"
close $out
