source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/ports.tcl
source flow/spmv_engine/reset_gates.tcl
source flow/spmv_engine/setup.tcl
suppress_message STA 1212

# The partitions' timing views come from BLOCK_VIEWS_SLOW. The pins were
# placed with the floorplan and stay where they are.
load_stage $::env(OUT)/scan.odb $macros constraints/$design.flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# FIRST PLACEMENT
# A quick placement orders the top's chain segments.
global_placement -skip_io -density $place_density -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
# Each of the eight chains comes out of partition 0 and runs through the
# top's own segment to scan_out, which is held low while the internal scan
# enable is low. Flops behind one clock gate stay together, in columns of
# scan_column um, to keep scan hops off branches of unequal depth.
scan::stitch $scan_chains $lockup_cell $scan_clock $scan_exclude $scan_no_end $::env(OUT)/chains.txt \
    $scan_source $scan_out_enable $scan_column
global_connect
check_supply_pins

# TIMING-DRIVEN PLACEMENT
# Routability-driven too: at 0.75 the column of logic between the SRAM tiers
# and the notch overflowed at first, and the global router's detours there
# made clock nets of 45 to 60 um up to 290 um long (runs/top_tree_3.rst).
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# PORT BUFFERS
ports::buffer_all $port_buffer $unbuffered_ports
reset_gates::place {*}$reset_gate_cells {edge_tready result_tvalid fetch_arvalid}
global_connect

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
ports::check_buffers $unbuffered_ports

check_constraints
report_worst_slack -max
report_tns

write_db $::env(OUT)/place_global.odb
