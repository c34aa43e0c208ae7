# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Each group clock is one core clock pulse every 5 ns, from its root gate in
# clock_control: the top's at 0 ns and partition k's at k+1 ns. They are
# created only once the tree is built, because the tree builder stops on
# generated clocks at gate outputs.
set group_clocks {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name shift_top -source [get_ports clk] -edges {1 2 11} \
        [get_pins {u_clock_control/u_top_gate/u_icg/GCLK}]
    for {set index 0} {$index < 4} {incr index} {
        set first [expr {3 + 2 * $index}]
        create_generated_clock -name shift_p$index -source [get_ports clk] \
            -edges [list $first [expr {$first + 1}] [expr {$first + 10}]] \
            [get_pins "u_clock_control/g_partition_gate\\\[$index\\\].u_gate/u_icg/GCLK"]
    }
    set group_clocks [get_clocks {shift_top shift_p*}]
    set_clock_uncertainty -setup 150 $group_clocks
    set_clock_uncertainty -hold 8 $group_clocks
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# MODE
# Shift: test_mode is high throughout, and scan_en is left free.
set_case_analysis 1 [get_ports test_mode]

# The test_mode synchroniser's output follows the port two edges later, and
# the port is held high for the whole test, so the output is held too.
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode_sync] -filter "direction == output"]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The functional ports keep their budgets against the top's group clock,
# which clocks their registers in shift.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
if {[llength $group_clocks]} {
    set top_group [at_mean_arrival shift_top]
    set last_group [at_mean_arrival shift_p3]
} else {
    set top_group $core
    set last_group $core
}

set edge_inputs [get_ports {edge_tvalid edge_tdata[*] edge_tlast}]
set_input_delay {*}$top_group -max 400 $edge_inputs
set_input_delay {*}$top_group -min 0 $edge_inputs
set_output_delay {*}$top_group -max 400 [get_ports edge_tready]
set_output_delay {*}$top_group -min 0 [get_ports edge_tready]

set result_outputs [get_ports {result_tvalid result_tdata[*] result_tlast}]
set_input_delay {*}$top_group -max 400 [get_ports result_tready]
set_input_delay {*}$top_group -min 0 [get_ports result_tready]
set_output_delay {*}$top_group -max 400 $result_outputs
set_output_delay {*}$top_group -min 0 $result_outputs

set fetch_outputs [get_ports {fetch_arvalid fetch_araddr[*] fetch_arlen[*] fetch_arid[*]}]
set_input_delay {*}$top_group -max 500 [get_ports fetch_arready]
set_input_delay {*}$top_group -min 0 [get_ports fetch_arready]
set_output_delay {*}$top_group -max 500 $fetch_outputs
set_output_delay {*}$top_group -min 0 $fetch_outputs

# Chain j enters partition 3 first and leaves from the top's own segment.
set_input_delay {*}$last_group -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$last_group -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$top_group -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$top_group -min 0 [get_ports {scan_out[*]}]

# scan_en and scan_frame belong to clock_control, which runs on the core clock.
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 2500 [get_ports scan_frame]
set_output_delay {*}$core -min 0 [get_ports scan_frame]

# RESET
# rst_n is a synchronous input: the controller drives it from a register on
# clk, like the stream ports, and every path from it is timed under its
# input delay.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# The raw reset gates the three handshakes through one AND2 at each pin. The
# interface has each of them low in every cycle in which rst_n is low, from
# the first, and a unit counts a handshake up to the first edge that samples
# rst_n low, so each pin must be low within its port budget at that edge.
# The bound is one period with the 400 ps input delay counted in, which
# leaves 200 ps inside for edge_tready and result_tvalid and 100 ps for
# fetch_arvalid.
#
# The input delay starts at the registers' mean clock arrival, which
# -ignore_clock_latency does not take out, so both bounds add that arrival.
# With both corners loaded the slow corner's mean is taken.
if {[catch {mean_clock_arrival clk} reset_reference]} {
    set reset_reference [mean_clock_arrival clk slow]
}
set_max_delay [expr {1000 + $reset_reference}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {edge_tready result_tvalid fetch_arvalid}]

# The reset synchroniser's first stage samples rst_n like any register, in
# one cycle from the same reference.
set_max_delay [expr {1000 + $reset_reference}] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_clock_control/u_reset_sync/first*/D}]

# SCAN ENABLE
# clock_control loads scan_en into its scan enable register only in
# partition 3's slot, once every five core cycles, and the tester changes
# scan_en only between that slot and the top's next pulse. The assertion
# scan_enable_slot in clock_control covers this.
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]    ;# hold stays on the launch edge

# After the scan enable register changes, clock_control withholds every group
# pulse for one frame, so each group sees the new value two of its own
# frames later. The assertions scan_enable_slot and scan_enable_withheld in
# clock_control cover this.
if {[llength $group_clocks]} {
    # two frames to every group, as above
    set_multicycle_path 2 -setup -from [get_cells {u_clock_control/scan_enable_q*}] -to $group_clocks
    # The hold check moves back one group period, to the last group edge
    # before the change.
    set_multicycle_path 1 -hold -end -from [get_cells {u_clock_control/scan_enable_q*}] -to $group_clocks
}

# FRAME MARKER
# scan_frame is launched on the core clock edge of the top's pulse and held
# for the whole frame, so the tester samples it five cycles later, as it does
# scan_out. The assertion scan_frame_edge in clock_control covers this.
set_multicycle_path 5 -setup -from [get_cells {u_clock_control/scan_frame*}] -to [get_ports scan_frame]
set_multicycle_path 4 -hold -from [get_cells {u_clock_control/scan_frame*}] -to [get_ports scan_frame]    ;# hold stays on the launch edge
