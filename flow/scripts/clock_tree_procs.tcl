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

# Clock sinks (register and gate clock pins) whose slow-corner slew is above
# limit_ps, with the buffer that drives each, as a dict of driver names to
# the worst slew of their sinks in ps.
proc slow_clock_sinks {limit_ps} {
    set pins [concat [all_registers -clock_pins] \
        [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
    set drivers {}
    foreach pin $pins {
        set slew_ps [get_property $pin slew_max]
        if {$slew_ps eq "" || $slew_ps <= $limit_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver [[$other getInst] getName]
            }
        }
        if {$driver ne "" && (![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew_ps)} {
            dict set drivers $driver $slew_ps
        }
    }
    return $drivers
}

# Swaps each clock buffer that drives a sink above limit_ps for the next
# size in sizes. Returns the number of buffers swapped.
proc upsize_clock_drivers {limit_ps sizes} {
    set block   [ord::get_db_block]
    set swapped 0
    dict for {name slew_ps} [slow_clock_sinks $limit_ps] {
        set inst  [$block findInst $name]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            puts [format "clock driver %s (%s) leaves a sink at %.1f ps" $name [[$inst getMaster] getName] $slew_ps]
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr swapped
    }
    return $swapped
}

# ---------------------------------------------------------------------------
# repeated trunk lines
# ---------------------------------------------------------------------------
proc distance_um {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Mean place of nodes given as {name x y}.
proc node_centroid {nodes} {
    set x 0.0
    set y 0.0
    foreach node $nodes {
        set x [expr {$x + [lindex $node 1]}]
        set y [expr {$y + [lindex $node 2]}]
    }
    return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# Repeaters evenly spaced from a source place to a load place, driving the
# given input pins (odb iterms), nearest the loads first. Returns the input
# pins that the source must drive and the nets made.
proc drive_line {name master from to iterms repeats} {
    lassign $from x0 y0
    lassign $to x1 y1
    set nets {}
    for {set index $repeats} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($repeats + 1)}]
        set inst [buffer_loads ${name}_$index $master \
            [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]] $iterms]
        lappend nets ${name}_$index
        set iterms [list [$inst findITerm A]]
    }
    return [list $iterms $nets]
}

# A buffer named name_buffer at place that drives each node (given as
# {instance x y}) through a line of repeaters, every line with the count
# that the longest needs for repeat_um. Returns the nets made.
proc drive_level {name master place nodes repeat_um} {
    set block   [ord::get_db_block]
    set repeats 0
    foreach node $nodes {
        set length  [distance_um $place [lrange $node 1 2]]
        set repeats [expr {max($repeats, int(ceil($length / $repeat_um)) - 1)}]
    }
    set loads {}
    set nets  {}
    foreach node $nodes {
        lassign $node inst x y
        lassign [drive_line ${inst}_line $master $place [list $x $y] \
            [list [[$block findInst $inst] findITerm A]] $repeats] first made
        lappend loads {*}$first
        lappend nets {*}$made
    }
    buffer_loads $name $master $place $loads
    lappend nets $name
    return $nets
}

# Splits the loads of each clock driver that still leaves a sink above
# limit_ps: a gate is copied once, with half its sinks each, and a buffer's
# loads are split by place into two halves, each under a new buffer at its
# middle. The balancing that follows takes up the level added. Returns the
# number of cells added.
proc split_slow_clock_nets {limit_ps buffer} {
    set block [ord::get_db_block]
    set added 0
    dict for {name slew_ps} [slow_clock_sinks $limit_ps] {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set count [llength [net_loads_iterms [[$inst findITerm GCLK] getNet]]]
            if {$count >= 2} {
                incr added [copy_gate $inst 1 [expr {($count + 1) / 2}]]
            }
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [net_loads_iterms [$output getNet]] {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list [$box xMin] [$box yMin] $iterm]
        }
        if {[llength $sinks] < 2} {
            continue
        }
        foreach group [split_by_place $sinks [expr {([llength $sinks] + 1) / 2}]] {
            set iterms [lmap sink $group {lindex $sink 2}]
            buffer_loads ${name}_split_[incr ::split_serial] $buffer [pin_centroid $iterms] $iterms
            incr added
        }
    }
    return $added
}

# ---------------------------------------------------------------------------
# hold chains at input ports
# ---------------------------------------------------------------------------
# Each input port (clocks aside) whose worst hold slack is under margin_ps
# gets a chain of delay cells behind its input buffer, as many as the miss
# needs at step_fast_ps a cell and the setup slack allows at step_slow_ps,
# after setup_margin_ps, and a driver cell for the loads, since a hold
# buffer is too weak for a partition's pin. Returns the number of cells
# added.
proc chain_input_holds {master step_fast_ps step_slow_ps margin_ps setup_margin_ps driver} {
    set block [ord::get_db_block]
    set added 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[string match *_clk $name]} {
            continue
        }
        set hold_ps [get_property $port slack_min]
        if {$hold_ps eq "" || $hold_ps eq "INF" || $hold_ps >= $margin_ps} {
            continue
        }
        set setup_ps [get_property $port slack_max]
        set count [expr {int(ceil(($margin_ps - $hold_ps) / $step_fast_ps))}]
        if {$setup_ps ne "" && $setup_ps ne "INF" && $setup_ps < 1e6} {
            set count [expr {min($count, int(floor(($setup_ps - $setup_margin_ps - $step_slow_ps / 2) / $step_slow_ps)))}]
        }
        if {$count <= 0} {
            continue
        }
        # the port's input buffer, whose loads the chain takes over
        set net [[$block findBTerm $name] getNet]
        set loads [net_loads_iterms $net]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set input_buffer [[lindex $loads 0] getInst]
            set loads [net_loads_iterms [[$input_buffer findITerm Y] getNet]]
            set box   [$input_buffer getBBox]
        } else {
            set box [[$block findBTerm $name] getBBox]
        }
        if {![llength $loads]} {
            continue
        }
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set base [string map {[ _ ] _} $name]_hold
        set inst  [buffer_loads ${base}_driver $driver $location $loads]
        set loads [list [$inst findITerm A]]
        incr added
        for {set index 0} {$index < $count} {incr index} {
            set inst  [buffer_loads ${base}_$index $master $location $loads]
            set loads [list [$inst findITerm A]]
            incr added
        }
    }
    return $added
}

# Each pin whose worst hold slack is under margin_ps gets a chain of delay
# cells in front of it alone, as many as the miss needs at step_fast_ps a
# cell and its setup slack allows at step_slow_ps, after setup_margin_ps.
# A partition's pin is driven by the driver cell. Returns the number of
# cells added.
proc chain_pin_holds {pins master step_fast_ps step_slow_ps margin_ps setup_margin_ps {driver ""}} {
    set added 0
    foreach pin $pins {
        set hold_ps [get_property $pin slack_min]
        if {$hold_ps eq "" || $hold_ps eq "INF" || $hold_ps >= $margin_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set block_pin [expr {$driver ne "" && [[[$iterm getInst] getMaster] isBlock]}]
        set count [expr {int(ceil(($margin_ps - $hold_ps) / $step_fast_ps))}]
        set setup_ps [get_property $pin slack_max]
        if {$setup_ps ne "" && $setup_ps ne "INF" && $setup_ps < 1e6} {
            set count [expr {min($count, int(floor(($setup_ps - $setup_margin_ps - $block_pin * $step_slow_ps / 2) \
                / $step_slow_ps)))}]
        }
        if {$count <= 0} {
            continue
        }
        # at a partition's pin itself, not at the partition's corner
        if {$block_pin} {
            set box [$iterm getBBox]
        } else {
            set box [[$iterm getInst] getBBox]
        }
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set loads [list $iterm]
        if {$block_pin} {
            set inst  [buffer_loads [free_name pin_hold] $driver $location $loads]
            set loads [list [$inst findITerm A]]
            incr added
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst  [buffer_loads [free_name pin_hold] $master $location $loads]
            set loads [list [$inst findITerm A]]
            incr added
        }
    }
    return $added
}

# The next prefix_N that names neither a net nor a buffer, since a later
# stage adds chains to a design that has some.
proc free_name {prefix} {
    set block [ord::get_db_block]
    while 1 {
        set name ${prefix}_[incr ::pin_hold_serial]
        if {[$block findNet $name] eq "NULL" && [$block findInst ${name}_buffer] eq "NULL"} {
            return $name
        }
    }
}

# Data pins of the endpoints whose hold slack is under margin_ps.
proc hold_endpoints {margin_ps} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        dict set pins [get_full_name $pin] $pin
    }
    return [dict values $pins]
}
