include = "signoff/fau_top_1200.limits.toml"
design = "$eco/src/design_eco.json"

[vars]
grade = "build/grade"
lane = "build/grade/fau_lane"
eco = "build/grade/eco"

[[mode]]
name = "func"
sdc = ["constraints/fau_top_1200/func.sdc"]

[[mode]]
name = "shift"
# scan_clk keeps its 10 ns, so shift mode keeps release 1.1's constraints
sdc = ["constraints/fau_top/shift.sdc"]

[files]
synth = "$eco/fau_top/synth/fau_top.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# the routed top of release 2.0, of which only the changed cones may differ
[frozen]
start = "$grade/fau_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 2.1 replaces release 2.0 in the chip without a change to the chip's floorplan or wiring. The ECO adds gates beside the placed cells and removes none, so no cell of release 2.0 may move, go or change its clock."

# the ECO's own targets, from its edits: eight gates and at most eight
# inverters, with room for repair buffers and for wires that the router takes
# again beside the changed nets
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# window memory, with one typical view at every role, so its figures are estimates under the 10% derate
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# hardened lane partition
[[macro]]
name = "fau_lane"
lef = "$lane/fau_lane.lef"
gds = "$lane/fau_lane.gds"
lib = { slow = "$lane/fau_lane_slow.lib", typical = "$lane/fau_lane_typical.lib", fast = "$lane/fau_lane_fast.lib" }
# the grade's partition run, which its own build folder holds
report = "$grade/signoff/fau_lane/report.json"

# In functional mode the chains' last flops still drive the scan outputs, which
# are held to the budget of the fec outputs.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the top's chains pass from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hmastlock", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes bursts as single transfers and SEQ as NONSEQ, uses no protection or lock, and no writable register field lies above bit 23"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# bus to shadow handshakes: requests into clk_qtr, acknowledges and the core
# reset status back to hclk, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_transfer_handshake.request", "u_control.u_snapshot_handshake.request", "u_control.u_transfer_handshake.acknowledge", "u_control.u_snapshot_handshake.acknowledge", "u_control.u_stats.core_in_reset"]
reason = "four-phase transfer and snapshot handshakes between hclk and clk_qtr, and the core reset level seen from hclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_regs.lock_count", "u_control.u_ahb_regs.unlock_misses", "u_control.u_ahb_regs.pilot_symbol", "u_control.u_ahb_regs.pilot_threshold", "u_control.u_ahb_regs.lane_enable"]
reason = "the transferred configuration words stay still while a transfer request crosses, because only a transfer start loads them and hresetn does not clear them, and the clk_qtr shadows load on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_stats.count_snapshot", "u_control.u_stats.snapshot_*"]
reason = "snapshot words stay still from the snapshot strobe until the next request, and the bus reads them only while the snapshot handshake is idle; the core reset leaves them until the clk_qtr edge that ends it, when the bus still sees the core domain in reset and answers their reads with ERROR"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the reset synchronizer of their domain"
