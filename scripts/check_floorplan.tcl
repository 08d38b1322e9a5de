source flow/fcl/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0
set verdicts {}

# The placed mode holds the placed database to the floorplan and scan
# targets. The routed mode holds the final layout to the same rules, with its
# wires, Vt mix and utilization, and ends its report with a verdict line.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "placed"}]
if {$mode ni {placed routed}} { error "check_floorplan: CHECK_MODE is $mode, not placed or routed" }

proc microns {value} { expr {double($value) / $::dbu} }

proc verdict {name faults summary} {
    set lines {}
    if {[llength $faults]} {
        incr ::failed
        lappend lines "FAIL  $name: [join [lrange $faults 0 9] {; }]"
        if {[llength $faults] > 10} { lappend lines "      and [expr {[llength $faults] - 10}] more" }
    } else {
        incr ::passed
        lappend lines "pass  $name: $summary"
    }
    foreach line $lines {
        puts $line
        lappend ::verdicts $line
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

set macros [macro_instances]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# OUTLINE AND UTILIZATION
# The starting utilization counts the synthesized cells, from the synthesis
# report, and the RAMs over the core.
set faults {}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} { lappend faults [format "aspect %.3f, not %.2f" $aspect $core_aspect] }
if {$mode eq "placed"} {
    set stat [open $report_dir/synth_stat.txt]
    set synth_area ""
    set synth_macro_area 0.0
    while {[gets $stat line] >= 0} {
        if {[regexp {Chip area for module '\\fcl': ([\d.]+)} $line -> area]} { set synth_area $area }
        if {[regexp {^\s+\d+\s+([\d.Ee+]+)\s+fakeregfile_} $line -> area]} {
            set synth_macro_area [expr {$synth_macro_area + $area}]
        }
    }
    close $stat
    if {$synth_area eq ""} { error "check_floorplan: no chip area in $report_dir/synth_stat.txt" }
    set start_utilization [expr {($synth_area - $synth_macro_area + $macro_area) / $core_area}]
    if {abs($start_utilization - $core_utilization) > 0.01} {
        lappend faults [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $core_utilization}]]
    }
    set placed_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set placed_area [expr {$placed_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set utilization [expr {($placed_area + $macro_area) / $core_area}]
    if {$utilization > $place_density} {
        lappend faults [format "placed utilization %.1f%% over the placement density %.0f%%" [expr {100 * $utilization}] [expr {100 * $place_density}]]
    }
    verdict outline $faults [format "core %.2f x %.2f um, aspect %.3f, starting utilization %.1f%%, placed %.1f%%" \
        $core_width $core_height $aspect [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
} else {
    # Once routed, utilization counts cells, taps and RAMs over the core,
    # fillers and decaps aside. It is reported against the starting figure,
    # and only the aspect is held.
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        switch [$master getType] {
            BLOCK - CORE_SPACER {}
            CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
            default { set cell_area [expr {$cell_area + $area}] }
        }
    }
    set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
    verdict outline $faults [format "core %.2f x %.2f um, aspect %.3f, utilization %.1f%% against %.0f%% at the start (cells %.0f, taps %.0f, RAMs %.0f um2)" \
        $core_width $core_height $aspect [expr {100 * $utilization}] [expr {100 * $core_utilization}] $cell_area $tap_area $macro_area]
}

# THRESHOLD VOLTAGES
# SLVT cells, whose masters end in _SL, may be at most the specification's
# 28% of the standard cells. Taps, fillers and decaps are not counted.
if {$mode eq "routed"} {
    set faults {}
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set slvt_limit 0.28
    if {$cells == 0} {
        lappend faults "no standard cells"
    } elseif {$slvt > $slvt_limit * $cells} {
        lappend faults [format "%d of %d cells are SLVT (%.1f%%), over %.0f%%" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
    }
    verdict slvt $faults [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $slvt_limit}]]
}

# MACROS
# Every RAM is R0, so its pins face west, and lies on the grid inside the
# core. Lane and engine RAMs run north to south in index order.
set faults {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} { lappend faults "$name is [$inst getOrient], not R0" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is not fixed" }
    lassign [box_of $box] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend faults "$name is outside the core"
    }
}
foreach {master pattern} {fakeregfile_32x46 {^g_lane\\?\[(\d+)\\?\]} fakeregfile_64x64 {^g_engine\\?\[(\d+)\\?\]}} {
    set rams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            lappend rams [list $index [[$inst getBBox] yMax]]
        }
    }
    set previous ""
    foreach ram [lsort -integer -index 0 $rams] {
        if {$previous ne "" && [lindex $ram 1] >= [lindex $previous 1]} {
            lappend faults "$master [lindex $ram 0] is not south of [lindex $previous 0]"
        }
        set previous $ram
    }
}
verdict macros $faults "[llength $macros] RAMs, R0, on the grid, in index order"

# KEEP-OUTS
# No row and no cell lies in a RAM or its halo, and the 5 um in front of
# every RAM's west pin edge is free of other RAMs. Cells are held to the
# halos only once they stand on rows: global placement spreads them by
# density, and legalization keeps them to the rows, which stop at the halos.
set faults {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {([[$inst getBBox] yMin] - [$core yMin]) % $row_height} { set legal 0; break }
}
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list $inst [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
    set channel [list [expr {$x0 - round(5.0 * $dbu)}] $y0 $x0 $y1]
    if {[lindex $channel 0] < [$core xMin]} { lappend faults "[$inst getName] has under 5 um of core in front of its pins" }
    foreach other $macros {
        if {$other ne $inst && [overlaps $channel [box_of [$other getBBox]]]} {
            lappend faults "[$other getName] stands within 5 um of the pins of [$inst getName]"
        }
    }
}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [box_of [$row getBBox]] [lindex $keepout 1]]} {
            lappend faults "row [$row getName] enters the halo of [[lindex $keepout 0] getName]"
        }
    }
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box [lindex $keepout 1]]} {
            lappend faults "[$inst getName] lies in the halo of [[lindex $keepout 0] getName]"
        }
    }
}
set held [expr {$legal ? "rows and cells" : "rows only, cells not yet legal"}]
verdict keep-outs $faults "halo $macro_halo um clear of $held, 5 um pin channels clear"

# PIN SIDES
set faults {}
set sides {
    {s_axis_*} west {m_axis_*} east
    {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_*} north
    {scan_en scan_in* scan_out*} south
}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {patterns edge} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
    }
    if {$side eq ""} { lappend faults "$name has no side"; continue }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend faults "$name has no pin"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set ok [switch $side {
                west  { expr {[$box xMin] == [$die xMin]} }
                east  { expr {[$box xMax] == [$die xMax]} }
                north { expr {[$box yMax] == [$die yMax]} }
                south { expr {[$box yMin] == [$die yMin]} }
            }]
            if {!$ok} { lappend faults "$name is not on the $side edge" }
            if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { lappend faults "$name is on $layer" }
        }
    }
    incr counted
}
verdict pins $faults "$counted ports on their edges, on $pin_layer_horizontal and $pin_layer_vertical"

# SCAN CHAINS
# Each chain is traced from its scan_in through buffers, SI and QN to its
# scan_out. Chains 0-14 hold clk flops within 5% of each other, chain 15 the
# ring_clk flops, and no synchronizer flop is scanned.
set faults {}
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}
set scan_flops {}
# Spare flops stay off the chains until an ECO uses one.
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain branches or breaks after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} { set end $object; break }
        if {[dict get $scan_flops $object]} { lappend faults "[$object getName] is on two chains"; break }
        dict set scan_flops $object 1
        set domain [clock_port $object]
        if {($chain == $scan_ring_chain) != ($domain eq "ring_clk")} {
            lappend faults "chain $chain holds [$object getName] of $domain"
        }
        if {[string match $scan_excluded_pattern [$object getName]]} { lappend faults "[$object getName] is scanned" }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $end" }
    lappend lengths $length
}
dict for {inst used} $scan_flops {
    if {!$used} { lappend faults "[$inst getName] is on no chain" }
}
set core_lengths [lreplace $lengths $scan_ring_chain $scan_ring_chain]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$shortest == 0 || $longest > 1.05 * $shortest} {
    lappend faults "clk chains run from $shortest to $longest flops, over 5% apart"
}
verdict chains $faults "[llength $lengths] chains, clk chains $shortest to $longest flops, ring chain [lindex $lengths $scan_ring_chain]"

# ROUTED WIRES
# The routed mode reads every wire segment and via of the signal nets once.
# Metal above M7 and metal on M7 are kept for the two sections below. A via
# gives the boxes of both its metal layers.
proc layer_level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }

proc via_boxes {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] == 0} continue
        lappend found [list $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
    }
    return $found
}

set routed_nets 0
set high_metal {}
set m7_metal {}
if {$mode eq "routed"} {
    set top_level [layer_level M7]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed_nets
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set low_x [tcl::mathfunc::min {*}[lmap box [$via getBoxes] {$box xMin}]]
                    set low_y [tcl::mathfunc::min {*}[lmap box [$via getBoxes] {$box yMin}]]
                    set pieces [via_boxes $via [expr {[$shape xMin] - $low_x}] [expr {[$shape yMin] - $low_y}]]
                } else {
                    set pieces [list [list [$shape getTechLayer] [box_of $shape]]]
                }
                foreach piece $pieces {
                    lassign $piece layer box
                    set level [$layer getRoutingLevel]
                    if {$level > $top_level} { lappend high_metal [list [$net getName] [$layer getName]] }
                    if {$level == $top_level} { lappend m7_metal $box }
                }
            }
        }
    }
}

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7 by the flow's settings, and only VDD
# and VSS have special wires or pins on M8 and M9. Once routed, no signal
# wire or via reaches M8 or M9.
set faults {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] bottom top
    if {[layer_level $bottom] < [layer_level M1] || [layer_level $top] > [layer_level M7]} {
        lappend faults "$kind layers $range leave M1 to M7"
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {!$supply && $level > [layer_level M7]} { lappend faults "[$net getName] has metal on [[$box getTechLayer] getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [layer_level M7]} { lappend faults "[$bterm getName] is above M7" }
        }
    }
}
set layer_summary "signals $signal_layers, clocks $clock_layers, M8 and M9 supply only"
if {$mode eq "routed"} {
    if {$routed_nets == 0} { lappend faults "no signal net has routed wires" }
    foreach item [lsort -unique $high_metal] { lappend faults "[lindex $item 0] has routed metal on [lindex $item 1]" }
    append layer_summary ", $routed_nets routed signal nets below M8"
}
verdict layers $faults $layer_summary

# M7 BANDS
# Tracks of M7 over the core that lie under our routing blockage and carry
# none of our supply metal or pins must be a third of all. Before routing
# the router's keep-out is trusted for signal wires. Once routed, every
# signal wire and via on M7 and the M7 plates of supply vias count too, and
# no M7 shape of ours may enter a band even between two tracks.
set faults {}
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { lappend bands [box_of $box] }
}
if {[llength $bands] != $m7_band_count} { lappend faults "[llength $bands] M7 bands, not $m7_band_count" }
set metal {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} { lappend metal [box_of $box] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} { lappend metal [box_of $box] }
        }
    }
}
if {$mode eq "routed"} {
    lappend metal {*}$m7_metal
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach piece [via_boxes $via $x $y] {
                    if {[lindex $piece 0] eq $m7} { lappend metal [lindex $piece 1] }
                }
            }
        }
    }
}
set near_bands {}
foreach shape $metal {
    foreach band $bands {
        if {[overlaps $shape $band]} {
            lappend near_bands $shape
            break
        }
    }
}
set half_width [expr {[$m7 getWidth] / 2}]
set total 0
set free 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x < [$core xMin] || $x > [$core xMax]} continue
    incr total
    set track [list [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [$core yMax]]
    set covered 0
    foreach band $bands {
        if {[lindex $band 0] <= [lindex $track 0] && [lindex $band 2] >= [lindex $track 2]
            && [lindex $band 1] <= [$core yMin] && [lindex $band 3] >= [$core yMax]} { set covered 1 }
    }
    if {!$covered} continue
    set clear 1
    foreach shape $near_bands {
        if {[overlaps $track $shape]} { set clear 0; break }
    }
    if {$clear} { incr free } else { lappend faults "M7 track at [format %.3f [microns $x]] um in a band carries our metal" }
}
if {$total == 0 || 3 * $free < $total} { lappend faults "$free of $total M7 tracks free, under a third" }
if {$mode eq "routed"} {
    foreach shape $near_bands {
        lassign $shape x0 y0 x1 y1
        lappend faults [format "our M7 metal at x %.3f to %.3f um, y %.3f to %.3f um lies in a band" \
            [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
    }
}
verdict m7-bands $faults [format "%d of %d M7 tracks free (%.1f%%) in %d bands" $free $total [expr {100.0 * $free / max($total, 1)}] [llength $bands]]

# SPARE CELLS
# Every spare stands where, and as what, the spare stage placed it, fixed
# and dont_touch. Inputs stay on the cluster's own tie and outputs open, and
# a spare flop is clocked from clk without a clock gate, from a tree leaf
# once the tree is built.
set faults {}
set listed [dict create]
set list_file $report_dir/spares_placed.txt
if {![file exists $list_file]} {
    lappend faults "no spare list $list_file"
} else {
    set channel [open $list_file]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        dict set listed [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
}
set found 0
set spare_flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    incr found
    set master [[$inst getMaster] getName]
    if {![dict exists $listed $name]} { lappend faults "$name is not in the spare list"; continue }
    set now [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $listed $name]} { lappend faults "$name is $now, placed as [dict get $listed $name]" }
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus], not FIRM" }
    if {![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
    regexp {^(.*_)[a-z]+[0-9]*_[0-9]+$} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[string match TIE* $master]} {
            if {$net eq "NULL" || [$net getName] ne "${cluster}tie"} { lappend faults "$name/$pin does not drive ${cluster}tie" }
        } elseif {$pin eq "CLK"} {
            incr spare_flop_count
            if {$net eq "NULL"} { lappend faults "$name/CLK is open"; continue }
            if {[clock_port $inst] ne "clk"} { lappend faults "$name is not clocked from clk" }
            set tree [expr {[$net getName] ne "clk"}]
            if {$tree != ($mode eq "routed")} { lappend faults "$name/CLK is on [$net getName]" }
            set driver [$net getFirstOutput]
            while {$driver ne "NULL"} {
                if {[string match ICG* [[[$driver getInst] getMaster] getName]]} { lappend faults "$name is behind a clock gate"; break }
                set input [[$driver getInst] findITerm A]
                if {$input eq "NULL"} break
                set driver [[$input getNet] getFirstOutput]
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { lappend faults "$name/$pin drives [$net getName]" }
        } elseif {$net eq "NULL" || [$net getName] ne "${cluster}tie"} {
            lappend faults "$name/$pin is not on ${cluster}tie"
        }
    }
}
if {$found != [dict size $listed]} { lappend faults "[dict size $listed] spares listed, $found in the database" }
verdict spares $faults "$found spare cells as placed, fixed and dont_touch, $spare_flop_count flops on ungated clk"

puts "check_floorplan: $passed passed, $failed failed"

# LAYOUT REPORT
if {$mode eq "routed"} {
    set names {}
    foreach line $verdicts {
        if {[regexp {^FAIL  ([a-z0-9-]+):} $line -> name]} { lappend names $name }
    }
    set channel [open $::env(CHECK_REPORT) w]
    puts $channel "database $::env(CHECK_DB)"
    puts $channel [join $verdicts \n]
    puts $channel [expr {$failed ? "CHECK LAYOUT FAIL: [join $names {, }]" : "CHECK LAYOUT PASS"}]
    close $channel
}
if {$failed} { error "check_floorplan: $failed checks failed" }
