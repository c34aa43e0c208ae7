source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/spmv_engine/setup.tcl
source flow/spmv_engine/clock.tcl
suppress_message STA 1212
suppress_message STA 1111    ;# arcs that differ between the SS and FF views
suppress_message STA 1140    ;# the SRAMs' one view, read for each corner

set sdc constraints/$design.flow.sdc
read_db $::env(OUT)/place.odb
read_corner_libs $macros {slow fast}
read_constraints $sdc
set_kit_rc
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# ROOT GATES
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    stage_failed "net [$net getName] has no driving cell"
}

set top_gate [net_driver [$block findNet $top_clock_net]]
set partition_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    lappend partition_gates [$inst getName] [net_driver [[$inst findITerm $partition_clock_pin] getNet]]
}
if {[llength $partition_gates] != 8} {
    stage_failed "expected four partitions, found [expr {[llength $partition_gates] / 2}]"
}
foreach {name gate} $partition_gates {
    puts "CLOCK $name on root gate [$gate getName]"
}
puts "CLOCK top registers on root gate [$top_gate getName]"

# The partitions' own insertion, slow corner.
set handle [open $::env(PARTITION_CLOCK)]
set line [read $handle]
close $handle
if {![regexp {register clock mean slow ([0-9.]+) ps} $line -> partition_insertion]} {
    stage_failed "no slow mean clock arrival in $::env(PARTITION_CLOCK)"
}

# TREE
# An SRAM is hung back on the tree below macro_clock_root, so it must have
# been on that net.
set detached [detach_macro_clocks $macro_clock_pins $macro_clock_masters]
foreach {inst pin net} $detached {
    if {$net ne $macro_clock_root} {
        stage_failed "$inst/$pin is on $net, not on $macro_clock_root"
    }
}
puts "CLOCK [expr {[llength $detached] / 3}] SRAM clock pins taken off the tree"
set insertion_option [expr {$clock_insertion_balance ? {} : {-no_insertion_delay}}]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$insertion_option \
    -sink_clustering_enable \
    -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter \
    -repair_clock_nets \
    -dont_use_dummy_load \
    {*}$clock_tree_options

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK REPEATERS
# The tree builder leaves a net with one sink alone, so a root gate's long
# net to a partition's clock pin is driven by the gate itself. Buffers go on
# the straight line from the driver to the sink, the first beside the
# driver and the last beside the sink, whose pin load is large, at most
# spacing um apart.
proc repeat_clock_net {net buffer_cell spacing tag} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] != 1} {
        stage_failed "net [$net getName] needs one driver and one sink for repeaters"
    }
    set sink [lindex $sinks 0]
    lassign [$driver getAvgXY] found x0 y0
    lassign [$sink getAvgXY] found x1 y1
    set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set count [expr {int(ceil($length / $spacing)) + 1}]

    $sink disconnect
    set current $net
    for {set index 0} {$index < $count} {incr index} {
        set name [string map {\\ {} [ _ ] _ / _ . _} [$net getName]]_${tag}$index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x0 + ($x1 - $x0) * $index / ($count - 1)}] \
            [expr {$y0 + ($y1 - $y0) * $index / ($count - 1)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $current
        set current [odb::dbNet_create $block ${name}_net]
        $current setSigType CLOCK
        [$buffer findITerm Y] connect $current
    }
    $sink connect $current
    return [list $length $count]
}

# Placement's repair_design buffers a root gate's long net to a partition
# with whatever buffers it likes (BUFx4f in SLVT, for one), which the tree
# builder then leaves alone. Those buffers are taken out again, so that the
# repeaters below drive the whole distance.
proc strip_clock_buffers {iterm stop} {
    set removed 0
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            stage_failed "net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        if {$inst eq $stop} break
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [llength [$net getITerms]] != 2} {
            stage_failed "[$inst getName] ($master) stands between [$stop getName] and a partition clock pin"
        }
        set input [[$inst findITerm A] getNet]
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $iterm connect $input
        incr removed
    }
    return $removed
}

# PARTITION CLOCK PINS
foreach {name gate} $partition_gates {
    set pin [[$block findInst $name] findITerm $partition_clock_pin]
    set removed [strip_clock_buffers $pin $gate]
    lassign [repeat_clock_net [$pin getNet] $clock_buffer $clock_repeater_spacing repeater] length count
    puts [format "CLOCK %s clock pin: %d buffers removed, %d repeaters over %.1f um" $name $removed $count $length]
}
estimate_parasitics -placement
foreach {name gate} $partition_gates {
    puts [format "CLOCK %s clock pin slew %.1f ps" $name \
        [get_property [get_pins $name/$partition_clock_pin] slew_max]]
}

# CLOCK REACH
# Routing can make a clock wire far slower than the placement estimate that
# the tree is balanced on, most of all where a sink lies far from its
# driver. Every clock net's sinks farther than clock_reach um from its
# driver are therefore taken in groups of at most clock_reach_group um
# across, and each group gets repeaters on the straight line from the driver
# to its centre, one for each clock_reach um after the first. The nets to
# the partitions' clock pins have their own repeaters (above) and are left
# alone.
proc repeat_far_clock_sinks {reach group_size buffer_cell tag} {
    global partition_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set limit [ord::microns_to_dbu $reach]
    set group_limit [ord::microns_to_dbu $group_size]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set added 0
    set groups 0
    foreach net $nets {
        set driver ""
        set sinks {}
        set skip 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
                if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
                    set skip 1
                }
            }
        }
        if {$driver eq "" || $skip || [string match *repeater* [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] found x0 y0
        set far {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance > $limit} {
                lappend far [list $distance $x $y $iterm]
            }
        }
        set far [lsort -integer -decreasing -index 0 $far]
        set index 0
        while {[llength $far]} {
            lassign [lindex $far 0] distance seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry distance x y iterm
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_limit} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sx 0
            set sy 0
            foreach entry $group {
                incr sx [lindex $entry 1]
                incr sy [lindex $entry 2]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            set length [ord::dbu_to_microns [expr {abs($cx - $x0) + abs($cy - $y0)}]]
            set count [expr {max(1, int(ceil($length / $reach)) - 1)}]
            set current $net
            for {set step 1} {$step <= $count} {incr step} {
                set name [string map {\\ {} [ _ ] _ / _ . _} [$net getName]]_${tag}_${index}_$step
                set buffer [odb::dbInst_create $block $master $name]
                $buffer setLocation [expr {$x0 + ($cx - $x0) * $step / ($count + 1)}] \
                    [expr {$y0 + ($cy - $y0) * $step / ($count + 1)}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $current
                set current [odb::dbNet_create $block ${name}_net]
                $current setSigType CLOCK
                [$buffer findITerm Y] connect $current
                incr added
            }
            foreach entry $group {
                set iterm [lindex $entry 3]
                $iterm disconnect
                $iterm connect $current
            }
            puts [format "CLOCK reach %s: %d sinks %.1f um from %s, %d repeaters" $tag [llength $group] $length \
                [[$driver getInst] getName] $count]
            incr index
            incr groups
        }
    }
    puts "CLOCK reach $tag: $groups groups of far sinks, $added repeaters"
    return $added
}

# SINKS BEHIND A MACRO
# The tree builder clusters sinks by distance alone and does not see the
# macros. A flip-flop is behind a macro when both L-shaped paths from its
# driver cross a macro grown by clock_macro_halo um; two halos that meet
# leave a channel with no cells and few free tracks, and the router goes
# round. Each such flip-flop moves to the nearest other net that drives
# flip-flops and no macro, has the same root and a mean clock arrival
# within window ps of its own net's, and whose driver reaches it clear of
# every macro within clock_sink_diameter um; failing that, to the nearest
# such net at any arrival, since the leaf balance below evens the leaves.
# A flip-flop with no such net stays, and the reach rule below still
# applies to it. Clock gates and
# latches stay on their nets, since the gated branches and the lockups are
# balanced on their own. The drivers are legalised first.
# On run Q of runs/top_fixes_7.rst clknet_leaf_13_top_clk_regs drove 13
# registers beside its driver and 4 registers 42 um away, past a 3.9 um
# channel between two rows of SRAMs. The router went round the SRAM (108 um
# of wire, 26.4 ps where the tree stage estimated 8.3 ps), and the four
# clock pins read 81.6 ps of slew at the typical corner against 60.
proc macro_boxes {halo} {
    set grow [ord::microns_to_dbu $halo]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

# Whether the horizontal (or vertical) segment crosses one of the boxes.
proc segment_blocked {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y0 == $y1} {
            if {$y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
                return 1
            }
        } elseif {$x0 > $bx0 && $x0 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            return 1
        }
    }
    return 0
}

proc path_blocked {boxes x0 y0 x1 y1} {
    set first [expr {[segment_blocked $boxes $x0 $y0 $x1 $y0] || [segment_blocked $boxes $x1 $y0 $x1 $y1]}]
    set second [expr {[segment_blocked $boxes $x0 $y0 $x0 $y1] || [segment_blocked $boxes $x0 $y1 $x1 $y1]}]
    return [expr {$first && $second}]
}

# The net at the head of a clock net's chain of buffers.
proc clock_root_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    stage_failed "clock net [$net getName] has a chain of more than 64 buffers"
}

proc is_flip_flop {master} {
    set name [$master getName]
    return [expr {![$master isBlock] && ([string match *DFF* $name] || [string match SDF* $name])}]
}

proc rehang_blocked_sinks {halo diameter window tag} {
    set block [ord::get_db_block]
    set boxes [macro_boxes $halo]
    set limit [ord::microns_to_dbu $diameter]
    # Each net's mean flip-flop clock arrival, slow corner.
    set totals [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![is_flip_flop [[$iterm getInst] getMaster]]} continue
        dict lappend totals [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
    }
    # Nets that drive flip-flops and no macro, from a buffer.
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![dict exists $totals [$net getName]]} continue
        set driver ""
        set macros 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                incr macros
            }
        }
        if {$driver eq "" || $macros || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set arrivals [dict get $totals [$net getName]]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net $x $y [clock_root_net $net] $mean]
    }
    set moved 0
    set stayed 0
    foreach leaf $leaves {
        lassign $leaf net x0 y0 root mean
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_flip_flop [[$iterm getInst] getMaster]]} continue
            lassign [$iterm getAvgXY] found x y
            if {![path_blocked $boxes $x0 $y0 $x $y]} continue
            set best ""
            foreach span [list $window inf] {
                set best_distance $limit
                foreach other $leaves {
                    lassign $other other_net x1 y1 other_root other_mean
                    if {$other_net eq $net || $other_root ne $root || abs($other_mean - $mean) > $span} continue
                    set distance [expr {abs($x - $x1) + abs($y - $y1)}]
                    if {$distance <= $best_distance && ![path_blocked $boxes $x1 $y1 $x $y]} {
                        set best $other_net
                        set best_distance $distance
                        set best_offset [expr {$other_mean - $mean}]
                    }
                }
                if {$best ne ""} break
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set distance [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
            if {$best eq ""} {
                puts [format "CLOCK behind a macro %s: %s on %s, %.1f um from its driver, no clear net within %.0f um" \
                    $tag $name [$net getName] $distance $diameter]
                incr stayed
                continue
            }
            $iterm disconnect
            $iterm connect $best
            puts [format "CLOCK behind a macro %s: %s from %s (%.1f um) to %s (%.1f um, %+.1f ps)" $tag $name \
                [$net getName] $distance [$best getName] [ord::dbu_to_microns $best_distance] $best_offset]
            incr moved
        }
    }
    puts "CLOCK behind a macro $tag: $moved flip-flops moved, $stayed left"
    return $moved
}

# The sinks that remain farther than reach um from their driver, for the log.
proc report_far_clock_sinks {reach} {
    set limit [ord::microns_to_dbu $reach]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            set distance [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
            if {$distance > $reach} {
                puts [format "CLOCK far sink %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] [$net getName] $distance]
                incr count
            }
        }
    }
    puts "CLOCK $count clock sinks farther than $reach um from their driver"
}

detailed_placement
estimate_parasitics -placement
rehang_blocked_sinks $clock_macro_halo $clock_sink_diameter $clock_rehang_window behind
repeat_far_clock_sinks $clock_reach $clock_reach_group $clock_buffer reach
detailed_placement
estimate_parasitics -placement

# The partitions lie at different distances from their root gates, so their
# clock pins are evened out first: an early partition's gate gets a buffer
# on its clock input while that brings the pin nearer the latest one. The
# group balance below then moves all four together.
set latest 0.0
set settled {}
foreach {name gate} $partition_gates {
    set latest [expr {max($latest, [late_arrival $name/$partition_clock_pin])}]
}
for {set step 0} {$step <= $group_delay_limit} {incr step} {
    set arrivals {}
    foreach {name gate} $partition_gates {
        lappend arrivals $name [late_arrival $name/$partition_clock_pin]
    }
    puts "CLOCK partition clock pins: [join [lmap {name arrival} $arrivals {format "%s %.1f" $name $arrival}] {, }] ps"
    if {$step == $group_delay_limit} break
    set added {}
    foreach {name gate} $partition_gates {
        if {$name ni $settled && $latest - [dict get $arrivals $name] > $partition_pin_window} {
            lappend added $name [delay_clock_pin [$gate findITerm CLK] $group_delay_buffer pin_delay$step]
        }
    }
    if {$added eq {}} break
    estimate_parasitics -placement
    # A buffer that leaves its pin further from the latest than before goes.
    set undone 0
    foreach {name buffer} $added {
        set before [expr {$latest - [dict get $arrivals $name]}]
        set after [expr {abs($latest - [late_arrival $name/$partition_clock_pin])}]
        if {$after >= $before} {
            remove_clock_delay $buffer
            lappend settled $name
            incr undone
        }
    }
    if {$undone} {
        estimate_parasitics -placement
    }
}

# GATED BRANCHES
balance_gated_branches $clock_gate_window $clock_delay_buffer $root_gates

# SRAM CLOCKS
# The SRAMs' clock buffers load the nets they hang on, which made every leaf
# below those nets up to 37 ps later, so they are attached and legalised
# before the leaves are balanced. Their lead is taken from where the leaf
# balance will put the registers, not from today's mean.
set leaf_mean [expr {[register_arrival_quantile $leaf_quantile] - $leaf_window / 2.0}]
set sram_lead [expr {$macro_clock_lead - ($leaf_mean - [mean_register_arrival])}]
attach_macro_clocks $detached $macro_clock_root $sram_lead $macro_clock_buffer $macro_clock_tries $macro_clock_distance_weight \
    $macro_clock_keep_by_distance
detailed_placement
estimate_parasitics -placement

# SRAM clock buffers hung on since the first pass are brought within reach
# before the leaves are balanced.
repeat_far_clock_sinks $clock_reach $clock_reach_group $clock_buffer reach_sram
detailed_placement
estimate_parasitics -placement

# LEAVES
balance_leaves $leaf_quantile $leaf_window $leaf_delay_buffer $leaf_passes $root_gates

# GROUPS
# The later side gets nothing; the earlier side's root gates get buffers on
# their clock input until the top's mean register arrival is within
# group_window of the partitions'.
proc partition_arrival {partition_gates pin insertion} {
    set total 0.0
    foreach {name gate} $partition_gates {
        set total [expr {$total + [late_arrival $name/$pin]}]
    }
    return [expr {$total / ([llength $partition_gates] / 2) + $insertion}]
}

# A buffer that leaves the groups further apart than before is taken out
# again, and the groups stay as they are.
set top [mean_register_arrival]
set partitions [partition_arrival $partition_gates $partition_clock_pin $partition_insertion]
for {set step 0} {$step < $group_delay_limit} {incr step} {
    puts [format "CLOCK groups: top registers %.1f ps, partition registers %.1f ps" $top $partitions]
    set apart [expr {abs($top - $partitions)}]
    if {$apart <= $group_window} break
    set added {}
    if {$top < $partitions} {
        lappend added [delay_clock_pin [$top_gate findITerm CLK] $group_delay_buffer group_delay$step]
    } else {
        foreach {name gate} $partition_gates {
            lappend added [delay_clock_pin [$gate findITerm CLK] $group_delay_buffer group_delay$step]
        }
    }
    estimate_parasitics -placement
    set new_top [mean_register_arrival]
    set new_partitions [partition_arrival $partition_gates $partition_clock_pin $partition_insertion]
    if {abs($new_top - $new_partitions) >= $apart} {
        foreach buffer $added {
            remove_clock_delay $buffer
        }
        estimate_parasitics -placement
        break
    }
    set top $new_top
    set partitions $new_partitions
}
puts [format "CLOCK groups balanced: top registers %.1f ps, partition registers %.1f ps" $top $partitions]
if {abs($top - $partitions) > $group_limit} {
    stage_failed [format "top and partition registers are %.1f ps apart" [expr {$top - $partitions}]]
}

# SRAM CLOCK DELAY
# The leaf and group balance move the registers by up to 150 ps after the
# SRAMs are attached, and the attach cannot always find a net as late as its
# aim near the SRAM. Each SRAM's clock buffer now gets delay buffers on its
# input until its pin is within the window of the lead behind the
# registers' final mean.
set aim [expr {[mean_register_arrival] - $macro_clock_lead}]
set added 0
for {set pass 0} {$pass < $leaf_passes} {incr pass} {
    set delayed 0
    foreach {inst pin net} $detached {
        set arrival [late_arrival $inst/$pin]
        if {$arrival >= $aim - $macro_clock_window} continue
        set buffer [$block findInst [string map {\\ {} [ _ ] _ / _ . _} $inst]_clock]
        if {$buffer eq "NULL"} {
            stage_failed "no clock buffer for $inst"
        }
        delay_clock_pin [$buffer findITerm A] $leaf_delay_buffer macro_delay$pass
        incr delayed
    }
    if {$delayed == 0} break
    incr added $delayed
    estimate_parasitics -placement
}
foreach {inst pin net} $detached {
    puts [format "CLOCK %s at %.1f ps, aim %.1f ps" $inst [late_arrival $inst/$pin] $aim]
}
puts "CLOCK $added delay buffers ahead of early SRAM clocks"

# ROOT GATE ENABLE REGISTERS
# The registers that feed only the root gates' enables go onto the ungated
# leaf of the scan enable register. In shift, sign-off counts clk's port
# registers against the mean of all twelve registers on clk; with the five
# copies on the clock net of the latest root gate, about 390 ps ahead of the
# other seven, that mean fell to 570.9 ps and scan_frame's register
# (734.0 ps) stood 163.2 ps from it (run J of runs/top_fixes_4.rst). On the
# leaf the enables still have half a cycle or more before the root gates'
# clock pins of the next edge, and they are launched after the gates' clock
# pins of the same edge, so hold counts from no later gate either.
set enable_register_pin [[$block findInst [get_full_name [get_cells $scan_enable_register]]] findITerm CLK]
set gate_clock_net [$enable_register_pin getNet]
set moved {}
foreach inst [$block getInsts] {
    if {![string match $gate_enable_registers [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $gate_clock_net
    lappend moved [$inst getName]
    # A tree buffer left without a load goes, with any buffer that fed it alone.
    while {[llength [$old_net getITerms]] == 1} {
        set driver [lindex [$old_net getITerms] 0]
        set buffer [$driver getInst]
        if {![$driver isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} break
        set input_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
}
if {[llength $moved] != $gate_enable_register_count} {
    stage_failed "expected $gate_enable_register_count root gate enable registers, found [llength $moved]"
}
estimate_parasitics -placement
puts [format "CLOCK %d root gate enable registers on %s, clock at %.1f ps, the scan enable register's at %.1f ps" \
    [llength $moved] [$gate_clock_net getName] [late_arrival [lindex $moved 0]/CLK] \
    [late_arrival [get_full_name [get_pins -of_objects [get_cells $scan_enable_register] -filter "name == CLK"]]]]

# SCAN FRAME REGISTER
# scan_frame's register is a port register of two groups: of all port
# registers in func, whose mean is about 120 ps ahead of the ungated leaf,
# and of clk's three in shift, where the scan enable register stays on that
# leaf. It is hung on the ungated clock net that comes nearest the middle of
# the two, so that it is within the port skew limit of both means.
lassign [port_register_arrival] port_registers port_mean
set scan_enable_arrival [late_arrival [get_full_name [get_pins -of_objects [get_cells $scan_enable_register] -filter "name == CLK"]]]
set frame_target [expr {($port_mean + $scan_enable_arrival) / 2.0}]
set frame_register [$block findInst [get_full_name [get_cells $scan_frame_register]]]
set frame_pin [$frame_register findITerm CLK]
lassign [$frame_pin getAvgXY] found frame_x frame_y
set best ""
foreach output [clock_tree_drivers clk] {
    set driver [$output getInst]
    set arrival [late_arrival [$driver getName]/Y]
    lassign [$output getAvgXY] found driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $frame_x) + abs($driver_y - $frame_y)}]]
    if {$distance > $scan_frame_reach} continue
    set score [expr {abs($arrival - $frame_target) + 0.5 * $distance}]
    if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score [$output getNet] $arrival $distance]
    }
}
if {$best eq ""} {
    stage_failed "no ungated clock net within $scan_frame_reach um of [$frame_register getName]"
}
lassign $best score frame_net net_arrival distance
set old_net [$frame_pin getNet]
if {$old_net ne $frame_net} {
    $frame_pin disconnect
    $frame_pin connect $frame_net
}
estimate_parasitics -placement

# The ungated leaf is the latest net of that clock, and the group balance
# can move the port registers past it, so delay buffers make up the rest.
for {set step 0} {$step < $group_delay_limit} {incr step} {
    if {[late_arrival [$frame_register getName]/CLK] >= $frame_target - $scan_frame_window} break
    delay_clock_pin $frame_pin $group_delay_buffer frame_delay$step
    estimate_parasitics -placement
}
puts [format "CLOCK %s on %s at %.1f ps (%.1f um away), aim %.1f ps between the port registers' mean %.1f ps and the scan enable register's %.1f ps" \
    [$frame_register getName] [$frame_net getName] [late_arrival [$frame_register getName]/CLK] $distance \
    $frame_target $port_mean $scan_enable_arrival]

detailed_placement
estimate_parasitics -placement
report_far_clock_sinks $clock_reach
report_stage cts_tree

# TIMING REPAIR
repair_design
if {$timing_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
}
if {$timing_repair || $hold_repair} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_legal_placement
global_connect
check_supply_pins

estimate_parasitics -placement
check_constraints
report_stage cts

write_db $::env(OUT)/cts.odb
