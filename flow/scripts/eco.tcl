# ===========================================================================
# eco.tcl : setup and hold repair on the routed database
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $root/flow/scripts/clock_tree_procs.tcl
source $root/flow/scripts/hold_procs.tcl

read_db $out/8_route.odb
set ::clock_tree_built 1
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
file delete -force $out/8_eco_swaps.txt

# ---------------------------------------------------------------------------
# parasitics
# ---------------------------------------------------------------------------
# The routed database's SPEF comes from eco_extract.tcl, run in a session of
# its own, and is read into each corner.
foreach corner $corners {
    read_spef -corner $corner $out/8_route.spef
}
set routed_setup_ps [sta::worst_slack -max]
set routed_hold_ps  [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $routed_setup_ps $routed_hold_ps]

# ---------------------------------------------------------------------------
# threshold swaps alone
# ---------------------------------------------------------------------------
# With eco_mode "threshold", no cell moves and no wire is touched: the
# swaps of eco_threshold.tcl, then timing from the parasitics read again.
if {[info exists eco_mode] && $eco_mode eq "threshold"} {
    source $root/flow/scripts/eco_threshold.tcl
    foreach corner $corners {
        read_spef -corner $corner $out/8_route.spef
    }
    report_checks -corner slow -path_delay max -group_path_count 10 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/8_eco_setup_paths.txt
    report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $reports/8_eco_hold_paths.txt
    set file [open $reports/8_eco_figures.txt w]
    puts $file [format "%-24s %.1f" routed_setup_wns_ps $routed_setup_ps]
    puts $file [format "%-24s %.1f" routed_hold_wns_ps  $routed_hold_ps]
    puts $file [format "%-24s %d"   threshold_swaps     $threshold_swaps]
    puts $file [format "%-24s %d"   threshold_taken_back $threshold_refused]
    puts $file [format "%-24s %d"   slew_pins_left      $slew_left]
    puts $file [format "%-24s %.1f" setup_wns_ps        [sta::worst_slack -max]]
    puts $file [format "%-24s %.1f" setup_tns_ps        [sta::total_negative_slack -max]]
    puts $file [format "%-24s %.1f" hold_wns_ps         [sta::worst_slack -min]]
    puts $file [format "%-24s %d"   slvt_cells          [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]]
    puts $file [format "%-24s %d"   cells               [llength [get_cells *]]]
    close $file
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    # With eco_repair set, what the swaps leave (a slew miss at a driver
    # that has no faster twin, an endpoint under the hold margin) goes on
    # to the repair below, which moves wires; otherwise no wire moves.
    set hold_after_swaps_ps [sta::worst_slack -min]
    if {![info exists eco_repair] || !$eco_repair || ($slew_left == 0 && $hold_after_swaps_ps >= $eco_hold_margin_ps)} {
        write_stage 8_eco
        exit
    }
    puts [format "repair after the swaps: %d slew nets, hold %.1f ps" $slew_left $hold_after_swaps_ps]
    set routed_setup_ps [sta::worst_slack -max]
    set routed_hold_ps  $hold_after_swaps_ps
    set eco_setup_repair 0
}

# Each cell's place, orientation and master before any change: a cell
# that differs afterwards has pins where its wires no longer reach.
set statuses {}
set places   {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set places   [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# setup repair
# ---------------------------------------------------------------------------
# The hold buffers of the earlier stages (the kit's HB cells) are held as
# they are, so that the repair works on the logic ahead of a chain and not
# on the chain itself. The repair only sizes cells and swaps their
# threshold voltage: its buffering rebuilds a net's tree from the global
# route, which the routed database no longer matches (RSZ-0074 on the
# first try), and a pin swap changes a cell's nets without moving it.
set setup_repaired 0
if {[info exists eco_setup_repair] && $eco_setup_repair && $routed_setup_ps < $eco_setup_margin_ps} {
    set held [get_cells -quiet -filter "ref_name =~ HB*"]
    set_dont_touch $held
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_utilization 70 \
        -max_passes $eco_setup_passes -skip_pin_swap -skip_buffer_removal -skip_buffering \
        -skip_gate_cloning
    unset_dont_touch $held
    set setup_repaired 1
    puts [format "setup repair: %.1f ps, held %d hold cells" [sta::worst_slack -max] [llength $held]]
}

# ---------------------------------------------------------------------------
# slew
# ---------------------------------------------------------------------------
# A net whose load reads over eco_slew_limit_ps once extracted, and whose
# driver has no faster threshold twin left, takes the driver's next size
# from eco_slew_ladder, a round at a time, up to eco_slew_rounds. The
# whole run of the layout of 2a01036 left 7 such pins, up to 471.6 ps at
# SS, behind BUFx2 placement buffers on single long loads.
proc next_size {master ladder} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [$master getName] -> base flavor]} {
        return ""
    }
    foreach family $ladder {
        set at [lsearch -exact $family $base]
        if {$at >= 0 && $at + 1 < [llength $family]} {
            set bigger [[ord::get_db] findMaster [lindex $family [expr {$at + 1}]]_ASAP7_75t_$flavor]
            if {$bigger ne "NULL"} {
                return $bigger
            }
        }
    }
    return ""
}
# A macro's or partition's pin is taken where its shapes lie, a cell's at
# the cell's centre.
proc pin_place {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set box [$iterm getBBox]
        }
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set slew_upsized {}
set slew_unsized {}
if {[info exists eco_slew_ladder] && [info commands repair_nets] ne ""} {
    for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
        set nets [repair_nets $eco_slew_limit_ps]
        if {![llength $nets]} {
            break
        }
        set made 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set bigger [next_size [$inst getMaster] $eco_slew_ladder]
                if {$bigger eq "" || [on_clock_network $inst]} {
                    dict set slew_unsized [$inst getName] [[$inst getMaster] getName]
                    continue
                }
                swap_cell $inst $bigger
                dict set slew_upsized [$inst getName] [$bigger getName]
                incr made
            }
        }
        puts [format "slew round %d: %d nets, %d drivers upsized" $round [llength $nets] $made]
        if {!$made} {
            break
        }
    }
    # A net still over the aim once its driver has climbed the ladder is
    # held by its wire, not its driver: the whole run of the ninth pass
    # read 490 ps at SS, TT and FF alike at the four loads of a BUFx12 118 um
    # away (window registers in the south band, fed from the north). Such a
    # net takes a repeater (eco_slew_repeater) halfway between its driver
    # and its loads' centroid, driving every load; legalization below moves
    # it off any macro, and its nets are routed again with the touched ones.
    set slew_repeaters {}
    if {[info exists eco_slew_repeater] && $eco_slew_repeater ne ""} {
        foreach net [repair_nets $eco_slew_limit_ps] {
            set driver ""
            set loads  {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || ![llength $loads] || [on_clock_network [$driver getInst]]} {
                continue
            }
            lassign [pin_place [list $driver]] driver_x driver_y
            lassign [pin_place $loads] load_x load_y
            set middle [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]]
            set repeater [buffer_loads [free_name slew_repeater] $eco_slew_repeater $middle $loads]
            dict set slew_repeaters [$repeater getName] [$net getName]
            puts [format "slew repeater: %s on %s at (%.1f, %.1f) um, %d loads" [$repeater getName] [$net getName] \
                {*}$middle [llength $loads]]
        }
    }
    set slew_left [llength [repair_nets $eco_slew_limit_ps]]
    dict for {name master} $slew_upsized {
        puts "slew upsized: $name $master"
    }
    dict for {name master} $slew_unsized {
        puts "slew driver without a larger size: $name $master"
    }
}

# ---------------------------------------------------------------------------
# hold chains
# ---------------------------------------------------------------------------
# Each endpoint under the margin gets a chain of hold buffers on its worst
# hold path, at the pin with the most setup slack through it
# (hold_procs.tcl), sized from its extracted slack and cut to what leaves
# eco_chain_setup_margin_ps of setup at that pin, with
# eco_hold_step_slow_ps a cell at SS; in passes, since an endpoint's next
# worst path shows once its worst has its chain. The new wires have no
# parasitics until routed, so a later pass sees the chains as cells alone.
if {![info exists eco_chain_setup_margin_ps]} {
    set eco_chain_setup_margin_ps $eco_setup_margin_ps
}
set endpoints [hold_endpoints $eco_hold_margin_ps]
set hold_cells 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set made [chain_path_holds $endpoints $eco_hold_cell $eco_hold_step_fast_ps $eco_hold_step_slow_ps \
        $eco_hold_margin_ps $eco_chain_setup_margin_ps]
    puts [format "hold chains, pass %d: %d cells" $pass $made]
    if {!$made} {
        break
    }
    incr hold_cells $made
}

# A chain at a macro's pin starts at the macro's corner, since
# chain_path_holds places it from the instance's box, and its first cell
# then drives the wire along the macro's edge to the pin: on the layout of
# 14b6460 an HB1xp67 took 142 ps to reach the cell buffer's ren_in from
# cell_ready (-33.8 ps after the route). Every cell of such a chain moves
# to the pin, and legalization below takes it out of the halo.
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] || ![string match path_hold* [$inst getName]]} {
        continue
    }
    set current $inst
    set load    ""
    while {$load eq ""} {
        set next ""
        foreach iterm [[[$current findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set owner [$iterm getInst]
            if {![dict exists $places [$owner getName]] && [string match path_hold* [$owner getName]]} {
                set next $owner
            } else {
                set load $iterm
            }
        }
        if {$load eq "" && $next eq ""} {
            break
        }
        if {$load eq ""} {
            set current $next
        }
    }
    if {$load ne "" && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
        lassign [pin_place [list $load]] x y
        $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    }
}

# legalize the new and resized cells only
# Routed cells that legalization moves or flips keep wires that no longer
# meet their pins, so every unchanged cell is locked while the new and
# resized ones move.
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq [lindex [dict get $places $name] 2]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
global_connect

# nets to route again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# what the router takes up again
# With eco_reroute "touched", only the touched nets keep their guides. On
# this partition that reached 1,707,220 violations at 80% of the first
# pass (415 nets to route), and keeping every guide with the touched wires
# destroyed had reached 742,007 at 30% in an earlier version of the stage,
# both on wires that extraction in this session had reordered, before
# eco_extract.tcl took it out.
# With "all", every wire is destroyed and the router routes the whole
# design again from the guides, which hold the untouched nets' global
# route, since no unchanged cell has moved. The clock nets with a
# non-default rule always keep their guides, since read back, their
# tapered pin vias can break the rule's spacing, and only a net with
# guides can be repaired.
if {![info exists eco_reroute]} {
    set eco_reroute touched
}
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {$eco_reroute eq "all"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr guided
    } elseif {[dict exists $touched [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
        incr guided
    } else {
        $net clearGuides
    }
}
puts "hold chains: [llength $endpoints] endpoints, $hold_cells cells, [dict size $touched] nets touched, $guided with guides ($eco_reroute)"
write_db $out/8_eco_place.odb

# ---------------------------------------------------------------------------
# detailed route of the touched nets
# ---------------------------------------------------------------------------
detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1

# Nets named in what the router leaves, the new cells' nets and their
# neighbours whose guides were cleared, lose their wires and take a new
# global route, and the router takes them up again with every other net
# held as it is, for up to eco_short_rounds rounds. The stage of the
# eighth pass left two M2 shorts between hold chain nets and neighbours
# that held their wires.
proc drc_nets {report} {
    set names {}
    if {![file exists $report]} {
        return {}
    }
    set file [open $report]
    foreach {all name} [regexp -all -inline {net:([^\s]+)} [read $file]] {
        dict set names $name 1
    }
    close $file
    return [dict keys $names]
}
if {![info exists eco_short_rounds]} {
    set eco_short_rounds 0
}
set short_rounds 0
for {set round 1} {$round <= $eco_short_rounds} {incr round} {
    set nets {}
    foreach name [drc_nets $reports/8_eco_drc.rpt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        break
    }
    global_route -start_incremental
    set again {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        # a connection made again marks the net for the incremental route
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        dict set again [$net getName] 1
    }
    global_route -end_incremental
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $again [$net getName]] && [$net getNonDefaultRule] eq "NULL"} {
            $net clearGuides
        }
    }
    puts "short round $round: [llength $nets] nets routed again"
    detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
    incr short_rounds
}

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
# The database is written before the extraction for the figures, which
# reorders its wires (eco_extract.tcl).
write_stage 8_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco.spef
foreach corner $corners {
    read_spef -corner $corner $out/8_eco.spef
}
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
puts $file [format "%-24s %d"   setup_repaired      $setup_repaired]
if {[info exists threshold_swaps]} {
    puts $file [format "%-24s %d"   threshold_swaps     $threshold_swaps]
    puts $file [format "%-24s %d"   threshold_taken_back $threshold_refused]
}
if {[info exists slew_left]} {
    puts $file [format "%-24s %d"   slew_upsized        [dict size $slew_upsized]]
    puts $file [format "%-24s %d"   slew_repeaters      [dict size $slew_repeaters]]
    puts $file [format "%-24s %d"   slew_pins_left      $slew_left]
}
puts $file [format "%-24s %d"   hold_endpoints      [llength $endpoints]]
puts $file [format "%-24s %d"   hold_cells          $hold_cells]
puts $file [format "%-24s %d"   rerouted_nets       [dict size $touched]]
puts $file [format "%-24s %d"   short_rounds        $short_rounds]
puts $file [format "%-24s %d"   drc_violations      $violations]
puts $file [format "%-24s %.1f" setup_wns_ps        [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps         [sta::worst_slack -min]]
puts $file [format "%-24s %d"   cells               [llength [get_cells *]]]
close $file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# threshold swaps on the final route
# ---------------------------------------------------------------------------
# The route after the repair costs the far crossbar paths a few ps, and a
# swap moves no wire. The swaps that the final parasitics call for are
# listed here, and the finish stage makes them on this stage's database,
# since a session that has extracted must not write it.
set final_swaps 0
set file [open $out/8_eco_swaps.txt w]
if {[info commands threshold_passes] ne "" && [sta::worst_slack -max] < $eco_setup_margin_ps} {
    set before $swapped
    threshold_passes $eco_threshold_passes
    foreach name [dict keys $swapped] {
        if {![dict exists $before $name]} {
            puts $file "$name [[[$block findInst $name] getMaster] getName]"
            incr final_swaps
        }
    }
}
close $file
set file [open $reports/8_eco_figures.txt a]
puts $file [format "%-24s %d"   final_swaps         $final_swaps]
foreach {kind delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts $file [format "%-24s %.1f" final_${kind}_wns_ps [expr {[$path_end slack] * 1e12}]]
}
close $file
