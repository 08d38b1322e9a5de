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
