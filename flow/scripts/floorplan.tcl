# ===========================================================================
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_verilog $out/1_synth.v
link_design $synth_top
read_stage_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# outline
# ---------------------------------------------------------------------------
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

# ---------------------------------------------------------------------------
# placement helpers
# ---------------------------------------------------------------------------
# Macro pins sit on M4 tracks at 0.048 um, so every macro origin is snapped
# to that pitch in y. Where a macro touches the core edge it is flush with it.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${pattern}\[./\]u_macro$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc bus {name width {first 0}} {
    set bits {}
    for {set i $first} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# A pin runs into the die along its layer's direction, or the detailed
# router finds no access point on it (DRT-0074).
proc edge_pin {name layer x y} {
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    set size [expr {$direction eq "HORIZONTAL" ? {0.24 0.024} : {0.024 0.24}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Pins of one group are spread evenly over a stretch of the edge, in order.
proc spread_pins {pins layer y from to} {
    set step [expr {($to - $from) / double([llength $pins])}]
    set index 0
    foreach pin $pins {
        edge_pin $pin $layer [expr {0.012 + [snap [expr {$from + ($index + 0.5) * $step}] 0.048]}] $y
        incr index
    }
}

# ---------------------------------------------------------------------------
# macros and pins of the level
# ---------------------------------------------------------------------------
source $root/flow/scripts/floorplan_$design.tcl

# ---------------------------------------------------------------------------
# rows and taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# scan flops
# ---------------------------------------------------------------------------
source $root/flow/scripts/scan_swap.tcl

report_design_area
write_stage 2_floorplan
