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
    default {
        error "views: VIEW is $view, not slow, typical, fast, func, shift or abstract"
    }
}
