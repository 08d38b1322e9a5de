source flow/fcl/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/fcl/eco.tcl
set_thread_count $route_thread_count

open_stage 5_2_route {slow fast}
set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
set ::clock_tree_built 1
set ::routed_eco 1
read_constraints $flow_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_parasitics_estimate
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_2_route.spef }
set block [ord::get_db_block]
set start_time [clock seconds]

# MISSES
# Endpoints that miss setup or hold at each corner, and pins over their slew,
# capacitance or fanout limit, on the parasitics read last. The electrical
# violators are counted from report_check_types, because
# sta::max_fanout_violation_count crashes this OpenROAD.
set miss_kinds {{setup slow} {setup fast} {hold slow} {hold fast} max_slew max_capacitance max_fanout}

proc endpoint_misses {delay corner} {
    set endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path_end slack] >= 0} continue
        dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    }
    return [dict size $endpoints]
}

proc check_violators {check} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc routed_misses {} {
    set misses [dict create]
    foreach kind $::miss_kinds {
        if {[llength $kind] == 2} {
            lassign $kind check corner
            dict set misses $kind [endpoint_misses [expr {$check eq "setup" ? "max" : "min"}] $corner]
        } else {
            dict set misses $kind [check_violators $kind]
        }
    }
    return $misses
}

proc miss_total {misses pattern} {
    set total 0
    dict for {kind count} $misses {
        if {[string match $pattern $kind]} { incr total $count }
    }
    return $total
}

set misses_before [routed_misses]
puts "routed misses: $misses_before"

# THRESHOLD SWAPS
# A small miss is repaired first by giving a cell the other threshold flavour
# of the same cell: the LVT and RVT masters, the two flavours that the flow
# loads, share footprint and pin shapes (compared in the two libraries' LEF),
# so no wire changes and the route stays as it is. Hold misses get a slower
# twin on their data path, setup misses a faster one, and a slew or
# capacitance miss gets a faster driver. Each kind of swap is taken back whole
# if it makes the other check miss. Buffers, which need new wires, are left
# for what the swaps can't mend.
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
if {[miss_total $misses_before "setup *"] > 0} { incr vt_swaps [llength [swap_on_paths max]] }
if {[miss_total $misses_before "hold *"] > 0} { incr vt_swaps [llength [swap_on_paths min]] }
if {[dict get $misses_before max_slew] + [dict get $misses_before max_capacitance] > 0} {
    incr vt_swaps [llength [swap_slew_drivers]]
}
set misses_swapped [expr {$vt_swaps > 0 ? [routed_misses] : $misses_before}]
puts "routed misses after $vt_swaps swaps: $misses_swapped"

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
set changed [dict create]
set resized 0
set added 0
set removed 0
set route_seconds 0
set routed 0

# REPAIR
# Each repair runs only for a kind of miss that the routed parasitics show.
set repair_electrical [expr {[miss_total $misses_swapped "max_*"] > 0}]
set repair_setup [expr {[miss_total $misses_swapped "setup *"] > 0}]
set repair_hold [expr {[miss_total $misses_swapped "hold *"] > 0}]

if {$repair_electrical || $repair_setup || $repair_hold} {
    # The resizer estimates the nets that it changes from the block's own
    # global routes, loaded from the guides in the routed database, and the
    # routed SPEF is read over the estimates for every other net. Without an
    # estimate it falls back to wire load models (EST-0027), which showed a
    # slew miss on the route of commit bfc944d that extraction does not have.
    if {![grt::have_routes]} {
        error "route ECO: $build_dir/5_2_route.odb holds no global-route guides to estimate the repair on"
    }
    global_route -start_incremental
    estimate_parasitics -global_routing
    refresh_parasitics

    if {$repair_electrical} {
        repair_design -slew_margin [dict get $routed_margins slew] -cap_margin [dict get $routed_margins cap]
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin [dict get $routed_margins setup] -repair_tns 100
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin [dict get $routed_margins hold]
    }
    global_connect

    # LEGALIZATION
    # Only new and resized cells may move, so every other placed cell is
    # locked around it and released after.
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
    # resized or moved. Its old wires are removed, and the router makes new
    # ones from the incremental guides.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[dict get $cells_before $name] eq $now} {
            continue
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
            incr resized
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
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
}
write_report $report_dir/5_3_eco_nets.txt \
    "route ECO: [dict size $changed] nets rerouted, $added cells added, $resized resized, $removed removed"

# DETAILED ROUTE
# The router walks every region of the block in its first passes however few
# nets lost their wires, so its time is that of the whole block.
#
# On a routed block the router can stop with DRT-1231 on a pin without an
# access point, on a net that the ECO did not touch. The wires of the nets
# that it names are then removed too, and the route is run once more.
#
# The tree builder gives the clock nets a non-default rule of double spacing.
# Read back from a routed database, their kept wires break that rule at the
# cell pins, against the supply rails on M1 and M2: in the stage's
# qualification the first pass left 3,416 markers on a block that had routed
# clean, 3,356 of their sources on clock nets and 2,979 clock against VDD or
# VSS, on 1,343 of the 1,452 nets with the rule, and the second pass hardly
# lowered them (runs/eco-qualification.rst). The kept wires passed the
# layout rules at sign-off, so the rule is taken off each net whose wires
# are kept while the router runs, and put back after it. A rerouted net
# keeps its rule.
set access_nets {}
set markers 0
set rules_cleared [dict create]
if {[dict size $changed] > 0} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
        dict set rules_cleared [$net getName] [list $net $rule]
        $net setNonDefaultRule NULL
    }
    puts "route ECO: non-default rule taken off [dict size $rules_cleared] nets whose wires are kept"
    set route_start [clock seconds]
    set router_log $report_dir/5_3_eco_droute.log
    utl::teeFileBegin $router_log
    set failed [catch {
        detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    } message]
    utl::teeFileEnd
    if {$failed} {
        set channel [open $router_log]
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {[llength $pins] == 0} { error $message }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\[ \\[ \] \\]} $pin]] }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route ECO: DRT-1231 on $pin, which has no net" }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            if {[dict exists $rules_cleared [$net getName]]} {
                $net setNonDefaultRule [lindex [dict get $rules_cleared [$net getName]] 1]
                dict unset rules_cleared [$net getName]
            }
            lappend access_nets [$net getName]
        }
        puts "route ECO: DRT-1231 on [llength $access_nets] nets, their wires removed: $access_nets"
        detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    }
    set route_seconds [expr {[clock seconds] - $route_start}]
    dict for {name cleared} $rules_cleared { [lindex $cleared 0] setNonDefaultRule [lindex $cleared 1] }
    set routed 1
    set markers [count_drc_markers $report_dir/5_3_eco_drc.rpt]
    set result "$markers markers left"
} else {
    set result "nothing rerouted, route kept"
}
write_report $report_dir/5_3_eco_drc.txt "route ECO: $vt_swaps threshold swaps, $result, [expr {[clock seconds] - $start_time}] s"

# CHECKS
check_macros
check_supplies 1
check_constrained

# TIMING ON THE NEW ROUTE
# Extraction drops the router's patches, so a new route is written before it,
# under a name that make does not take for the stage. Without a new route the
# wires are those of 5_2_route, and its extraction stands.
if {$routed} {
    write_db $build_dir/5_3_eco.unchecked.odb
    extract_corners $build_dir/5_3_eco.spef {slow fast}
} else {
    file copy -force $build_dir/5_2_route.spef $build_dir/5_3_eco.spef
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.spef }
}
set misses_after [routed_misses]
report_stage_timing 5_3_eco {slow fast}

# REPORT
set lines [list [format "%-22s %8s %12s %8s" miss before "after swaps" after]]
foreach kind $miss_kinds {
    lappend lines [format "%-22s %8d %12d %8d" [join $kind " "] \
        [dict get $misses_before $kind] [dict get $misses_swapped $kind] [dict get $misses_after $kind]]
}
lappend lines "" \
    "threshold swaps        $vt_swaps" \
    "resizer                $resized cells resized, $added added, $removed removed" \
    "nets rerouted          [expr {[dict size $changed] + [llength $access_nets]}], of them [llength $access_nets] for DRT-1231"
if {$routed} {
    lappend lines "detailed route         $route_seconds s on $route_thread_count threads over the whole block, $result" \
        "non-default rules      taken off [dict size $rules_cleared] nets with kept wires for the route, put back after"
} else {
    lappend lines "detailed route         none, route kept"
}

# A miss left after the repair fails the stage, and so does one that the
# repair brought in or a router marker.
set left {}
if {$markers > 0} { lappend left "router markers $markers" }
foreach kind $miss_kinds {
    if {[dict get $misses_after $kind] > 0} { lappend left "[join $kind { }] [dict get $misses_after $kind]" }
}
if {[llength $left] > 0} {
    set verdict "left on the new route and extraction: [join $left {, }]; 5_3_eco.odb not saved"
    lappend lines "result                 FAIL, $verdict"
} else {
    lappend lines "result                 pass, no miss on the new extraction"
}
write_report $report_dir/5_3_eco_repair.txt [join $lines \n]
if {[llength $left] > 0} { error "route ECO: $verdict" }

if {$routed} {
    file rename -force $build_dir/5_3_eco.unchecked.odb $build_dir/5_3_eco.odb
    puts "saved $build_dir/5_3_eco.odb"
} else {
    save_stage 5_3_eco
}
