# ===========================================================================
# close.tcl : the last setup, hold and slew misses of the ECO's database
# ===========================================================================
# For the designs in FLOW_CLOSE_DESIGNS, a round on the ECO's routed
# database, judged on the parasitics that the ECO extracted from its final
# route (8_eco.spef), where the ECO itself judged slew before its route and
# setup from threshold swaps alone:
#   1. the ECO's final threshold swaps (8_eco_swaps.txt), which finish
#      makes for a design without this stage;
#   2. setup by sizing and threshold swaps, with no new buffer;
#   3. a load pin over close_slew_limit_ps takes its driver's next size from
#      eco_slew_ladder, a round at a time;
#   4. a register still under close_setup_margin_ps at its data pin gets
#      its clock later by up to close_skew_cells buffers at its clock pin,
#      while its outgoing paths keep the setup margin, its inputs the hold
#      margin, and its clock stays within close_port_offset_ps of the mean
#      of the port registers at both corners (sign-off's port rule);
#   5. hold chains on the hold path of each endpoint under the margin;
#   6. the new and resized cells legalized, every other cell held, and every
#      wire routed again from the guides.
# Needs clock_tree_procs.tcl, hold_procs.tcl and clock_report.tcl.
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $root/flow/scripts/clock_tree_procs.tcl
source $root/flow/scripts/hold_procs.tcl
source $root/flow/scripts/clock_report.tcl

read_db $out/8_eco.odb
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# 1 the ECO's final swaps
# ---------------------------------------------------------------------------
# Each line names an instance and its SLVT twin, whose layout differs only
# in its implant, so the ECO's parasitics still hold.
set final_swaps 0
if {[file exists $out/8_eco_swaps.txt]} {
    set file [open $out/8_eco_swaps.txt]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} {
            continue
        }
        set space  [string last " " $line]
        set inst   [$block findInst [string range $line 0 [expr {$space - 1}]]]
        set master [[ord::get_db] findMaster [string range $line [expr {$space + 1}] end]]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "close: cannot make the swap '$line'"
        }
        $inst swapMaster $master
        incr final_swaps
    }
    close $file
}

set ::clock_tree_built 1
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $out/8_eco.spef
}
set start_setup_ps [sta::worst_slack -max]
set start_hold_ps  [sta::worst_slack -min]
puts [format "close: start at setup %.1f ps, hold %.1f ps, %d final swaps" $start_setup_ps $start_hold_ps $final_swaps]

# Each cell's place, orientation and master before any change.
set statuses {}
set places   {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set places   [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# 2 setup by sizing
# ---------------------------------------------------------------------------
# Buffering rebuilds a net's tree from the global route, which the routed
# database no longer matches, so only sizes and thresholds change. The
# hold buffers stay as they are.
set held [get_cells -quiet -filter "ref_name =~ HB*"]
set_dont_touch $held
repair_timing -setup -setup_margin $close_setup_margin_ps -repair_tns 100 -max_utilization 70 \
    -max_passes 5 -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning
unset_dont_touch $held
set sized_setup_ps [sta::worst_slack -max]
puts [format "close: setup %.1f ps after sizing" $sized_setup_ps]

# ---------------------------------------------------------------------------
# 3 slew by driver size
# ---------------------------------------------------------------------------
# Wires are extracted, so a driver's new size is judged on its real load.
proc close_next_size {master ladder} {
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
proc close_slow_drivers {limit_ps} {
    set drivers {}
    foreach pin [get_pins -quiet -hierarchical * -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF" || $slew <= $limit_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set drivers [[$other getInst] getName] [$other getInst]
            }
        }
    }
    return [dict values $drivers]
}
set slew_upsized {}
set slew_stuck   {}
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
    set made 0
    set drivers [close_slow_drivers $close_slew_limit_ps]
    foreach inst $drivers {
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
                set clocked 1
            }
        }
        set bigger [close_next_size [$inst getMaster] $eco_slew_ladder]
        if {$bigger eq "" || $clocked || [[$inst getMaster] isBlock]} {
            dict set slew_stuck [$inst getName] [[$inst getMaster] getName]
            continue
        }
        set cell [lindex [get_lib_cells */[$bigger getName]] 0]
        sta::replace_cell_cmd [sta::find_instance [$inst getName]] $cell
        dict set slew_upsized [$inst getName] [$bigger getName]
        incr made
    }
    puts [format "close: slew round %d, %d drivers, %d upsized" $round [llength $drivers] $made]
    if {!$made} {
        break
    }
}
dict for {name master} $slew_upsized {
    puts "close: slew upsized $name $master"
}
dict for {name master} $slew_stuck {
    puts "close: slew driver without a larger size $name $master"
}

# ---------------------------------------------------------------------------
# 4 useful skew at the last setup misses
# ---------------------------------------------------------------------------
# The far crossbar paths end at the band's output registers, whose own
# paths to the output ports keep over 100 ps of setup on the layout of
# 14b6460. A miss that sizing leaves there gets a later clock.
set port_pins [port_register_pins]
set port_names {}
foreach pin $port_pins {
    dict set port_names [get_full_name $pin] 1
}
proc close_worst_ps {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
# How far a clock pin's arrival lies from the port registers' mean, in ps,
# the worse of the two corners; 0 for a register off the port paths.
proc close_port_offset_ps {clock_pin} {
    global port_pins port_names corners
    if {![dict exists $port_names [get_full_name $clock_pin]]} {
        return 0
    }
    set worst 0
    foreach corner $corners {
        set mean [mean_arrival_ps $port_pins $corner]
        set at   [mean_arrival_ps [list $clock_pin] $corner]
        set worst [expr {max($worst, abs($at - $mean))}]
    }
    return $worst
}
set skew_cells 0
set skewed {}
foreach path [find_timing_paths -path_delay max -slack_max $close_setup_margin_ps -group_path_count 1000 \
        -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "" || $iterm eq "NULL"} {
        continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    set clock_pin   [sta::find_pin "[$inst getName]/CLK"]
    set inputs  [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name != CLK"]
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    for {set count 1} {$count <= $close_skew_cells} {incr count} {
        set buffer [buffer_loads [free_name close_skew] $close_skew_cell \
            [pin_centroid [list $clock_iterm]] [list $clock_iterm]]
        set setup_ps  [get_property $endpoint slack_max]
        set out_ps    [close_worst_ps $outputs slack_max]
        set hold_ps   [close_worst_ps $inputs slack_min]
        set offset_ps [close_port_offset_ps $clock_pin]
        if {$out_ps < $close_setup_margin_ps || $hold_ps < $eco_hold_margin_ps || $offset_ps > $close_port_offset_ps} {
            remove_clock_buffer $buffer
            puts [format "close: skew at %s stops at %d cells (out %.1f, hold %.1f, offset %.1f ps)" \
                [$inst getName] [expr {$count - 1}] $out_ps $hold_ps $offset_ps]
            break
        }
        incr skew_cells
        dict set skewed [$inst getName] $count
        if {$setup_ps >= $close_setup_margin_ps} {
            break
        }
    }
    puts [format "close: skew at %s, %s cells, setup %.1f ps" [$inst getName] \
        [expr {[dict exists $skewed [$inst getName]] ? [dict get $skewed [$inst getName]] : 0}] \
        [get_property $endpoint slack_max]]
}
set skew_setup_ps [sta::worst_slack -max]
puts [format "close: setup %.1f ps after %d skew cells" $skew_setup_ps $skew_cells]

# ---------------------------------------------------------------------------
# 5 hold chains
# ---------------------------------------------------------------------------
set endpoints [hold_endpoints $eco_hold_margin_ps]
set hold_cells 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set made [chain_path_holds $endpoints $eco_hold_cell $eco_hold_step_fast_ps $eco_hold_step_slow_ps \
        $eco_hold_margin_ps $eco_chain_setup_margin_ps]
    puts [format "close: hold chains, pass %d: %d cells" $pass $made]
    if {!$made} {
        break
    }
    incr hold_cells $made
}

# ---------------------------------------------------------------------------
# 6 legalize and route again
# ---------------------------------------------------------------------------
# Every unchanged cell is locked while the new and resized ones move, since
# a routed cell that moves keeps wires that miss its pins.
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED" && [[$inst getMaster] getName] eq [lindex [dict get $places $name] 2]} {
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
# Every wire goes, and the router takes the whole design up again from the
# guides, as in the ECO (eco_reroute "all"): at this top, a route of the
# touched nets alone stopped on pin access at an untouched net.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "close: [dict size $touched] nets touched, every wire routed again"
detailed_route -output_drc $reports/8_close_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
# The database is written before the extraction, which reorders its wires.
write_stage 8_close
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_close.spef
foreach corner $corners {
    read_spef -corner $corner $out/8_close.spef
}
report_checks -corner slow -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/8_close_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/8_close_hold_paths.txt
sta::redirect_file_begin $reports/8_close_slew.txt
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
set violations 0
if {[file exists $reports/8_close_drc.rpt]} {
    set file [open $reports/8_close_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
set file [open $reports/8_close_figures.txt w]
puts $file [format "%-24s %.1f" start_setup_wns_ps  $start_setup_ps]
puts $file [format "%-24s %.1f" start_hold_wns_ps   $start_hold_ps]
puts $file [format "%-24s %d"   final_swaps         $final_swaps]
puts $file [format "%-24s %.1f" sized_setup_wns_ps  $sized_setup_ps]
puts $file [format "%-24s %d"   slew_upsized        [dict size $slew_upsized]]
puts $file [format "%-24s %d"   slew_stuck          [dict size $slew_stuck]]
puts $file [format "%-24s %d"   skew_registers      [dict size $skewed]]
puts $file [format "%-24s %d"   skew_cells          $skew_cells]
puts $file [format "%-24s %.1f" skew_setup_wns_ps   $skew_setup_ps]
puts $file [format "%-24s %d"   hold_endpoints      [llength $endpoints]]
puts $file [format "%-24s %d"   hold_cells          $hold_cells]
puts $file [format "%-24s %d"   touched_nets        [dict size $touched]]
puts $file [format "%-24s %d"   drc_violations      $violations]
puts $file [format "%-24s %.1f" setup_wns_ps        [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps         [sta::worst_slack -min]]
puts $file [format "%-24s %d"   slew_pins_left      [llength [close_slow_drivers 320]]]
close $file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
