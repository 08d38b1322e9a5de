source flow/fcl/setup.tcl
source flow/lib/flow.tcl

# Leakage and clock load of the spare cells at TT on the final database, with
# the function constraints and the final parasitics.
read_db $::env(SPARE_DB)
read_libraries typical
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPARE_SPEF)]} { read_spef $::env(SPARE_SPEF) }

set spares [get_cells $spare_prefix*]
if {[llength $spares] == 0} { error "spare_power: no spare cells" }
set flops [get_cells -filter "ref_name =~ SDFH*" $spare_prefix*]
set clock_pins [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]

# The timer gives a tie output the default activity, so each spare tie is
# held still.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ TIE*" $spare_prefix*] -filter "direction == output"] \
    -activity 0 -duty 0

# The full report propagates the activities that the instance figures read.
sta::redirect_string_begin
report_power
sta::redirect_string_end

set leakage 0.0
set internal 0.0
set total_leakage 0.0
foreach cell $spares {
    lassign [sta::instance_power $cell [sta::cmd_scene]] int switch leak total
    set leakage [expr {$leakage + $leak}]
    set internal [expr {$internal + $int}]
}
# RAM leakage is the kit's placeholder, so the block's share counts the
# standard cells alone.
foreach cell [get_cells *] {
    if {[string match fakeregfile* [get_property $cell ref_name]]} continue
    lassign [sta::instance_power $cell [sta::cmd_scene]] int switch leak total
    set total_leakage [expr {$total_leakage + $leak}]
}
set capacitance 0.0
foreach pin $clock_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set capacitance [expr {$capacitance + [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]}]
}

set lines [list \
    [format "spares       %d cells, %d flops on clk" [llength $spares] [llength $flops]] \
    [format "leakage      %.3f uW at TT, %.2f%% of the block's %.3f uW of standard-cell leakage" [expr {1e6 * $leakage}] \
        [expr {100 * $leakage / $total_leakage}] [expr {1e6 * $total_leakage}]] \
    [format "clock pins   %.1f fF on %d spare flop clock pins" $capacitance [llength $clock_pins]] \
    [format "internal     %.3f uW at TT, the spare flops' clock pins toggling at the clock" [expr {1e6 * $internal}]]]
write_report $::env(SPARE_REPORT) [join $lines \n]
