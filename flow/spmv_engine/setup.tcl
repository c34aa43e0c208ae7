# DESIGN
set design spmv_engine
set macros {fakeram_256x64 fakeram7_128x64}
set partition_master spmv_partition

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# SCAN
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_R
set scan_enable scan_enable
set scan_clock top_clk
# The phase counter, the test_mode synchroniser, the scan enable register,
# the withheld-frame flag, their copies for the root gates and scan_frame
# run on the core clock while the
# groups shift, so they stay out of the chains. So does the reset
# synchroniser, whose first stage may feed nothing but the second. The root
# gates take no test enable. Each SRAM wrapper's registered test_mode
# must hold in shift and capture, so it stays out too.
set scan_exclude {u_clock_control/phase* u_clock_control/u_test_mode_sync/* u_clock_control/u_reset_sync/* u_clock_control/scan_enable_q* u_clock_control/frame_withheld* u_clock_control/scan_frame* u_clock_control/gate_* u_clock_control/*/u_icg *test_select*}
set scan_no_end {}
# The top's segment of chain k starts at partition 0's scan_out[k].
set scan_source {u_part0/scan_out[%d]}
set scan_out_enable scan_enable
set scan_column 20                 ;# um

# PLACEMENT
set place_density 0.65
set place_padding 1

# PORT BUFFERS
# Every port but the clock gets a buffer of its own, the constant outputs too.
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered_ports {clk}
# rst_n's port buffer, the three gates, their port buffers, and the buffer for rst_n's other loads
set reset_gate_cells {BUFx6f_ASAP7_75t_SL AND2x4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx2_ASAP7_75t_R}

# ROUTING EFFORT
# Over the partitions the top routes on M7 only. M2 and M3 keep more tracks
# in reserve, as in the partition, but M4 to M7 only 5%: the clock nets may
# use nothing else, and with 15% held back there the global router detoured
# them over the SRAM tiers (runs/top_tree_3.rst). The first pass stops the
# detailed router after 12 passes and keeps what is left for sign-off.
set layer_adjustments {M2 0.55 M3 0.45 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
set route_end_iteration 12
set hold_clock_cells 1             ;# through the repair at global route
set hold_clock_masters 1           ;# the clock net drivers keep their masters there
# TIMING REPAIR
# Setup repair after the tree stalled at -436 ps on the first pass's RTL
# (runs/engine_backend_1.rst). On the current RTL it takes the tree from
# -135.6 to +5.0 ps in six minutes, mostly by threshold swaps
# (runs/top_repair_1.rst).
set route_setup_floor -1000.0      ;# ps, slow corner, at global route
set timing_repair 1
set repair_tns 100                 ;# percent of violating endpoints repaired
set repair_rounds 2                ;# at global route

# Hold is repaired after the tree even while setup repair is off, since most
# hold misses are scan hops between branches of unequal depth.
set hold_repair 1
