namespace eval scan {}

proc scan::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stage_failed "no cell $name"
    }
    return $master
}

proc scan::excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Replace an instance by one of another master under the same name, keeping
# its place and every connection that the new master has.
proc scan::replace {block inst master} {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    return $twin
}

# Remove a tie cell whose output no longer drives anything.
proc scan::drop_idle_tie {net} {
    if {$net eq "NULL"} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]]} return
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# SWAP
# DFFHQNx* becomes SDFHx* of the same drive and flavour. Both give the
# inverted state on QN, so the functional logic is untouched. Every scan
# enable and every functional clock gate's test enable goes to the scan
# enable net. Excluded gates (the top's root gates) keep their own.
proc scan::swap {scan_enable exclude} {
    set block [ord::get_db_block]
    set enable [$block findNet $scan_enable]
    if {$enable eq "NULL"} {
        stage_failed "no scan enable net $scan_enable"
    }
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $cell -> drive flavour]} continue
        if {[scan::excluded [$inst getName] $exclude]} {
            lappend kept [$inst getName]
            continue
        }
        set twin [scan::replace $block $inst [scan::master SDFHx${drive}_ASAP7_75t_$flavour]]
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[scan::excluded [$inst getName] $exclude]} continue
        set pin [$inst findITerm SE]
        set tie [$pin getNet]
        $pin disconnect
        $pin connect $enable
        scan::drop_idle_tie $tie
        incr gates
    }
    set left 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[regexp {^DFF} $cell] && ![scan::excluded [$inst getName] $exclude]} {
            puts "not scannable: [$inst getName] ($cell)"
            incr left
        }
    }
    puts "SCAN swapped $swapped flops, kept [llength $kept] unscanned, test enable on $gates clock gates"
    if {$left} {
        stage_failed "$left flops have no scan twin"
    }
}

proc scan::pin_net {block name} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# STITCH
# Flops are cut into equal vertical stripes, one a chain. A chain runs down
# the left half of its stripe and back up the right half, so that it starts
# and ends near the top edge, where the scan ports are. Each chain ends in a
# lockup latch that is open while the clock is low, and never on a
# synchroniser's first stage.
# A top level's own segment starts at a hardened block's scan output: source
# then names that pin with %d for the chain, for example u_part0/scan_out[%d].
# With out_enable, each scan output is ANDed with that net, so that it stays
# low outside shift.
# With column_um above zero, the flops are kept together by the cell that
# drives their clock pin (a clock gate before the tree is built). Groups
# follow one another by their mean x, and each group runs up and down in
# columns of that width, so that few scan hops cross between branches.
proc scan::clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

proc scan::order_by_clock_driver {flops column_um} {
    set block [ord::get_db_block]
    set column [ord::microns_to_dbu $column_um]
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [scan::clock_driver [$block findInst [lindex $flop 0]]] $flop
    }
    set ranked {}
    dict for {driver members} $groups {
        set total 0
        foreach flop $members {
            incr total [lindex $flop 1]
        }
        lappend ranked [list [expr {$total / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 $ranked] {
        set keyed {}
        foreach flop [lindex $group 1] {
            set lane [expr {[lindex $flop 1] / $column}]
            set height [expr {$lane % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
            lappend keyed [list $lane $height $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

proc scan::stitch {chains lockup clock exclude no_end report {source ""} {out_enable ""} {column_um 0}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[scan::excluded [$inst getName] $exclude]} continue
        set box [$inst getBBox]
        lappend flops [list [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$column_um > 0} {
        set flops [scan::order_by_clock_driver $flops $column_um]
    } else {
        set flops [lsort -integer -index 1 $flops]
    }
    set total [llength $flops]
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
        stage_failed "no clock net $clock"
    }

    set handle [open $report w]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set stripe [lrange $flops $start [expr {$end - 1}]]
        set start $end
        if {$column_um > 0} {
            set order $stripe
        } else {
            set half [expr {[llength $stripe] / 2}]
            set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
            set up [lsort -integer -index 2 [lrange $stripe $half end]]
            set order [concat $down $up]
        }

        # Move the last flop that may end a chain to the end.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [scan::excluded [lindex $order $last 0] $no_end]} {
            incr last -1
        }
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]

        set port_out [$block findBTerm "scan_out\[$chain\]"]
        if {$source eq ""} {
            set chain_in "scan_in\[$chain\]"
            set port_in [$block findBTerm $chain_in]
            set previous [expr {$port_in eq "NULL" ? "NULL" : [$port_in getNet]}]
        } else {
            set chain_in [format $source $chain]
            set previous [scan::pin_net $block $chain_in]
        }
        if {$previous eq "NULL" || $port_out eq "NULL"} {
            stage_failed "no scan source or output for chain $chain"
        }
        foreach flop $order {
            set inst [$block findInst [lindex $flop 0]]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            }
            set previous [$output getNet]
        }

        set latch [odb::dbInst_create $block [scan::master $lockup] "scan_lockup_$chain"]
        set last [$block findInst [lindex $order end 0]]
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $clock_net
        set out_net [$port_out getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        if {$out_enable eq ""} {
            [$latch findITerm Q] connect $out_net
        } else {
            set enable_net [$block findNet $out_enable]
            if {$enable_net eq "NULL"} {
                stage_failed "no scan output enable net $out_enable"
            }
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $latch_net
            set gate [odb::dbInst_create $block [scan::master AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
            $gate setLocation {*}[$last getLocation]
            $gate setPlacementStatus PLACED
            [$gate findITerm A] connect $latch_net
            [$gate findITerm B] connect $enable_net
            [$gate findITerm Y] connect $out_net
        }

        # SDFH gives the inverted state on QN, so every flop inverts the data.
        puts $handle "chain $chain in $chain_in out scan_out\[$chain\] flops [llength $order] inverted [expr {[llength $order] % 2}] lockup scan_lockup_$chain"
        foreach flop $order {
            puts $handle "  [lindex $flop 0]"
        }
    }
    close $handle
    puts "SCAN stitched $total flops into $chains chains, listed in $report"
}
