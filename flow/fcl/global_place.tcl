source flow/fcl/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count

open_stage 2_3_spares slow
read_constraints constraints/func.sdc
set_dont_use $dont_use_cells
set_parasitics_estimate
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $global_padding_sites -pad_right $global_padding_sites

# Timing-driven placement keeps the buffers of its own repair, so they are
# tied to the supplies here.
global_connect

save_stage 3_1_global
