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

# MODE
# Functional mode: test logic off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]    ;# no shift in functional mode

# The test_mode synchroniser's output follows the port two edges later, and
# the port is static in functional operation, so the output is held too.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode_sync] -filter "direction == output"]

# clock_control clears its scan enable register while its test_mode copy is
# low, and otherwise loads scan_en, which this mode holds low, so the
# register stays at 0. Its two outputs are held, which also holds scan_out
# low at the port gates. Shift times the register's changes.
set_case_analysis 0 [get_pins -of_objects [get_nets {scan_enable scan_shift}] -filter "direction == output"]

# Scan inputs reach only SI pins, which are not selected while scan_en is low, so they are held.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The partitions' scan inputs are stitched to SI pins alone as well, with
# SE from their scan_en pins through buffers (make scan-inputs-partition),
# and those pins hang on the held scan_enable net.
set_case_analysis 0 [get_pins {u_part*/scan_in[*]}]

# The top's own segment of each chain starts at partition 0's scan_out,
# whose lockup latch follows the partition's chain in every mode. Those nets
# reach only SI pins of flops enabled from the held scan_enable net (make
# scan-inputs-engine), so they are held as well.
set_case_analysis 0 [get_pins {u_part0/scan_out[*]}]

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

# scan_out is gated low by the scan enable and scan_frame is registered, so
# both are timed like the fetch outputs. With the scan enable held, only
# scan_frame has a path.
set test_outputs [get_ports {scan_out[*] scan_frame}]
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# RESET
# rst_n is a synchronous input: the controller drives it from a register on
# clk, like the stream ports, and every path from it is timed under its
# input delay.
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
