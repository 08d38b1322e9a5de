source flow/fcl/setup.tcl
source flow/lib/flow.tcl

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {round(5.0 * $dbu)}]
set limit 0.80

# BINS
# Cell area over the free area of each 5 um square of the core, RAMs and
# their area left out. Fill, taps and decaps do not count. Squares that
# RAMs cover by half or more are skipped.
set columns [expr {int(ceil(double([$core dx]) / $step))}]
set rows [expr {int(ceil(double([$core dy]) / $step))}]
proc add {bins column row value} {
    upvar $bins table
    set key "$column $row"
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}
proc spread {bins box value_per_area} {
    global core step columns rows
    upvar $bins table
    lassign $box x0 y0 x1 y1
    set c0 [expr {max(0, ($x0 - [$core xMin]) / $step)}]
    set c1 [expr {min($columns - 1, ($x1 - 1 - [$core xMin]) / $step)}]
    set r0 [expr {max(0, ($y0 - [$core yMin]) / $step)}]
    set r1 [expr {min($rows - 1, ($y1 - 1 - [$core yMin]) / $step)}]
    for {set c $c0} {$c <= $c1} {incr c} {
        set bx0 [expr {[$core xMin] + $c * $step}]
        set ox [expr {min($x1, $bx0 + $step) - max($x0, $bx0)}]
        if {$ox <= 0} continue
        for {set r $r0} {$r <= $r1} {incr r} {
            set by0 [expr {[$core yMin] + $r * $step}]
            set oy [expr {min($y1, $by0 + $step) - max($y0, $by0)}]
            if {$oy <= 0} continue
            add table $c $r [expr {double($ox) * $oy * $value_per_area}]
        }
    }
}

set cells {}
set macros {}
set spare_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master isBlock]} {
        set grown [list [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
            [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]]
        spread macros $grown 1.0
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    spread cells $shape 1.0
    if {[string match $spare_prefix* [$inst getName]]} { lappend spare_boxes $shape }
}

# SQUARES
set square_area [expr {double($step) * $step}]
set counted 0
set dense {}
set density_of [dict create]
for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
        set blocked [expr {[dict exists $macros "$c $r"] ? [dict get $macros "$c $r"] : 0.0}]
        set free [expr {$square_area - min($blocked, $square_area)}]
        if {$free < 0.5 * $square_area} continue
        incr counted
        set used [expr {[dict exists $cells "$c $r"] ? [dict get $cells "$c $r"] : 0.0}]
        set density [expr {$used / $free}]
        dict set density_of "$c $r" $density
        if {$density > $limit} { lappend dense [list $c $r $density] }
    }
}
set spares_dense 0
foreach box $spare_boxes {
    lassign $box x0 y0
    set key "[expr {($x0 - [$core xMin]) / $step}] [expr {($y0 - [$core yMin]) / $step}]"
    if {[dict exists $density_of $key] && [dict get $density_of $key] > $limit} { incr spares_dense }
}
set lines [list [format "squares      %d of %d squares of 5 um over %.0f%% cell density (%s)" \
    [llength $dense] $counted [expr {100 * $limit}] $::env(DENSITY_DB)] \
    [format "spares       %d of %d spare cells in those squares" $spares_dense [llength $spare_boxes]]]
foreach square [lrange [lsort -real -decreasing -index 2 $dense] 0 19] {
    lassign $square c r density
    lappend lines [format "dense        x %6.1f y %6.1f um  %5.1f%%" \
        [expr {double($c * $step) / $dbu}] [expr {double($r * $step) / $dbu}] [expr {100 * $density}]]
}
write_report $::env(DENSITY_REPORT) [join $lines \n]
