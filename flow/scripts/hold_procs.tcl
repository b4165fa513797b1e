# ===========================================================================
# hold_procs.tcl : hold chains placed along the hold path
# ===========================================================================
# A chain at an endpoint's own pin delays every path into it, the long
# ones too. The residue stores' write data show why that fails: the short
# path is a data register through one gate to wd_in, the long one the tag
# decode through the same gate, and chains at wd_in took the global
# route's setup from -16.5 to -48.4 ps (ninth pass). Here the chain goes
# to the input pin on the endpoint's worst hold path that has the most
# setup slack through it, which for such a path is the data register's
# load, off the long path. Needs clock_tree_procs.tcl (buffer_loads,
# free_name).

# Input pins of cells along a path's data part, from start to end. A
# level's own ports are left out: the timer's pin properties crash on
# them (seen on the clock tree database of the ninth pass, at cfg_valid).
proc hold_path_inputs {path} {
    set pins {}
    foreach point [get_property $path points] {
        set pin   [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Chains of master at the best pin of each endpoint's worst hold path,
# counted as chain_pin_holds counts them: enough for margin_ps at
# step_fast_ps a cell, and no more than leaves setup_margin_ps at the
# chosen pin at step_slow_ps a cell. Returns the cells added.
proc chain_path_holds {endpoints master step_fast_ps step_slow_ps margin_ps setup_margin_ps} {
    set added 0
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 \
            -endpoint_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set hold_ps [get_property $path slack]
        if {$hold_ps eq "" || $hold_ps eq "INF" || $hold_ps >= $margin_ps} {
            continue
        }
        set best     ""
        set best_ps  -1e30
        foreach pin [hold_path_inputs $path] {
            set setup_ps [get_property $pin slack_max]
            if {$setup_ps eq "" || $setup_ps eq "INF" || $setup_ps > 1e6} {
                continue
            }
            if {$setup_ps > $best_ps} {
                set best    $pin
                set best_ps $setup_ps
            }
        }
        if {$best eq ""} {
            continue
        }
        set count [expr {min(int(ceil(($margin_ps - $hold_ps) / $step_fast_ps)), \
            int(floor(($best_ps - $setup_margin_ps) / $step_slow_ps)))}]
        if {$count <= 0} {
            continue
        }
        set iterm [sta::sta_to_db_pin $best]
        set box   [[$iterm getInst] getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set loads [list $iterm]
        for {set index 0} {$index < $count} {incr index} {
            set inst  [buffer_loads [free_name path_hold] $master $location $loads]
            set loads [list [$inst findITerm A]]
            incr added
        }
    }
    return $added
}
