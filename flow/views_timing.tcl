source flow/lib/platform.tcl
source flow/lib/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
suppress_message STA 1212

set corner $::env(CORNER)
set layout $::env(LAYOUT)
set dump [open $::env(DUMP) w]

read_db $layout/final.odb
read_corner_libs $macros [list $corner]

# CONSTRAINTS
# The timing views are written without the clock port's driving cell, so the
# block is timed here the same way.
set handle [open constraints/$design.flow.sdc]
set constraints [read $handle]
close $handle
if {![regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
    stage_failed "no set_driving_cell on all_inputs in constraints/$design.flow.sdc"
}
set sdc $::env(DUMP).sdc
set handle [open $sdc w]
puts -nonewline $handle $constraints
close $handle

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

# A Liberty view carries no derating, which the reader's own SDC applies.
unset_timing_derate

# Only the port under test gets an arrival, at the clock edge.
# Path ends give seconds and pin properties picoseconds. Everything is
# written in picoseconds.
set clock [lindex [all_clocks] 0]
lassign [$clock waveform] rise_edge fall_edge
puts $dump [format "clock %s %.4f %.4f" [get_full_name $clock] [expr {$rise_edge * 1e12}] [expr {$fall_edge * 1e12}]]
set inputs [all_inputs -no_clocks]
unset_input_delay $inputs

foreach port [get_ports *] {
    puts $dump "port [get_full_name $port] [get_property $port direction]"
}

# INPUT CHECKS
# Setup margin is data delay less capture clock latency plus the register's
# setup time, and hold margin the reverse, each the worst over endpoints.
proc report_checks_from {dump port} {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {delay check} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -${transition}_from $port -path_delay $delay \
                             -group_path_count 100 -endpoint_path_count 1] {
                if {![$end is_check]} continue
                if {$check eq "setup"} {
                    set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
                } else {
                    set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
                }
                set margin [expr {$margin * 1e12}]
                if {$worst eq "" || $margin > $worst} {
                    set worst $margin
                }
            }
            if {$worst ne ""} {
                puts $dump [format "%s %s %s %.4f" $check $name $transition $worst]
            }
        }
    }
}

proc report_paths_to_outputs {dump port} {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        set worst ""
        foreach end [find_timing_paths -from $port -${transition}_to [all_outputs] -path_delay max \
                         -group_path_count 100 -endpoint_path_count 1 -unconstrained] {
            set output [get_full_name [$end pin]]
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            if {![dict exists $worst $output] || $arrival > [dict get $worst $output]} {
                dict set worst $output $arrival
            }
        }
        dict for {output arrival} $worst {
            puts $dump [format "through %s %s %s %.4f" $name $output $transition $arrival]
        }
    }
}

foreach port $inputs {
    set_input_delay 0 -clock $clock $port
    report_checks_from $dump $port
    report_paths_to_outputs $dump $port
    unset_input_delay $port
}

# OUTPUTS
# The latest arrival at each output with its own load, from every launching
# edge, and the load that the view's table is read at.
foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach transition {rise fall} {
        set arrival [get_property $pin arrival_max_$transition]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            puts $dump [format "output %s %s %.4f" $name $transition $arrival]
        }
    }
    set net_name [[[[ord::get_db_block] findBTerm $name] getNet] getName]
    tee -quiet -variable net_report "report_net -digits 4 {$net_name}"
    if {![regexp {Total capacitance: ([-0-9.eE+]+)} $net_report -> load]} {
        stage_failed "no total capacitance for $name"
    }
    puts $dump [format "load %s %.4f" $name $load]
}

puts $dump "end"
close $dump
