source flow/fcl/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count

open_stage 3_2_scan slow
set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
read_constraints constraints/func.sdc
set_dont_use $dont_use_cells
set_parasitics_estimate
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports skips scan_en, which function holds by case analysis, so its
# buffer is inserted by name.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_en_input_buffer -net_name scan_en_buffered

# ELECTRICAL REPAIR
repair_design
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros
check_supplies 1
check_constrained

# TIMING
# Slow corner, ideal clocks, placement parasitics.
estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 1 -format summary -digits 1 > $timing_report
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_design_area >> $timing_report
puts [exec cat $timing_report]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $timing_report

save_stage 3_place
