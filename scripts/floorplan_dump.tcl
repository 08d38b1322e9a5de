read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set out [open $::env(FLOORPLAN_TEXT) w]

proc box {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# OUTLINE
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# BLOCKAGES
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    puts $out "obstruction [[$shape getTechLayer] getName] [box $shape]"
}

# INSTANCES
# Fill, tap and decap cells connect to no signal and are left out. A cell
# that drives a clock net is marked, so the clock tree can be told apart
# from the logic it feeds.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$master getName] [box [$inst getBBox]]"
        continue
    }
    set kind ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set type [$net getSigType]
        if {$type eq "CLOCK" && [$iterm isOutputSignal]} {
            set kind clock
            break
        }
        if {$type in {SIGNAL CLOCK}} { set kind logic }
    }
    if {$kind eq ""} continue
    puts $out "cell [$inst getName] [$master getName] $kind [box [$inst getBBox]]"
    incr cells
}

# CONNECTIONS
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName] }
    if {[llength $names] < 2} continue
    puts $out "net [$net getName] [join $names { }]"
    incr nets
}

close $out
puts "floorplan dump: $cells cells and $nets nets in $::env(FLOORPLAN_TEXT)"
