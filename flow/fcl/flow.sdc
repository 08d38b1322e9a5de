source constraints/func.sdc

# SCAN ENABLE
# The flow frees scan_en, which function holds at 0, and gives it the shift
# mode's hold relation to both clocks, so the scan chains, the flop enables
# and the clock gates' test enables get hold repair in the function session.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
# scan_en changes only between shift and capture, and shift leaves it 8 ns of
# its 10 ns cycle, so its setup is left to the shift mode's sign-off and
# repair_design alone buffers it here.
set_false_path -setup -from [get_ports scan_en]
# The crossing bounds start at the handshake registers and leave scan_en
# out, so its hold relation to the other domain's clock is cut here, as in
# the shift mode.
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
# No hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# RESET-GATED OUTPUTS
# The timing models count an output from the earliest clock insertion, about
# 100 ps before the register mean that the function constraints count from,
# and the first run with spare cells missed the model budget of
# s_axis_tready by 12 ps (m_axis_tvalid kept 4 ps). Before the routed ECO
# the two outputs are asked for 90 ps more, so repair leaves that margin.
# The routed ECO judges misses on the function budgets alone.
if {![info exists ::routed_eco]} {
    set_output_delay {*}$clk_outside -max [expr {425 + 90}] [get_ports s_axis_tready]
    set_output_delay {*}$clk_outside -max [expr {470 + 90}] [get_ports m_axis_tvalid]
}
