source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
suppress_message STA 1212
suppress_message STA 1111    ;# arcs that differ between the SS and FF views
suppress_message STA 1140    ;# the register files' one view, read for each corner

load_clocked_stage $::env(OUT)/global_route.odb $macros constraints/$design.flow.sdc {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $::env(OUT)/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $route_end_iteration

# Violations left here are reported and kept, so that sign-off shows them.
set violations [detailed_route_num_drvs]
puts "ROUTE detailed route violations $violations"
write_db $::env(OUT)/route.odb
