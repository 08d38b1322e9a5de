source flow/fcl/setup.tcl
source flow/lib/flow.tcl

# NETLIST
# The netlist is linked against the LEF masters alone, which give every pin
# its direction. The SLVT LEF is added because later repair may use SLVT
# cells that the placement stages never read.
set netlist $::env(NETLIST)
set chain_report $::env(CHAIN_REPORT)
set out_dir $::env(SCAN_SIM_DIR)
read_physical
foreach flavor {L R SL} {
    if {$flavor ni $vt_flavors} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
}
read_verilog $netlist
link_design $design_name
set block [ord::get_db_block]

set lines {}
set faults {}

# CHAIN LOADS
# The loads that a chain net reaches through buffers and inverters: the SI
# pin of a scan flop or a scan_out port, each with the inverters passed.
proc chain_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverters
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverters] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverters]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                set step [expr {[string match *INV $kind] ? 1 : 0}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverters + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# TRACE
# Every SDFH stage shifts SI to QN inverted, so a chain inverts when its
# flops and inverters together are odd in number.
set used {}
set traced {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "chain $chain has no scan_in net"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set inverters 0
    set end ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain reaches [llength $loads] scan loads after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind object count
        incr inverters $count
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $used $object]} {
            lappend faults "[$object getName] is on chains [dict get $used $object] and $chain"
            break
        }
        dict set used $object $chain
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at the open QN of [$object getName]"
            break
        }
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $end"
        continue
    }
    dict set traced $chain [list $flops $inverters [expr {([llength $flops] + $inverters) % 2}]]
}

# CHAIN REPORT
set reported {}
set order {}
set channel [open $chain_report]
while {[gets $channel line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) (\d+) } $line -> chain length]} {
        dict set reported $chain $length
    } elseif {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
        dict lappend order $chain $name
    } else {
        lappend faults "unparsed line in $chain_report: $line"
    }
}
close $channel

# LENGTHS AND ORDER
lappend lines [format "%-6s %7s %7s %10s  %s" chain flops report inverters parity]
set expectations {}
dict for {chain record} $traced {
    lassign $record flops inverters parity
    set length [llength $flops]
    set claimed [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : "none"}]
    lappend lines [format "%-6d %7d %7s %10d  %s" $chain $length $claimed $inverters \
        [expr {$parity ? "inverting" : "non-inverting"}]]
    lappend expectations "$chain $length $parity"
    if {$claimed ne $length} {
        lappend faults "chain $chain has $length flops in the netlist and $claimed in the chain report"
    }
    set listed [expr {[dict exists $order $chain] ? [dict get $order $chain] : {}}]
    if {$listed ne $flops} {
        for {set index 0} {[lindex $listed $index] eq [lindex $flops $index]} {incr index} {}
        lappend faults "chain $chain leaves the chain report's order at flop $index ([lindex $flops $index])"
    }
}
# Spare flops stay off the chains until an ECO uses one.
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $used $inst]} {
        lappend faults "[$inst getName] is on no chain"
    }
}

# BALANCE
set core_lengths {}
dict for {chain record} $traced {
    if {$chain != $scan_ring_chain} { lappend core_lengths [llength [lindex $record 0]] }
}
if {[llength $core_lengths] == $scan_chain_count - 1} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    lappend lines "clk chains $shortest to $longest flops"
    if {$shortest == 0 || $longest > 1.05 * $shortest} {
        lappend faults "clk chains run from $shortest to $longest flops, over 5% apart"
    }
}

# RESULT
# The expectation file is written only when every chain reached its own
# scan_out, so the simulation never runs on a partial trace.
file mkdir $out_dir
if {[dict size $traced] == $scan_chain_count} {
    set channel [open $out_dir/chains.txt w]
    puts $channel [join $expectations \n]
    close $channel
}
foreach fault [lrange $faults 0 19] { lappend lines "FAIL  $fault" }
if {[llength $faults] > 20} { lappend lines "      and [expr {[llength $faults] - 20}] more" }
lappend lines [expr {[llength $faults] ? "trace FAIL" : "trace PASS"}]
set channel [open $out_dir/trace.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
