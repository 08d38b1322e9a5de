# Port timing of a database at one corner (times in the libraries' ps): the worst setup and hold slack
# between each interface's ports and the block's registers, and the delay of
# the reset paths that force outputs, for the integration notes (Port timing,
# Resets). One corner is loaded a session, as sign-off reads them.
#   PORT_DB=build/fcl/6_final.odb PORT_SPEF=build/fcl/6_final.spef
#   PORT_CORNER=slow PORT_REPORT=FILE openroad -exit scripts/port_timing.tcl
# A group with no port or no timed path stops the script with an error.
source flow/fcl/setup.tcl
source flow/lib/flow.tcl

set corner $::env(PORT_CORNER)
read_db $::env(PORT_DB)
read_libraries [list $corner]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
if {[info exists ::env(PORT_SPEF)]} {
    read_spef $::env(PORT_SPEF)
    set source "extracted ($::env(PORT_SPEF))"
} else {
    set_parasitics_estimate
    estimate_parasitics -placement
    set source "estimated at placement"
}

# Interfaces as the integration notes group them: name, direction, ports.
set groups {
    records        in  {s_axis_tdata* s_axis_tuser* s_axis_tvalid}
    {record ready} out {s_axis_tready}
    {result ready} in  {m_axis_tready}
    results        out {m_axis_tdata* m_axis_tvalid}
    {ring in}      in  {ring_in_data* ring_in_frame}
    {ring out}     out {ring_out_data* ring_out_frame}
    {scan in}      in  {scan_in*}
    {scan out}     out {scan_out*}
}

# Output paths are taken from the register clock pins, so that the reset paths, which
# the reset bounds below judge, don't stand in for the registers'.
proc worst_path {delay direction ports} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
        set ends [find_timing_paths -from [all_registers -clock_pins] -to $ports -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] == 0} { return "" }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

proc pin_name {end which} {
    return [get_full_name [get_property $end $which]]
}

set lines [list "port timing at $corner, function constraints, parasitics $source, database $::env(PORT_DB)"]
foreach {name direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} { error "port_timing: $name: no port matches $patterns" }
    foreach delay {max min} {
        set end [worst_path $delay $direction $ports]
        if {$end eq ""} { error "port_timing: $name: no timed $delay path" }
        lappend lines [format "%-13s %-3s %-5s %9.1f ps  %s -> %s" $name $direction \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $end slack] \
            [pin_name $end startpoint] [pin_name $end endpoint]]
    }
}

# Reset paths to the outputs that a reset forces: the longest delay from the
# reset port, whose paths carry no port budget of their own.
foreach {from to} {rst_n s_axis_tready rst_n m_axis_tvalid ring_rst_n ring_out_data[7] ring_rst_n ring_out_frame} {
    set ends [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max -unconstrained]
    if {[llength $ends] == 0} { error "port_timing: no path from $from to $to" }
    set points [get_property [lindex $ends 0] points]
    set arrival [get_property [lindex $points end] arrival]
    lappend lines [format "%-13s %-3s %-5s %9.1f ps  %s -> %s" reset out delay $arrival $from $to]
}

set file [open $::env(PORT_REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
