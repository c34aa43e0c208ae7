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
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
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

# SLACK
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(OUT)/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(OUT)/${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(OUT)/${mode}_${corner}_electrical.rpt
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "FLAT %s %s setup %.1f ps tns %.1f ps hold %.1f ps" $mode $corner $setup $tns $hold]
