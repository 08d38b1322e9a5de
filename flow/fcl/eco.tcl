# TIMING REPAIR
# Setup is repaired at the slow corner, the worst of the two loaded, and hold
# at both. Hold buffers go in last, so setup repair cannot undo them.
#
# Before routing, the repair keeps the margins that the first full pass
# measured between the estimate and extraction. The routed ECO reads
# extracted parasitics and repairs with none.
set pre_route_margins {setup 0 hold 6 slew 10 cap 10}   ;# ps, ps, %, %
set routed_margins {setup 0 hold 0 slew 0 cap 0}

proc repair_block_timing {{margins {}}} {
    if {$margins eq ""} { set margins $::pre_route_margins }
    repair_design -slew_margin [dict get $margins slew] -cap_margin [dict get $margins cap]
    repair_timing -setup -setup_margin [dict get $margins setup] -repair_tns 100
    repair_timing -hold -hold_margin [dict get $margins hold]
}
