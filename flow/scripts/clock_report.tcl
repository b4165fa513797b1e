# ===========================================================================
# clock_report.tcl : insertion delay and skew at registers
# ===========================================================================

# Registers whose data comes from an input port or reaches an output port.
# Clock ports and the scan controls are left out, because the controls
# reach every scan flop.
proc port_register_pins {} {
    set inputs [get_ports -quiet [all_inputs] -filter "name !~ *_clk && name != scan_en && name != test_mode"]
    set ends   [get_fanout -from $inputs -flat -endpoints_only -only_cells]
    set starts [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]
    set pins {}
    foreach cell [concat $ends $starts] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# One line a clock, corner and register set: count, mean insertion,
# earliest, latest, skew and the largest distance from the clock's mean.
proc report_clock_arrivals {file corners} {
    lassign [list {} {}] all_pins port_pins
    foreach pin [port_register_pins] {
        dict set port_pins [get_full_name $pin] 1
    }
    puts $file [format "%-10s %-8s %-10s %6s %9s %9s %9s %9s %11s" \
        clock corner registers count mean_ps min_ps max_ps skew_ps off_mean_ps]
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name latencies means
        if {![dict size $means]} {
            puts $file [format "%-10s ideal or stopped" $name]
            continue
        }
        foreach corner $corners {
            set mean_ps [expr {1e12 * [dict get $means $corner]}]
            foreach set {all port} {
                set times {}
                dict for {pin values} $latencies {
                    if {$set eq "port" && ![dict exists $port_pins [get_full_name $pin]]} {
                        continue
                    }
                    lappend times [expr {1e12 * [dict get $values $corner]}]
                }
                if {![llength $times]} {
                    continue
                }
                set low  [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                puts $file [format "%-10s %-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f %11.1f" \
                    $name $corner $set [llength $times] $mean_ps $low $high [expr {$high - $low}] \
                    [expr {max($high - $mean_ps, $mean_ps - $low)}]]
            }
        }
    }
}

# One line a block, clock pin and corner: the pin's arrival, the view's
# insertion, the block's registers and how much later the top's registers are.
proc report_block_clocks {file corners} {
    global abstract_blocks abstracts
    puts $file [format "%-10s %-10s %-8s %9s %12s %9s %9s %11s" \
        block pin corner pin_ps insertion_ps block_ps top_ps top_late_ps]
    set means {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure [get_name $clock]] name latencies clock_means
        dict set means $name $clock_means
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $abstract_blocks} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![dict exists $means $name]} {
                continue
            }
            foreach corner $corners {
                set arrival [mean_arrival_ps [get_pins [$inst getName]/$name] $corner]
                if {$arrival eq ""} {
                    continue
                }
                set insertion [view_insertion_ps $abstracts/$master/abstract/${master}_$corner.lib $name]
                set block_ps  [expr {$arrival + $insertion}]
                set top_ps    -
                set late_ps   -
                if {[dict exists $means $name $corner]} {
                    set top_ps  [format %.1f [expr {1e12 * [dict get $means $name $corner]}]]
                    set late_ps [format %.1f [expr {$top_ps - $block_ps}]]
                }
                puts $file [format "%-10s %-10s %-8s %9.1f %12.1f %9.1f %9s %11s" [$inst getName] $name $corner \
                    $arrival $insertion $block_ps $top_ps $late_ps]
            }
        }
    }
}
