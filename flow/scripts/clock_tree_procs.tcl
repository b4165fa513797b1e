# ===========================================================================
# clock_tree_procs.tcl : clock arrivals and gate balancing
# ===========================================================================

# Mean rising arrival, in ps, of the clock at pins, at one corner, midway
# between early and late. The arrivals come from the sign-off's own
# procedures, which the SDC has sourced. Empty where no clock arrives.
proc mean_arrival_ps {pins corner} {
    sta::worst_slack_cmd max
    set sum   0.0
    set count 0
    foreach pin $pins {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock corners} $found {
            if {[dict exists $corners $corner]} {
                set sum [expr {$sum + 1e12 * [dict get $corners $corner]}]
                incr count
            }
            break
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

proc net_driver {name} {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getName]
        }
    }
    error "net $name has no driving cell"
}

# The clock gate nearest above a clock net, through buffers and inverters,
# or NULL at the clock port. Answers are kept by net.
proc upstream_gate {net} {
    global upstream_cache
    set start [$net getName]
    if {[info exists upstream_cache($start)]} {
        return $upstream_cache($start)
    }
    set found NULL
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set found $driver
            break
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    set upstream_cache($start) $found
    return $found
}

# Mean slow-corner arrival, in ps, of the registers below each clock gate,
# as a dict by gate name. Registers with no gate above them go under
# "root". With level 1, registers count under the highest gate above them.
proc gate_means {level} {
    global upstream_cache
    array unset upstream_cache
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure core_clk] name latencies means
    set sums {}
    dict for {pin corners} $latencies {
        set iterm [sta::sta_to_db_pin $pin]
        set gate  [upstream_gate [$iterm getNet]]
        if {$level == 1} {
            while {$gate ne "NULL"} {
                set above [upstream_gate [[$gate findITerm CLK] getNet]]
                if {$above eq "NULL"} {
                    break
                }
                set gate $above
            }
        }
        set key [expr {$gate eq "NULL" ? "root" : [$gate getName]}]
        dict lappend sums $key [expr {1e12 * [dict get $corners slow]}]
    }
    set result {}
    dict for {key times} $sums {
        dict set result $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $result
}

# Delays a gate's clock by a chain of buffers beside it.
proc delay_gate_clock {gate count buffer} {
    set inst [[ord::get_db_block] findInst $gate]
    set box  [$inst getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set pin [get_pins $gate/CLK]
        insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name ${gate}_balance -net_name ${gate}_balance
    }
}
