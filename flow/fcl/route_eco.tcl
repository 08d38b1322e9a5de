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

# THRESHOLD SWAPS
# A small miss is repaired first by giving a cell the other threshold flavour
# of the same cell: the LVT and RVT masters, the two flavours that the flow
# loads, share footprint and pin shapes (compared in the two libraries' LEF),
# so no wire changes and the route stays as it is. Hold misses get a slower twin on their data path,
# setup misses a faster one, and a slew or capacitance miss gets a faster
# driver. Each kind of swap is taken back whole if it makes the other check
# miss. Buffers, which need new wires, are left for what the swaps can't mend.
#
# OpenSTA drops the parasitics of the nets on a replaced cell, so timing after
# a swap reads too fast until they are read again: the routed parasitics are
# read again after each round of swaps (same pins, same wires).
proc refresh_parasitics {} {
    foreach corner {slow fast} { read_spef -corner $corner $::build_dir/5_2_route.spef }
}

proc vt_twin {master direction} {
    set order {_SL _L _R}
    if {![regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} $master -> base vt]} { return "" }
    set i [lsearch -exact $order $vt]
    set j [expr {$direction eq "slower" ? $i + 1 : $i - 1}]
    if {$j < 0 || $j >= [llength $order]} { return "" }
    return [lindex [get_lib_cells -quiet */$base[lindex $order $j]] 0]
}

proc path_slack {delay} {
    set path_end [lindex [find_timing_paths -path_delay $delay] 0]
    if {$path_end eq ""} { return 1e9 }
    return [get_property $path_end slack]
}

proc swap_cell {cell direction} {
    set master [get_property $cell ref_name]
    set twin [vt_twin $master $direction]
    if {$twin eq ""} { return {} }
    replace_cell $cell $twin
    return [list $cell $master]
}

proc take_back {swaps} {
    foreach swap [lreverse $swaps] {
        lassign $swap cell master
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
}

# Swaps along the paths that miss: delay is min (hold, slower cells) or max
# (setup, faster cells). One cell a path a round, the first that has a twin.
proc swap_on_paths {delay} {
    set direction [expr {$delay eq "min" ? "slower" : "faster"}]
    set other [expr {$delay eq "min" ? "max" : "min"}]
    set other_before [path_slack $other]
    set swapped {}
    for {set round 0} {$round < 8} {incr round} {
        set path_ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} break
        set progress 0
        foreach path_end $path_ends {
            foreach point [lrange [get_property $path_end points] 1 end-1] {
                set swap [swap_cell [get_cells -of_objects [get_property $point pin]] $direction]
                if {$swap eq ""} continue
                lappend swapped $swap
                set progress 1
                break
            }
        }
        if {!$progress} break
        refresh_parasitics
    }
    set other_after [path_slack $other]
    if {[llength $swapped] > 0 && $other_after < 0 && $other_after < $other_before} {
        take_back $swapped
        refresh_parasitics
        puts "$direction swaps: [llength $swapped] taken back, [expr {$delay eq "min" ? "setup" : "hold"}] would miss"
        return {}
    }
    puts "$direction swaps for [expr {$delay eq "min" ? "hold" : "setup"}]: [llength $swapped] cells: [lmap swap $swapped {get_full_name [lindex $swap 0]}]"
    return $swapped
}

# Slew and capacitance violators as report_check_types lists them; each
# violating pin's net gets a faster driver.
proc swap_slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set before [list [path_slack max] [path_slack min]]
    set swapped {}
    foreach name [dict keys $drivers] {
        set swap [swap_cell [get_cells $name] faster]
        if {$swap ne ""} { lappend swapped $swap }
    }
    refresh_parasitics
    set after [list [path_slack max] [path_slack min]]
    foreach b $before a $after {
        if {[llength $swapped] > 0 && $a < 0 && $a < $b} {
            take_back $swapped
            refresh_parasitics
            puts "driver swaps: [llength $swapped] taken back, timing would miss"
            return {}
        }
    }
    puts "driver swaps for slew and capacitance: [llength $swapped] cells: [lmap swap $swapped {get_full_name [lindex $swap 0]}]"
    return $swapped
}

set vt_swaps 0
if {[path_slack max] < 0} { incr vt_swaps [llength [swap_on_paths max]] }
if {[path_slack min] < 0} { incr vt_swaps [llength [swap_on_paths min]] }
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    incr vt_swaps [llength [swap_slew_drivers]]
}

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
# The resizer reads no extracted parasitics here (EST-0027: it falls back to
# wire load models). On the route of commit bfc944d it found one slew miss on
# such a model that the routed parasitics don't show, and its two buffers
# would have cost an incremental route of the whole block. Each repair
# therefore runs only for a miss that timing on the routed parasitics shows.
# (sta::max_fanout_violation_count crashes this OpenROAD, so the violators
# are counted from report_check_types.)
proc violator_count {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}
set misses [dict create \
    electrical [violator_count] \
    setup [expr {[path_slack max] < 0}] hold [expr {[path_slack min] < 0}]]
puts "routed misses after the swaps: $misses"
if {[dict get $misses electrical] > 0} {
    repair_design -slew_margin [dict get $routed_margins slew] -cap_margin [dict get $routed_margins cap]
}
if {[dict get $misses setup]} {
    repair_timing -setup -setup_margin [dict get $routed_margins setup] -repair_tns 100
}
if {[dict get $misses hold]} {
    repair_timing -hold -hold_margin [dict get $routed_margins hold]
}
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
write_report $report_dir/5_3_eco_drc.txt "route ECO: $vt_swaps threshold swaps, $result, [expr {[clock seconds] - $start_time}] s"

# CHECKS
check_macros
check_supplies 1
check_constrained

save_stage 5_3_eco

# TIMING
extract_corners $build_dir/5_3_eco.spef {slow fast}
report_stage_timing 5_3_eco {slow fast}
