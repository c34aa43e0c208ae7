# DESIGN
set design spmv_partition
set macros {fakeregfile_128x64 fakeregfile_64x64}
set bank_master fakeregfile_128x64
set visited_master fakeregfile_64x64

# FLOORPLAN
set core_utilisation 0.53
set core_height 119.88             ;# 444 rows, the partition band less the spine
set core_margin 1.08
set die_area_limit 10050           ;# um2, the specification's outline
set scan_allowance 0.0729          ;# SDFHx1 less DFFHQNx1, per flop
set tree_allowance 0.05            ;# tree, hold and timing repair after placement
set macro_halo 2.0
set macro_gap 4.0
set pin_keepout 3.0
set tap_distance 25

# PINS
set pin_edge top
set pin_layer M5
set port_buffer BUFx2_ASAP7_75t_R
set unbuffered_ports {clk}
set registered_outputs {ctl_ready ctl_sweep_done ctl_retired* res_valid* res_vertex* res_value*}

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# PLACEMENT
set place_density 0.62

# SCAN
set scan_chains 8
set scan_cell_prefix SDFH
set lockup_cell DLLx1_ASAP7_75t_R
set scan_exclude {}
set scan_no_end {}
set scan_enable scan_en
set scan_clock clk
# Track reserve for global routing by layer. The first routed run with 0.25
# everywhere put 81% of the wire on M2 and M3 and left 8,545 violations after
# the detailed router's first pass (runs/partition_route_1.rst).
set layer_adjustments {M2 0.55 M3 0.45 M4 0.15 M5 0.15 M6 0.15}
set route_end_iteration 40
set route_setup_floor -50.0        ;# ps, slow corner, at global route
set timing_repair 1
set repair_tns 100                 ;# percent of violating endpoints repaired
