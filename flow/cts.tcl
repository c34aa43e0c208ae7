source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/lib/ports.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
suppress_message STA 1212
suppress_message STA 1111    ;# arcs that differ between the SS and FF views
suppress_message STA 1140    ;# the register files' one view, read for each corner

set sdc constraints/$design.flow.sdc
read_db $::env(OUT)/place.odb
read_corner_libs $macros {slow fast}
read_constraints $sdc
set_kit_rc
set_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# TREE
set detached [detach_macro_clocks $macro_clock_pins]

# Dummy loads are left out because the tree builder finds no layout for the
# inverter that it picks for them (CTS-0118).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter \
    -repair_clock_nets \
    -dont_use_dummy_load

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
balance_gated_branches $clock_gate_window $clock_delay_buffer

# REGISTER FILE CLOCKS
attach_macro_clocks $detached clk $macro_clock_lead $macro_clock_buffer

# LOCKUP CLOCKS
hang_lockups $lockup_pattern $lockup_lead $lockup_window $lockup_reach
detailed_placement
estimate_parasitics -placement
report_stage cts_tree

# TIMING REPAIR
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
foreach mode $repair_modes {
    repair_mode_setup constraints/$design.$mode.sdc $sdc $mode_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_legal_placement
global_connect
check_supply_pins
ports::check_buffers $unbuffered_ports

estimate_parasitics -placement
check_constraints
report_stage cts

write_db $::env(OUT)/cts.odb
