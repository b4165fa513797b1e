# ===========================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed design
# ===========================================================================
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/$::env(FLOW_STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc captured {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nERROR $message"
    }
    return $text
}

# ---------------------------------------------------------------------------
# constraints
# ---------------------------------------------------------------------------
# Each mode's SDC is read as written, except that shift leaves both scan
# controls free, as the common file allows. Shift holds them at 1 on every
# ICG's SE (test_mode on the unit gates, scan_en on the inferred ones), and
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# so some 23,000 inputs of gated registers and the ports behind them would
# show as unconstrained while sign-off times them. Freeing test_mode changes
# no other path only if it reaches nothing but ICG test enables, which is
# checked first. Freeing scan_en also times the scan flops' D paths at the
# shift clock, which only adds paths. The shift mode as written is judged
# by signoff run --early in CI.
set free {}
if {$::env(FLOW_MODE) eq "shift"} {
    set free {test_enable scan_enable}
    set nets [list [port_net test_mode]]
    set loads 0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && $pin eq "SE"} {
                incr loads
            } else {
                fail "sdc: test_mode reaches [$inst getName]/$pin ($master), so it cannot be left free"
            }
        }
    }
    if {!$loads} {
        fail "sdc: test_mode reaches no clock gate"
    }
    puts "test_mode: $loads ICG test enables, left free"
}

# A name that matches nothing and an endpoint that nothing constrains both fail.
set text [captured {read_mode_sdc $::env(FLOW_SDC) $free}]
foreach line [split $text "\n"] {
    if {[regexp {not found|matches nothing|ERROR|Error} $line]} {
        fail "sdc: $line"
    }
}
set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}]
foreach line [split [string trim $text] "\n"] {
    if {$line ne ""} {
        fail "constrained: $line"
    }
}

# ---------------------------------------------------------------------------
# macros
# ---------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$y % 48} {
        fail "macro $name is off the M4 tracks at y [expr {$y / double($dbu)}]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros] && $abstract_blocks eq "" && $design eq "seg_port"} {
    fail "no macros found"
}

# ---------------------------------------------------------------------------
# supplies
# ---------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 5} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
            }
        }
    }
}
if {$open > 5} {
    fail "$open supply pins are unconnected"
}
# Cells are checked above, so the grid check looks at the grid alone: before
# legalization no cell sits on its rail.
foreach net {VDD VSS} {
    set text [captured {check_power_grid -net $net -floorplanning}]
    if {[regexp -nocase {unconnected|ERROR} $text]} {
        fail "grid $net: [string trim $text]"
    }
}

# ---------------------------------------------------------------------------
# verdict
# ---------------------------------------------------------------------------
if {[llength $failures]} {
    puts "ci-flow: [llength $failures] failures in $design $::env(FLOW_STAGE) ([file tail $::env(FLOW_SDC)])"
    exit 1
}
puts "ci-flow: $design $::env(FLOW_STAGE) passes ([file tail $::env(FLOW_SDC)])"
