# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_R
set clock_sink_cluster 20
set clock_sink_diameter 30
# The tree builder's own latency balance stacks about 150 ps of delay
# buffers ahead of the register tree, but without it the leaf balance left
# the registers 390 ps apart (run G of runs/top_tree_3.rst).
set clock_insertion_balance 1
# Buffers every 50 um along the tree's long nets took the spread at the
# tree stage from 82.2 to 55.7 ps (run D1 of runs/top_fixes_2.rst).
set clock_tree_options {-distance_between_buffers 50}
# Sinks farther than this from their driver get repeaters (cts.tcl).
set clock_reach 60                 ;# um
set clock_reach_group 30           ;# um across, sinks that share repeaters
# A flip-flop whose driver reaches it only across a macro grown by this much
# moves to a clear net of the same root (cts.tcl). It is the floorplan's
# macro halo: two halos that meet leave a channel without cells.
set clock_macro_halo 2.0           ;# um
# ... and to a net whose mean clock arrival lies within this of its own
# net's. The register tree's leaves spread over about 75 ps before the leaf
# balance evens them (run Q of runs/top_fixes_7.rst), while the gate tree's
# leaves, of the same root, come about 150 ps earlier. With 15 ps, the
# tree stage of run R found no net for the four registers of
# clknet_leaf_13_top_clk_regs.
set clock_rehang_window 50         ;# ps, slow corner

# GATED BRANCHES
# Functional clock gates behind the top group's gate are balanced as in the
# partition. The five root gates in clock_control are left alone.
set clock_gate_window 25           ;# ps ahead of the registers' mean, slow corner
set clock_delay_buffer BUFx4_ASAP7_75t_R
set root_gates {u_clock_control/*}
set gate_enable_registers {u_clock_control/gate_*}
set gate_enable_register_count 5
set scan_enable_register {u_clock_control/scan_enable_q*}
set scan_frame_register {u_clock_control/scan_frame*}
set scan_frame_reach 80            ;# um
set scan_frame_window 15           ;# ps, slow corner, early side of the aim
set ungated_registers {u_clock_control/phase* u_clock_control/u_test_mode_sync/* u_clock_control/scan_enable_q*
    u_clock_control/frame_withheld* u_clock_control/scan_frame* u_clock_control/gate_*}

# LEAVES
# Leaf drivers ahead of the late end of the register arrivals are delayed
# towards it, so that the spread is what one leaf cluster holds.
set leaf_quantile 0.95
set leaf_window 15                 ;# ps, slow corner
set leaf_delay_buffer BUFx4_ASAP7_75t_R
set leaf_passes 8

# GROUPS
# The top's registers are balanced to the partitions' registers: the
# partition clock pin's arrival plus the partition's own mean insertion,
# from its timing view's clock file.
# The root gates are found as the drivers of top_clk and of each partition's
# clock pin.
set partition_clock_pin clk
set clock_repeater_spacing 80     ;# um, BUFx12 on M5
set partition_pin_window 10        ;# ps, slow corner, between partition clock pins
set top_clock_net top_clk
set group_window 10                ;# ps, slow corner, aim
set group_limit 50                 ;# ps, half the hierarchy's skew target
set group_delay_buffer BUFx4_ASAP7_75t_R
set group_delay_limit 12

# SRAM CLOCKS
# The SRAMs are clocked ahead of the top's registers for their input hold,
# as the partition's register files are.
set macro_clock_masters fakeram*
set macro_clock_pins {clk}
set macro_clock_lead 50            ;# ps, slow corner
set macro_clock_window 15          ;# ps, slow corner, early side of the lead
set macro_clock_buffer BUFx12_ASAP7_75t_R
set macro_clock_root top_clk
set macro_clock_tries 3
# At 0.2 ps a um, run D hung an SRAM on a net 87 um away, whose wire read
# 15 ps with placement estimates and 125 ps (400 ps of slew) after global
# routing (runs/top_tree_3.rst).
set macro_clock_distance_weight 2.0   ;# ps per um
# The tried candidate with the least error plus distance is kept. Keeping
# the least error alone hung four gather SRAMs on a net up to 145 um away
# (run I), and the first global route then spread the registers over
# 135.6 ps, against 87.0 ps with the distance counted (run J of
# runs/top_repair_1.rst).
set macro_clock_keep_by_distance 1

# REPAIR
set hold_margin 10                 ;# ps
set setup_margin 5                 ;# ps
set hold_trim_passes 3             ;# at global route, flow/global_route.tcl

# Slew at global route is repaired to 80% of the limit and load to 90%,
# since 148 pins of the first routed top broke the slew limit at the slow
# corner, most of them on flip-flops and SLVT cells with heavy loads
# (runs/top_eco_1.rst).
set slew_margin 20                 ;# percent
set cap_margin 10                  ;# percent
