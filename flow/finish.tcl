source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl    ;# the partition clock pin that the stage report reads
suppress_message STA 1212
suppress_message STA 1111    ;# arcs that differ between the SS and FF views
suppress_message STA 1140    ;# the register files' one view, read for each corner

# The top finishes from its ECO database (flow/eco.tcl).
set routed $::env(OUT)/route.odb
if {[info exists ::env(ROUTE_DB)]} {
    set routed $::env(ROUTE_DB)
}
load_clocked_stage $routed $macros constraints/$design.flow.sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# FILL
# Plain fillers only, in every flavour so that each gap matches its
# neighbours' implant. Decap cells placed after routing can break spacing to
# the wires above them.
set fillers {}
foreach vt $flavours {
    set tag [dict get $lef_tags $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_legal_placement
global_connect
check_supply_pins
check_grid

# FINAL CHECKS
if {![design_is_routed -verbose]} {
    stage_failed "some nets are not routed"
}

# PORT NET NAMES
# A net that kept a port's name after a port buffer took the port's net is
# renamed, or the netlist writer makes it the port. On run P of
# runs/top_fixes_6.rst the register net fetch_arlen[2] then drove its own
# port buffer from the port, a loop that failed equivalence and gatesim.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net ne "NULL" && $net ne [$term getNet]} {
        set name [string map {[ _ ] _} [$term getName]]_core
        $net rename $name
        puts "NETS [$term getName] inside the block renamed $name"
    }
}

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT)/final.spef
}
report_stage final

# PICTURE
save_image -resolution 0.08 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(OUT)/final.png
