source flow/fcl/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count

read_db $build_dir/$::env(FILL_FROM).odb

# FILL
# Every row gap takes filler and decap cells, and the taps stay in place.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies 1

save_stage 5_4_fill
