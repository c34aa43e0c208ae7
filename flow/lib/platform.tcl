set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# CELL FLAVOURS
set flavours {RVT LVT SLVT}
set lef_tags {RVT R LVT L SLVT SL}

proc cell_libs {corner} {
    global libdir flavours
    set files {}
    foreach vt $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[lsort [glob $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]]
        }
        lappend files $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc read_kit_lefs {macros} {
    global platform flavours lef_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# Placement is timed at the slow corner alone. The macros have one view only.
proc read_kit_libs {macros} {
    global libdir
    foreach lib [cell_libs SS] {
        read_liberty $lib
    }
    foreach macro $macros {
        read_liberty $libdir/$macro.lib
    }
    foreach lib [block_views slow] {
        read_liberty $lib
    }
}

# Hardened blocks' timing views, one file a corner, from BLOCK_VIEWS_<CORNER>
# (a top level only).
proc block_views {corner} {
    set name BLOCK_VIEWS_[string toupper $corner]
    if {![info exists ::env($name)]} {
        return {}
    }
    foreach lib $::env($name) {
        if {![file exists $lib]} {
            stage_failed "no timing view $lib"
        }
    }
    return $::env($name)
}

proc set_kit_rc {} {
    global platform
    source $platform/setRC.tcl
    # Clock nets run on M5 and above, not at the platform's 51 ohm/um average.
    set_wire_rc -clock -layer M5
}

proc set_dont_use_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
}

# Any warning while the SDC is read (an object that matches nothing, for
# one) stops the stage.
proc read_constraints {sdc} {
    tee -quiet -variable messages "read_sdc $sdc"
    puts $messages
    if {[regexp {WARNING STA-} $messages]} {
        stage_failed "$sdc does not read cleanly"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
        stage_failed "check_setup found unconstrained or unclocked logic"
    }
}

proc load_stage {database macros sdc} {
    read_db $database
    read_kit_libs $macros
    read_constraints $sdc
    set_kit_rc
    set_dont_use_cells
}

proc stage_failed {message} {
    puts "FLOW FAIL: $message"
    exit 1
}
