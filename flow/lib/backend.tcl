# CORNERS
# The register files have a typical view only. It stands in at every corner,
# under the 10% derate that the SDC gives it.
set corner_tags {slow SS typical TT fast FF}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

proc corner_libs {tag} {
    global libdir flavours library_dates
    set files {}
    foreach vt $flavours {
        dict for {group date} $library_dates {
            lappend files $libdir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
        lappend files $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

proc read_corner_libs {macros corners} {
    global libdir corner_tags
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs [dict get $corner_tags $corner]] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macros {
            read_liberty -corner $corner $libdir/$macro.lib
        }
        foreach lib [block_views $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so every stage after it reads the SDC with clock_tree_built set.
proc load_clocked_stage {database macros sdc corners} {
    read_db $database
    read_corner_libs $macros $corners
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set_kit_rc
    set_dont_use_cells
}

# REPORTS
proc report_stage {stage} {
    set reports $::env(OUT)/reports
    file mkdir $reports
    report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set lines [list \
        [format "setup wns slow %.1f ps" [expr {[sta::worst_slack_scene $slow max] * 1e12}]] \
        [format "setup tns slow %.1f ps" [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]] \
        [format "hold wns fast %.1f ps" [expr {[sta::worst_slack_scene $fast min] * 1e12}]] \
        [format "hold wns slow %.1f ps" [expr {[sta::worst_slack_scene $slow min] * 1e12}]] \
        [format "hold tns fast %.1f ps" [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]]]
    lassign [register_clock_spread] early late
    lappend lines [format "register clock slow %.1f to %.1f ps, spread %.1f ps" $early $late [expr {$late - $early}]]
    lappend lines [format "register clock mean slow %.1f ps" [mean_register_arrival]]
    if {[info exists ::partition_master] && [info exists ::env(PARTITION_CLOCK)]} {
        lappend lines [format "partition register clock mean slow %.1f ps" [partition_register_arrival]]
    }
    set handle [open $reports/${stage}_summary.rpt w]
    foreach line $lines {
        puts "STAGE $stage $line"
        puts $handle $line
    }
    close $handle
    tee -file $reports/${stage}_summary.rpt -append {report_design_area}
    tee -file $reports/${stage}_summary.rpt -append {report_clock_skew -scenes slow -digits 1}
    tee -file $reports/${stage}_summary.rpt -append {report_clock_skew -scenes fast -digits 1}
    report_clock_wires $stage $reports/${stage}_clock_wires.rpt
}

# The partitions' registers: each partition's clock pin plus the mean
# insertion of its slow timing view's clock file, averaged over the copies.
proc partition_register_arrival {} {
    set handle [open $::env(PARTITION_CLOCK)]
    set line [read $handle]
    close $handle
    if {![regexp {register clock mean slow ([0-9.]+) ps} $line -> insertion]} {
        stage_failed "no slow mean clock arrival in $::env(PARTITION_CLOCK)"
    }
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} continue
        set total [expr {$total + [late_arrival [$inst getName]/$::partition_clock_pin]}]
        incr count
    }
    if {$count == 0} {
        stage_failed "no $::partition_master instance"
    }
    return [expr {$total / $count + $insertion}]
}

# Placed instances on clock nets: the tree's buffers and gates, and the
# registers and macros that they clock.
proc clock_cells {} {
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                dict set cells $inst 1
            }
        }
    }
    return [dict keys $cells]
}

# CLOCK WIRES
# Each clock net's worst wire delay, driver output to sink input, at the slow
# corner with the parasitics loaded, and its pins' bounding box. With global
# route parasitics a detoured clock net shows here first.
proc report_clock_wires {stage file} {
    set rows {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || $sinks eq {}} continue
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set start [get_property $driver_pin arrival_max_rise]
        lassign [$driver getAvgXY] found x y
        set xs [list $x]
        set ys [list $y]
        set worst 0.0
        set worst_slew 0.0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set wire [expr {[get_property $pin arrival_max_rise] - $start}]
            if {$wire > $worst} {
                set worst $wire
                set worst_slew [get_property $pin slew_max]
            }
        }
        set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        lappend rows [list [$net getName] [llength $sinks] $box $worst $worst_slew]
    }
    set rows [lsort -real -decreasing -index 3 $rows]
    set count 0
    foreach row $rows {
        if {[lindex $row 3] > 20.0} { incr count }
    }
    set handle [open $file w]
    puts $handle "clock net, sinks, pin box half-perimeter (um), worst wire delay (ps), its slew (ps)"
    foreach row $rows {
        puts $handle [format "%-60s %5d %8.1f %8.1f %8.1f" {*}$row]
    }
    close $handle
    if {$rows eq {}} {
        stage_failed "no clock net with a driver and sinks"
    }
    lassign [lindex $rows 0] name sinks box wire slew
    puts [format "STAGE %s clock wires over 20 ps: %d of %d, worst %.1f ps (%s, %.1f um box)" \
        $stage $count [llength $rows] $wire $name $box]
}

# REGISTER FILE CLOCKS
# The tree builder puts macros on a tree of their own, whose arrival bears no
# relation to the registers'. Their clock pins are taken off before the tree
# is built and hung on the register tree afterwards.
proc detach_macro_clocks {pins {masters *}} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string match $masters [[$inst getMaster] getName]]} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            lappend detached [$inst getName] $pin [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    return $detached
}

proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc is_macro_pin {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

# Registers on the ungated core clock belong to no stagger group, so the
# group figures leave them out (a level lists them in ungated_registers).
proc is_ungated_register_pin {pin} {
    if {![info exists ::ungated_registers]} {
        return 0
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    foreach pattern $::ungated_registers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[is_macro_pin $pin] || [is_ungated_register_pin $pin]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Buffers of the tree between the clock port and the clock gates.
proc clock_tree_drivers {root} {
    set block [ord::get_db_block]
    set drivers {}
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUFx* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            lappend drivers $output
            lappend nets [$output getNet]
        }
    }
    return $drivers
}

# Each register file gets a buffer of its own beside its clock pins, fed from
# the tree net that puts the pins closest to lead ps ahead of the registers'
# mean. Wire and buffer delay are not known until the buffer is in, so the
# best candidates (ten unless tries says otherwise) are tried in turn. Each
# um from the candidate's driver counts distance_weight ps against it, since
# a long clock wire's routed delay can be far from its estimate. With
# keep_by_distance the distance also counts in the choice among the tried
# candidates, and not only in their ranking.
proc attach_macro_clocks {detached root lead buffer_cell {tries 10} {distance_weight 0.2} {keep_by_distance 0}} {
    set block [ord::get_db_block]
    set target [expr {[mean_register_arrival] - $lead}]
    set drivers {}
    foreach output [clock_tree_drivers $root] {
        lappend drivers [list $output [late_arrival [[$output getInst] getName]/Y]]
    }
    set macros [dict create]
    foreach {inst pin net} $detached {
        dict lappend macros $inst $pin
    }
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set buffer_delay 40.0
    dict for {inst pins} $macros {
        set macro [$block findInst $inst]
        lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
        set inward [expr {$pin_x < $middle ? 1 : -1}]
        set buffer_x [expr {$pin_x + $inward * [ord::microns_to_dbu 3.0]}]

        set buffer_name [string map {\\ {} [ _ ] _ / _ . _} $inst]_clock
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $buffer_name]
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        set clock_net [odb::dbNet_create $block ${buffer_name}_net]
        $clock_net setSigType CLOCK
        [$buffer findITerm Y] connect $clock_net
        foreach pin $pins {
            [$macro findITerm $pin] connect $clock_net
        }

        set ranked {}
        foreach candidate $drivers {
            lassign $candidate output arrival
            lassign [$output getAvgXY] found x y
            set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            lappend ranked [list [expr {abs($arrival + $buffer_delay - $target) + $distance_weight * $distance}] $output $arrival $distance]
        }
        set best ""
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
            lassign $candidate score output arrival distance
            [$buffer findITerm A] connect [$output getNet]
            estimate_parasitics -placement
            set reached [late_arrival "[$macro getName]/[lindex $pins 0]"]
            set error [expr {abs($reached - $target)}]
            set cost $error
            if {$keep_by_distance} {
                set cost [expr {$error + $distance_weight * $distance}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $output $reached]
                set buffer_delay [expr {$reached - $arrival}]
            }
            if {$error < 5.0 && !$keep_by_distance} break
        }
        lassign $best cost output reached
        [$buffer findITerm A] connect [$output getNet]
        puts [format "CLOCK %s on %s, %.1f ps ahead of the registers' mean" \
            $inst [[$output getInst] getName] [expr {$target + $lead - $reached}]]
    }
    estimate_parasitics -placement
}

# GATED BRANCHES
# Registers behind each clock gate, by the gate's instance name.
proc gated_groups {} {
    set groups {}
    foreach pin [all_registers -clock_pins] {
        if {[is_macro_pin $pin]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set gate ""
        while {$gate eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gate $driver
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$gate ne ""} {
            dict lappend groups [$gate getName] $pin
        }
    }
    return $groups
}

proc earliest_arrival {pins} {
    set early ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
    }
    return $early
}

# The tree builder balances gated branches against the rest only coarsely.
# Each gate whose earliest register leads the registers' mean by more than
# window ps gets up to three buffers in front of its clock pin.
proc balance_gated_branches {window buffer_cell {exclude {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set floor [expr {[mean_register_arrival] - $window}]
    set added 0
    dict for {name pins} [gated_groups] {
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        set gate [$block findInst $name]
        for {set step 0} {$step < 3} {incr step} {
            if {[earliest_arrival $pins] >= $floor} break
            set clock_pin [$gate findITerm CLK]
            set source [$clock_pin getNet]
            set buffer_name [string map {\\ {} [ _ ] _ / _ . _} $name]_delay$step
            set buffer [odb::dbInst_create $block $master $buffer_name]
            lassign [$clock_pin getAvgXY] found x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${buffer_name}_net]
            $net setSigType CLOCK
            $clock_pin disconnect
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $clock_pin connect $net
            incr added
            estimate_parasitics -placement
        }
    }
    puts "CLOCK $added delay buffers ahead of early clock gates"
}

# LEAF BALANCE
# On a wide top the tree builder leaves leaf clusters of one tree over
# 100 ps apart, and the gated branches land wherever their gate sits. Every
# leaf driver whose registers' mean arrival leads the target by more than
# the window gets one more delay buffer on its clock input in each pass.
# The target is a high quantile of the register arrivals, because the
# latest leaves can only be reached by slowing all the others.
proc leaf_groups {} {
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        if {[is_macro_pin $pin]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] $pin
            }
        }
    }
    return $leaves
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc register_arrival_quantile {fraction} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[is_macro_pin $pin]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
}

proc balance_leaves {fraction window buffer_cell passes {exclude {}}} {
    set block [ord::get_db_block]
    set target [register_arrival_quantile $fraction]
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set delayed 0
        dict for {name pins} [leaf_groups] {
            set skip 0
            foreach pattern $exclude {
                if {[string match $pattern $name]} { set skip 1 }
            }
            if {$skip || [mean_arrival $pins] >= $target - $window} continue
            set driver [$block findInst $name]
            set sinks [lmap pin $pins {sta::sta_to_db_pin $pin}]
            set output [[lindex $sinks 0] getNet]
            if {[llength [$output getITerms]] > [llength $sinks] + 1} {
                # The driver also feeds other clock cells: delaying it would
                # delay every leaf below it, so its registers get a delay
                # buffer of their own instead.
                delay_clock_sinks $output $sinks $buffer_cell leaf_split$pass
            } else {
                set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
                if {$input eq "NULL"} {
                    stage_failed "leaf driver $name has no clock input"
                }
                delay_clock_pin $input $buffer_cell leaf_delay$pass
            }
            incr delayed
        }
        if {$delayed == 0} break
        incr added $delayed
        estimate_parasitics -placement
    }
    puts [format "CLOCK %d delay buffers ahead of early leaves, target %.1f ps" $added $target]
}

# LOCKUP CLOCKS
# The scan_out lockup latches are port registers, and sign-off holds port
# registers to 50 ps of their mean arrival. They sit at the pins, where the
# tree's leaves come last. Each latch further than window from its aim
# (lead ahead of the port registers' mean) moves to the ungated clock net, a
# leaf net or the net above one, whose arrival is nearest the aim within
# reach um of its driver.
proc ungated {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 1 }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

proc ungated_leaves {} {
    set leaves {}
    dict for {name pins} [leaf_groups] {
        set driver [[ord::get_db_block] findInst $name]
        set net [[$driver findITerm Y] getNet]
        if {$net eq "NULL" || ![ungated $net]} continue
        dict set leaves [$net getName] [list $driver [mean_arrival $pins]]
        # The net one level up reaches the leaf driver's input a buffer
        # earlier, so it is a candidate too.
        set input [[$driver findITerm A] getNet]
        dict set leaves [$input getName] [list $driver [late_arrival $name/A]]
    }
    return $leaves
}

proc port_register_arrival {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {rst_n test_mode scan_en}} { lappend inputs $port }
    }
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $end] < 0} continue
        lappend pins {*}[get_pins -quiet [file dirname $end]/CLK]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        if {[string first / $start] < 0} continue
        lappend pins {*}[get_pins -quiet [file dirname $start]/CLK]
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
        stage_failed "no port register found"
    }
    return [list [llength $pins] [mean_arrival $pins]]
}

proc hang_lockups {pattern lead window reach} {
    set block [ord::get_db_block]
    lassign [port_register_arrival] port_registers port_mean
    set target [expr {$port_mean - $lead}]
    puts [format "CLOCK %d port registers, mean clock arrival %.1f ps, lockup aim %.1f ps" $port_registers $port_mean $target]
    set leaves [ungated_leaves]
    foreach latch [$block getInsts] {
        if {![string match $pattern [$latch getName]]} continue
        set clock_pin [$latch findITerm CLK]
        set arrival [late_arrival [$latch getName]/CLK]
        if {abs($arrival - $target) <= $window} continue
        lassign [$clock_pin getAvgXY] found x y
        set best ""
        dict for {net_name info} $leaves {
            lassign $info driver mean
            lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
            set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
            if {$distance > $reach} continue
            set score [expr {abs($mean - $target) + 0.5 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $net_name $mean $distance]
            }
        }
        if {$best eq ""} {
            stage_failed "no ungated leaf within $reach um of [$latch getName]"
        }
        lassign $best score net_name mean distance
        set old_net [$clock_pin getNet]
        if {[$old_net getName] eq $net_name} continue
        $clock_pin disconnect
        $clock_pin connect [$block findNet $net_name]
        puts [format "CLOCK %s clock %.1f ps, moved from %s to %s (net arrival %.1f ps, %.1f um)" \
            [$latch getName] $arrival [$old_net getName] $net_name $mean $distance]
    }
    estimate_parasitics -placement
    foreach latch [$block getInsts] {
        if {![string match $pattern [$latch getName]]} continue
        set arrival [late_arrival [$latch getName]/CLK]
        if {abs($arrival - $port_mean) > 50.0} {
            stage_failed [format "%s clock is %.1f ps from the port registers' mean" [$latch getName] [expr {$arrival - $port_mean}]]
        }
    }
}

# Late arrival spread over the registers (clock gates, macros and ungated
# registers aside).
proc register_clock_spread {} {
    set early ""
    set late ""
    foreach pin [all_registers -clock_pins] {
        if {[is_macro_pin $pin] || [is_ungated_register_pin $pin]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$early eq "" || $arrival < $early} { set early $arrival }
        if {$late eq "" || $arrival > $late} { set late $arrival }
    }
    return [list $early $late]
}

# DELAY AHEAD OF A PIN
# One buffer between a clock pin and its net, named after the pin.
proc delay_clock_pin {iterm buffer_cell tag} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set buffer_name [string map {\\ {} [ _ ] _ / _ . _} [$inst getName]]_$tag
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $buffer_name]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    return $buffer
}

# A delay buffer between a clock net and some of its sinks, placed at their
# centre, which takes those sinks over.
proc delay_clock_sinks {net sinks buffer_cell tag} {
    set block [ord::get_db_block]
    set buffer_name [string map {\\ {} [ _ ] _ / _ . _} [$net getName]]_$tag
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $buffer_name]
    set sx 0
    set sy 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sx $x
        incr sy $y
    }
    $buffer setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $new_net
    }
    return $buffer
}

proc remove_clock_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# OTHER MODES
# Setup repair against another mode's own SDC, for paths that the flow SDC
# times more loosely (the shift clock's uncertainty, for one). The flow SDC
# sets no case analysis, so every case value is cleared before it is read
# again, and its clock, budgets and exceptions replace the mode's.
proc repair_mode_setup {mode_sdc flow_sdc margin} {
    read_constraints $mode_sdc
    set_propagated_clock [all_clocks]
    puts [format "MODE %s setup wns slow %.1f ps before repair" [file tail $mode_sdc] \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    repair_timing -setup -setup_margin $margin -repair_tns 100
    puts [format "MODE %s setup wns slow %.1f ps after repair" [file tail $mode_sdc] \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
    foreach port [get_ports *] {
        catch {unset_case_analysis $port}
    }
    read_constraints $flow_sdc
    set_propagated_clock [all_clocks]
}

# PORT BUDGETS ON ROUTED ESTIMATES
# The SDC counts each port budget from the register nearest the mean clock
# arrival, which it picks when it is read. load_clocked_stage reads it before
# any wire exists, so at the top the flow counted the edge_tdata inputs from
# u_gather/access_lanes[0][21] while sign-off counted them from a register
# 124 ps earlier against the beat registers' clock, and hold at those inputs
# was repaired to -7.0 ps slow here but missed by 36.5 ps at sign-off. Read
# on the routed estimate of run G's global route database, the pick moves to
# u_gather/read_row[0][2] and hold reads -35.5 ps (run H of
# runs/top_fixes_4.rst). The SDC is therefore read again on each routed
# estimate that a repair works from, and on the ECO's extraction. The
# partition on record was repaired with the first pick and passes sign-off,
# so it keeps that until it is next rebuilt.
proc refresh_port_budgets {sdc} {
    if {$::env(LEVEL) ne "spmv_engine"} {
        return
    }
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    foreach {key pin} [array get ::clock_arrival::chosen] {
        puts "PORT BUDGETS $key from [get_full_name $pin]"
    }
    array unset ::clock_arrival::chosen
}

# HOLD BUFFERS WHOSE NEED HAS GONE
# Each path with less setup slack than setup_limit ps at the slow corner
# gives up its first hold buffer whose output keeps three times the
# buffer's fast delay over hold_margin ps (the output's worst hold slack
# over both corners), one buffer a path a pass. The caller holds the global
# router in an incremental session. Returns how many went.
proc trim_hold_buffers {setup_limit hold_margin passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        # The hold buffers of each path are listed first: reading a pin's
        # hold slack starts a new search, which frees the paths found here.
        set chains {}
        foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $setup_limit] {
            set chain {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                if {[string match hold* [file tail [get_full_name $cell]]]} {
                    lappend chain $cell
                }
            }
            lappend chains $chain
        }
        set removed {}
        set seen [dict create]
        foreach chain $chains {
            foreach cell $chain {
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set input [get_pins -of_objects $cell -filter "direction == input"]
                set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
                if {[get_property $output slack_min] - 3.0 * $delay >= $hold_margin} {
                    lappend removed $cell
                    break
                }
            }
        }
        if {[llength $removed] == 0} break
        remove_buffers {*}$removed
        incr total [llength $removed]
        puts [format "HOLD TRIM pass %d: %d paths within %.1f ps, %d hold buffers taken out; setup %.1f ps slow, hold %.1f ps fast, %.1f ps slow" \
            $pass [llength $chains] $setup_limit [llength $removed] \
            [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
            [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
            [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]]
    }
    return $total
}
