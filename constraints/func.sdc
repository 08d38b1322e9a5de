# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in function, which also holds every clock gate's test
# enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The record source and the ring neighbours abut the block, so each input is
# driven by a small buffer and each output sees a short wire and a few gate
# inputs. The result consumer sits across a row, so its load is doubled.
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

# RECORD INTERFACE (clk)
set record_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$clk_outside -max 425 $record_inputs
set_input_delay {*}$clk_outside -min 0 $record_inputs
set_output_delay {*}$clk_outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# RESULT INTERFACE (clk)
set result_outputs [get_ports {m_axis_tdata* m_axis_tvalid}]
set_input_delay {*}$clk_outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 470 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs

# RING INTERFACE (ring_clk)
set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set_input_delay {*}$ring_outside -max 2250 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2250 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# The chains stay in place in function, and SDFH times scan_in at every
# flop whatever scan_en holds, so the ports keep a nominal 100 ps on their
# chain's clock. Chain 15 is the ring_clk chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$clk_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# The timer follows the synchronizers' asynchronous clear arcs, so the port
# gates below are timed from the reset pins through the cleared flops.
set ::sta_preset_clear_arcs_enabled 1
# The resets are asynchronous, so their zero input delays count from the
# clock source, not from the mean register arrival, and every path from them
# is bounded by a set_max_delay below.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# The clear arcs end at the synchronizers' unreset copy flops, so the resets
# reach only the synchronizer flops and the port gates. The general bounds
# therefore end at the synchronizer flops, and the ports keep their own
# bounds below.
set reset_synchronizers [get_cells *reset_sync.sync_stage*_reg]
# rst_n is asynchronous. Its bound covers the recovery of its synchronizers
# in both domains within one core cycle, and removal is not timed.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
# rst_n is asynchronous, so it has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and reaches only its synchronizer, bounded to
# one ring cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $reset_synchronizers
# ring_rst_n is asynchronous, so it has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]
# rst_n clears the synchronizer's port gate at once, and the gate forces
# s_axis_tready and m_axis_tvalid low, so no transfer completes in reset.
# The neighbours must see the ports fall within one core cycle of the pin,
# so the bound is 941 ps, of which the output delays take their interface's
# share.
set_max_delay 941 -from [get_ports rst_n] -to [get_ports {s_axis_tready m_axis_tvalid}]
# ring_rst_n forces ring_out_frame and ring_out_data high the same way, so
# the downstream node aborts the cut frame within one ring cycle.
set_max_delay 5000 -from [get_ports ring_rst_n] -to $ring_outputs

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a held word qualified
# by a two-flop synchronizer, or the synchronizer itself, so one core cycle
# bounds it well inside the two destination cycles that qualify it. The
# bounds start at the handshake registers, not at the clocks, so they reach
# the crossings and nothing else.
set core_response [get_cells {u_csr.acknowledge_reg u_csr.response_rejected_reg u_csr.response_data*_reg}]
# Acknowledge and held response into the ring node
set_max_delay 941 -ignore_clock_latency -from $core_response -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $core_response -to [get_clocks ring_clk]

# The core's port gate into the ring node's copy of the core reset. It is
# the AND of the core reset synchronizer's last stages, which falls with rst_n
# and rises on a clk edge once the core has left its reset. It reaches only the
# asynchronous clears of a reset synchronizer on ring_clk, which takes its
# rise through two flops, so one core cycle bounds it.
set core_reset_state [get_cells u_reset_sync.sync_stage*_reg]
set_max_delay 941 -ignore_clock_latency -from $core_reset_state -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $core_reset_state -to [get_clocks ring_clk]

set ring_request [get_cells {u_ring_node.request_reg u_ring_node.request_write_reg u_ring_node.request_address*_reg u_ring_node.request_data*_reg}]
# Request and its held write flag, address and data into the core
set_max_delay 941 -ignore_clock_latency -from $ring_request -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from $ring_request -to [get_clocks clk]
