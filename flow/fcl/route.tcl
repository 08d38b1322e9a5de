source flow/fcl/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
set_thread_count $route_thread_count

open_stage 5_1_grt {slow fast}
set ::clock_tree_built 1
read_constraints $flow_sdc

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes drt_iterN.odb in the working directory after each pass, so
# a run that is stopped still leaves its last pass.
set drc_report [file normalize $report_dir/5_2_route_drc.rpt]
set start_dir [pwd]
file mkdir $build_dir/route_passes
cd $build_dir/route_passes
set_debug_level DRT snapshot 1
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
cd $start_dir

write_report $report_dir/5_2_route_drc.txt \
    "detailed route: [count_drc_markers $report_dir/5_2_route_drc.rpt] markers left"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing unless
# the LEF changes.
check_antennas -report_file $report_dir/5_2_antennas.txt

save_stage 5_2_route

# TIMING
# Extraction drops the router's patches, so it runs after the stage is saved.
extract_corners $build_dir/5_2_route.spef {slow fast}
report_stage_timing 5_2_route {slow fast}
