# ===========================================================================
# load.tcl : libraries, settings and corners for OpenROAD stages
# ===========================================================================
set root      $::env(FLOW_ROOT)
set out       $::env(FLOW_OUT)
set design    $::env(FLOW_DESIGN)
set platform  $::env(FLOW_HOME)/platforms/asap7
source $root/flow/settings/$design.tcl
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# ---------------------------------------------------------------------------
# physical views
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
set abstracts [file dirname $out]
foreach block $abstract_blocks {
    read_lef $abstracts/$block/abstract/$block.lef
}

# ---------------------------------------------------------------------------
# timing views
# ---------------------------------------------------------------------------
# SS and FF, as slow and fast, and TT for the typical timing view of a block.
# The macros have one typical view, which serves every corner under the macro
# derate. A session that writes a timing view loads its one corner alone.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set corners [list $::env(FLOW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {L SL} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
            if {![regexp {DFFHQN[VH]|FAKE} $file]} {
                read_liberty -corner $corner $file
            }
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach block $abstract_blocks {
        read_liberty -corner $corner $abstracts/$block/abstract/${block}_$corner.lib
    }
}

# ---------------------------------------------------------------------------
# stage helpers
# ---------------------------------------------------------------------------
# The mode files set scan_enable and test_enable outright, and the common
# file leaves a control free, with an input delay, where its value is empty.
# A write trace empties the values named in free while the file is read.
proc read_mode_sdc {file free} {
    set empty {apply {{name args} {set ::$name ""}}}
    foreach variable $free {
        trace add variable ::$variable write $empty
    }
    set status [catch {read_sdc $file} message]
    foreach variable $free {
        trace remove variable ::$variable write $empty
    }
    if {$status} {
        error $message
    }
}

# The flow frees both scan controls, so that shift paths get repaired too.
proc read_stage_sdc {file} {
    read_mode_sdc $file {scan_enable test_enable}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
}

# The chains and scan_en switch at the 100 MHz shift clock, which sign-off
# times in the shift mode, so placement keeps them out of setup repair at
# core_clk. test_mode never switches while a clock runs, and sign-off holds
# it in both modes. All of them stay timed for hold. Left in, the 12,000
# loads of scan_en steered timing-driven placement with 2.4 ns of false
# slack, and test_mode cost the top 496 ps on its way to the partitions.
proc exclude_shift_setup {} {
    set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SI"]
    set scan_inputs [concat $scan_inputs [get_pins -quiet */scan_in*]]
    if {[llength $scan_inputs]} {
        set_false_path -setup -to $scan_inputs
    }
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

proc set_layer_parasitics {} {
    global platform clock_layers route_layers
    source $platform/setRC.tcl
    # The platform's clock estimate is 51 ohm/um, and M5 carries the tree at 19.
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M2 M3 M4 M5}
    set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc write_stage {name} {
    global out
    write_db $out/$name.odb
    write_verilog $out/$name.v
    write_def $out/$name.def
    write_sdc -no_timestamp $out/$name.sdc
}
