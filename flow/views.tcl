source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
suppress_message STA 1212

set view $::env(VIEW)
# A top can start from views of an earlier stage of the block (VIEW_STAGE,
# cts for one), timed from placement estimates instead of the final SPEF.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views [expr {$stage eq "final" ? "$::env(OUT)/views" : "$::env(OUT)/views_$stage"}]
file mkdir $views
read_db $::env(OUT)/$stage.odb

# NETLIST WITH SUPPLIES
# The same netlist as final.v, with every cell's VDD and VSS connected, for
# the chip's LVS and power-aware simulation.
if {$view eq "netlist"} {
    write_verilog -include_pwr_gnd $views/${design}_power.v
    exit
}

# ABSTRACT
# Every layer that the block uses is blocked whole, so the top routes over
# the partition on M7 only.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# TIMING VIEW
# One corner a session, or the fast view takes the slow clock to output.
# The clock port loses its driving cell here, because write_timing_model
# counts that cell's delay into every arc. The flow SDC leaves test_mode and
# scan_en free, so the scan arcs are kept.
set handle [open constraints/$design.flow.sdc]
set constraints [read $handle]
close $handle
if {![regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
    stage_failed "no set_driving_cell on all_inputs in constraints/$design.flow.sdc"
}
set view_sdc $views/${design}_$view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle

read_corner_libs $macros [list $view]
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $::env(OUT)/final.spef
} else {
    set_kit_rc
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
puts "VIEWS $views/${design}_$view.lib written"

# The registers' mean clock arrival from the clock pin, which a top balances
# its own registers to.
set handle [open $views/${design}_${view}_clock.txt w]
puts $handle [format "register clock mean %s %.1f ps" $view [mean_register_arrival]]
close $handle
