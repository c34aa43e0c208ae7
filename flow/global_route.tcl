source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/lib/ports.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
suppress_message STA 1212
suppress_message STA 1111    ;# arcs that differ between the SS and FF views
suppress_message STA 1140    ;# the register files' one view, read for each corner

load_clocked_stage $::env(OUT)/cts.odb $macros constraints/$design.flow.sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(OUT)/reports
file mkdir $reports

# CLOCK TREE MASTERS
# A port's input delay counts from a register's clock arrival, so setup
# repair sees the tree's cells ahead of that register on the paths from the
# port and moves them to a faster flavour, which moves every register behind
# them away from the partitions' registers. Where hold_clock_masters is set
# each setup repair of this stage is followed by a swap of every clock net
# driver back to the master it came with; the ECO's clock steps may still
# swap them on the routed database. (Marking them do-not-touch instead stops
# repair_design from buffering the enable nets of the clock gates.)
set clock_driver_masters [dict create]
if {[info exists hold_clock_masters] && $hold_clock_masters} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_driver_masters [[$iterm getInst] getName] [[$iterm getInst] getMaster]
            }
        }
    }
    puts "CLOCK [dict size $clock_driver_masters] clock net drivers keep their masters through the repairs"
}

proc restore_clock_masters {} {
    global clock_driver_masters
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} $clock_driver_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stage_failed "clock net driver $name was removed"
        }
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "CLOCK $restored clock net drivers swapped back to their masters"
}

# INCREMENTAL ROUTES
# An incremental route reroutes the changed nets alone and can leave gcells
# over capacity where a fresh route of the same netlist fits: in run R of
# runs/top_fixes_8.rst the route after the last slew repair (79 buffers,
# 76 hold buffers) stopped on GRT-0116, where both fresh routes of the stage
# had ended without overflow. The router writes no congestion report for an
# incremental route, so at the top each incremental route ends without
# stopping (GRT-0115 in the log) and the stage ends with a fresh route of
# the whole netlist, which stops on any overflow (below). The partition's
# incremental routes stop on overflow as before.
proc end_incremental_route {report} {
    if {$::env(LEVEL) eq "spmv_engine"} {
        global_route -end_incremental -allow_congestion -congestion_report_file $report
    } else {
        global_route -end_incremental -congestion_report_file $report
    }
}

# GLOBAL ROUTE
# Global routing stops on any overflow (GRT-0116), so a congested block never
# reaches the detailed router. The lower layers keep more of their tracks in
# reserve (setup.tcl), which moves long wires up and leaves the detailed
# router room for pin access on M2 and M3.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# PORT BUDGETS ON ROUTED ESTIMATES
# The top reads its SDC again on each routed estimate that a repair works
# from (refresh_port_budgets, flow/lib/backend.tcl).
refresh_port_budgets constraints/$design.flow.sdc
report_stage global_route_initial

# REPAIR AT GLOBAL ROUTE
# At the top, legalising the repair buffers moved registers and clock
# buffers, and the incremental route then detoured their clock nets again
# (runs/top_tree_3.rst, run F). There the clock cells that the repair leaves
# as they are stay in place.
proc repair_and_reroute {} {
    global hold_clock_cells timing_repair setup_margin repair_tns repair_modes design mode_setup_margin hold_margin
    global slew_margin cap_margin
    set clock_masters [dict create]
    if {[info exists hold_clock_cells] && $hold_clock_cells} {
        foreach inst [clock_cells] {
            dict set clock_masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    if {[info exists slew_margin]} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    } else {
        repair_design
    }
    if {$timing_repair} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
        if {[info exists repair_modes]} {
            foreach mode $repair_modes {
                repair_mode_setup constraints/$design.$mode.sdc constraints/$design.flow.sdc $mode_setup_margin
            }
        }
        restore_clock_masters
        repair_timing -hold -hold_margin $hold_margin
    }

    global_route -start_incremental
    set held {}
    dict for {name master} $clock_masters {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

repair_and_reroute
end_incremental_route $reports/congestion_repair.rpt

# SECOND ROUND
# The incremental route after the repair took the top from -10.4 ps at the
# end of the repair to -75.0 ps, because it rerouted the moved nets alone. A
# fresh route of the repaired netlist and a second repair end at +1.8 ps
# (runs/top_repair_1.rst).
if {[info exists repair_rounds] && $repair_rounds > 1} {
    global_route -congestion_iterations 30 -verbose
    estimate_parasitics -global_routing
    refresh_port_budgets constraints/$design.flow.sdc
    report_stage global_route_second
    repair_and_reroute
    end_incremental_route $reports/congestion_second.rpt
}

# LAST SLEW REPAIR
# The incremental route after the repair lengthens some of the nets that it
# reroutes. On the top two u_gather nets then broke the slew limit at 37
# pins (runs/top_fixes_1.rst), so slew and load are repaired once more on
# the routed estimate, and the nets that changed are rerouted. That repair
# and its route took hold from -2.2 ps to -16.9 ps fast and -25.2 ps slow at
# the top's ingress inputs (run E of runs/top_fixes_3.rst), so hold is
# repaired after it too.
if {[info exists slew_margin]} {
    estimate_parasitics -global_routing
    refresh_port_budgets constraints/$design.flow.sdc
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {$timing_repair} {
        repair_timing -hold -hold_margin $hold_margin
    }
    global_route -start_incremental
    detailed_placement
    end_incremental_route $reports/congestion_slew.rpt
}

# HOLD BUFFERS WHOSE NEED HAS GONE
# Each fresh and incremental route reroutes clock nets, and the clock pins
# move. In run I of runs/top_fixes_4.rst hold at u_gather/g_bank[3]'s SRAM
# pins read -96.4 ps fast at the first routed estimate and was repaired
# there; at the end of the stage the path from
# u_frontier/g_store[1].u_bitmap/test_data[0] to that SRAM's write data
# missed setup by 128.7 ps through three hold buffers (169 ps), while hold at
# the same pin passed by 173.1 ps fast. At the top, each path with less
# setup slack than the setup margin gives up its first hold buffer whose
# output keeps three times the buffer's fast delay over the hold margin
# (the output's worst hold slack over both corners), one buffer a path a
# pass (trim_hold_buffers, flow/lib/backend.tcl). The buffers go inside an
# incremental session of the global router, which stops the tool otherwise
# (a segmentation fault in GlobalRouter::removeNet). Setup is then repaired
# once more, and the hold passes below read hold again.
if {$::env(LEVEL) eq "spmv_engine" && $timing_repair} {
    estimate_parasitics -global_routing
    refresh_port_budgets constraints/$design.flow.sdc
    global_route -start_incremental
    puts [format "HOLD TRIM: %d hold buffers taken out" [trim_hold_buffers $setup_margin $hold_margin $hold_trim_passes]]
    detailed_placement
    end_incremental_route $reports/congestion_trim.rpt
    estimate_parasitics -global_routing
    refresh_port_budgets constraints/$design.flow.sdc
    report_stage global_route_trim
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
    restore_clock_masters
    global_route -start_incremental
    detailed_placement
    end_incremental_route $reports/congestion_trim_setup.rpt
}

# LAST HOLD PASSES
# Each incremental route reroutes the nets that the repair and the
# legalisation touched, clock nets among them. In run H of
# runs/top_fixes_4.rst the last hold repair left three endpoints to repair,
# and after the incremental route that followed it hold read -24.6 ps fast,
# between two u_distributor registers whose clocks sat 38 ps apart at the
# slow corner (5 ps in run G). The stage's register spread rose from 110.9
# to 133.4 ps over its last two repairs (run G, from the same tree: 105.7
# to 77.7 ps). At the top, hold is therefore read again on the new estimate
# and repaired, with its own incremental route, until it passes or two
# passes have run; each pass touches fewer nets than the one before.
if {$::env(LEVEL) eq "spmv_engine" && $timing_repair} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        estimate_parasitics -global_routing
        refresh_port_budgets constraints/$design.flow.sdc
        set worst_hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], \
            [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
        puts [format "HOLD PASS %d: worst hold %.1f ps before repair" $pass $worst_hold]
        if {$worst_hold >= 0} {
            break
        }
        repair_timing -hold -hold_margin $hold_margin
        global_route -start_incremental
        detailed_placement
        end_incremental_route $reports/congestion_hold_$pass.rpt
    }
}
if {[dict size $clock_driver_masters]} {
    restore_clock_masters
}
check_legal_placement
global_connect
check_supply_pins
if {[info exists unbuffered_ports]} {
    ports::check_buffers $unbuffered_ports
}

estimate_parasitics -global_routing
refresh_port_budgets constraints/$design.flow.sdc
check_constraints
# FRESH ROUTE AT THE TOP
# The detailed router follows this route, which stops on any overflow.
if {$::env(LEVEL) eq "spmv_engine"} {
    global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_final.rpt -verbose
    estimate_parasitics -global_routing
    refresh_port_budgets constraints/$design.flow.sdc
}
report_stage global_route
write_db $::env(OUT)/global_route.odb

# Setup must be within route_setup_floor ps here (5% of the period on the
# partition). Detailed routing on a block that misses by more only hides the
# cause.
set slow_setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {$slow_setup < $route_setup_floor} {
    stage_failed [format "setup slack at global route is %.1f ps" $slow_setup]
}
