# TIMING REPAIR
# Setup is repaired at the slow corner, the worst of the two loaded, and hold
# at both. Hold buffers go in last, so setup repair cannot undo them.
#
# Before routing, the repair keeps margins against the shift between the
# estimate and extraction. The first full pass measured up to 6.6 ps of hold
# shift at FF (runs/route-margins.rst); with 6 ps of hold, 0 of setup and 10%
# of slew and capacitance, the clean run at 21ec8dd still left three hold
# misses and two buffer repairs to the routed ECO, whose buffers cost an
# incremental route over the whole block (runs/route-time.rst). The margins
# are raised so that the routed ECO has at most threshold swaps to make.
# The routed ECO reads extracted parasitics and repairs with none.
set pre_route_margins {setup 5 hold 10 slew 20 cap 20}   ;# ps, ps, %, %
set routed_margins {setup 0 hold 0 slew 0 cap 0}

proc repair_block_timing {{margins {}}} {
    if {$margins eq ""} { set margins $::pre_route_margins }
    repair_design -slew_margin [dict get $margins slew] -cap_margin [dict get $margins cap]
    repair_timing -setup -setup_margin [dict get $margins setup] -repair_tns 100
    repair_timing -hold -hold_margin [dict get $margins hold]
}
