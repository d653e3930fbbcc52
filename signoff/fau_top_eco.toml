include = ["signoff/fau_top.limits.toml", "signoff/fau_top_eco.frozen.toml"]
design = "$eco/src/design_eco.json"

[vars]
lane = "build/fau_lane"
eco = "build/eco"
synth = "build/eco/fau_top/synth/fau_top.v"

[[mode]]
name = "func"
sdc = ["constraints/fau_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fau_top/shift.sdc"]

[files]
synth = "$synth"
def = "$eco/final.def"
gds = "$eco/final.gds"

# the routed top of release 1.0, of which only the changed cones may differ
[frozen]
start = "build/fau_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The exceptions (signoff/fau_top_eco.frozen.toml) are the cells that the ECO removed and the flops that it added. Removed: the gates of the old fan-in cones of the reference registers (latest) and of the bus read-data bit 7, which the patch replaces and which were left without load, with their hold and repair buffers, and the 36 flops of release 1.0's first target stage (finalists) with the tie cell of one of them. Added to the clock tree: the new flops of the patch (lane counts and pair order, locks when counted, the target's, the armed switch's and the reference's refusals, and their snapshot), each on a clock leaf of its own domain."

# the ECO's own targets
# The first estimate, before any layout run, took the patched synthesis's
# 1,820 cells over release 1.0 and a fifth more for repair: 2,600 cells added,
# 500 removed, none moved and 3,500 nets routed again. The first layout that
# met timing (run record eco_layout_1, run 3) added 2,767 cells, removed 463
# and routed 5,015 nets again: the copied cones drive longer wires than
# synthesis assumed (423 repair buffers), and the router took about 1,200 nets
# beside the changed ones again. The bounds below are that run's figures with
# about 5% of room, set before the layout of run record eco_layout_2.
[[goal]]
figure = "cells_added"
max = 2900

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5300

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
reason = "configuration words stay still while a transfer request crosses, and the clk_qtr shadows load on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_stats.count_snapshot", "u_control.u_stats.snapshot_*"]
reason = "snapshot words stay still from the snapshot strobe until the next request, and the bus reads them only while the snapshot handshake is idle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through the reset synchronizer of their domain"

# The mutants are drawn in the units that the ECO changes (the tracker and its
# target stage, the reorder window, the statistics and the bus slave) and in
# the small wrappers that release 1.0's draw covered. The other units are
# unchanged since release 1.0, whose sign-off drew its mutants over them.
[[mutants.keep]]
module = "fau_advance"
reason = "unchanged by the ECO"

[[mutants.keep]]
module = "fau_clock_reset"
reason = "unchanged by the ECO"

[[mutants.keep]]
module = "fau_control"
reason = "unchanged by the ECO"

[[mutants.keep]]
module = "fau_crossbar"
reason = "unchanged by the ECO"

[[mutants.keep]]
module = "fau_tracker_lane"
reason = "unchanged by the ECO"

[[mutants.keep]]
module = "fau_tracker_order"
reason = "unchanged by the ECO"

[[mutants.keep]]
module = "fau_window_ram"
reason = "unchanged by the ECO"

[[mutants.keep]]
module = "fau_lane"
reason = "unchanged by the ECO"
