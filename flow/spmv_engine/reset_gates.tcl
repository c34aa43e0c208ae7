namespace eval reset_gates {}

# RESET GATES
# rst_n reaches edge_tready, result_tvalid and fetch_arvalid through one AND2
# each, and the bound leaves 100 ps inside the block for fetch_arvalid at the
# slow corner. Placed by timing alone, the port buffers stayed BUFx2 and the
# path read 162 ps. The port buffers and gates are sized up, in SLVT, and
# stood at their pins, and rst_n's other loads move behind a buffer of their
# own, so that the path is three lightly loaded cells with almost no wire.
proc reset_gates::site {term inst inward} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set master [$inst getMaster]
    set gap [ord::microns_to_dbu 1.5]
    set step [expr {$inward * [ord::microns_to_dbu 1.0]}]
    if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} {
        # A pin on the notch's vertical edge reaches to the left.
        set x [expr {[$box xMin] - $gap - $step - [$master getWidth]}]
        set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    } else {
        # A pin on the notch's horizontal edge reaches down.
        set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
        set y [expr {[$box yMin] - $gap - $step - [$master getHeight]}]
    }
    $inst setLocation $x $y
}

proc reset_gates::place {input_buffer gate output_buffer fanout_buffer outputs} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set reset [$block findBTerm rst_n]
    set loads [[$reset getNet] getITerms]
    if {[llength $loads] != 1} {
        stage_failed "rst_n has [llength $loads] loads, expected its port buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    set reset_net [[$buffer findITerm Y] getNet]
    $buffer swapMaster [$db findMaster $input_buffer]
    reset_gates::site $reset $buffer 0

    # GATES AND PORT BUFFERS
    set gate_pins {}
    foreach name $outputs {
        set term [$block findBTerm $name]
        set driver [ports::driver [$term getNet]]
        if {$driver eq ""} {
            stage_failed "$name has no driver"
        }
        set port_buffer [$driver getInst]
        # Timing-driven placement may have left repeaters between the gate
        # and the port buffer. They go.
        set and [[ports::driver [[$port_buffer findITerm A] getNet]] getInst]
        while {[ports::is_repeater $and]} {
            set repeater $and
            set and [[ports::driver [[$repeater findITerm A] getNet]] getInst]
            set inner_net [[$repeater findITerm Y] getNet]
            [$port_buffer findITerm A] disconnect
            [$port_buffer findITerm A] connect [[$repeater findITerm A] getNet]
            if {[llength [$inner_net getITerms]] == 1} {
                odb::dbInst_destroy $repeater
                odb::dbNet_destroy $inner_net
            } else {
                stage_failed "repeater [$repeater getName] before $name has other loads"
            }
        }
        if {![string match AND2* [[$and getMaster] getName]]} {
            stage_failed "$name is driven through [[$and getMaster] getName], expected an AND2"
        }
        set gate_pin ""
        foreach pin {A B} {
            if {[[$and findITerm $pin] getNet] eq $reset_net} {
                set gate_pin [$and findITerm $pin]
            }
        }
        if {$gate_pin eq ""} {
            stage_failed "the gate of $name does not take rst_n from its port buffer"
        }
        lappend gate_pins $gate_pin
        $port_buffer swapMaster [$db findMaster $output_buffer]
        $and swapMaster [$db findMaster $gate]
        reset_gates::site $term $port_buffer 0
        reset_gates::site $term $and 1
        puts "RESET $name: [$and getName] and [$port_buffer getName] at the pin"
    }

    # OTHER LOADS
    set others {}
    foreach iterm [$reset_net getITerms] {
        if {[$iterm getInst] eq $buffer || [lsearch -exact $gate_pins $iterm] >= 0} continue
        lappend others $iterm
    }
    set fanout [odb::dbInst_create $block [$db findMaster $fanout_buffer] reset_fanout_buffer]
    set fanout_net [odb::dbNet_create $block reset_fanout]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $fanout_net
    }
    [$fanout findITerm A] connect $reset_net
    [$fanout findITerm Y] connect $fanout_net
    $fanout setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
    $fanout setPlacementStatus PLACED
    puts "RESET [llength $others] other loads of rst_n behind [$fanout getName]"
}
