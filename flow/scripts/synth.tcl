# ===========================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ===========================================================================
yosys -import

set root      $::env(FLOW_ROOT)
set out       $::env(FLOW_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
source $root/flow/settings/$::env(FLOW_DESIGN).tcl
if {[info exists ::env(FLOW_DEPTH)] && $::env(FLOW_DEPTH) ne ""} {
    dict set synth_parameters DESCRIPTOR_DEPTH $::env(FLOW_DEPTH)
}

# ---------------------------------------------------------------------------
# libraries
# ---------------------------------------------------------------------------
set lib_dir   $platform/lib/NLDM
set libs {}
foreach vt $synth_vt {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
}
set seq_lib  [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $synth_vt 0]VT_SS_nldm_220123.lib]
lappend libs $seq_lib
set macro_libs {}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the platform bars the xp and x1p sizes.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs {*}$macro_libs

# ---------------------------------------------------------------------------
# design
# ---------------------------------------------------------------------------
# The RTL clock gate is a latch model for simulation, so a cell view from
# flow/cells stands in for it here.
set rtl {}
foreach file [lsort [glob $root/rtl/*.sv]] {
    if {[file tail $file] ne "seg_clock_gate.sv"} {
        lappend rtl $file
    }
}
lappend rtl $root/flow/cells/seg_clock_gate.v
if {[info exists ::env(FLOW_RTL)] && $::env(FLOW_RTL) ne ""} {
    set rtl $::env(FLOW_RTL)
}

set slang_args [list --top $synth_top --keep-hierarchy -D SYNTHESIS --ignore-assertions]
dict for {name value} $synth_parameters {
    lappend slang_args -G $name=$value
}
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl
setattr -unset init
hierarchy -check -top $synth_top
foreach module $synth_blackboxes {
    blackbox $module
}

# ---------------------------------------------------------------------------
# asynchronous resets
# ---------------------------------------------------------------------------
# Only the reset synchronizer may hold flops with an asynchronous reset,
# because the scan flop has none.
yosys proc
select -set async_flops t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
select -assert-none @async_flops seg_reset_sync* %d
select -clear

# ---------------------------------------------------------------------------
# generic synthesis
# ---------------------------------------------------------------------------
# A synchronous reset becomes logic ahead of D and joins the enable, so
# that registers with both a reset and an enable are gated too. The kit has
# no flop with a synchronous reset, so the mapped logic stays the same. The
# fine steps of synth are therefore written out, each opt told to leave
# synchronous resets in the logic.
synth -flatten -top $synth_top -noabc -run :fine
dffunmap -srst-only
opt_dff -nosdff
opt -fast -full -nosdff
memory_map
opt -full -nosdff
techmap
opt -fast -nosdff
hierarchy -check
check
opt -purge -nosdff
renames -wire

# ---------------------------------------------------------------------------
# clock gates and flops
# ---------------------------------------------------------------------------
# Registers in synth_clockgate_exclude keep their enable as a multiplexer
# ahead of D. clockgate skips a module that is only partly selected, so
# their enables are unmapped here instead of left out of its selection.
foreach register $synth_clockgate_exclude {
    select -set excluded w:$register {%ci1:+[Q]} t:\$_DFFE_* %i
    select -assert-min 1 @excluded
    dffunmap -ce-only @excluded
}
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_clockgate_min
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ---------------------------------------------------------------------------
# logic mapping
# ---------------------------------------------------------------------------
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth_vt 0]"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $synth_vt 0] H \
    -locell TIELOx1_ASAP7_75t_[lindex $synth_vt 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $synth_vt 0] A Y
check -assert -mapped

# ---------------------------------------------------------------------------
# reports
# ---------------------------------------------------------------------------
tee -q -o $out/reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
proc count {args} {
    return [llength [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]]
}
set flops      [count t:DFF* t:ASYNC_DFF* t:SDF*]
select -set gated_clocks t:ICG* {%x:+[GCLK]} t:ICG* %d
set gated      [count @gated_clocks {%co:+[CLK]} t:DFF* %i]
set gates      [count t:ICG*]
set cells      [count t:*]
set file [open $out/reports/synth_figures.txt w]
puts $file [format "%-24s %s" design $synth_top]
puts $file [format "%-24s %s" parameters $synth_parameters]
puts $file [format "%-24s %d" cells $cells]
puts $file [format "%-24s %d" flops $flops]
puts $file [format "%-24s %d" clock_gates $gates]
puts $file [format "%-24s %d" gated_flops $gated]
puts $file [format "%-24s %.1f" gated_flop_pct [expr {$flops ? 100.0 * $gated / $flops : 0}]]
close $file
select -clear

# The netlist reader takes no parameter overrides, so a hardened block is
# named by its cell alone.
foreach module $synth_blackboxes {
    set text [tee -q -s result.string dump t:$module]
    foreach {all name} [regexp -all -inline {parameter (?:signed )?(?:real )?\\(\w+)} $text] {
        setparam -unset $name t:$module
    }
}

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
