# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_R
set clock_sink_cluster 20
set clock_sink_diameter 30

# GATED BRANCHES
set clock_gate_window 25           ;# ps ahead of the registers' mean, slow corner
set clock_delay_buffer BUFx4_ASAP7_75t_R

# REGISTER FILE CLOCKS
# Each register file is clocked this far ahead of the registers that drive
# it, which covers most of its 50 ps input hold. Hold buffers take the rest.
set macro_clock_pins {rclk wclk}
set macro_clock_lead 50            ;# ps, slow corner
set macro_clock_buffer BUFx12_ASAP7_75t_R  ;# the clock pins load 25 fF each

# REPAIR
# Flat timing at the top reads hold 4 to 6 ps worse than the block alone.
# The first routed block kept +4.1 ps of the 10 ps aimed at here, after
# legalisation and detailed routing. Repair aims at 15 to keep those 6 ps.
# Its worst paths at sign-off (-1.3 ps) came from inputs with no port buffer.
set hold_margin 15                 ;# ps
set setup_margin 5                 ;# ps

# An update queue's entry-select net reached 100 loads behind one BUFx10, and
# its routed wire took the far loads to 346 ps against sign-off's 320 ps slew
# limit, which the placement estimate did not show. Repair after the tree
# splits every net above this fanout.
set max_fanout 32

# The shift clock leaves the ports 250 ps from the registers' mean arrival
# (5000 - 4600 - 150) against 370 ps in func, which the flow SDC times. The
# shift SDC gets a setup repair of its own, with room for routing.
set repair_modes {shift}
set mode_setup_margin 20           ;# ps

# LOCKUP CLOCKS
# Sign-off's set of port registers read 28 ps earlier on average than the
# registers that our search finds at the ports (346.8 against 375.3 ps on
# the first routed database of runs/partition_route_5.rst), so the latches
# aim that much ahead of ours.
set lockup_pattern scan_lockup_*
set lockup_lead 25                 ;# ps ahead of the port registers' mean, slow corner
set lockup_window 20               ;# ps around that aim
set lockup_reach 40                ;# um to the leaf driver
