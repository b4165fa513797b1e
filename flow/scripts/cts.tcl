# ===========================================================================
# cts.tcl : clock tree, early SRAM clocks and timing repair
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $root/flow/scripts/clock_tree_procs.tcl
source $root/flow/scripts/clock_report.tcl

# Own trunk, leaf gates and unit gate copies, which only the port sets
foreach {name value} {
    cts_unit_gate_sinks    0
    cts_leaf_gate_cell     ""
    cts_enable_buffer      ""
    cts_trunk_clock        ""
    cts_trunk_buffer       ""
    cts_other_clocks       {}
    cts_balance_percentile 0.9
    cts_trunk_columns      0
    cts_trunk_repeat_um    100
    cts_scan_hold_extra_ps 0
    cts_trunk_other_clocks {}
    cts_port_hold_cell     ""
    cts_endpoint_hold_cell ""
    cts_scan_hold_cell     HB4xp67_ASAP7_75t_L
    cts_scan_hold_step_ps  28
} {
    if {![info exists $name]} {
        set $name $value
    }
}

read_db $out/5_place.odb
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
set_layer_parasitics
set block   [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, balanced
# against the registers. They are taken off here and hung on the tree again
# once it is built, ahead of the registers that drive them.
set early_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_early_masters} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
            $iterm disconnect
        }
    }
    lappend early_macros [$inst getName] $pins
}

# ---------------------------------------------------------------------------
# clock gates split by place
# ---------------------------------------------------------------------------
# A gate with hundreds of registers sits three buffer levels above them, and
# the tree builder adds its balancing delay below the gates too, so the
# enable's check lost up to 300 ps against registers clocked at the leaves.
# Each synthesised gate with more than cts_gate_split registers is copied,
# one copy for each group of at most cts_gate_sinks nearby registers, so
# that a gate sits one or two buffer levels above its registers. The
# copies share the clock, enable and test enable, and the original moves
# to the middle of the group it keeps. The unit gates are sized up,
# because each drives a tree of several hundred sinks.
proc split_by_place {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 0]
        lappend ys [lindex $sink 1]
    }
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index $index $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_place [lrange $sorted $half end] $limit]]
}

# Copies a gate with more than split sinks, once for each group of at most
# limit nearby sinks past the first, which the gate keeps. Returns the
# number of copies.
proc copy_gate {inst split limit} {
    set block  [ord::get_db_block]
    set master [$inst getMaster]
    set sinks  {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list [$box xMin] [$box yMin] $iterm]
        }
    }
    if {[llength $sinks] <= $split} {
        return 0
    }
    set groups [split_by_place $sinks $limit]
    set number 0
    foreach group $groups {
        set iterms [lmap sink $group {lindex $sink 2}]
        if {$number == 0} {
            set copy $inst
        } else {
            set name [$inst getName]_split_$number
            while {[$block findInst $name] ne "NULL"} {
                set name [$inst getName]_split_[incr ::split_serial]
            }
            set copy [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block ${name}_clock]
            $net setSigType CLOCK
            foreach terminal {CLK ENA SE} {
                [$copy findITerm $terminal] connect [[$inst findITerm $terminal] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [pin_centroid $iterms] x y
        $copy setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
        $copy setPlacementStatus PLACED
        incr number
    }
    return [expr {$number - 1}]
}

set gate_copies 0
set ::split_serial 0
set unit_gates  {}
set unit_master [[ord::get_db] findMaster $cts_unit_gate_cell]
foreach inst [$block getInsts] {
    if {[string match u_gate_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $unit_master
        lappend unit_gates $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_gate_* [$inst getName]]} {
        incr gate_copies [copy_gate $inst $cts_gate_split $cts_gate_sinks]
    }
}

# The ingress unit gate clocks some 550 sinks over the south half, under
# five buffer levels, which its enable check lost. Above
# cts_unit_gate_sinks sinks a unit gate is copied like the others, so
# that each copy has a shallower tree of its own.
set unit_copies 0
if {$cts_unit_gate_sinks > 0} {
    foreach inst $unit_gates {
        incr unit_copies [copy_gate $inst $cts_unit_gate_sinks $cts_unit_gate_sinks]
    }
}
puts "clock gates: $gate_copies copies added, $unit_copies of unit gates"

# ---------------------------------------------------------------------------
# leaf gates and shared enables
# ---------------------------------------------------------------------------
# Below a unit, every synthesised gate and copy drives its registers itself,
# with no buffer between, so that its clock pin is one gate delay ahead of
# them instead of two buffer levels more. A tree under a copy cost its
# enable check 60 to 160 ps. The copies of one gate share its enable, which
# a cell sized for one gate then drove to up to 19 gates at a slew of
# 300 ps, so each shared enable gets a buffer beside its driver for the
# gates' pins.
set leaf_nets      {}
set enable_buffers 0
if {$cts_leaf_gate_cell ne ""} {
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_gate_* [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $cts_leaf_gate_cell]
            lappend leaf_nets [[$inst findITerm GCLK] getNet]
        }
    }
    set enables {}
    foreach net $leaf_nets {
        set gate  [net_driver [$net getName]]
        set enable [[[$block findInst $gate] findITerm ENA] getNet]
        dict lappend enables [$enable getName] [[$block findInst $gate] findITerm ENA]
    }
    dict for {name pins} $enables {
        if {[llength $pins] < 3} {
            continue
        }
        set driver [[$block findInst [net_driver $name]] getBBox]
        buffer_loads ${name}_gates $cts_enable_buffer \
            [list [expr {[$driver xMax] / 1000.0}] [expr {[$driver yMin] / 1000.0}]] $pins
        incr enable_buffers
    }
    puts "shared enables: $enable_buffers buffers"
}

# ---------------------------------------------------------------------------
# block clock taps (procedure)
# ---------------------------------------------------------------------------
# A buffer at each clock pin of a block for the named clocks, just outside
# the block's edge, unless the pin has one. Returns the number added.
proc insert_block_taps {clock_names} {
    global abstract_blocks cts_block_tap_buffer
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $abstract_blocks} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            set name [$inst getName]_${pin_name}_tap
            if {$pin_name ni $clock_names || [$iterm getNet] eq "NULL" || [$block findInst $name] ne "NULL"} {
                continue
            }
            set box [$iterm getBBox]
            insert_buffer -buffer_cell $cts_block_tap_buffer -net [[$iterm getNet] getName] \
                -load_pins [get_pins [$inst getName]/$pin_name] \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0}]] \
                -buffer_name $name -net_name $name
            # insert_buffer adds a number to both names, and ignores the net's
            # name for a single load, so the tap takes its own name here.
            set net [$iterm getNet]
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    [$other getInst] rename $name
                }
            }
            $net rename $name
            incr added
        }
    }
    return $added
}

# ---------------------------------------------------------------------------
# clock trunk
# ---------------------------------------------------------------------------
# The clock port is on the north edge, with five unit gates near it and the
# ingress unit gate 170 um south. One buffer midway between the two groups
# feeds a buffer at the centre of each, so that both halves see about the
# same wire, and the unit gates hang on those. The registers and gates with
# no unit gate above them get a buffer of their own on each side, which
# the balancing below delays to the units. The tree builder then builds
# only the nets below these buffers and below the unit gates.
set trunk_nets {}
set tree_nets  {}
set branch_heads {}
set tap_heads  {}
if {$cts_trunk_buffer ne "" && $cts_trunk_columns == 0} {
    set core   [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set groups {}
    foreach iterm [[$block findNet $cts_trunk_clock] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set side [expr {[[$inst getBBox] yMin] > $middle ? "north" : "south"}]
        if {[string match u_gate_* [$inst getName]]} {
            set kind units
            dict set branch_heads [$inst getName] 1
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set kind gates
        } else {
            set kind registers
        }
        set kinds [expr {[dict exists $groups $side] ? [dict get $groups $side] : {}}]
        dict lappend kinds $kind $iterm
        dict set groups $side $kinds
    }
    set all_sinks {}
    set centres   {}
    dict for {side kinds} $groups {
        set sinks [concat {*}[dict values $kinds]]
        lappend all_sinks {*}$sinks
        dict set centres $side [pin_centroid $sinks]
    }
    lassign [dict get $centres north] north_x north_y
    lassign [dict get $centres south] south_x south_y
    buffer_loads clock_trunk $cts_trunk_buffer \
        [list [expr {($north_x + $south_x) / 2}] [expr {($north_y + $south_y) / 2}]] $all_sinks
    set trunk_nets [list $cts_trunk_clock clock_trunk]
    dict for {side kinds} $groups {
        buffer_loads clock_trunk_$side $cts_trunk_buffer [dict get $centres $side] [concat {*}[dict values $kinds]]
        lappend trunk_nets clock_trunk_$side
        foreach kind {gates registers} {
            if {[dict exists $kinds $kind]} {
                set sinks [dict get $kinds $kind]
                buffer_loads clock_${kind}_$side $cts_trunk_buffer [pin_centroid $sinks] $sinks
                lappend tree_nets clock_${kind}_$side
                dict set branch_heads clock_${kind}_${side}_buffer 1
            }
        }
        foreach iterm [expr {[dict exists $kinds units] ? [dict get $kinds units] : {}}] {
            lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
    }
    lappend tree_nets {*}$cts_other_clocks
    puts "clock trunk: tree below $tree_nets"
}

# ---------------------------------------------------------------------------
# column trunk
# ---------------------------------------------------------------------------
# The top is 884 um wide, with the clock port on the west edge, the six
# partitions' clock pins along the band's south edge and the band's
# registers above them. A wire of 440 um has some 300 ps of RC delay at
# 19 ohm/um, and the tree builder's own tree put the top's registers at
# about 980 ps behind chains of up to 25 buffers, spread over 180 ps at SS.
# Here the trunk is repeated every cts_trunk_repeat_um or less and
# balanced by construction: the port drives a line to a centre buffer,
# which drives a buffer at the middle of each half, which drives the
# column buffers of its half, every line of one level with the same
# number of repeaters. A column is one partition wide: its buffer drives
# the partition's clock tap and one buffer each for the gates and the
# registers of the band above it, below which the tree builder builds.
if {$cts_trunk_buffer ne "" && $cts_trunk_columns > 0} {
    foreach trunk_clock [concat $cts_trunk_clock $cts_trunk_other_clocks] {
        set prefix [expr {$trunk_clock eq $cts_trunk_clock ? "" : "${trunk_clock}_"}]
        insert_block_taps [list $trunk_clock]
        set core  [$block getCoreArea]
        set left  [expr {[$core xMin] / 1000.0}]
        set width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
        array unset column_sinks
        set block_pins {}
        foreach iterm [[$block findNet $trunk_clock] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            lassign [pin_centroid [list $iterm]] x y
            set column [expr {min($cts_trunk_columns - 1, max(0, int(($x - $left) / $width * $cts_trunk_columns)))}]
            if {[string match *_tap [$inst getName]]} {
                set kind taps
                foreach load [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$load getIoType] eq "INPUT"} {
                        dict set tap_heads [$inst getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"
                    }
                }
            } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                set kind gates
            } else {
                set kind registers
            }
            lappend column_sinks($column,$kind) $iterm
        }
        set column_nodes {}
        for {set column 0} {$column < $cts_trunk_columns} {incr column} {
            set loads {}
            foreach kind {gates registers} {
                if {[info exists column_sinks($column,$kind)]} {
                    set sinks $column_sinks($column,$kind)
                    set head  [buffer_loads ${prefix}clock_${kind}_c$column $cts_trunk_buffer [pin_centroid $sinks] $sinks]
                    lappend loads [$head findITerm A]
                    lappend tree_nets ${prefix}clock_${kind}_c$column
                    dict set branch_heads [$head getName] 1
                }
            }
            if {[info exists column_sinks($column,taps)]} {
                set place [pin_centroid $column_sinks($column,taps)]
                lappend loads {*}$column_sinks($column,taps)
            } elseif {[llength $loads]} {
                set place [pin_centroid $loads]
            } else {
                continue
            }
            buffer_loads ${prefix}clock_column_$column $cts_trunk_buffer $place $loads
            lappend trunk_nets ${prefix}clock_column_$column
            lappend column_nodes [list ${prefix}clock_column_${column}_buffer {*}$place]
        }
        set half [expr {[llength $column_nodes] / 2}]
        set half_nodes {}
        foreach side {west east} nodes [list [lrange $column_nodes 0 [expr {$half - 1}]] [lrange $column_nodes $half end]] {
            if {![llength $nodes]} {
                continue
            }
            set place [node_centroid $nodes]
            lappend trunk_nets {*}[drive_level ${prefix}clock_half_$side $cts_trunk_buffer $place $nodes $cts_trunk_repeat_um]
            lappend half_nodes [list ${prefix}clock_half_${side}_buffer {*}$place]
        }
        set place [node_centroid $half_nodes]
        lappend trunk_nets {*}[drive_level ${prefix}clock_centre $cts_trunk_buffer $place $half_nodes $cts_trunk_repeat_um]
        set port [[$block findBTerm $trunk_clock] getBBox]
        set port_place [list [expr {([$port xMin] + [$port xMax]) / 2000.0}] [expr {([$port yMin] + [$port yMax]) / 2000.0}]]
        set repeats [expr {max(0, int(ceil([distance_um $port_place $place] / $cts_trunk_repeat_um)) - 1)}]
        lassign [drive_line ${prefix}clock_port_line $cts_trunk_buffer $port_place $place \
            [list [[$block findInst ${prefix}clock_centre_buffer] findITerm A]] $repeats] first nets
        lappend trunk_nets $trunk_clock {*}$nets
        puts "column trunk of $trunk_clock: [llength $column_nodes] columns, [dict size $tap_heads] block taps, tree below $tree_nets"
    }
    lappend tree_nets {*}$cts_other_clocks
}

# The design repair would buffer the trunk's long wires, on the clock port's
# net too, so they are held until the tree is built.
global_connect
detailed_placement
estimate_parasitics -placement
if {[llength $trunk_nets]} {
    set_dont_touch [get_nets $trunk_nets]
}
repair_design -slew_margin 10 -cap_margin 10
if {[llength $trunk_nets]} {
    unset_dont_touch [get_nets $trunk_nets]
}
detailed_placement

# ---------------------------------------------------------------------------
# clock tree
# ---------------------------------------------------------------------------
set cells_before_tree [llength [get_cells *]]
set tree_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets]
if {[llength $tree_nets]} {
    lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# A leaf gate whose registers lie far apart drives them at a slew of up to
# 110 ps at SS and clocks them some 35 ps after the rest. Those above
# cts_leaf_gate_slew_ps are swapped for cts_strong_gate_cell.
set strong_gates 0
if {$cts_leaf_gate_cell ne ""} {
    foreach net $leaf_nets {
        set gate [net_driver [$net getName]]
        if {[get_property [get_pins $gate/GCLK] slew_max] > $cts_leaf_gate_slew_ps} {
            [$block findInst $gate] swapMaster [[ord::get_db] findMaster $cts_strong_gate_cell]
            incr strong_gates
        }
    }
    estimate_parasitics -placement
    puts "leaf gates: $strong_gates swapped for $cts_strong_gate_cell"
}

# The tree builder ended some branches on 15 gate clock pins, whose slew
# reached 115 ps at TT in the whole sign-off run of fc00acf against a limit
# of 60 ps. Each clock buffer that drives a sink above cts_sink_slew_ps at
# SS is swapped for the next size, in two passes. Where the wire, not the
# driver, sets the slew (up to 116 ps behind a BUFx16f in the first trial
# of this step), the driver's loads are split in two by place, each half
# under a buffer of its own, or a gate is copied with half its registers,
# and the driver is sized again.
set upsized_drivers 0
set split_cells     0
if {[info exists cts_sink_slew_ps]} {
    foreach pass {1 2} {
        incr upsized_drivers [upsize_clock_drivers $cts_sink_slew_ps $cts_driver_sizes]
        estimate_parasitics -placement
    }
    foreach pass {1 2} {
        incr split_cells [split_slow_clock_nets $cts_sink_slew_ps $cts_split_buffer]
        detailed_placement
        estimate_parasitics -placement
        incr upsized_drivers [upsize_clock_drivers $cts_sink_slew_ps $cts_driver_sizes]
        estimate_parasitics -placement
    }
    puts "clock drivers: $upsized_drivers swapped for a larger size, $split_cells cells added by splits"
    dict for {name slew_ps} [slow_clock_sinks $cts_sink_slew_ps] {
        puts [format "clock driver %s still leaves a sink at %.1f ps" $name $slew_ps]
    }
}
set tree_buffers [expr {[llength [get_cells *]] - $cells_before_tree}]

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# The SRAMs of a unit hang on a copy of its unit gate, fed from the gate's
# trunk tap ahead of the balancing delay, through a driver beside the copy
# and a buffer beside each SRAM's clock pins. The copy has the unit gate's
# enable, so an SRAM stops with its unit. Buffers are then added at the
# pins until the lead over the registers that drive the SRAM's inputs is
# within tolerance. A tap below the unit gate came out too late at the
# cell buffer, whose own subtree is one buffer deep.
set targets {}
set domains {}
foreach {name pins} $early_macros {
    set inst    [$block findInst $name]
    set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set drivers {}
    foreach fanin [get_fanin -to $inputs -flat -only_cells -startpoints_only] {
        if {[regexp {^(SDF|DFF)} [get_property $fanin ref_name]]} {
            lappend drivers [get_pins -of_objects $fanin -filter "is_clock == 1"]
        }
    }
    set box   [$inst getBBox]
    set terminal [$inst findITerm [lindex $pins 0]]
    set pin_box [$terminal getBBox]
    set loads {}
    foreach {pin root} $pins {
        lappend loads $name/$pin
        connect_pin $root $name/$pin
    }
    dict set targets $name [list $drivers \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $loads]
    dict lappend domains [lindex $pins 1] $name
}

dict for {root names} $domains {
    set gate  [$block findInst [net_driver $root]]
    set loads {}
    foreach name $names {
        foreach pin [lindex [dict get $targets $name] 3] {
            lappend loads [sta::sta_to_db_pin [get_pins $pin]]
        }
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $cts_sram_gate_cell] [$gate getName]_sram]
    foreach terminal {CLK ENA SE} {
        [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
    }
    set net [odb::dbNet_create $block ${root}_sram]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lassign [pin_centroid $loads] x y
    $copy setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $copy setPlacementStatus PLACED
    foreach name $names {
        lassign [dict get $targets $name] drivers pin_x pin_y pins
        buffer_loads ${name}_clock $cts_macro_buffer [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
            [lmap pin $pins {sta::sta_to_db_pin [get_pins $pin]}]
    }
    buffer_loads ${root}_sram_driver $cts_sram_driver [list $x $y] [net_loads_iterms $net]
}
global_connect
detailed_placement
estimate_parasitics -placement

proc sram_leads {early_macros targets} {
    set leads {}
    foreach {name pins} $early_macros {
        lassign [dict get $targets $name] drivers pin_x pin_y loads
        dict set leads $name [expr {[mean_arrival_ps $drivers slow] - [mean_arrival_ps [get_pins $loads] slow]}]
    }
    return $leads
}

# ---------------------------------------------------------------------------
# branch balancing
# ---------------------------------------------------------------------------
# With the own trunk, each branch below it is balanced by buffers at its top:
# the unit gates, the buffers of the registers and gates outside the units,
# and the register subtrees that the tree builder hangs beside the gates of
# a unit, which it leaves one gate delay early. Every branch is delayed to
# the latest branch's mean, and a register subtree to its unit's mean, in
# three passes for what each pass leaves.
if {[llength $branch_heads]} {
    foreach inst [$block getInsts] {
        if {[string match clkbuf_regs_* [$inst getName]]} {
            dict set branch_heads [$inst getName] 1
        }
    }
    set balance_buffers 0
    if {[dict size $tap_heads]} {
        # Column trunk: the blocks' clock pins are delayed to the latest,
        # then every branch of the band to the blocks' registers, whose
        # arrival is the pin's plus the insertion that the view gives.
        foreach pass {1 2} {
            set arrivals {}
            set latest   {}
            dict for {tap pin} $tap_heads {
                set arrival_ps [mean_arrival_ps [get_pins $pin] slow]
                set clock [file tail $pin]
                dict set arrivals $tap [list $clock $arrival_ps]
                if {![dict exists $latest $clock] || [dict get $latest $clock] < $arrival_ps} {
                    dict set latest $clock $arrival_ps
                }
            }
            dict for {tap entry} $arrivals {
                lassign $entry clock arrival_ps
                set count [expr {int(floor(([dict get $latest $clock] - $arrival_ps) / $cts_balance_step_ps + 0.5))}]
                if {$count > 0} {
                    delay_branch $tap $count $cts_balance_buffer
                    incr balance_buffers $count
                }
            }
            estimate_parasitics -placement
            dict for {clock latest_ps} $latest {
                puts [format "block taps of %s: latest pin at %.1f ps, %d buffers so far" $clock $latest_ps $balance_buffers]
            }
        }
        foreach pass {1 2 3} {
            set target_ps [block_register_mean_ps $cts_trunk_clock slow]
            set added 0
            dict for {head mean_ps} [branch_means $branch_heads] {
                set input [[[$block findInst $head] findITerm A] getNet]
                if {[upstream_head $input $branch_heads] ne ""} {
                    continue
                }
                set count [expr {int(floor(($target_ps - $mean_ps) / $cts_balance_step_ps + 0.5))}]
                if {$count > 0} {
                    delay_branch $head $count $cts_balance_buffer
                    incr added $count
                }
            }
            incr balance_buffers $added
            estimate_parasitics -placement
            puts [format "band branches: block registers at %.1f ps, %d buffers" $target_ps $added]
        }
    } else {
        foreach pass {1 2 3} {
            incr balance_buffers [balance_branches $branch_heads $cts_balance_step_ps $cts_balance_buffer]
            estimate_parasitics -placement
        }
    }
    dict for {head mean_ps} [branch_means $branch_heads] {
        puts [format "branch %-32s %6.1f ps" $head $mean_ps]
    }
}

# ---------------------------------------------------------------------------
# level's own balancing
# ---------------------------------------------------------------------------
# A level may add to the balancing in flow/scripts/hooks/DESIGN_cts.tcl,
# which the stage's hash then covers.
set hook $root/flow/scripts/hooks/${design}_cts.tcl
if {[file exists $hook]} {
    source $hook
}

# ---------------------------------------------------------------------------
# gate balancing
# ---------------------------------------------------------------------------
# The tree builder's balancing estimates left the ingress unit, the largest,
# about 80 ps ahead of the others, and groups under one unit up to 50 ps
# apart. Each unit gate is delayed by buffers at its clock pin to the
# latest unit's mean, then each gate below a unit to the 90th percentile
# of the gates' means, and once more for what the first pass left. With
# the own trunk only the second level runs, towards the median, for the
# leaf gates that the tree below a unit leaves 15 to 25 ps early. The
# 90th percentile there added 327 buffers and 8,000 ps of TNS.
if {![llength $branch_heads]} {
    set balance_buffers 0
}
if {![info exists cts_balance_levels]} {
    set cts_balance_levels {1 2 2}
}
foreach level $cts_balance_levels {
    set means [gate_means $level]
    set values [lsort -real [dict values $means]]
    if {$level == 1} {
        set target_ps [lindex $values end]
    } else {
        set target_ps [lindex $values [expr {int($cts_balance_percentile * [llength $values])}]]
    }
    dict for {gate mean_ps} $means {
        if {$gate eq "root" || ($level == 2 && [string match u_gate_* $gate])} {
            continue
        }
        set count [expr {int(floor(($target_ps - $mean_ps) / $cts_balance_step_ps + 0.3))}]
        if {$count > 0} {
            delay_gate_clock $gate $count $cts_balance_buffer
            incr balance_buffers $count
        }
    }
    puts [format "gate balancing level %d: target %.1f ps, %d buffers so far" $level $target_ps $balance_buffers]
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# block clock taps
# ---------------------------------------------------------------------------
# The tree builder clustered a block's clock pin with sinks up to 190 um
# away, and the pin's 28 fF at the end of that wire saw a slew of 344 ps at
# SS, which the block's view does not model. Each clock pin of a block gets
# a buffer of its own at the pin, just outside the block's edge. With the
# column trunk the trunk clock's taps are placed before it, as its leaves.
set block_taps [insert_block_taps [lmap clock [all_clocks] {get_name $clock}]]
if {$block_taps} {
    detailed_placement
    estimate_parasitics -placement
}
puts "block clock taps: $block_taps buffers"

# ---------------------------------------------------------------------------
# register delay against the blocks
# ---------------------------------------------------------------------------
# The tree builder delays the registers by chains of buffers to meet the
# registers inside the blocks, whose insertion it takes from their views,
# and on the top it overshot by about 200 ps at SS and 85 ps at FF. Each
# chain with registers below it is shortened by the number of buffers that
# brings their mean nearest the blocks' mean at both corners at once, since
# the chain gains less at FF than the blocks' own trees.
set chain_buffers_removed 0
if {[llength $abstract_blocks]} {
    set block_means {}
    foreach corner {slow fast} {
        dict set block_means $corner [block_register_mean_ps $cts_block_clock $corner]
    }
    foreach entry [register_delay_chains $cts_chain_min_length] {
        lassign $entry chain pins
        set head [[lindex $chain 0] getName]
        set tail [[lindex $chain end] getName]
        set late  0.0
        set step  0.0
        foreach corner {slow fast} {
            set late [expr {$late + [mean_arrival_ps $pins $corner] - [dict get $block_means $corner]}]
            set step [expr {$step + ([mean_arrival_ps [get_pins $tail/Y] $corner] \
                - [mean_arrival_ps [get_pins $head/A] $corner]) / [llength $chain]}]
        }
        set count [expr {min([llength $chain] - 1, max(0, int(round($late / $step))))}]
        if {$count > 0} {
            foreach inst [lrange $chain end-[expr {$count - 1}] end] {
                remove_clock_buffer $inst
            }
        }
        incr chain_buffers_removed $count
        puts [format "delay chain %-24s %3d buffers, %3d removed, %5d registers, %6.1f ps late at both corners" \
            $head [llength $chain] $count [llength $pins] $late]
    }
    estimate_parasitics -placement
}

# The first trim buffer on each SRAM measures a buffer's delay there, and
# the rest are added in one step, leaving the lead at the target or above.
proc trim_sram {name targets count} {
    lassign [dict get $targets $name] drivers pin_x pin_y loads
    for {set index 0} {$index < $count} {incr index} {
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
        insert_buffer -buffer_cell $::cts_trim_buffer -net $net -load_pins [get_pins $loads] \
            -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
            -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim
    }
}

set first_leads [sram_leads $early_macros $targets]
set trims {}
dict for {name lead_ps} $first_leads {
    dict set trims $name 0
    if {$lead_ps > $cts_macro_lead_ps + $cts_lead_tolerance_ps} {
        trim_sram $name $targets 1
        dict set trims $name 1
    }
}
estimate_parasitics -placement
set second_leads [sram_leads $early_macros $targets]
dict for {name lead_ps} $second_leads {
    if {[dict get $trims $name] == 1} {
        set step_ps [expr {max(1.0, [dict get $first_leads $name] - $lead_ps)}]
        set count   [expr {min($cts_macro_trim_limit - 1, int(floor(($lead_ps - $cts_macro_lead_ps) / $step_ps)))}]
        if {$count > 0} {
            trim_sram $name $targets $count
            dict incr trims $name $count
        }
    }
}
detailed_placement
estimate_parasitics -placement
dict for {name lead_ps} [sram_leads $early_macros $targets] {
    puts [format "sram %-44s lead %6.1f ps  trim buffers %d" $name $lead_ps [dict get $trims $name]]
}

# ---------------------------------------------------------------------------
# constraints on the built tree
# ---------------------------------------------------------------------------
# Port delays now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_stage_sdc $::env(FLOW_SDC)
exclude_shift_setup
estimate_parasitics -placement
set tree_wns_ps  [sta::worst_slack -max]
set tree_tns_ps  [sta::total_negative_slack -max]
set tree_hold_ps [sta::worst_slack -min]
puts [format "after tree: setup %.1f ps, tns %.1f ps, hold %.1f ps" $tree_wns_ps $tree_tns_ps $tree_hold_ps]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/6_cts_tree_setup_paths.txt
write_db $out/6_cts_tree.odb

# ---------------------------------------------------------------------------
# timing repair
# ---------------------------------------------------------------------------
# Twenty passes ended the setup repair in about 18 minutes on the trial
# tree, with every endpoint but a few unit-gate enables closed.
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_utilization 70 \
    -max_passes $cts_repair_passes
detailed_placement
estimate_parasitics -placement

write_db $out/6_cts_setup.odb

# About 2,300 endpoints come out of the tree under 10 ps of hold, most of
# them scan inputs and the cell buffer SRAMs' write data. The default
# limit of 20% of the instances stopped the repair (RSZ-0060) at 11,814
# buffers, so it is raised here.
# The whole sign-off run of fc00acf missed hold by up to 34.6 ps at FF
# after a repair with no margin, most at scan inputs, whose clocks the
# routed tree's wires moved against the estimate here. A scan input's
# setup is free at the 100 MHz shift clock, so each scan input under
# cts_scan_hold_extra_ps more than the margin gets a chain of the kit's
# hold buffers in front of it alone, sized from its own slack. Asked of
# the resizer, through a minimum delay on those pins, the same repair
# found 13,102 endpoints and made no step in ten minutes.
set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] \
    -filter "direction == input && name == SI"]
set scan_hold_cells 0
if {$cts_scan_hold_extra_ps > 0 && [llength $scan_inputs]} {
    set scan_hold_cells [chain_pin_holds $scan_inputs $cts_scan_hold_cell $cts_scan_hold_step_ps \
        $cts_scan_hold_step_ps [expr {$cts_hold_margin_ps + $cts_scan_hold_extra_ps}] 0]
    detailed_placement
    estimate_parasitics -placement
    puts [format "scan input hold chains: %d cells, hold now %.1f ps" $scan_hold_cells [sta::worst_slack -min]]
}
set cells_before_hold [llength [get_cells *]]
# At the top, some 2,700 receive inputs run straight to the partitions'
# pins, whose registers sit behind a nanosecond of insertion at SS, and
# missed hold by about 40 ps each against the top's mean register after
# the tree. The resizer made no step on them in ten minutes, so each such
# input first gets a chain of delay cells sized from its own slack, and
# the resizer repairs what is left.
set port_hold_cells 0
if {$cts_port_hold_cell ne ""} {
    set port_hold_cells [chain_input_holds $cts_port_hold_cell $cts_port_hold_step_fast_ps \
        $cts_port_hold_step_slow_ps [expr {$cts_hold_margin_ps + 5}] $cts_setup_margin_ps $cts_hold_driver_cell]
    detailed_placement
    estimate_parasitics -placement
    puts [format "input hold chains: %d cells, hold now %.1f ps" $port_hold_cells [sta::worst_slack -min]]
}
# At the top the resizer's hold repair recomputed the whole design's slack
# for each buffer, and made no step on 310 endpoints in five minutes. There
# each endpoint under the margin gets a chain of hold buffers at its own
# pin, sized from its slack and held to its setup slack, in two passes.
set endpoint_hold_cells 0
if {$cts_endpoint_hold_cell ne ""} {
    foreach pass {1 2} {
        incr endpoint_hold_cells [chain_pin_holds [hold_endpoints $cts_hold_margin_ps] $cts_endpoint_hold_cell \
            $cts_port_hold_step_fast_ps $cts_port_hold_step_slow_ps $cts_hold_margin_ps $cts_setup_margin_ps \
            $cts_hold_driver_cell]
        detailed_placement
        estimate_parasitics -placement
        puts [format "endpoint hold chains: %d cells, hold now %.1f ps" $endpoint_hold_cells [sta::worst_slack -min]]
    }
} else {
    repair_timing -hold -hold_margin $cts_hold_margin_ps -max_utilization 70 \
        -max_buffer_percent $cts_hold_buffer_pct
}
set hold_buffers [expr {[llength [get_cells *]] - $cells_before_hold}]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
report_checks -corner slow -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/6_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.txt

set file [open $reports/6_cts_clock.txt w]
report_clock_arrivals $file {slow fast}
if {[llength $abstract_blocks]} {
    puts $file ""
    report_block_clocks $file {slow fast}
}
puts $file ""
puts $file [format "%-44s %-8s %9s %9s %9s" sram corner drivers_ps clock_ps lead_ps]
foreach {name pins} $early_macros {
    lassign [dict get $targets $name] drivers pin_x pin_y loads
    foreach corner {slow fast} {
        set register_ps [mean_arrival_ps $drivers $corner]
        set clock_ps    [mean_arrival_ps [get_pins $loads] $corner]
        puts $file [format "%-44s %-8s %9.1f %9.1f %9.1f" $name $corner $register_ps $clock_ps \
            [expr {$register_ps - $clock_ps}]]
    }
}
close $file

set file [open $reports/6_cts_figures.txt w]
puts $file [format "%-24s %d"   gate_copies       $gate_copies]
puts $file [format "%-24s %d"   unit_gate_copies  $unit_copies]
puts $file [format "%-24s %d"   enable_buffers    $enable_buffers]
puts $file [format "%-24s %d"   strong_leaf_gates $strong_gates]
puts $file [format "%-24s %d"   upsized_drivers   $upsized_drivers]
puts $file [format "%-24s %d"   split_cells       $split_cells]
puts $file [format "%-24s %d"   tree_buffers      $tree_buffers]
puts $file [format "%-24s %d"   balance_buffers   $balance_buffers]
puts $file [format "%-24s %d"   chain_buffers_removed $chain_buffers_removed]
puts $file [format "%-24s %d"   block_clock_taps  $block_taps]
puts $file [format "%-24s %d"   port_hold_cells   $port_hold_cells]
puts $file [format "%-24s %d"   scan_hold_cells   $scan_hold_cells]
puts $file [format "%-24s %d"   endpoint_hold_cells $endpoint_hold_cells]
puts $file [format "%-24s %d"   hold_buffers      $hold_buffers]
puts $file [format "%-24s %.1f" tree_setup_wns_ps $tree_wns_ps]
puts $file [format "%-24s %.1f" tree_setup_tns_ps $tree_tns_ps]
puts $file [format "%-24s %.1f" tree_hold_wns_ps  $tree_hold_ps]
puts $file [format "%-24s %.1f" setup_wns_ps      [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" setup_tns_ps      [sta::total_negative_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps       [sta::worst_slack -min]]
puts $file [format "%-24s %.1f" hold_tns_ps       [sta::total_negative_slack -min]]
puts $file [format "%-24s %d"   cells             [llength [get_cells *]]]
puts $file [format "%-24s %.1f" utilization_pct   [expr {100.0 * [rsz::utilization]}]]
close $file
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_stage 6_cts
