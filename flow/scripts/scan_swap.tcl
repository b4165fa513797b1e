# ===========================================================================
# scan_swap.tcl : plain flops to SDFH scan flops by odb
# ===========================================================================
# SDFH computes QN from D while SE is low, so it stands in for DFFHQN of the
# same drive. Flops with an asynchronous reset (the reset synchronizers) have
# no scan twin and stay as they are.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [port_net scan_en]
set test_mode   [port_net test_mode]

# ---------------------------------------------------------------------------
# flops
# ---------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# ---------------------------------------------------------------------------
# clock gates
# ---------------------------------------------------------------------------
# Inferred gates have SE tied low. They hold their registers' enables, so
# scan_en opens them for the shift alone. Opened by test_mode, as a first
# build did, they loaded every register on every edge in test mode, which
# the bench's errors run caught on the routed netlist. The unit gates take
# test_mode in the RTL.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set se  [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || $net eq $test_mode || $net eq $scan_enable} {
        continue
    }
    set tied 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        $se disconnect
        $se connect $scan_enable
        incr opened
    }
}

# ---------------------------------------------------------------------------
# unloaded ties
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

puts "scan: $swapped flops swapped, $opened clock gates opened by scan_en"
