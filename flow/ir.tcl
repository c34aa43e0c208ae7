source flow/lib/platform.tcl

# The units library holds no cell, so analyze_power_grid adds no Liberty
# power of its own and every instance draws exactly what the table gives.
read_db $::env(IR_DB)
read_liberty $::env(IR_UNITS)
set_kit_rc

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set supply $::env(IR_SUPPLY)
set voltage(VDD) $supply
set voltage(VSS) 0.0

# INSTANCE POWER
set table [open $::env(IR_POWER)]
gets $table
set power [dict create]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    dict set power $name $watts
}
close $table

set total 0.0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} {
        lappend missing $name
        continue
    }
    set watts [dict get $power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    dict unset power $name
}
if {[llength $missing] || [dict size $power]} {
    stage_failed "the power table and $::env(IR_DB) differ: [llength $missing] instances without power\
        ([lrange $missing 0 2]), [dict size $power] rows without an instance ([lrange [dict keys $power] 0 2])"
}
puts [format "IR_GRID power %.6e W on %d instances" $total [llength [$block getInsts]]]

# PARTITION FEEDS
# The partition's M6 straps are fed where the top's M7 straps cross them,
# which is where the top's grid puts its M6 to M7 vias. Each partition
# instance of the top sees the M7 straps at its own offset, so each is a
# source set of its own. Vias that miss this database's M6 pins (an older
# abstract) are dropped and counted.
if {$::env(IR_FEED_DB) ne ""} {
    set top_db [odb::dbDatabase_create]
    odb::read_db $top_db $::env(IR_FEED_DB)
    set top_block [[$top_db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    if {[$top_block getDbUnitsPerMicron] != $dbu} {
        stage_failed "$::env(IR_FEED_DB) has another database unit"
    }

    foreach net {VDD VSS} {
        set pins($net) {}
        foreach term [[$block findNet $net] getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M6"} continue
                    lappend pins($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {![llength $pins($net)]} {
            stage_failed "$net has no M6 pin"
        }
    }

    set sets {}
    foreach part [$top_block getInsts] {
        if {[[$part getMaster] getName] ne [$block getName]} continue
        set orient [$part getOrient]
        if {$orient ni {R0 MY}} {
            stage_failed "[$part getName] stands in $orient"
        }
        set outline [$part getBBox]
        set part_name [$part getName]
        lappend sets $part_name
        foreach net {VDD VSS} {
            set feeds {}
            set dropped 0
            foreach swire [[$top_block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
                    if {$orient eq "R0"} {
                        set x [expr {$x - [$outline xMin]}]
                    } else {
                        set x [expr {[$outline xMax] - $x}]
                    }
                    set y [expr {$y - [$outline yMin]}]
                    set on_pin 0
                    foreach pin $pins($net) {
                        lassign $pin x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                            set on_pin 1
                            break
                        }
                    }
                    if {$on_pin} {
                        lappend feeds [format "%.3f, %.3f, %.3f, %.3f" \
                            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $::env(IR_FEED_SIZE) $voltage($net)]
                    } else {
                        incr dropped
                    }
                }
            }
            set feeds [lsort -unique $feeds]
            if {![llength $feeds]} {
                stage_failed "no M6 to M7 via of $net over $part_name lands on a pin of $net"
            }
            set stream [open $::env(IR_WORK)/${part_name}_$net.loc w]
            puts $stream [join $feeds \n]
            close $stream
            puts "IR_GRID feeds $part_name $net [llength $feeds] dropped $dropped"
        }
    }
    if {![llength $sets]} {
        stage_failed "$::env(IR_FEED_DB) holds no instance of [$block getName]"
    }
} else {
    set sets $::env(IR_SOURCE_SETS)
}

# ANALYSIS
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage $voltage($net)
}
foreach net {VDD VSS} {
    foreach source_set $sets {
        tee -variable result "analyze_power_grid -net $net -vsrc $::env(IR_WORK)/${source_set}_$net.loc \
            -voltage_file $::env(IR_WORK)/${source_set}_$net.voltage.csv"
        if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $result -> drop]} {
            stage_failed "no worst drop reported for $net fed from $source_set"
        }
        if {![regexp {Total power\s*:\s+([0-9.eE+-]+)\s*W} $result -> solved]} {
            stage_failed "no total power reported for $net fed from $source_set"
        }
        puts "IR_GRID result $source_set $net $drop $solved"
    }
}
