source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
suppress_message STA 1212
suppress_message STA 1140    ;# the register files' one view, read for each corner

# One mode and one corner a session, because with both corners loaded the
# fast corner takes the group clocks' source latency from the slow one
# (runs/top_repair_1.rst). Judges a stage's database before the next stage
# is started.
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_clocked_stage $::env(OUT)/$stage.odb $macros constraints/$design.$mode.sdc [list $corner]
if {$stage in {global_route}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
# The SDC picks each port budget's reference register when it is read, and
# the first read saw no wires, so it is read again on the estimate, as the
# global route stage does.
read_constraints constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

set reports $::env(OUT)/reports/modes
file mkdir $reports
set base $reports/${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout cap slew} > $base.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $base.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $base.electrical.rpt

set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "MODE %s %s %s setup %.1f ps (%d endpoints) hold %.1f ps (%d endpoints)" \
    $stage $mode $corner $setup $setup_ends $hold $hold_ends]
