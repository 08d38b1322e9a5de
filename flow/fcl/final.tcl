source flow/fcl/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
set_thread_count $thread_count

open_stage 5_4_fill {slow fast}
global_connect

# FINAL VIEWS
save_stage 6_final
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# The router's checker over the whole filled block ran out of memory at
# 34 GB, so the rule check is sign-off's drc on the GDS.

# TIMING
# The function constraints, as sign-off reads them, with extracted
# parasitics at both corners.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
extract_corners $build_dir/6_final.spef {slow fast}
report_stage_timing 6_final {slow fast}
write_sdc $build_dir/6_final.sdc
