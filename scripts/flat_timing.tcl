# Run by sta, one corner and one mode a session.
set corner $::env(CORNER)
set mode $::env(MODE)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tags {slow SS fast FF}
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

# LIBRARIES
# The hardened partition is read as its netlist, not as its timing view.
set tag [dict get $tags $corner]
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $libdir/$macro.lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design spmv_engine
read_spef $::env(ENGINE_SPEF)
foreach index {0 1 2 3} {
    read_spef -path u_part$index $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The mode's sign-off SDC, with the clock tree built and propagated through
# both levels.
set ::clock_tree_built 1
read_sdc constraints/spmv_engine.$mode.sdc
set_propagated_clock [all_clocks]

# With test_mode_sync held low, every root gate's enable is a constant 1,
# and OpenSTA passes no clock edge through an ICG cell of the stock
# libraries whose enable is held, which left func without a register path.
# Func therefore leaves the synchroniser's output free. The test logic's
# paths are then timed in func too, so the mode covers more than func.
if {$mode eq "func"} {
    unset_case_analysis [get_pins -of_objects [get_nets test_mode_sync] -filter "direction == output"]
}

# SLACK
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(OUT)/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(OUT)/${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(OUT)/${mode}_${corner}_electrical.rpt
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "FLAT %s %s setup %.1f ps tns %.1f ps hold %.1f ps" $mode $corner $setup $tns $hold]

# CLOCK ARRIVALS
# targets.py takes the skew through the hierarchy from these files. The SRAM
# and register-file clock pins are listed apart because those macros are
# clocked ahead of the registers on purpose.
if {$corner eq "slow" && $mode in {func capture}} {
    set handle [open $::env(OUT)/${mode}_${corner}_clock_arrivals.txt w]
    puts $handle "mode $mode"
    puts $handle "corner $corner"
    puts $handle "parasitics $::env(ENGINE_SPEF) with $::env(PARTITION_SPEF) at u_part0 to u_part3"
    set count 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $macros} {
            puts $handle "macro [get_full_name $pin] $cell"
            continue
        }
        puts $handle "pin [get_full_name $pin] $cell [get_property $pin arrival_max_rise]"
        incr count
    }
    puts $handle "end $count pins"
    close $handle
}
