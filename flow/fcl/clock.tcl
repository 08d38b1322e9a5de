source flow/fcl/setup.tcl
source flow/lib/flow.tcl
source flow/lib/report.tcl
source flow/fcl/eco.tcl
source flow/lib/scan_order.tcl
set_thread_count $thread_count

open_stage 3_place {slow fast}
set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
read_constraints $flow_sdc
set_dont_use $dont_use_cells
set_parasitics_estimate
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the block, and the high one
# holds every RAM write mask bit, 762 pins over the whole core. Each load
# gets a tie of its own beside it.
foreach tie [list $tie_high_cell $tie_low_cell] {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */[join $tie /]] 0]
}

# SCAN ENABLE
# Function holds scan_en, so placement left its 12,000 loads unbuffered.
estimate_parasitics -placement
repair_design
detailed_placement

# RAM CLOCK PINS
# The RAMs are taken off clk while the tree is built. Left on, they would get
# a macro tree of their own, balanced only by their Liberty insertion delay.
foreach inst [macro_instances] {
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne [$block findNet clk]} {
            error "clock: [$inst getName]/$pin is not on clk"
        }
        $iterm disconnect
    }
}

# TREES
# The spare flops are released from dont_touch while the tree is built, so
# that the builder may hang them on a leaf, and held again before any repair.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
foreach inst $spare_flops {
    if {[[$inst findITerm CLK] getNet] eq [$block findNet clk]} { error "clock: [$inst getName] is still on the clock root" }
    $inst setDoNotTouch 1
}
detailed_placement

# RAM BRANCHES
# Each RAM gets its own buffer beside its clock pins, driven from the net
# two levels above the nearest leaf buffer of the ungated clk tree. The
# buffer is a size up from the leaves, because a RAM's two clock pins load it
# with 50 fF. Hung from the leaf's own input, the RAMs came 20 to 45 ps after
# the registers' mean at the slow corner.
set leaves {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
            set clocks_flops 1
        }
    }
    set driver [$net getFirstOutput]
    if {$clocks_flops && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} { error "clock: no leaf buffer on the ungated clk tree" }

set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set index 0
set lower_feeds {}
foreach inst [macro_instances] {
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    lappend lower_feeds $feed
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL"} { set feed [[[$parent getInst] findITerm A] getNet] }
    set buffer [odb::dbInst_create $block [$db findMaster $ram_clock_buffer] ram_clock_buffer_$index]
    $buffer setLocation [expr {$pin_x - round(2.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ram_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach pin {rclk wclk} { [$inst findITerm $pin] connect $branch }
    puts [format "ram branch   %-40s from %s, leaf buffer %.1f um away" [$inst getName] [$feed getName] \
        [expr {double($nearest_distance) / $dbu}]]
    incr index
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# Port delays now count from the registers' mean arrival, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints $flow_sdc

# REGISTER TREE TRIM
# The tree builder delays the ungated register tree by a chain of buffers at
# its root to match the gated branches, and overshoots: its registers came
# 30 ps after the mean of all registers at the slow corner. Buffers of the
# chain are removed while that brings them nearer the mean.
proc is_gated {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set step_ps 25.0
while {1} {
    estimate_parasitics -placement
    set all {}
    set ungated {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set latency [expr {1e12 * [dict get $corners slow]}]
        lappend all $latency
        if {![is_gated [sta::sta_to_db_pin $pin]]} { lappend ungated $latency }
    }
    set offset [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated] - [tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "register tree %.1f ps after the mean of all registers" $offset]
    if {[info exists previous]} { set step_ps [expr {$previous - $offset}] }
    set root [$block findInst clkbuf_regs_0_clk]
    if {$offset < 0.5 * $step_ps || $root eq "NULL"} break
    set driver [[[$root findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    remove_buffers [[$driver getInst] getName]
    set previous $offset
}
detailed_placement

# RAM BRANCH DEPTH
# Where the nearest leaf sits high in the tree, the feed two levels up
# clocks the RAM early: with the spare flops on the tree, engine RAM 0 came
# 49 ps before the register mean at SS, over the 47 ps limit. A RAM that is
# more than 30 ps early moves down to the leaf's own input net when that
# brings it nearer the mean.
proc ram_offsets {} {
    estimate_parasitics -placement
    set registers {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend registers [expr {1e12 * [dict get $corners slow]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set offsets {}
    foreach inst [macro_instances] {
        set arrivals [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/rclk"] vertices] 0] rise]
        lappend offsets [expr {1e12 * [dict get [dict get $arrivals clk] slow] - $mean}]
    }
    return $offsets
}
set offsets [ram_offsets]
set index 0
foreach inst [macro_instances] offset $offsets {
    if {$offset < -30.0} {
        set buffer [$block findInst ram_clock_buffer_$index]
        set input [$buffer findITerm A]
        set upper [$input getNet]
        $input disconnect
        $input connect [lindex $lower_feeds $index]
        set moved [lindex [ram_offsets] $index]
        if {abs($moved) < abs($offset)} {
            puts [format "ram branch   %-40s moved down to %s, %.1f ps to %.1f ps from the mean" \
                [$inst getName] [[lindex $lower_feeds $index] getName] $offset $moved]
        } else {
            $input disconnect
            $input connect $upper
        }
    }
    incr index
}

# SCAN ORDER
scan_reorder $report_dir/scan_chains.txt $report_dir/scan_order.txt

estimate_parasitics -placement
report_stage_timing 4_cts_before_repair {slow fast}

# TIMING REPAIR
repair_block_timing
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros
check_supplies 1
check_constrained

estimate_parasitics -placement
report_cts -out_file $report_dir/4_cts_tree.txt
report_stage_timing 4_cts {slow fast}

save_stage 4_cts
write_sdc $build_dir/4_cts.sdc
