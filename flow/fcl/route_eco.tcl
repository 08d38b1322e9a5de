source flow/fcl/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/fcl/eco.tcl
set_thread_count $route_thread_count

open_stage 5_2_route {slow fast}
set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
set ::clock_tree_built 1
read_constraints $flow_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# The resizer still needs wire RC for the buffers that it adds (RSZ-0089).
set_parasitics_estimate
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_2_route.spef }
set block [ord::get_db_block]
set start_time [clock seconds]

# HOLD BY THRESHOLD SWAP
# A hold miss of a few picoseconds is repaired first by giving an LVT cell on
# its data path the RVT master, which has the same footprint and pins, so no
# wire changes and the route stays as it is. The swaps are taken back if
# setup at SS would miss.
proc swap_hold_cells {} {
    set swapped {}
    for {set round 0} {$round < 5} {incr round} {
        set path_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} break
        set progress 0
        foreach path_end $path_ends {
            foreach point [lrange [get_property $path_end points] 1 end-1] {
                set cell [get_cells -of_objects [get_property $point pin]]
                set master [get_property $cell ref_name]
                if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} continue
                replace_cell $cell [lindex [get_lib_cells */$twin] 0]
                lappend swapped [list $cell $master]
                set progress 1
                break
            }
        }
        if {!$progress} break
    }
    if {[llength $swapped] > 0 && [get_property [lindex [find_timing_paths -path_delay max] 0] slack] < 0} {
        foreach swap [lreverse $swapped] {
            lassign $swap cell master
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        puts "hold swap: [llength $swapped] swaps taken back, setup would miss"
        return {}
    }
    puts "hold swap: [llength $swapped] cells from LVT to RVT: [lmap swap $swapped {get_full_name [lindex $swap 0]}]"
    return $swapped
}
set hold_swaps [llength [swap_hold_cells]]

# SNAPSHOT
# Each cell's master and place, and each net's pin count, so that the nets
# that the repair touches can be found and rerouted.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
# Only new and resized cells may move in legalization, so every other placed
# cell is locked around it and released after.
global_route -start_incremental
repair_block_timing $routed_margins
global_connect

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
# A net is rerouted when its pin count changed or a cell on it is new,
# resized or moved. Its old wires are removed, and the router makes new ones
# from the incremental guides.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
write_report $report_dir/5_3_eco_nets.txt \
    "route ECO: [dict size $changed] nets rerouted, $added cells added"

# DETAILED ROUTE
# With nothing repaired the routed block is saved as it is, since the router
# would still check every net of the block in its first passes.
if {[dict size $changed] > 0} {
    detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    set result "[count_drc_markers $report_dir/5_3_eco_drc.rpt] markers left"
} else {
    set result "nothing repaired, route kept"
}
write_report $report_dir/5_3_eco_drc.txt "route ECO: $hold_swaps threshold swaps, $result, [expr {[clock seconds] - $start_time}] s"

# CHECKS
check_macros
check_supplies 1
check_constrained

save_stage 5_3_eco

# TIMING
extract_corners $build_dir/5_3_eco.spef {slow fast}
report_stage_timing 5_3_eco {slow fast}
