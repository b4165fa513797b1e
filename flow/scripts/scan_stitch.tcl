# ===========================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ===========================================================================
# Core flops are cut by height into bands of equal count, one chain a band,
# and each band is walked in strips that alternate west-east and east-west.
# SDFH has only QN, so every link inverts, which a shift test must allow for.
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# clock domain of each scan flop
# ---------------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops(core_clk) {}
set flops(aux_clk)  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($root)]} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# chain order
# ---------------------------------------------------------------------------
proc serpentine {entries strip} {
    set order {}
    set rows [dict create]
    foreach entry $entries {
        dict lappend rows [expr {int([lindex $entry 2] / $strip)}] $entry
    }
    set west_to_east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        if {!$west_to_east} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 0]
        }
        set west_to_east [expr {!$west_to_east}]
    }
    return $order
}

# A chain never ends on a synchronizer's first stage, which would then
# drive the chain output: such a flop moves to the head of its chain, and
# so does the next tail while it is one too.
proc settle_tail {chain} {
    for {set moved 0} {$moved < [llength $chain] - 1} {incr moved} {
        set last [lindex $chain end]
        if {![regexp {first_stage} [$last getName]]} {
            break
        }
        set chain [linsert [lrange $chain 0 end-1] 0 $last]
    }
    return $chain
}

set strip [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set chains {}
set core [lsort -real -index 2 $flops(core_clk)]
set count [llength $core]
for {set k 0} {$k < $scan_chains_core} {incr k} {
    set first [expr {$k * $count / $scan_chains_core}]
    set last  [expr {($k + 1) * $count / $scan_chains_core - 1}]
    lappend chains [settle_tail [serpentine [lrange $core $first $last] $strip]]
}
lappend chains [settle_tail [serpentine $flops(aux_clk) $strip]]

# ---------------------------------------------------------------------------
# stitching
# ---------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A top's segment feeds its first partition's chain input, and its last
# partition drives the chain output. A partition's chain ends on its port.
proc pin_of {setting k} {
    lassign $setting instance pin
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "scan: no instance $instance"
    }
    return [$inst findITerm "$pin\[$k\]"]
}

# A top's link into its partition runs through a buffer at the foot of the
# margin beside that partition, so that it stays in the band and the
# margin. Buffered in a straight line, it crossed the partitions, where the
# top has no horizontal layer.
proc margin_buffer {net iterm k} {
    global side_margin
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set outline [[$iterm getInst] getBBox]
    set pin     [$iterm getBBox]
    set offset  [expr {round($side_margin * $dbu / 2.0)}]
    if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
        set x [expr {[$outline xMin] - $offset}]
    } else {
        set x [expr {[$outline xMax] + $offset}]
    }
    set y [expr {[$outline yMax] + round(1.08 * $dbu)}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] "scan_margin_$k"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set link [odb::dbNet_create $block "scan_margin_$k"]
    [$inst findITerm Y] connect $link
    return $link
}

# The tied scan_out of the RTL reaches its port through a tie cell and the
# port buffer. Once the port takes the chain, that driver and its input are
# removed, or the netlist would drive the port's name twice.
proc tied_net_free {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "scan: tied scan_out net [$net getName] is driven by $master"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 || ![llength [$input getITerms]]} {
                tied_net_free $input
            }
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

set segments [expr {[info exists scan_segment_tail] && [llength $scan_segment_tail]}]
set k 0
foreach chain $chains {
    if {![llength $chain] && !$segments} {
        error "scan: chain $k is empty"
    }
    set previous [port_net "scan_in\[$k\]"]
    if {$segments && [llength $chain]} {
        [pin_of $scan_segment_tail $k] disconnect
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    set bterm [$block findBTerm "scan_out\[$k\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$segments} {
        if {[llength $chain]} {
            set tail [pin_of $scan_segment_tail $k]
            $tail connect [margin_buffer $previous $tail $k]
        }
        set back [pin_of $scan_segment_return $k]
        set previous [$back getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_return_$k"]
            $back connect $previous
        }
    }
    $bterm connect $previous
    tied_net_free $old
    puts [format "scan: chain %d %-8s %5d flops" $k [expr {$k < $scan_chains_core ? "core_clk" : "aux_clk"}] [llength $chain]]
    incr k
}
