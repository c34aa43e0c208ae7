# CORE SIZE
# The core is sized for 53% utilisation at the end of the flow. Cells count
# with their scan twins (SDFHx1 is 0.0729 um2 larger than DFFHQNx1), eight
# lockup latches (0.2187 um2 each) and 5% for the tree, hold buffers and
# repair still to come, which leaves the placed block near 52%. The height is
# fixed by the top's partition band, so the width follows from the area.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
set scan_area [expr {$cell_area + $flops * $scan_allowance + $scan_chains * 0.2187}]
set planned_area [expr {$scan_area * (1.0 + $tree_allowance) + $macro_area}]
set core_width [expr {$planned_area / $core_utilisation / $core_height}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]

# The outline may not grow past the specification's area, so a netlist that
# has grown since the outline was set is placed denser instead.
set die_height [expr {$core_height + 2 * $core_margin}]
set width_limit [expr {floor(($die_area_limit / $die_height - 2 * $core_margin) / 0.054) * 0.054}]
if {$core_width > $width_limit} {
    puts [format "FLOORPLAN core width %.2f um held to %.2f um by the outline" $core_width $width_limit]
    set core_width $width_limit
}
puts [format "FLOORPLAN cells %.1f um2 (%d flops), after scan %.1f, macros %.1f, core %.2f x %.2f um" \
    $cell_area $flops $scan_area $macro_area $core_width $core_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Banks stand on the left and right core edges, flush so that no short row is
# left beside them, with their pins (all on the left edge) facing inward. The
# left ones are mirrored. The visited store takes the bottom of the left edge.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {block name} {
    set master [[$block findInst $name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set banks [instances_of $block $bank_master]
set visited [instances_of $block $visited_master]
if {[llength $banks] != 4 || [llength $visited] != 1} {
    stage_failed "expected 4 $bank_master and 1 $visited_master, found [llength $banks] and [llength $visited]"
}

lassign [macro_size $block [lindex $banks 0]] bank_width bank_height
lassign [macro_size $block $visited] visited_width visited_height

set upper_y [expr {$core_y1 - $bank_height}]
set lower_y [expr {$upper_y - $macro_gap - $bank_height}]
set right_x [expr {$core_x1 - $bank_width}]
place_macro -macro_name [lindex $banks 0] -location [list $core_x0 $upper_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $core_x0 $lower_y] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $right_x $upper_y] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $right_x $lower_y] -orientation R0
place_macro -macro_name $visited -location [list $core_x0 $core_y0] -orientation MY

# Keep cells out of a strip in front of each pin edge, so that the 200-odd M4
# pins of each macro can escape.
foreach name [concat $banks $visited] {
    set box [[$block findInst $name] getBBox]
    if {[[$block findInst $name] getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + [ord::microns_to_dbu [expr {$macro_halo + $pin_keepout}]]}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - [ord::microns_to_dbu [expr {$macro_halo + $pin_keepout}]]}]
    }
    set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $keepout setSoft
}

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# PINS
# Every port sits on the top edge on M5, between the macro columns, facing the
# spine. Buses keep together so that the top can route them as bundles.
set pin_x0 [expr {$core_x0 + $bank_width + $macro_halo}]
set pin_x1 [expr {$core_x1 - $bank_width - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports *] -region "$pin_edge:$pin_x0-$pin_x1"
foreach group {{upd_*} {ctl_*} {res_*} {test_mode scan_en scan_in* scan_out*}} {
    set_io_pin_constraint -group -order -pin_names [get_ports $group]
}

# The positions are refined after the first placement. The constraints stay in the database.
place_pins -random -hor_layers M4 -ver_layers $pin_layer -min_distance 0.192

# TIES
# Synthesis leaves one tie cell per constant. Give each load its own.
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
