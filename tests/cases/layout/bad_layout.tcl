# Deliberate faults for the routed mode of scripts/check_floorplan.tcl: a
# third of the cells turned SLVT, a signal routed up to M8, a signal wire
# on M7 inside the middle reserved band, a spare gate moved by two sites and
# a spare flop taken off its clock.
source flow/fcl/setup.tcl
read_db $::env(CHECK_DB)
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# SLVT SHARE
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match $spare_prefix* [$inst getName]]} continue
    if {[incr index] % 3} continue
    regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name
    set twin [$db findMaster $name]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}

# SIGNAL WIRES
proc route {port points} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
        if {[llength $point] == 1} {
            $encoder addTechVia $point
        } elseif {[llength $point] == 3} {
            $encoder newPath [[ord::get_db_tech] findLayer [lindex $point 0]] ROUTED
            $encoder addPoint [lindex $point 1] [lindex $point 2]
        } else {
            $encoder addPoint {*}$point
        }
    }
    $encoder end
}

set core [$block getCoreArea]
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend bands [list [$box xMin] [$box xMax]] }
}
set bands [lsort -integer -index 0 $bands]
set outside [expr {[$core xMin] + 2000}]
set centre [expr {([lindex $bands 1 0] + [lindex $bands 1 1]) / 2}]
foreach inside [[$block findTrackGrid $m7] getGridX] {
    if {$inside >= $centre} break
}
set y0 [expr {[$core yMin] + 10000}]
set y1 [expr {[$core yMin] + 30000}]
set via [$tech findVia VIA78]

route {s_axis_tdata[0]} [list [list M7 $outside $y0] [list $outside $y1] $via [list $outside $y1] [list [expr {$outside + 20000}] $y1]]
route {s_axis_tdata[1]} [list [list M7 $inside $y0] [list $inside $y1]]

# SPARES
set spare [$block findInst ${spare_prefix}00_xor2_1]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$spare setPlacementStatus FIRM
set flop [$block findInst ${spare_prefix}01_sdfh_1]
$flop setDoNotTouch 0
[$flop findITerm CLK] disconnect
$flop setDoNotTouch 1

write_db $::env(BAD_DB)
