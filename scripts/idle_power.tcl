# ===========================================================================
# idle_power.tcl : partition power from one window of recorded activity
# ===========================================================================
set root     $::env(POWER_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set report   $::env(POWER_REPORT)

# ---------------------------------------------------------------------------
# typical corner
# ---------------------------------------------------------------------------
foreach vt {L SL} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_TT_nldm_*.lib*] {
        if {![regexp {DFFHQN[VH]|FAKE} $file]} {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------------------
# partition, parasitics, constraints and activity
# ---------------------------------------------------------------------------
read_verilog $::env(POWER_NETLIST)
link_design seg_port
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}
read_sdc $root/constraints/seg_port_func.sdc
set_propagated_clock [all_clocks]
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# ---------------------------------------------------------------------------
# figures
# ---------------------------------------------------------------------------
report_activity_annotation > $report.annotation
report_power -digits 6 > $report.text
report_power -format json -digits 9 > $report
