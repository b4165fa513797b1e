# ===========================================================================
# eco_threshold.tcl : setup repair by threshold-voltage swaps alone
# ===========================================================================
# Sourced by eco.tcl when eco_mode is "threshold". An LVT cell on a failing
# path becomes its SLVT twin, whose layout differs only in the threshold
# implant (the kit's two LEFs match cell for cell but for LVTN/LVTP and
# SLVTN/SLVTP), so no cell moves, no pin moves, and no wire is routed
# again: the routed wiring stays as the detailed route left it. A swap that
# leaves any path through the cell under the hold margin, or that gains
# nothing there, is taken back.
#
# Left alone: sequential cells, clock gates and macros (a path's data part
# starts after its launching register), and every cell on a clock network,
# since the tree's balance and the partition's timing views hang on them.

# The SLVT twin of an LVT master, or "" when there is none.
proc slvt_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# Instances on the data part of a path, from its endpoint back to the first
# register, macro, clock gate or port.
proc path_data_insts {path_end} {
    set insts {}
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} {
            break
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|DLH|ASYNC)} [$master getName]]} {
            break
        }
        dict set insts [$inst getName] $inst
    }
    return [dict values $insts]
}

# Swap a cell's master through the timer. After a few hundred swaps the
# timer's cached worst slack read -1,215 ps where its paths and a fresh
# session read -12.7, so the stage judges by paths and pins, and reads the
# parasitics again before its figures.
proc swap_cell {inst master} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    sta::replace_cell_cmd [sta::find_instance [$inst getName]] $cell
}

# The timing pin of a database pin, by exact name.
proc iterm_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The worst slack of one kind (slack_min or slack_max) over the cell's
# output pins, in ps.
proc cell_slack_ps {inst kind} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set slack [get_property [iterm_pin $iterm] $kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Whether any output of the cell lies on a clock network.
proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [sta::is_clock [iterm_pin $iterm]]} {
            return 1
        }
    }
    return 0
}

# Passes of swaps on the failing paths, each weighed by the shortfall of
# the paths that a cell is on. Swaps already made or taken back stay so.
proc threshold_passes {passes} {
    global swapped refused clocked eco_setup_margin_ps eco_hold_margin_ps
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $eco_setup_margin_ps]
        if {![llength $path_ends]} {
            break
        }
        set weights {}
        set candidates {}
        foreach path_end $path_ends {
            set need [expr {$eco_setup_margin_ps - [$path_end slack] * 1e12}]
            foreach inst [path_data_insts $path_end] {
                set name [$inst getName]
                if {[dict exists $refused $name] || [slvt_master [$inst getMaster]] eq ""} {
                    continue
                }
                if {[dict exists $clocked $name]} {
                    continue
                }
                if {[on_clock_network $inst]} {
                    dict set clocked $name 1
                    continue
                }
                dict incr weights $name [expr {int(ceil($need * 1000))}]
                dict set candidates $name $inst
            }
        }
        set order [lsort -stride 2 -index 1 -integer -decreasing $weights]
        set made 0
        foreach {name weight} $order {
            set inst   [dict get $candidates $name]
            set master [$inst getMaster]
            set setup_before [cell_slack_ps $inst slack_max]
            set hold_before  [cell_slack_ps $inst slack_min]
            swap_cell $inst [slvt_master $master]
            set setup_after [cell_slack_ps $inst slack_max]
            set hold_after  [cell_slack_ps $inst slack_min]
            # A swap that gains nothing at the cell, or that takes a path
            # through it under the hold margin, is taken back.
            if {$setup_after <= $setup_before || ($hold_after < $eco_hold_margin_ps && $hold_after < $hold_before)} {
                swap_cell $inst $master
                dict set refused $name 1
                continue
            }
            dict set swapped $name 1
            incr made
        }
        puts [format "threshold pass %d: %d failing endpoints, %d swaps" $pass [llength $path_ends] $made]
        if {!$made} {
            break
        }
    }
}

set swapped {}
set refused {}
set clocked {}
threshold_passes $eco_threshold_passes
set threshold_swaps   [dict size $swapped]
set threshold_refused [dict size $refused]
puts [format "threshold swaps: %d made, %d taken back" $threshold_swaps $threshold_refused]

# ---------------------------------------------------------------------------
# slew
# ---------------------------------------------------------------------------
# The driver of each net with a load pin over eco_slew_limit_ps becomes its
# SLVT twin, under the same hold rule, since its stronger output edge
# sharpens the slew at every load. The limit sits under the library's
# 320 ps, since the flow's slews read up to 2 ps under sign-off's.
proc slow_nets {limit_ps} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set slew [get_property [iterm_pin $iterm] slew_max]
            if {$slew ne "" && $slew ne "INF" && $slew > $limit_ps} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return [dict values $nets]
}

# A driver over its Liberty capacitance limit is repaired as a slew miss
# is, by a size up or a repeater, though its slew may pass.
proc heavy_nets {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        if {[$block findBTerm $name] ne "NULL"} {
            continue
        }
        set slash [string last / $name]
        set inst  [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        set iterm NULL
        if {$slash > 0 && $inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "heavy_nets: no driver pin $name"
        }
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return [dict values $nets]
}

proc repair_nets {limit_ps} {
    set nets {}
    foreach net [concat [slow_nets $limit_ps] [heavy_nets]] {
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

set slew_swaps 0
foreach net [slow_nets $eco_slew_limit_ps] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $swapped [$inst getName]] || [slvt_master $master] eq "" || [on_clock_network $inst]} {
            continue
        }
        set hold_before [cell_slack_ps $inst slack_min]
        swap_cell $inst [slvt_master $master]
        set hold_after [cell_slack_ps $inst slack_min]
        if {$hold_after < $eco_hold_margin_ps && $hold_after < $hold_before} {
            swap_cell $inst $master
            continue
        }
        dict set swapped [$inst getName] 1
        incr slew_swaps
    }
}
set slew_left [llength [repair_nets $eco_slew_limit_ps]]
puts "slew: $slew_swaps drivers swapped, $slew_left nets left over $eco_slew_limit_ps ps"
set threshold_swaps [dict size $swapped]
