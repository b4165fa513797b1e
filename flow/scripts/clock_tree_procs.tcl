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

# Midpoint, in ps, of the rising clock tree path that a block's timing view
# gives its clock pin, read from the view's Liberty file.
proc view_insertion_ps {file pin} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $file"
    }
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value]} {
            error "no $kind for $pin in $file"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean arrival, in ps, at the registers inside the abstract blocks at one
# corner: the clock pin's arrival plus the view's insertion.
proc block_register_mean_ps {clock corner} {
    global abstract_blocks abstracts
    set sum   0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $abstract_blocks || [$inst findITerm $clock] eq "NULL"} {
            continue
        }
        set arrival [mean_arrival_ps [get_pins [$inst getName]/$clock] $corner]
        if {$arrival eq ""} {
            continue
        }
        set sum [expr {$sum + $arrival + [view_insertion_ps $abstracts/$master/abstract/${master}_$corner.lib $clock]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Chains of the tree builder's delay buffers with registers below them and
# no block, each as its instances from head to tail and the clock pins of
# the registers below it.
proc register_delay_chains {min_length} {
    set block  [ord::get_db_block]
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {[string match delaybuf_* $driver]} {
            continue
        }
        set chain [list $inst]
        while 1 {
            set loads [net_loads [[$inst findITerm Y] getNet]]
            if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} {
                break
            }
            set inst [lindex $loads 0]
            lappend chain $inst
        }
        if {[llength $chain] < $min_length} {
            continue
        }
        set blocks 0
        set pins   {}
        set queue  [list [[$inst findITerm Y] getNet]]
        while {[llength $queue]} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set load [$iterm getInst]
                set name [[$load getMaster] getName]
                if {[[$load getMaster] isBlock]} {
                    incr blocks
                } elseif {[regexp {^(BUF|ICG)} $name]} {
                    set output [$load findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                } else {
                    lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        if {$blocks == 0 && [llength $pins]} {
            lappend chains [list $chain $pins]
        }
    }
    return $chains
}

proc net_loads_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Takes a single-input buffer out of its net and joins its loads to its input.
proc remove_clock_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A new buffer that takes the input pins (odb iterms) off their net and
# drives them on a net of the given name, placed at a location in um. The
# buffer is the name with _buffer, because Verilog allows no cell and wire
# of the same name, and sign-off's Yosys stopped on the first final netlist.
proc buffer_loads {name master location iterms} {
    set block  [ord::get_db_block]
    set net    [[lindex $iterms 0] getNet]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType [$net getSigType]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lassign $location x y
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# The branch head nearest above a clock net, through buffers and gates, or
# an empty string. Answers are kept by net.
proc upstream_head {net heads} {
    global head_cache
    set visited {}
    set found   ""
    while {$net ne "NULL"} {
        if {[info exists head_cache([$net getName])]} {
            set found $head_cache([$net getName])
            break
        }
        lappend visited [$net getName]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[dict exists $heads [$driver getName]]} {
            set found [$driver getName]
            break
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    foreach name $visited {
        set head_cache($name) $found
    }
    return $found
}

# Mean slow-corner arrival, in ps, of the trunk clock's registers below
# each branch head.
proc branch_means {heads} {
    global head_cache cts_trunk_clock
    array unset head_cache
    lassign [::clock_arrival::measure $cts_trunk_clock] name latencies means
    set sums {}
    dict for {pin corners} $latencies {
        set head [upstream_head [[sta::sta_to_db_pin $pin] getNet] $heads]
        if {$head ne ""} {
            dict lappend sums $head [expr {1e12 * [dict get $corners slow]}]
        }
    }
    set result {}
    dict for {head times} $sums {
        dict set result $head [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $result
}

# Delays a branch by a chain of buffers at its head's clock input.
proc delay_branch {head count buffer} {
    set inst [[ord::get_db_block] findInst $head]
    set pin  [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set box  [$inst getBBox]
    for {set index 0} {$index < $count} {incr index} {
        buffer_loads ${head}_balance_[incr ::balance_serial] $buffer \
            [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] [list [$inst findITerm $pin]]
    }
}

# One pass of branch balancing: each branch head is delayed by buffers at
# its clock input to the latest top branch's mean, or a nested one to its
# parent's mean. Returns the number of buffers added.
proc balance_branches {heads step_ps buffer} {
    set block   [ord::get_db_block]
    set means   [branch_means $heads]
    set parents {}
    set tops    {}
    dict for {head mean_ps} $means {
        set inst   [$block findInst $head]
        set input  [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set parent [upstream_head [$input getNet] $heads]
        dict set parents $head $parent
        if {$parent eq "" || ![dict exists $means $parent]} {
            lappend tops $mean_ps
        }
    }
    set target_ps [tcl::mathfunc::max {*}$tops]
    set added 0
    dict for {head mean_ps} $means {
        set parent [dict get $parents $head]
        set goal_ps [expr {$parent eq "" || ![dict exists $means $parent] ? $target_ps : [dict get $means $parent]}]
        set count [expr {int(floor(($goal_ps - $mean_ps) / $step_ps + 0.5))}]
        if {$count > 0} {
            delay_branch $head $count $buffer
            incr added $count
        }
    }
    puts [format "branch balancing: target %.1f ps, %d buffers" $target_ps $added]
    return $added
}
