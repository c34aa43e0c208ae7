source flow/lib/platform.tcl
suppress_message STA 1212

# The standard cells' Liberty is read here and never in the grid session,
# so that every cell's power is counted once. Macros and hardened blocks
# have no Liberty here, and the driver gives them their own figures.
read_db $::env(IR_DB)
foreach lib [cell_libs $::env(IR_CORNER)] {
    read_liberty $lib
}
set_kit_rc

# PARASITICS
if {$::env(IR_SPEF) ne ""} {
    tee -variable spef_log "read_spef $::env(IR_SPEF)"
    if {[regexp {WARNING STA-} $spef_log]} {
        stage_failed "$::env(IR_SPEF) does not fit $::env(IR_DB)"
    }
} else {
    puts "IR_POWER parasitics: placement estimate, no SPEF given"
    estimate_parasitics -placement
}

# ACTIVITY
# The scope is the VCD scope whose variables and child scopes carry the most
# of the design's port and instance names. A tie or no match stops the run,
# and the annotation count below judges the rest.
proc design_scope {vcd} {
    set names [dict create]
    foreach port [get_ports *] {
        dict set names [regsub {\[.*$} [get_full_name $port] {}] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [string map {\\ {}} [$inst getName]] 1
    }

    set stream [open $vcd]
    set path {}
    set counts [dict create]
    while {[gets $stream line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            {$scope} {
                set name [string map {\\ {}} [lindex $words 2]]
                if {[dict exists $names $name]} {
                    dict incr counts [join $path /]
                }
                lappend path $name
            }
            {$upscope} {
                set path [lrange $path 0 end-1]
            }
            {$var} {
                set name [regsub {\[.*$} [string trimleft [lindex $words 4] \\] {}]
                if {[dict exists $names $name]} {
                    dict incr counts [join $path /]
                }
            }
            {$enddefinitions} {
                break
            }
        }
    }
    close $stream

    set best {}
    set best_count 0
    set tied 0
    dict for {scope count} $counts {
        if {$count > $best_count} {
            set best $scope
            set best_count $count
            set tied 0
        } elseif {$count == $best_count} {
            set tied 1
        }
    }
    if {$best eq "" || $tied} {
        stage_failed "no single scope of $vcd holds the design ($best_count names at best)"
    }
    puts "IR_POWER scope $best: $best_count port and instance names"
    return $best
}

# The VCD's toggles are read against the mode's clocks.
read_sdc $::env(IR_SDC)
if {$::env(IR_VCD) ne ""} {
    read_vcd -scope [design_scope $::env(IR_VCD)] $::env(IR_VCD)
} else {
    # A vectorless estimate, for trying the grid session out on early
    # databases only. The driver marks every figure from it as such.
    set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
    puts "IR_POWER activity: vectorless, $::env(IR_ACTIVITY) of the clock rate"
}

# TABLE
set table [open $::env(IR_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set unread [dict create]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        puts $table [join [list [get_full_name $inst] $cell 0 0 0 0] \t]
        dict set unread $cell [[[sta::sta_to_db_inst $inst] getMaster] getType]
        continue
    }
    puts $table [join [list [get_full_name $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "vcd"} {
            incr annotated
        }
    }
}
close $table
dict for {cell type} $unread {
    puts "IR_POWER no liberty $cell $type"
}
puts "IR_POWER pins $pins annotated $annotated"
