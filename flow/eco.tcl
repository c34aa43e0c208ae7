source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
suppress_message STA 1212
suppress_message STA 1111    ;# arcs that differ between the SS and FF views
suppress_message STA 1140    ;# the register files' one view, read for each corner

# The ECO on the routed database changes threshold flavours only. The three
# flavours of a cell share their LEF but for the implant layers, so the wires
# stay as routed and no router is run. Extraction drops the router's patches
# from the database in memory, so the mode that extracts writes only its
# swap list, and the last mode applies every swap to a fresh copy of the
# routed database and writes it.
# The clock step reads the typical corner alone, at which the specification
# bounds the clock pins' slew, in the flow's constraints.
# The spread step, the first, reads the flow's constraints at both corners.
set mode $::env(ECO_MODE)
set swaps_file $::env(OUT)/eco_swaps.tcl
set spef $::env(OUT)/eco.spef
if {$mode eq "clock"} {
    set sdc constraints/$design.flow.sdc
    set corners {typical}
} elseif {$mode eq "spread"} {
    set sdc constraints/$design.flow.sdc
    set corners {slow fast}
} else {
    set sdc constraints/$design.$mode.sdc
    set corners {slow fast}
}
load_clocked_stage $::env(OUT)/route.odb $macros $sdc $corners
set block [ord::get_db_block]
set reports $::env(OUT)/reports
file mkdir $reports

proc swap_master {name master} {
    set inst [[ord::get_db_block] findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        stage_failed "no instance $name or master $master to swap"
    }
    $inst swapMaster $cell
}

proc flavour_base {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc faster_master {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
        return $faster
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
        return $faster
    }
    return ""
}

# The swaps key every cell by its database name. A cell that the tree
# builder named after a net inside a unit, such as
# clkbuf_leaf_12_u_egress\/_06945_, keeps the escaped slash there, while
# the timer calls it clkbuf_leaf_12_u_egress/_06945_; on run L of
# runs/top_fixes_5.rst the clock step therefore could not move the driver of
# the leaf whose two clock pins read 71.9 ps. Names are taken from the
# database object.
proc database_name {cell} {
    return [[sta::sta_to_db_inst $cell] getName]
}

# EARLIER SWAPS
set swaps {}
if {[file exists $swaps_file]} {
    set handle [open $swaps_file]
    set swaps [split [string trim [read $handle]] "\n"]
    close $handle
    foreach line $swaps {
        swap_master {*}[lrange $line 1 end]
    }
    puts "ECO $mode: [llength $swaps] earlier swaps applied"
}

# PARASITICS
# The threshold swaps leave every wire as it is, so one extraction serves
# every mode.
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    set extracted 1
} else {
    set extracted 0
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
# The port budgets count from the register that the SDC picks on the
# extracted wires, as at sign-off, not from the pick made on reading the
# database (flow/lib/backend.tcl). Run J of runs/top_fixes_4.rst was made
# before this.
refresh_port_budgets $sdc

proc eco_figures {label} {
    global mode
    if {$mode eq "clock"} {
        set worst 0.0
        foreach pin [all_registers -clock_pins] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        puts [format "ECO %s %s: worst clock pin slew %.1f ps typical" $mode $label $worst]
        return
    }
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
    set slews [sta::max_slew_violation_count]
    puts [format "ECO %s %s: setup %.1f ps slow, hold %.1f ps fast, %d slew violations" $mode $label $setup $hold $slews]
}

# SNAPSHOT
# Every cell and every pin's net are recorded, so that a move other than a
# threshold swap stops the stage.
set masters [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}
eco_figures before

# SETUP
set eco_setup_margin 5.0           ;# ps

# repair_timing cannot run here: on a routed database read back from disk
# its threshold move calls the global router's callback, which holds no
# routes, and the tool stops (a segmentation fault in
# GRouteDbCbk::instItermsDirty). Each cell on a path within the margin
# moves one flavour faster instead, a pass at a time.
proc swap_paths {margin passes} {
    global masters mode
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin]
        set cells {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                set inst [database_name [get_cells -of_objects $pin]]
                if {[dict exists $masters $inst]} {
                    lappend cells $inst
                }
            }
            # At the top a clock gate at the end of the path moves too: a
            # faster flavour has a shorter setup time on its enable.
            set endpoint [get_property $path endpoint]
            if {$::env(LEVEL) eq "spmv_engine" && ![get_property $endpoint is_port]} {
                set inst [database_name [get_cells -of_objects $endpoint]]
                if {[dict exists $masters $inst] && [string match ICG* [dict get $masters $inst]]} {
                    lappend cells $inst
                }
            }
        }
        set swapped 0
        set root_flavour ""
        foreach inst [lsort -unique $cells] {
            set dbinst [[ord::get_db_block] findInst $inst]
            set faster [faster_master [[$dbinst getMaster] getName]]
            if {$faster ne ""} {
                swap_master $inst $faster
                incr swapped
                if {[is_root_gate $inst]} {
                    regexp {_ASAP7_75t_(R|L|SL)$} $faster -> root_flavour
                }
            }
        }
        set followed [follow_root_gates $root_flavour]
        puts "ECO $mode setup pass $pass: [llength $paths] endpoints within the margin, $swapped cells moved to a faster flavour, $followed root gates followed"
        if {$swapped == 0} {
            break
        }
    }
}

# ROOT GATES
# At the top, the five root gates (the top group's and the four partitions')
# each drive one clock buffer, and a flavour swap moves a gate's output by
# the same few ps whichever it is. When the setup step swaps one of them for
# its enable path, the others follow to the same flavour, so that the top's
# registers and the partitions' keep the balance that the spread and
# partition steps left. On run Q of runs/top_fixes_7.rst the top group's
# gate alone moved from R to L, the top's registers came 18 ps earlier and
# the skew through the hierarchy grew from about 97 to 102.0 ps.
proc is_root_gate {inst} {
    global root_gates
    if {$::env(LEVEL) ne "spmv_engine"} {
        return 0
    }
    set dbinst [[ord::get_db_block] findInst $inst]
    if {![string match ICG* [[$dbinst getMaster] getName]]} {
        return 0
    }
    foreach pattern $root_gates {
        if {[string match $pattern $inst]} {
            return 1
        }
    }
    return 0
}

proc follow_root_gates {flavour} {
    if {$flavour eq ""} {
        return 0
    }
    set order {R 0 L 1 SL 2}
    set followed 0
    foreach dbinst [[ord::get_db_block] getInsts] {
        set inst [$dbinst getName]
        if {![is_root_gate $inst]} continue
        set master [[$dbinst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> was]} continue
        if {[dict get $order $was] < [dict get $order $flavour]} {
            swap_master $inst [flavour_base $master]_ASAP7_75t_$flavour
            incr followed
        }
    }
    return $followed
}

# REGISTER SPREAD
# The global route stage routes the top's clock nets afresh in its second
# round and again in each incremental route, and a trunk net that comes out
# longer makes a whole branch late: in run H of runs/top_fixes_4.rst the
# registers under clkbuf_2_1_0_top_clk_regs reached 917.7 ps against a mean
# of 823.1 ps. Here each clock buffer whose registers all see the clock more
# than spread_window ps after the registers' mean moves one flavour faster,
# the top-most such buffer of a branch only, a pass at a time. A swap stays
# only if hold (worst and total, at both corners) and the total setup miss
# at the slow corner get no worse; the wires stay as routed.
set spread_window 30.0             ;# ps after the mean, slow corner
# The guard above reads the worst and total hold of the flow's constraints,
# which let a path that still passes there go short in a mode. A swap
# therefore also stays only if the registers below it keep
# spread_hold_margin ps of hold at their outputs, or what they had before
# where that was less.
set spread_hold_margin 5.0        ;# ps, worst of both corners

# The worst hold slack of the outputs of the given registers, in ps.
proc output_hold_slack {instances} {
    set worst 1e9
    foreach inst $instances {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

proc clock_buffers_above {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend found $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $found
}

proc timing_guard {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list \
        [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) * 1e12}] \
        [expr {([sta::total_negative_slack_scene_cmd $slow min] + [sta::total_negative_slack_scene_cmd $fast min]) * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
}

proc reduce_spread {window passes} {
    global mode spread_hold_margin
    set block [ord::get_db_block]
    lassign [timing_guard] hold_floor hold_tns_floor setup_tns_floor
    set hold_floor [expr {min(0.0, $hold_floor)}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set mean [mean_register_arrival]
        set below [dict create]
        set below_registers [dict create]
        foreach pin [all_registers -clock_pins] {
            if {[is_macro_pin $pin] || [is_ungated_register_pin $pin]} continue
            set arrival [get_property $pin arrival_max_rise]
            foreach inst [clock_buffers_above [sta::sta_to_db_pin $pin]] {
                dict lappend below [$inst getName] $arrival
                dict lappend below_registers [$inst getName] [$pin instance]
            }
        }
        set late {}
        dict for {name arrivals} $below {
            if {[tcl::mathfunc::min {*}$arrivals] > $mean + $window} {
                lappend late $name
            }
        }
        set swapped 0
        set kept 0
        foreach name $late {
            set inst [$block findInst $name]
            set covered 0
            foreach above [clock_buffers_above [$inst findITerm A]] {
                if {[lsearch -exact $late [$above getName]] >= 0} {
                    set covered 1
                    break
                }
            }
            set was [[$inst getMaster] getName]
            set faster [faster_master $was]
            if {$covered || $faster eq ""} continue
            set registers [dict get $below_registers $name]
            set local_floor [expr {min($spread_hold_margin, [output_hold_slack $registers])}]
            swap_master $name $faster
            lassign [timing_guard] hold hold_tns setup_tns
            if {$hold < $hold_floor || $hold_tns < $hold_tns_floor - 0.1 || $setup_tns < $setup_tns_floor - 0.1
                || [output_hold_slack $registers] < $local_floor} {
                swap_master $name $was
                incr kept
                continue
            }
            set hold_tns_floor [expr {min($hold_tns_floor, $hold_tns)}]
            set setup_tns_floor [expr {min($setup_tns_floor, $setup_tns)}]
            incr swapped
        }
        lassign [register_clock_spread] early latest
        puts [format "ECO %s spread pass %d: %d branches over %.0f ps after the mean, %d moved, %d kept by the timing guard; registers %.1f to %.1f ps" \
            $mode $pass [llength $late] $window $swapped $kept $early $latest]
        if {$swapped == 0} {
            break
        }
    }
}

# Three passes were still moving 20 buffers on run J of
# runs/top_fixes_4.rst; more passes there took the spread from 92.6 to
# 84.3 ps and found nothing more to move in the third of them, so the step
# runs until a pass moves nothing, eight passes at most.
# PARTITION CLOCK PINS
# Skew through the hierarchy counts the partitions' registers against the
# top's. On run L of runs/top_fixes_5.rst partition 0's registers reached
# 866.3 ps, with a mean of 829.2 ps against the top's 782.1 ps, since the
# tree stage's partition clock pin balance left u_part0's pin 20 to 30 ps
# after the others' and the spread step passes over partition pins. A
# partition whose registers' mean (its clock pin plus its own insertion)
# sits more than partition_window ps after the top registers' mean has
# every clock buffer between its root gate and its pin moved one flavour
# faster, under the same timing guard, a pass at a time.
set partition_window 15.0          ;# ps, slow corner

proc speed_partition_clocks {window passes} {
    global mode partition_master partition_clock_pin
    set handle [open $::env(PARTITION_CLOCK)]
    set text [read $handle]
    close $handle
    if {![regexp {register clock mean slow ([0-9.]+) ps} $text -> insertion]} {
        stage_failed "no slow mean clock arrival in $::env(PARTITION_CLOCK)"
    }
    set block [ord::get_db_block]
    lassign [timing_guard] hold_floor hold_tns_floor setup_tns_floor
    set hold_floor [expr {min(0.0, $hold_floor)}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set mean [mean_register_arrival]
        set swapped 0
        set kept 0
        set late {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $partition_master} continue
            set name [$inst getName]
            set partition_mean [expr {[late_arrival $name/$partition_clock_pin] + $insertion}]
            if {$partition_mean <= $mean + $window} continue
            lappend late [format "%s %.1f" $name $partition_mean]
            foreach buffer [clock_buffers_above [$inst findITerm $partition_clock_pin]] {
                set was [[$buffer getMaster] getName]
                set faster [faster_master $was]
                if {$faster eq ""} continue
                swap_master [$buffer getName] $faster
                lassign [timing_guard] hold hold_tns setup_tns
                if {$hold < $hold_floor || $hold_tns < $hold_tns_floor - 0.1 || $setup_tns < $setup_tns_floor - 0.1} {
                    swap_master [$buffer getName] $was
                    incr kept
                    continue
                }
                set hold_tns_floor [expr {min($hold_tns_floor, $hold_tns)}]
                set setup_tns_floor [expr {min($setup_tns_floor, $setup_tns)}]
                incr swapped
            }
        }
        puts [format "ECO %s partition pass %d: top registers' mean %.1f ps; late partitions: %s; %d buffers moved, %d kept by the timing guard" \
            $mode $pass $mean [expr {[llength $late] ? [join $late ", "] : "none"}] $swapped $kept]
        if {$swapped == 0} {
            break
        }
    }
}

if {$mode eq "spread"} {
    reduce_spread $spread_window 8
    speed_partition_clocks $partition_window 2
    eco_figures "after spread"
}

if {$mode ni {clock spread}} {
    swap_paths $eco_setup_margin 3
    eco_figures "after setup repair"
}

# The flow mode reads the spread step's constraints and corners, so the
# partition step runs again there after the setup swaps, which can move the
# clock of the top's registers (a root gate, a clock gate's enable path).
if {$::env(LEVEL) eq "spmv_engine" && $mode eq "flow"} {
    speed_partition_clocks $partition_window 2
    eco_figures "after partition clocks"
}

# SLEW
# The driver of each net that breaks a slew limit moves to a faster flavour,
# twice at most: data pins against the library's limits at the slow corner,
# clock pins against 60 ps at the typical corner.
set clock_pin_slew 60.0            ;# ps

proc swap_net_drivers {pins} {
    global masters
    set drivers {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [database_name [get_cells -of_objects $driver]]
            if {[dict exists $masters $inst]} {
                lappend drivers $inst
            }
        }
    }
    set swapped 0
    foreach inst [lsort -unique $drivers] {
        set faster [faster_master [[[[ord::get_db_block] findInst $inst] getMaster] getName]]
        if {$faster ne ""} {
            swap_master $inst $faster
            incr swapped
        }
    }
    return $swapped
}

proc slew_violators {file} {
    tee -quiet -variable text "report_check_types -max_slew -violators -no_line_splits -scenes slow -max_count 100000"
    set handle [open $file w]
    puts $handle $text
    close $handle
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins {*}[get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
        }
    }
    return $pins
}

proc clock_pins_over {limit} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            lappend pins $pin
        }
    }
    return $pins
}

# A clock driver moves straight to its fastest flavour, and goes back if
# a pin of its net is still over the limit: on probe M of
# runs/top_fixes_5.rst the fastest flavour left u_egress's leaf at 67.6 ps
# and only made its registers 9 ps earlier, which took the register spread
# from 73.5 to 82.2 ps.
proc swap_clock_drivers {pins limit} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set nets [database_name [get_cells -of_objects $driver]] $net
        }
    }
    set swapped 0
    set kept 0
    dict for {name net} $nets {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stage_failed "no instance $name to swap"
        }
        set was [[$inst getMaster] getName]
        set fastest $was
        while {[faster_master $fastest] ne ""} {
            set fastest [faster_master $fastest]
        }
        if {$fastest eq $was} continue
        swap_master $name $fastest
        set over 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {[get_property $load slew_max] > $limit} {
                set over 1
            }
        }
        if {$over} {
            swap_master $name $was
            incr kept
        } else {
            incr swapped
        }
    }
    return [list $swapped $kept]
}

if {$mode eq "clock"} {
    set pins [clock_pins_over $clock_pin_slew]
    lassign [swap_clock_drivers $pins $clock_pin_slew] swapped kept
    puts "ECO $mode slew: [llength $pins] pins over the limit, $swapped drivers moved to their fastest flavour, $kept left as they were since a pin stays over the limit"
}
foreach pass [expr {$mode in {spread clock} ? {} : {1 2}}] {
    set pins [slew_violators $reports/eco_${mode}_slew_$pass.rpt]
    set swapped [swap_net_drivers $pins]
    puts "ECO $mode slew pass $pass: [llength $pins] pins over the limit, $swapped drivers moved to a faster flavour"
}
eco_figures "after slew repair"

# HOLD
# The swaps make paths faster. Each path that then keeps less than
# eco_hold_margin ps of hold, at either corner, has its logic cells moved
# one flavour slower, from the endpoint back, until it passes; a move stays
# only if every path through the cell keeps eco_setup_margin ps of setup, or
# what it had before where that was less. Registers, SRAMs and clock cells
# are left as they are, but for the clock buffers of an SRAM endpoint
# (below).
set eco_hold_margin 2.0            ;# ps

proc slower_master {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
        return $slower
    }
    return ""
}

proc swap_hold_paths {hold_margin setup_margin} {
    global mode
    set block [ord::get_db_block]
    # The timer's path objects do not outlive a swap, so the pins and cells
    # of the paths are read out first.
    set records {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set inst [$block findInst [database_name [get_cells -of_objects $pin]]]
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $net eq "NULL"
                || [$net getSigType] eq "CLOCK"} continue
            lappend cells [list [$inst getName] $pin]
        }
        lappend records [list [get_property $path endpoint] $cells]
    }
    set fixed 0
    set short 0
    set moved 0
    foreach record $records {
        lassign $record endpoint cells
        foreach entry [lreverse $cells] {
            lassign $entry name pin
            while {[get_property $endpoint slack_min] < $hold_margin} {
                set was [[[$block findInst $name] getMaster] getName]
                set slower [slower_master $was]
                if {$slower eq ""} break
                set setup_before [get_property $pin slack_max]
                set hold_before [get_property $endpoint slack_min]
                swap_master $name $slower
                if {[get_property $pin slack_max] < min($setup_margin, $setup_before)
                    || [get_property $endpoint slack_min] <= $hold_before} {
                    swap_master $name $was
                    break
                }
                incr moved
            }
        }
        # At an SRAM whose path has no slower cell left, the buffers that
        # clock that SRAM alone move one flavour faster, from the SRAM up,
        # while the setup and hold totals get no worse.
        set macro_pin [sta::sta_to_db_pin $endpoint]
        set macro [expr {$macro_pin eq "NULL" ? "NULL" : [$macro_pin getInst]}]
        if {[get_property $endpoint slack_min] < $hold_margin && $macro ne "NULL"
            && [string match fakeram* [[$macro getMaster] getName]] && [$macro findITerm clk] ne "NULL"} {
            foreach buffer [clock_buffers_above [$macro findITerm clk]] {
                if {[llength [[[$buffer findITerm Y] getNet] getITerms]] != 2} break
                while {[get_property $endpoint slack_min] < $hold_margin} {
                    set was [[$buffer getMaster] getName]
                    set faster [faster_master $was]
                    if {$faster eq ""} break
                    lassign [timing_guard] hold hold_tns setup_tns
                    set hold_before [get_property $endpoint slack_min]
                    swap_master [$buffer getName] $faster
                    lassign [timing_guard] hold_after hold_tns_after setup_tns_after
                    if {[get_property $endpoint slack_min] <= $hold_before || $hold_tns_after < $hold_tns - 0.1
                        || $setup_tns_after < $setup_tns - 0.1} {
                        swap_master [$buffer getName] $was
                        break
                    }
                    incr moved
                }
            }
        }
        if {[get_property $endpoint slack_min] >= $hold_margin} {
            incr fixed
        } else {
            incr short
        }
    }
    puts "ECO $mode hold: [llength $records] endpoints within $hold_margin ps, $moved moves, $fixed now pass, $short still short"
}

# At the top only, and not in shift: the partition signs off without this
# step, and in shift the step read 451 endpoints within the margin on
# scan-in paths that sign-off does not find short, and its moves left setup
# at -1,408 ps.
if {$::env(LEVEL) eq "spmv_engine" && $mode in {flow capture}} {
    swap_hold_paths $eco_hold_margin $eco_setup_margin
    eco_figures "after hold repair"
}

# What is still short is reported and left for sign-off.
if {$mode ni {clock spread}} {
    report_checks -scenes fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_${mode}_hold.rpt
    report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_${mode}_setup.rpt
}

# CHECK AND RECORD
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        stage_failed "the ECO added $name"
    }
    set master [[$inst getMaster] getName]
    set before [dict get $masters $name]
    if {$master ne $before} {
        if {[flavour_base $master] ne [flavour_base $before]} {
            stage_failed "the ECO resized $name from $before to $master"
        }
        lappend changes [list swap_master $name $master]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set key $name/[[$iterm getMTerm] getName]
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        set was [expr {[dict exists $connections $key] ? [dict get $connections $key] : ""}]
        if {$now ne $was} {
            stage_failed "the ECO moved $key from net '$was' to '$now'"
        }
    }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $masters]} {
    stage_failed "the ECO removed cells"
}
puts "ECO $mode: [llength $changes] threshold swaps"
set handle [open $swaps_file a]
foreach line $changes {
    puts $handle $line
}
close $handle

# DATABASE
if {[info exists ::env(ECO_WRITE)] && $::env(ECO_WRITE)} {
    if {$extracted} {
        stage_failed "the mode that writes the database must not extract"
    }
    write_db $::env(OUT)/route_eco.odb
}
