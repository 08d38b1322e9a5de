include = ["signoff/fcl.limits.toml", "signoff/fcl.bumps.toml"]
design = "design.json"

[files]
synth = "build/fcl/1_synth.v"
odb = "build/fcl/6_final.odb"
gds = "build/fcl/6_final.gds"

# PORTS
# The specification gives no driver or load. An abutting neighbour drives each
# input, clocks too, through a small buffer, and each output sees a short wire
# and a few gate inputs. The result consumer sits across a row, so its load is
# doubled. Scan ports and the shift mode have no budget in the specification:
# in function the scan ports keep a nominal 100 ps, and in shift the tester
# takes a fifth of the cycle on each side.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The RAMs' views are the kit's, with the placeholder power tables removed
# (make ram-libs), since power counts the specification's RAM figures.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]
lib = "build/fcl/ram_libs/fakeregfile_32x46.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
lib = "build/fcl/ram_libs/fakeregfile_64x64.lib"

# CROSSINGS
# The ring node raises request once its request registers are loaded, and
# the core answers with acknowledge once its response registers are loaded.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg"]
to = ["u_csr.u_request_sync.sync_stage[0]_reg"]
reason = "ring-to-core request level, two flops of fcl_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write_reg", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "held by the ring node from before request rises until acknowledge is seen; the core reads them only behind its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge_reg"]
to = ["u_ring_node.u_acknowledge_sync.sync_stage[0]_reg"]
reason = "core-to-ring acknowledge level, two flops of fcl_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data*", "u_csr.response_rejected_reg"]
reason = "held by the core from before acknowledge rises until request falls, and kept through a core reset since they have no reset; the ring node takes them only behind its synchronized acknowledge"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset; fcl_reset_sync on clk, whose port gate clears a second fcl_reset_sync on ring_clk, so the ring node sees the core in reset from rst_n falling until the core has left its reset on clk edges"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.sync_stage[1]_reg", "u_reset_sync.sync_stage_hold[1]_reg"]
modes = ["func"]
reason = "the core's port gate, the AND of its reset synchronizer's last stages, clears fcl_reset_sync on ring_clk, whose synchronous output tells the ring node that the core is in reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset; fcl_reset_sync on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "u_reset_sync.sync_stage[1]_reg", "u_reset_sync.sync_stage_hold[1]_reg"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts, so the core's port gate stays high; the synchronizer flops are off the chains"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[31]"]
reason = "bit 31 of the result word is zero by the interface note's result word format"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for SDFH cells and stitches 16 chains after global placement; the RTL ties scan_out low and leaves scan_in unread"

# POWER
# Power is taken over the workload's measured window, in which records arrive
# back to back and every RAM is read in each cycle, so the figure is the peak
# that the drop limit is stated at.
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# The specification's RAM power at one read each cycle, for IR.
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 2.5
