source flow/fcl/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/fcl/eco.tcl
set_thread_count $thread_count

open_stage 4_cts {slow fast}
set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
set ::clock_tree_built 1
read_constraints $flow_sdc
set_dont_use $dont_use_cells
set_parasitics_estimate
set_routing_layers -signal $signal_layers -clock $clock_layers

# LAYER ADJUSTMENTS
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before_repair {slow fast}

# TIMING REPAIR
# Legalizing the repair buffers and routing their nets undoes part of the
# repair, 10 ps of hold at the fast corner in the first round, so a second
# round follows on the nets as routed.
foreach round {1 2} {
    global_route -start_incremental
    repair_block_timing
    global_connect
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose

# CHECKS
check_macros
check_supplies 1
check_constrained

report_stage_timing 5_1_grt {slow fast}

save_stage 5_1_grt
write_sdc $build_dir/5_1_grt.sdc
