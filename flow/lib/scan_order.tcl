# CHAIN REORDER
# Once the clock tree is built, each chain keeps its flops but takes them leaf
# by leaf: the flops on one clock leaf net stay together in their old order,
# and the leaves follow in the order of their first flop. Neighbours on one
# leaf see almost no skew, so few scan inputs need hold buffers. Stitched by
# location alone, 1,537 hold buffers drove a scan input.
proc scan_reorder {stitched_file ordered_file} {
    set block [ord::get_db_block]
    set chains [dict create]
    set channel [open $stitched_file]
    foreach line [split [read $channel] \n] {
        if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan_reorder: no flop $name" }
        dict lappend chains $chain $inst
    }
    close $channel
    if {[dict size $chains] == 0} { error "scan_reorder: no chain in $stitched_file" }

    set reordered [dict create]
    set transitions 0
    dict for {chain insts} $chains {
        set leaves [dict create]
        foreach inst $insts { dict lappend leaves [[$inst findITerm CLK] getNet] $inst }
        set order {}
        dict for {leaf members} $leaves { lappend order {*}$members }
        incr transitions [expr {[dict size $leaves] - 1}]
        dict set reordered $chain $order

        # The chain keeps its port buffers: it starts on the net that fed the
        # old first flop and ends on the input of the scan_out driver.
        set previous [[[lindex $insts 0] findITerm SI] getNet]
        set output_pin [chain_output_pin $block $chain]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        lassign $output_pin kind pin
        if {$kind eq "iterm"} { $pin disconnect }
        $pin connect $previous
    }

    # Buffers that only drove a scan input of the old order
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            if {$output in {"" NULL}} continue
            if {[llength [$output getBTerms]] > 0} continue
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    write_chain_report $reordered $ordered_file
    puts "scan reorder: [dict size $reordered] chains, $transitions leaf changes along them, $removed unloaded buffers removed"
}

# The input pin of the buffer that drives scan_out, or the port itself when
# the last flop drives it.
proc chain_output_pin {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} break
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { return [list iterm $input] }
        }
    }
    return [list bterm $port]
}

proc write_chain_report {chains report_file} {
    set channel [open $report_file w]
    puts $channel "# chain length first last, then one line a flop in shift order (scan_in first)"
    dict for {chain insts} $chains {
        puts $channel "chain [list $chain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]"
    }
    dict for {chain insts} $chains {
        foreach inst $insts { puts $channel "$chain [$inst getName]" }
    }
    close $channel
}
