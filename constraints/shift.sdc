# CLOCKS
# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
# As in function: abutting neighbours, and the result consumer across a row.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tdata* m_axis_tvalid}]

# DERATES
# 5% on-chip variation on cells and nets, and 10% on the RAMs, whose Liberty
# is typical only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# SCAN
# The tester drives scan_en, scan_in and samples scan_out with a fifth of the
# shift cycle on each side. scan_en reaches the flops and clock gates of both
# domains. Chain 15 is the ring_clk chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
# The clocks are asynchronous, so scan_en keeps its setup and hold checks
# only against each domain's own clock, and its relation to the other clock
# is bounded like a crossing. Timed as synchronous, the ring relation would
# miss hold at the core flops by about 210 ps, since the core tree is about
# 270 ps longer than the ring tree.
# scan_en at the ring clock into the core flops
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
# No hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
# scan_en at the core clock into the ring flops
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# No hold relation across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_input_delay {*}$clk_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$clk_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# Held at their function figures, which the shift cycle meets with room.
set record_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set result_outputs [get_ports {m_axis_tdata* m_axis_tvalid}]
set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set_input_delay {*}$clk_outside -max 425 $record_inputs
set_input_delay {*}$clk_outside -min 0 $record_inputs
set_output_delay {*}$clk_outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]
set_input_delay {*}$clk_outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 470 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# The timer follows the synchronizers' asynchronous clear arcs, so the port
# gates below are timed from the reset pins through the cleared flops.
set ::sta_preset_clear_arcs_enabled 1
# The resets carry a zero input delay on their own clock only so that every
# input has one. The bounds below replace that relation.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# The clear arcs end at the synchronizers' unreset copy flops, so the resets
# reach only the synchronizer flops and the port gates. The general bounds
# therefore end at the synchronizer flops, and the ports keep their own
# bounds below.
set reset_synchronizers [get_cells *reset_sync.sync_stage*_reg]
# rst_n is asynchronous. Its bound covers the recovery of its synchronizers
# in both domains within one shift cycle, and removal is not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
# rst_n is asynchronous, so it has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and reaches only its synchronizer, bounded to
# one shift cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $reset_synchronizers
# ring_rst_n is asynchronous, so it has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]
# rst_n clears the synchronizer's port gate at once, and the gate forces
# s_axis_tready and m_axis_tvalid low, so no transfer completes in reset.
# Bounded to one shift cycle, of which the output delays take their share.
set_max_delay 10000 -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
# ring_rst_n forces ring_out_frame and ring_out_data high the same way.
set_max_delay 10000 -from [get_ports ring_rst_n] -to $ring_outputs

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a held word qualified
# by a two-flop synchronizer, or the synchronizer itself, so one shift cycle
# bounds it inside the two destination cycles that qualify it. The bounds
# start at the handshake registers, as in function.
set core_response [get_cells {u_csr.acknowledge_reg u_csr.response_rejected_reg u_csr.response_data*_reg}]
# Acknowledge and held response into the ring node
set_max_delay 10000 -ignore_clock_latency -from $core_response -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $core_response -to [get_clocks ring_clk]

# The core's port gate into the ring node's copy of the core reset. It is
# the AND of the core reset synchronizer's last stages, which falls with rst_n
# and rises on a clk edge once the core has left its reset. It reaches only the
# asynchronous clears of a reset synchronizer on ring_clk, which takes its
# rise through two flops, so one shift cycle bounds it.
set core_reset_state [get_cells u_reset_sync.sync_stage*_reg]
set_max_delay 10000 -ignore_clock_latency -from $core_reset_state -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $core_reset_state -to [get_clocks ring_clk]

set ring_request [get_cells {u_ring_node.request_reg u_ring_node.request_write_reg u_ring_node.request_address*_reg u_ring_node.request_data*_reg}]
# Request and its held write flag, address and data into the core
set_max_delay 10000 -ignore_clock_latency -from $ring_request -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $ring_request -to [get_clocks clk]
