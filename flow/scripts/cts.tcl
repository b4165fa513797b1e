# ===========================================================================
# cts.tcl : clock tree, early SRAM clocks and timing repair
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl
source $root/flow/scripts/clock_tree_procs.tcl
source $root/flow/scripts/clock_report.tcl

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
# copies share the clock, enable and test enable. The unit gates stay
# single and are sized up, because each drives a tree of several hundred
# sinks.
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

set gate_copies 0
set unit_master [[ord::get_db] findMaster $cts_unit_gate_cell]
foreach inst [$block getInsts] {
    if {[string match u_gate_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $unit_master
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [string match u_gate_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list [$box xMin] [$box yMin] $iterm]
        }
    }
    if {[llength $sinks] <= $cts_gate_split} {
        continue
    }
    set groups [split_by_place $sinks $cts_gate_sinks]
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set name  [$inst getName]_split_$number
        set copy  [odb::dbInst_create $block $master $name]
        set net   [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        foreach terminal {CLK ENA SE} {
            [$copy findITerm $terminal] connect [[$inst findITerm $terminal] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink sink_x sink_y iterm
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + $sink_x / [llength $group]}]
            set y [expr {$y + $sink_y / [llength $group]}]
        }
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
puts "clock gates: $gate_copies copies added"

# ---------------------------------------------------------------------------
# clock tree
# ---------------------------------------------------------------------------
set cells_before_tree [llength [get_cells *]]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set tree_buffers [expr {[llength [get_cells *]] - $cells_before_tree}]

# ---------------------------------------------------------------------------
# gate balancing
# ---------------------------------------------------------------------------
# The tree builder's balancing estimates left the ingress unit, the largest,
# about 80 ps ahead of the others, and groups under one unit up to 50 ps
# apart. Each unit gate is delayed by buffers at its clock pin to the
# latest unit's mean, then each gate below a unit to the 90th percentile
# of the gates' means, and once more for what the first pass left.
set balance_buffers 0
if {![info exists cts_balance_levels]} {
    set cts_balance_levels {1 2 2}
}
foreach level $cts_balance_levels {
    set means [gate_means $level]
    set values [lsort -real [dict values $means]]
    if {$level == 1} {
        set target_ps [lindex $values end]
    } else {
        set target_ps [lindex $values [expr {int(0.9 * [llength $values])}]]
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
# a buffer of its own at the pin, just outside the block's edge.
set block_taps 0
if {[llength $abstract_blocks]} {
    set clock_names {}
    foreach clock [all_clocks] {
        lappend clock_names [get_name $clock]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $abstract_blocks} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name ni $clock_names || [$iterm getNet] eq "NULL"} {
                continue
            }
            set box  [$iterm getBBox]
            set name [$inst getName]_${pin_name}_tap
            insert_buffer -buffer_cell $cts_block_tap_buffer -net [[$iterm getNet] getName] \
                -load_pins [get_pins [$inst getName]/$pin_name] \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0}]] \
                -buffer_name $name -net_name $name
            incr block_taps
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "block clock taps: $block_taps buffers"
}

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

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# Each SRAM hangs on the output of the unit gate that clocked it, through a
# driver beside the gate and a buffer beside its clock pins. The gate's own
# subtree makes its registers later than the gate by about 100 ps, so the
# SRAM comes out early. Buffers are then added at the pins until the lead
# over the registers that drive the SRAM's inputs is within tolerance.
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
    set gate [$block findInst [net_driver $root]]
    set loads {}
    foreach name $names {
        lappend loads {*}[lindex [dict get $targets $name] 3]
    }
    set gate_box [$gate getBBox]
    estimate_parasitics -placement
    insert_buffer -buffer_cell $cts_macro_buffer -net $root -load_pins [get_pins $loads] \
        -location [list [expr {[$gate_box xMax] / 1000.0}] [expr {[$gate_box yMin] / 1000.0}]] \
        -buffer_name ${root}_sram -net_name ${root}_sram
    set sram_net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
    foreach name $names {
        lassign [dict get $targets $name] drivers pin_x pin_y pins
        insert_buffer -buffer_cell $cts_macro_buffer -net $sram_net -load_pins [get_pins $pins] \
            -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
            -buffer_name ${name}_clock -net_name ${name}_clock
    }
}
detailed_placement
estimate_parasitics -placement

# The first trim buffer on each SRAM measures a buffer's delay there, and
# the rest are added in one step, leaving the lead at the target or above.
proc sram_leads {early_macros targets} {
    set leads {}
    foreach {name pins} $early_macros {
        lassign [dict get $targets $name] drivers pin_x pin_y loads
        dict set leads $name [expr {[mean_arrival_ps $drivers slow] - [mean_arrival_ps [get_pins $loads] slow]}]
    }
    return $leads
}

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
set cells_before_hold [llength [get_cells *]]
repair_timing -hold -hold_margin $cts_hold_margin_ps -max_utilization 70 \
    -max_buffer_percent $cts_hold_buffer_pct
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
puts $file [format "%-24s %d"   tree_buffers      $tree_buffers]
puts $file [format "%-24s %d"   balance_buffers   $balance_buffers]
puts $file [format "%-24s %d"   chain_buffers_removed $chain_buffers_removed]
puts $file [format "%-24s %d"   block_clock_taps  $block_taps]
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
