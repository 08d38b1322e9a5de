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
#
# The routed ECO counts misses on extracted parasitics with no margin, so a
# block without a miss is left as it is. Once a hold miss is found, its
# repair keeps 4 ps: the resizer estimates the nets that it changes from the
# global route, and in the routed ECO's qualification one such net read
# 4.27 fF against 3.15 fF extracted, which hid a -0.7 ps endpoint as +3.0 ps
# (runs/eco-qualification.rst). Setup, slew and capacitance keep none: the
# extraction has gained setup so far.
set pre_route_margins {setup 5 hold 10 slew 20 cap 20}   ;# ps, ps, %, %
set routed_margins {setup 0 hold 4 slew 0 cap 0}

proc repair_block_timing {{margins {}}} {
    if {$margins eq ""} { set margins $::pre_route_margins }
    repair_design -slew_margin [dict get $margins slew] -cap_margin [dict get $margins cap]
    repair_timing -setup -setup_margin [dict get $margins setup] -repair_tns 100
    repair_timing -hold -hold_margin [dict get $margins hold]
}
