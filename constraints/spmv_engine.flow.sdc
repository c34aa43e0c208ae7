# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set edge_inputs [get_ports {edge_tvalid edge_tdata[*] edge_tlast}]
set_input_delay {*}$outside -max 400 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max 400 [get_ports edge_tready]
set_output_delay {*}$outside -min 0 [get_ports edge_tready]

set result_outputs [get_ports {result_tvalid result_tdata[*] result_tlast}]
set_input_delay {*}$outside -max 400 [get_ports result_tready]
set_input_delay {*}$outside -min 0 [get_ports result_tready]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set fetch_outputs [get_ports {fetch_arvalid fetch_araddr[*] fetch_arlen[*] fetch_arid[*]}]
set_input_delay {*}$outside -max 500 [get_ports fetch_arready]
set_input_delay {*}$outside -min 0 [get_ports fetch_arready]
set_output_delay {*}$outside -max 500 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# test_mode, scan_en and the scan ports stay free here and are timed at the
# core clock, so that placement and repair see the shift paths too. A root
# clock gate whose enable is held high would pass no clock edge in OpenSTA.
# Their earliest arrival is 15 ps early here, a hold margin for the flow's
# repair only: the release top missed shift hold by 1.1 ps at scan_in[0]
# (runs/release_1_0.rst) and run D by 2.0 ps at scan_en (runs/top_fixes_2.rst)
# after hold repair to a 10 ps margin, and these inputs have 2.5 ns of setup
# in shift. The mode SDCs keep 0.
set test_hold_margin 15
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min [expr {-$test_hold_margin}] $test_inputs

# The chains enter partition 3 first. In shift the scan inputs count from
# partition 3's group clock at its root gate, and the partition's flops see
# that clock some 400 ps later, behind the top's repeaters and the
# partition's own tree, so hold at its scan_in pins missed by 292.4 ps on
# the first routed top (runs/top_eco_1.rst). Their earliest arrival counts
# from the same gate output here, so that hold repair sees those paths.
# Counted from partition 3's clock pin, 60 ps were still missing at global
# route (runs/top_fixes_1.rst).
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_clock_control/g_partition_gate\[3\].u_gate/u_icg/GCLK}] \
    -min [expr {-$test_hold_margin}] [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*] scan_frame}]
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# In shift the tester samples scan_out 2500 ps after the top group's edge, and
# the scan enable holds it low in the other modes. Three core cycles less the
# 500 ps output delay give the lockup latches the same 2000 ps after they
# open as the shift mode does. The latches exist once the chains are stitched.
set lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $lockups]} {
    set_multicycle_path 3 -setup -from $lockups -to [get_ports {scan_out[*]}]
    set_multicycle_path 2 -hold -from $lockups -to [get_ports {scan_out[*]}]    ;# hold stays on the launch edge
}

# Hops into a partition's scan_in launch from a lockup latch on the falling
# edge, so with one clock they read as half-cycle paths through the
# partition's 500 ps clock-to-scan_out arc. In shift every group has its own
# clock and the shift mode times these hops against those clocks (3.5 ns
# between neighbouring partitions); in func and capture the scan enable holds
# them. The flow leaves them to the shift mode.
set_false_path -to [get_pins {u_part0/scan_in[*] u_part1/scan_in[*] u_part2/scan_in[*]}]

# The hop from partition 0's lockup latch into the top's own segment reads
# the same way, a half cycle through the 500 ps arc. It was the flow's worst
# setup path on the top (-55.7 ps at run G's global route and -73.4 ps at
# its final stage, runs/top_fixes_3.rst), though no mode times it so: shift
# times it between partition 0's group clock and the top's, and in func and
# capture the scan enable deselects it (make scan-inputs-engine checks that
# these pins reach only scan inputs selected by the scan enable). Setup
# only, so that hold repair still sees the hop.
set_false_path -setup -through [get_pins {u_part0/scan_out[*]}]

# RESET
# rst_n is a synchronous input: the controller drives it from a register on
# clk, like the stream ports, and every path from it is timed under its
# input delay, counted from the same register as in the mode constraints,
# so that the flow repairs the reset synchroniser's hold as sign-off reads it.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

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
# clock_control loads scan_en only once every five core cycles. The
# assertion scan_enable_slot in clock_control covers this.
set_multicycle_path 5 -setup -from [get_ports scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en]    ;# hold stays on the launch edge

# The internal scan enable has two frames (ten core cycles) before any group
# uses a new value, because every group pulse is withheld for the frame after
# it changes. The assertions scan_enable_slot and scan_enable_withheld in
# clock_control cover this.
set_multicycle_path 10 -setup -from [get_cells {u_clock_control/scan_enable_q*}] -through [get_nets {scan_enable scan_shift}]
set_multicycle_path 9 -hold -from [get_cells {u_clock_control/scan_enable_q*}] -through [get_nets {scan_enable scan_shift}]    ;# hold stays on the launch edge
