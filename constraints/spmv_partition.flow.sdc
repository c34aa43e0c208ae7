# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The functional budgets are those of spmv_partition.func.sdc. test_mode,
# scan_en and the scan ports stay free here and are timed at the core clock,
# so that placement and repair see the shift paths too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Shift mode keeps the same 400 ps inside for data ports but carries 150 ps
# of setup uncertainty against 30 here, so the data ports take the other
# 120 ps as outside delay. Hold repair then leaves the shift margin alone.
set data_inputs [get_ports {upd_* ctl_semiring* ctl_mask ctl_visited_clear ctl_sweep_start res_credit*}]
set_input_delay {*}$outside -max 720 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set data_outputs [get_ports {ctl_ready ctl_sweep_done ctl_retired* res_valid* res_vertex* res_value*}]
set_output_delay {*}$outside -max 720 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SCAN ENABLE
# A new scan_en value has two frames of five core cycles before any group
# uses it, because the top withholds every group clock for the frame after
# loading it. The assertions scan_enable_slot and scan_enable_withheld in
# the top's clock_control cover this.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]    ;# hold stays on the launch edge
