# SCAN SWAP
# Every plain DFFHQN flop becomes the SDFH of the same drive and flavor. The
# two have the same QN function, but odb swaps masters only between cells
# with the same pins, so the flop is rebuilt under its own name.
proc scan_swap {excluded_pattern scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet $scan_enable_port]
    if {$scan_enable eq "NULL"} { error "scan_swap: no net $scan_enable_port" }
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
        if {[string match $excluded_pattern [$inst getName]]} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
    return $swapped
}

# CLOCK DOMAIN
# Follows a flop's clock back through clock gates and buffers to its port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock_port: [$net getName] has no driver" }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} { error "clock_port: [$source getName] is not a gate or buffer" }
        set net [$input getNet]
    }
    error "clock_port: no port behind [$inst getName]"
}

# CHAIN ORDER
# A chain walks north through the west half of its column and back south
# through the east half, so both of its ends lie at the south edge.
proc chain_order {insts} {
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
    set order {}
    foreach point [concat $west $east] { lappend order [lindex $point 0] }
    return $order
}

# SCAN STITCH
# The clk flops are cut into columns of equal count for chains 0 to
# chain_count-2, and the ring_clk flops form the last chain, so no chain
# crosses a clock and no lockup latch is needed.
proc scan_stitch {chain_count ring_chain report_file} {
    set block [ord::get_db_block]
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        # Spare flops join a chain only when an ECO puts them to use.
        if {[string match $::spare_prefix* [$inst getName]]} continue
        switch [clock_port $inst] {
            clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default { error "scan_stitch: [$inst getName] is clocked by neither clk nor ring_clk" }
        }
    }

    set core_chains [expr {$chain_count - 1}]
    set placed {}
    foreach inst $core {
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set core {}
    foreach pair [lsort -integer -index 1 $placed] { lappend core [lindex $pair 0] }
    set chains {}
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set end [expr {(($chain + 1) * [llength $core]) / $core_chains}]
        dict set chains $chain [chain_order [lrange $core $start [expr {$end - 1}]]]
        set start $end
    }
    dict set chains $ring_chain [chain_order $ring]

    set lines {}
    dict for {chain insts} $chains {
        set previous [$block findNet "scan_in\[$chain\]"]
        if {$previous eq "NULL"} { error "scan_stitch: no net scan_in\[$chain\]" }
        foreach inst $insts {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        scan_connect_output "scan_out\[$chain\]" $previous
        lappend lines [list $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
    }

    set channel [open $report_file w]
    puts $channel "# chain length first last, then one line a flop in shift order (scan_in first)"
    foreach line $lines { puts $channel "chain $line" }
    dict for {chain insts} $chains {
        foreach inst $insts { puts $channel "$chain [$inst getName]" }
    }
    close $channel
    return $chains
}

# SCAN OUTPUT
# The RTL ties scan_out low through a buffer. The port moves to the chain's
# last QN, and the buffer and tie that no longer drive anything are removed.
proc scan_connect_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan_connect_output: no port $port" }
    set old [$bterm getNet]
    $bterm connect $net
    while {$old ni {"" NULL} && [llength [$old getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $input
    }
}
