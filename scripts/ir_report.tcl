source flow/fcl/setup.tcl
source flow/lib/flow.tcl

set report $::env(IR_REPORT)
set picture $::env(IR_PICTURE)
set work_dir [expr {[info exists ::env(IR_WORK_DIR)] ? $::env(IR_WORK_DIR) : "$build_dir/ir_report"}]
file mkdir $work_dir

# DESIGN
# The RAMs are read without their placeholder power, so the timer counts
# the standard cells alone and the RAMs take the specification's figures.
set macro_libs {}
foreach master $macro_masters { lappend macro_libs $build_dir/ram_libs/$master.lib }
open_stage 6_final {typical}
read_spef $::env(IR_SPEF)
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# ACTIVITY
# Every pin takes its activity from a dump of the final netlist running the
# workload test, read at the testbench's instance of fcl. The run's log names
# the netlist and the window and must end in a pass.
set activity $::env(IR_ACTIVITY)
set activity_log $::env(IR_ACTIVITY_LOG)
foreach file [list $activity $activity_log] {
    if {![file isfile $file] || [file size $file] == 0} { error "ir_report: no activity file $file" }
}
set channel [open $activity_log]
set run_text [read $channel]
close $channel
set window_line {^ACTIVITY test (\S+), cycles (\d+) to (\d+) \(([0-9.]+) to ([0-9.]+) ns\), (\d+) cycles after the first record, (\d+) records in, (\d+) results out, file (\S+)$}
if {![regexp -line {^netlist (\S+)$} $run_text - activity_netlist]} { error "ir_report: $activity_log names no netlist" }
if {![regexp -line $window_line $run_text - activity_test first_cycle last_cycle - - delay records_in results_out dump]} {
    error "ir_report: $activity_log holds no activity window"
}
if {$activity_test ne "workload"} { error "ir_report: $activity_log holds the $activity_test test, not the workload" }
if {![regexp -line {^BENCH PASS$} $run_text]} { error "ir_report: the activity run in $activity_log did not pass" }
if {[file normalize $dump] ne [file normalize $activity]} { error "ir_report: $activity_log dumped $dump, not $activity" }
set cycles [expr {$last_cycle - $first_cycle}]
if {$records_in != $cycles} { error "ir_report: $records_in records in the $cycles cycles of the window, so not back to back" }

# Only the block's scope of the dump is read: scripts/vcd_scope.awk drops
# the testbench's own variables first, since OpenSTA's reader stops on a
# real variable whose code begins with '#' (see the script).
set dut_activity $work_dir/activity_dut.vcd
if {[catch {exec awk -v scope=fcl_tb.dut -f scripts/vcd_scope.awk $activity > $dut_activity} message]} {
    file delete $dut_activity
    error "ir_report: scripts/vcd_scope.awk on $activity: $message"
}
sta::redirect_string_begin
set failed [catch {
    read_vcd -scope fcl_tb/dut $dut_activity
    report_activity_annotation
} message]
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
file delete $dut_activity
if {$failed} { error "ir_report: read_vcd $activity (its scope fcl_tb.dut): $message" }
if {![regexp -line {^vcd +(\d+)$} $annotation - annotated] || ![regexp -line {^unannotated +(\d+)$} $annotation - unannotated]} {
    error "ir_report: no annotation summary after read_vcd $activity"
}
set annotated_share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
set minimum_share 99.0
if {$annotated_share < $minimum_share} {
    error [format "ir_report: read_vcd annotated %d of %d pins (%.1f%%), under %.0f%%" \
        $annotated [expr {$annotated + $unannotated}] $annotated_share $minimum_share]
}

# POWER
# design_power lists internal, switching, leakage and total power for the
# design and then for the sequential, combinational, clock, macro and pad
# groups.
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set cell_power [expr {[lindex $groups 3] - [lindex $groups 19]}]
set clock_power [lindex $groups 15]
report_power

set ram_power 0.0
set ram_counts {}
foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    set power [expr {[dict get $macro_power_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set ram_power [expr {$ram_power + $power}]
    dict incr ram_counts $master
}
if {[dict size $ram_counts] != [llength $macro_masters]} { error "ir_report: RAMs found for [dict keys $ram_counts] only" }
set total_power [expr {$cell_power + $ram_power}]

# SOURCES
# Each bump pad of the die-origin map feeds its net at the die corner's
# offset.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_y [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set channel [open $::env(IR_BUMPS)]
set pads {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "bump,*" $line]} continue
    lassign [split $line ,] name net x y pad
    dict lappend pads $net [list [expr {$x + $die_x}] [expr {$y + $die_y}] $pad]
}
close $channel
foreach net {VDD VSS} {
    if {![dict exists $pads $net]} { error "ir_report: no $net bump in $::env(IR_BUMPS)" }
}

# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' figures, as in the grid-only check.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.15
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.15
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ANALYSIS
# For each rail the worst node is kept, with the nearest instance that
# draws power, and every node's drop goes to the picture.
set limit_percent 2.4
set limit [expr {$supply_voltage * $limit_percent / 100}]
set pixel 0.5                         ;# um
set columns [expr {int(ceil($die_width / $pixel))}]
set rows [expr {int(ceil($die_height / $pixel))}]
set physical {^(FILLER|DECAP|TAPCELL)}
set results {}
foreach net {VDD VSS} {
    set rail [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set sources $work_dir/$net.vsrc
    set channel [open $sources w]
    foreach pad [dict get $pads $net] {
        lassign $pad x y size
        puts $channel "$x,$y,$size,$rail"
    }
    close $channel
    set voltages $work_dir/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    if {![file exists $voltages]} { error "ir_report: analyze_power_grid wrote no $voltages" }

    set channel [open $voltages]
    gets $channel
    set nodes {}
    set worst -1.0
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst - - x y voltage
        set drop [expr {abs($rail - $voltage)}]
        lappend nodes [list $inst $x $y $drop]
        if {$drop > $worst} {
            set worst $drop
            set worst_node [list $x $y]
        }
    }
    close $channel
    if {[llength $nodes] == 0} { error "ir_report: $voltages holds no node" }

    lassign $worst_node worst_x worst_y
    set nearest ""
    set nearest_distance 1e30
    foreach node $nodes {
        lassign $node inst x y
        if {[regexp $physical [[[$block findInst $inst] getMaster] getName]]} continue
        set distance [expr {hypot($x - $worst_x, $y - $worst_y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }

    set map [lrepeat [expr {$columns * $rows}] -1.0]
    foreach node $nodes {
        lassign $node inst x y drop
        set column [expr {min($columns - 1, int(($x - $die_x) / $pixel))}]
        set row [expr {min($rows - 1, int(($die_y + $die_height - $y) / $pixel))}]
        set index [expr {$row * $columns + $column}]
        if {$drop > [lindex $map $index]} { lset map $index $drop }
    }
    dict set results $net [dict create worst $worst x $worst_x y $worst_y \
        nearest $nearest master [[[$block findInst $nearest] getMaster] getName] \
        distance $nearest_distance map $map]
}

# PICTURE
# One map a rail, VDD on the left, each pixel the worst node under it. Gaps
# between nodes take their neighbours' value, and what stays empty (the RAM
# interiors) is grey. Own-net pads are outlined in white and the worst node
# is marked with a white cross.
proc colour {drop limit} {
    if {$drop < 0} { return {96 96 96} }
    set level [expr {min(1.0, $drop / $limit) * 4}]
    set stops {{0 0 128} {0 160 255} {0 200 80} {255 220 0} {230 0 0}}
    set index [expr {min(3, int($level))}]
    set fraction [expr {$level - $index}]
    set colour {}
    foreach low [lindex $stops $index] high [lindex $stops [expr {$index + 1}]] {
        lappend colour [expr {round($low + ($high - $low) * $fraction)}]
    }
    return $colour
}

proc fill_gaps {map columns rows passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        set next $map
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set index [expr {$row * $columns + $column}]
                if {[lindex $map $index] >= 0} continue
                set best -1.0
                foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                    set x [expr {$column + $dx}]
                    set y [expr {$row + $dy}]
                    if {$x < 0 || $y < 0 || $x >= $columns || $y >= $rows} continue
                    set value [lindex $map [expr {$y * $columns + $x}]]
                    if {$value > $best} { set best $value }
                }
                if {$best >= 0} { lset next $index $best }
            }
        }
        set map $next
    }
    return $map
}

proc png_chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set scale 2
set gap 8
set width [expr {(2 * $columns + $gap) * $scale}]
set height [expr {$rows * $scale}]
set images {}
foreach net {VDD VSS} {
    set map [fill_gaps [dict get $results $net map] $columns $rows 4]
    set pixels {}
    foreach drop $map { lappend pixels [colour $drop $limit] }
    foreach pad [dict get $pads $net] {
        lassign $pad x y size
        set left [expr {int(($x - $size / 2 - $die_x) / $pixel)}]
        set right [expr {int(($x + $size / 2 - $die_x) / $pixel) - 1}]
        set top [expr {int(($die_y + $die_height - $y - $size / 2) / $pixel)}]
        set bottom [expr {int(($die_y + $die_height - $y + $size / 2) / $pixel) - 1}]
        for {set row $top} {$row <= $bottom} {incr row} {
            for {set column $left} {$column <= $right} {incr column} {
                if {$row != $top && $row != $bottom && $column != $left && $column != $right} continue
                if {$row < 0 || $column < 0 || $row >= $rows || $column >= $columns} continue
                lset pixels [expr {$row * $columns + $column}] {255 255 255}
            }
        }
    }
    set worst_column [expr {int(([dict get $results $net x] - $die_x) / $pixel)}]
    set worst_row [expr {int(($die_y + $die_height - [dict get $results $net y]) / $pixel)}]
    for {set step -4} {$step <= 4} {incr step} {
        foreach {column row} [list [expr {$worst_column + $step}] $worst_row $worst_column [expr {$worst_row + $step}]] {
            if {$row < 0 || $column < 0 || $row >= $rows || $column >= $columns} continue
            lset pixels [expr {$row * $columns + $column}] {255 255 255}
        }
    }
    dict set images $net $pixels
}

set raw ""
for {set row 0} {$row < $rows} {incr row} {
    set line {}
    foreach net {VDD VSS} {
        foreach rgb [lrange [dict get $images $net] [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {
            for {set copy 0} {$copy < $scale} {incr copy} { lappend line {*}$rgb }
        }
        if {$net eq "VDD"} {
            lappend line {*}[lrepeat [expr {$gap * $scale * 3}] 255]
        }
    }
    set bytes [binary format c* $line]
    for {set copy 0} {$copy < $scale} {incr copy} { append raw \x00$bytes }
}
set channel [open $picture.tmp wb]
puts -nonewline $channel \x89PNG\r\n\x1a\n
puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $channel [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $channel [png_chunk IEND ""]
close $channel
file rename -force $picture.tmp $picture

# REPORT
set lines {}
lappend lines "Peak-load static IR drop of $design_name, written by scripts/ir_report.tcl from $build_dir/6_final.odb."
lappend lines ""
lappend lines [format "power        %.1f mW: standard cells %.1f mW (clock network %.1f mW), RAMs %.1f mW" \
    [expr {$total_power * 1e3}] [expr {$cell_power * 1e3}] [expr {$clock_power * 1e3}] [expr {$ram_power * 1e3}]]
lappend lines "cells        report_power at TT, 0.70 V, 25 C on the final database with its extracted parasitics"
lappend lines [format "activity     read_vcd of %s at fcl_tb/dut (that scope alone, scripts/vcd_scope.awk), %d of %d pins annotated (%.1f%%)," \
    $activity $annotated [expr {$annotated + $unannotated}] $annotated_share]
lappend lines "             from the $activity_test test of tb/fcl_tb.sv on $activity_netlist in Verilator:"
lappend lines "             cycles $first_cycle to $last_cycle of the run, $cycles cycles from $delay cycles after the first"
lappend lines "             record, with $records_in records in and $results_out results out. The cell models have no"
lappend lines "             delay, so glitches are not counted."
set ram_text {}
dict for {master count} $ram_counts {
    lappend ram_text [format "%d x %.1f mW (%s)" $count [dict get $macro_power_mw $master] $master]
}
lappend lines "RAMs         the specification's figures at one read a cycle: [join $ram_text {, }]"
lappend lines [format "sources      %d VDD and %d VSS bump pads of %s" \
    [llength [dict get $pads VDD]] [llength [dict get $pads VSS]] [file tail $::env(IR_BUMPS)]]
lappend lines "grid         analyze_power_grid on the routed M1 to M9 grid, M8 and M9 at the extraction rules' resistance"
lappend lines ""
lappend lines [format "The limit is %.1f%% of %.2f V (%.1f mV) at this power. The specification allows 3%% at 1.25 times" \
    $limit_percent $supply_voltage [expr {$limit * 1e3}]]
lappend lines "the peak-workload power, and a static drop scales linearly with current, so 2.4% at peak is"
lappend lines "3% at 1.25 times peak."
lappend lines ""
lappend lines "The place of the worst node is given in um from the die origin."
lappend lines ""
lappend lines [format "%-5s %9s %7s %9s %17s  %s" rail "drop (mV)" "drop" "of limit" "place (x, y um)" "nearest instance"]
dict for {net result} $results {
    set worst [dict get $result worst]
    lappend lines [format "%-5s %9.2f %6.2f%% %8.0f%% %17s  %s (%s, %.2f um away)" $net [expr {$worst * 1e3}] \
        [expr {100 * $worst / $supply_voltage}] [expr {100 * $worst / $limit}] \
        [format "%.3f, %.3f" [expr {[dict get $result x] - $die_x}] [expr {[dict get $result y] - $die_y}]] \
        [dict get $result nearest] [dict get $result master] [dict get $result distance]]
}
lappend lines ""
lappend lines [format "The picture %s shows the drop of each rail from 0 (dark blue) to the %.1f mV limit (red)," \
    [file tail $picture] [expr {$limit * 1e3}]]
lappend lines "VDD on the left and VSS on the right. Own-net bump pads are outlined in white and the worst"
lappend lines "node is marked with a white cross."
write_report $report [join $lines \n]
