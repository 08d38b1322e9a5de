source flow/fcl/setup.tcl
source flow/lib/flow.tcl
set_thread_count $thread_count

read_db $build_dir/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# KEEP-OUTS
# RAMs with their halo and the pin channel in front of them, and a strip
# along each core edge for the port buffers.
set keepouts {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] - [dbu [expr {$macro_halo + $spare_pin_channel}]]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
        [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}
set clearance [dbu $spare_edge_clearance]
set inner [list [expr {[$core xMin] + $clearance}] [expr {[$core yMin] + $clearance}] \
    [expr {[$core xMax] - $clearance}] [expr {[$core yMax] - $clearance}]]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# ROWS AND OCCUPIED SITES
# Rows by their bottom edge, and the cells already on them (taps and end
# caps), so that a cluster takes only free sites.
set rows [dict create]
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set occupied [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Legalization pads every cell, and check_placement holds the fixed spares
# to the same padding, so they stand that many sites apart on each side.
set gap [expr {2 * $cell_padding_sites * $site_width}]

proc row_width {masters} {
    set width 0
    foreach name $masters {
        incr width [[[ord::get_db] findMaster $name] getWidth]
    }
    expr {$width + ([llength $masters] - 1) * $::gap}
}

proc row_at {y x0 x1} {
    if {![dict exists $::rows $y]} { return "" }
    foreach segment [dict get $::rows $y] {
        lassign $segment row_x0 row_x1 orient
        if {$x0 >= $row_x0 && $x1 <= $row_x1} { return $segment }
    }
    return ""
}

proc free {box} {
    if {![inside $box $::inner]} { return 0 }
    foreach keepout $::keepouts {
        if {[overlaps $box $keepout]} { return 0 }
    }
    foreach taken $::occupied {
        if {[overlaps $box $taken]} { return 0 }
    }
    return 1
}

# Lower-left corner of a free place for the cluster near x y, or "".
proc find_place {x y widths} {
    set core [[ord::get_db_block] getCoreArea]
    set base [expr {[$core yMin] + int(($y - [$core yMin]) / $::row_height) * $::row_height}]
    set cluster_width [tcl::mathfunc::max {*}$widths]
    set start [expr {[$core xMin] + round(($x - $cluster_width / 2 - [$core xMin]) / double($::site_width)) * $::site_width}]
    set steps [expr {int([dbu $::spare_search] / $::site_width)}]
    for {set step 0} {$step <= $steps} {incr step} {
        foreach shift [list $step [expr {-$step}]] {
            foreach lift {0 -1 1 -2 2} {
                set x0 [expr {$start + $shift * $::site_width}]
                set y0 [expr {$base + $lift * $::row_height}]
                set fits 1
                set index 0
                foreach width $widths {
                    set row_y [expr {$y0 + $index * $::row_height}]
                    set box [list [expr {$x0 - $::gap}] $row_y [expr {$x0 + $width + $::gap}] [expr {$row_y + $::row_height}]]
                    if {[row_at $row_y [lindex $box 0] [lindex $box 2]] eq "" || ![free $box]} { set fits 0; break }
                    incr index
                }
                if {$fits} { return [list $x0 $y0] }
            }
        }
    }
    return ""
}

proc function_name {master} {
    regexp {^([A-Z]+[0-9]*?)(x[0-9p]+)?_ASAP7} $master -> function
    return [string tolower $function]
}

# GRID
set widths [lmap masters $spare_rows { row_width $masters }]
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int([microns [$core dx]] / $pitch_x)}]
set lines_y [expr {int([microns [$core dy]] / $pitch_y)}]
set margin_x [expr {([microns [$core dx]] - $columns * $pitch_x) / 2 + $pitch_x / 2}]
set margin_y [expr {([microns [$core dy]] - $lines_y * $pitch_y) / 2 + $pitch_y / 2}]

set clk [$block findNet clk]
if {$clk eq "NULL"} { error "spares: no net clk" }
set clusters 0
set spares {}
set tie_nets {}
set skipped {}
set thinned 0
set centres {}
for {set line 0} {$line < $lines_y} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + [dbu [expr {$margin_x + $column * $pitch_x}]]}]
        set y [expr {[$core yMin] + [dbu [expr {$margin_y + $line * $pitch_y}]]}]
        set share_x [expr {double($x - [$core xMin]) / [$core dx]}]
        set share_y [expr {double($y - [$core yMin]) / [$core dy]}]
        set dense 0
        foreach zone $spare_dense_zones {
            lassign $zone zx0 zy0 zx1 zy1
            if {$share_x >= $zx0 && $share_x < $zx1 && $share_y >= $zy0 && $share_y < $zy1} { set dense 1 }
        }
        if {$dense && ($line + $column) % 2} { incr thinned; continue }
        set place [find_place $x $y $widths]
        if {$place eq ""} {
            lappend skipped [format "%.1f %.1f" [microns $x] [microns $y]]
            continue
        }
        lassign $place x0 y0

        # CLUSTER
        set prefix [format "%s%02d_" $spare_prefix $clusters]
        set tie_net [odb::dbNet_create $block ${prefix}tie]
        set counts {}
        set cells {}
        set index 0
        foreach masters $spare_rows {
            set row_y [expr {$y0 + $index * $row_height}]
            set orient [lindex [row_at $row_y $x0 [expr {$x0 + [lindex $widths $index]}]] 2]
            set cell_x $x0
            foreach name $masters {
                set master [$db findMaster $name]
                set function [function_name $name]
                dict incr counts $function
                set inst [odb::dbInst_create $block $master ${prefix}${function}_[dict get $counts $function]]
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                lappend cells $inst
                lappend occupied [list $cell_x $row_y [expr {$cell_x + [$master getWidth]}] [expr {$row_y + $row_height}]]
                incr cell_x [expr {[$master getWidth] + $gap}]
            }
            incr index
        }

        # CONNECTIONS
        # Inputs go to the cluster's tie, outputs stay open, and flops hang
        # on the ungated core clock, so the tree gives them a leaf.
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clk
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        lappend spares {*}$cells
        lappend tie_nets $tie_net
        lappend centres [list [expr {$x0 + [lindex $widths 0] / 2}] [expr {$y0 + $row_height}]]
        incr clusters
    }
}

# DONT TOUCH
# Supplies first, since global_connect skips dont_touch cells.
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# REPORT
# Distances are taken from every point of the core outside the RAM
# keep-outs, on a 2 um sample, to the nearest cluster.
set counts {}
set area 0.0
set flops 0
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match SDFH* [$master getName]]} { incr flops }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ${spare_prefix}* [$inst getName]] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set worst 0.0
set worst_at ""
set distances {}
set step [dbu 2.0]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        set outside 1
        foreach keepout $keepouts {
            if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keepout]} { set outside 0; break }
        }
        if {!$outside} continue
        set nearest ""
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne ""} { lappend distances $nearest }
        if {$nearest ne "" && $nearest > $worst} {
            set worst $nearest
            set worst_at [format "%.1f %.1f" [microns $x] [microns $y]]
        }
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set lines [list \
    [format "clusters     %d on a %.3f x %.3f um grid, %d grid points thinned in dense zones, %d without room" \
        $clusters $pitch_x $pitch_y $thinned [llength $skipped]] \
    [format "cells        %d, %d of them flops on clk" [tcl::mathop::+ {*}[dict values $counts]] $flops] \
    [format "area         %.1f um2, %.2f%% of the %.1f um2 of cells at this stage, %.2f%% of the core" \
        $area [expr {100 * $area / $cell_area}] $cell_area [expr {100 * $area / $core_area}]] \
    [format "distance     %.1f um at worst and %.1f um at the median (Manhattan) from the logic area to a cluster, worst at %s" \
        [microns $worst] [microns [lindex [lsort -integer $distances] [expr {[llength $distances] / 2}]]] $worst_at]]
dict for {master count} $counts { lappend lines [format "master       %-24s %4d" $master $count] }
foreach point $skipped { lappend lines "no room      at $point" }
write_report $report_dir/spares.txt [join $lines \n]
set placed [list "# spare cells as placed: name master x y (dbu) orient"]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    lappend placed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set channel [open $report_dir/spares_placed.txt w]
puts $channel [join $placed \n]
close $channel
if {$clusters == 0} { error "spares: no cluster placed" }

# CHECKS
check_supplies 0

save_stage 2_3_spares
