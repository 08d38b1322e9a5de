source flow/fcl/setup.tcl
source flow/lib/flow.tcl

set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

switch $view {
    slow - typical - fast {
        # TIMING MODEL
        # Only this corner's Liberty is loaded. With several corners in one
        # session every model gets the slow corner's clock-to-output.
        open_stage 6_final [list $view]

        # ASAP7 has a single extraction model, so the three corners' SPEF
        # files hold the same values.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $view_dir/${design_name}_$view.spef
        read_spef $view_dir/${design_name}_$view.spef

        set ::clock_tree_built 1
        read_constraints $::env(VIEW_SDC)
        write_timing_model -library_name ${design_name}_[dict get $corner_codes $view] \
            -cell_name $design_name $view_dir/${design_name}_$view.lib
    }
    func - shift {
        # CONSTRAINTS
        # Both sign-off corners are loaded, so each port delay names the
        # register nearest the mean clock arrival at both.
        open_stage 6_final {slow fast}
        foreach corner {slow fast} { read_spef -corner $corner $view_dir/${design_name}_$corner.spef }
        set ::clock_tree_built 1
        read_constraints constraints/$view.sdc
        write_sdc -no_timestamp -digits 3 $view_dir/${design_name}_$view.sdc
    }
    abstract {
        # ABSTRACT
        read_db $build_dir/6_final.odb
        set block [ord::get_db_block]

        # The M7 bands are our own routing blockage for the buses that cross
        # the block, so they are removed here to leave the bands open to the
        # top in the abstract. The database is not saved.
        set m7 [[ord::get_db_tech] findLayer M7]
        set bands {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $m7} continue
            lappend bands [list [$box xMin] [$box xMax]]
            odb::dbObstruction_destroy $obstruction
        }
        if {[llength $bands] != $m7_band_count} {
            error "abstract: [llength $bands] M7 bands in the database, not $m7_band_count"
        }

        # Every shape is kept as it is, without covering occupied layers whole,
        # because a whole M7 cover would close the bands.
        set lef $view_dir/$design_name.lef
        write_abstract_lef $lef

        # BAND CHECK
        # No M7 obstruction of the abstract may enter a band.
        set dbu [$block getDbUnitsPerMicron]
        set channel [open $lef]
        set layer ""
        set inside 0
        set m7_rects 0
        set faults {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
            if {!$inside} continue
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
            if {$layer ne "M7" || ![regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> x0 x1]} continue
            incr m7_rects
            foreach band $bands {
                lassign $band left right
                if {round($x0 * $dbu) < $right && $left < round($x1 * $dbu)} { lappend faults "$x0 to $x1 um" }
            }
        }
        close $channel
        if {$m7_rects == 0} { error "abstract: $lef has no M7 obstruction, so its OBS section was not read" }
        if {[llength $faults]} { error "abstract: M7 obstructions in the bands at [join [lrange $faults 0 9] {, }]" }
        puts "abstract: $m7_rects M7 obstructions, none in the $m7_band_count bands"
    }
    netlist {
        # SUPPLY NETLIST
        # The same cells as the netlist without supplies, so the two differ
        # only in the VDD and VSS pins.
        open_stage 6_final {typical}
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
            }
        }
        set netlist $view_dir/${design_name}_pg.v
        write_verilog -include_pwr_gnd -remove_cells $physical_only $netlist

        # READ-BACK
        # Every instance of the written module must tie VDD and VSS to the
        # nets of the same name.
        set expected 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $physical_only} { incr expected }
        }
        set channel [open $netlist]
        set text [read $channel]
        close $channel
        set instances [regexp -all -line {^\s+\w+\s+(\\\S+|\w+)\s*\(} $text]
        set vdd [regexp -all {\.VDD\(VDD\)} $text]
        set vss [regexp -all {\.VSS\(VSS\)} $text]
        if {$instances != $expected || $vdd != $expected || $vss != $expected} {
            error "netlist: $netlist has $instances instances, $vdd VDD and $vss VSS pins tied, not $expected each"
        }
        puts "netlist: $instances instances, each with VDD and VSS tied"
    }
    bumps {
        # BUMP MAP
        # scripts/bumps.tcl places the pads from the lower-left corner of the
        # die, so the committed map is already in die-origin coordinates. The
        # pads are checked against the final database, where the die corner
        # is added to reach the M9 straps.
        read_db $build_dir/6_final.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set die_x [expr {double([$die xMin]) / $dbu}]
        set die_y [expr {double([$die yMin]) / $dbu}]
        set die_width [expr {double([$die dx]) / $dbu}]
        set die_height [expr {double([$die dy]) / $dbu}]

        set channel [open flow/fcl/bumps.csv]
        set bumps {}
        set origin_stated 0
        while {[gets $channel line] >= 0} {
            if {[string match "#*from the die origin*" $line]} { set origin_stated 1 }
            if {[string match "#*" $line] || [string match "bump,*" $line]} continue
            lappend bumps [split $line ,]
        }
        close $channel
        if {!$origin_stated} { error "bumps: flow/fcl/bumps.csv does not state that it counts from the die origin" }
        if {[llength $bumps] == 0} { error "bumps: flow/fcl/bumps.csv holds no bump" }

        set faults {}
        foreach bump $bumps {
            lassign $bump name net x y pad
            set half [expr {$pad / 2.0}]
            if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} {
                lappend faults "$name is not wholly over the die"
            }
            set straps 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $die_x}]
                    if {abs($centre - $x) < $half && [$box yMin] / double($dbu) - $die_y < $y + $half
                        && [$box yMax] / double($dbu) - $die_y > $y - $half} {
                        incr straps
                    }
                }
            }
            if {$straps == 0} { lappend faults "$name has no $net strap on M9 under its pad" }
            foreach other $bumps {
                lassign $other other_name other_net other_x other_y
                set distance [expr {hypot($other_x - $x, $other_y - $y)}]
                if {abs($distance - $bump_pitch) < 0.001 && $other_net eq $net} {
                    lappend faults "$name and $other_name are neighbours on $net"
                }
            }
        }
        if {[llength $faults]} { error "bumps: [join $faults {; }]" }

        set map $view_dir/${design_name}_bumps.csv
        set channel [open $map w]
        puts $channel "# Generated by flow/fcl/views.tcl from flow/fcl/bumps.csv and $build_dir/6_final.odb. Do not edit: run make views."
        puts $channel [format "# Pad centres in um from the die origin, the lower-left corner of the %.3f x %.3f um die.\
            Pitch %.1f um, square pads of %.1f um, VDD and VSS alternating." $die_width $die_height $bump_pitch $bump_pad]
        puts $channel "bump,net,x_um,y_um,pad_um"
        foreach bump $bumps {
            lassign $bump name net x y pad
            puts $channel [format "%s,%s,%.3f,%.3f,%.1f" $name $net $x $y $pad]
        }
        close $channel
        puts "bumps: [llength $bumps] pads over M9 straps of their nets, VDD and VSS alternating"
    }
    default {
        error "views: VIEW is $view, not slow, typical, fast, func, shift, abstract, netlist or bumps"
    }
}
