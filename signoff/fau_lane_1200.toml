include = "signoff/fau_lane_1200.limits.toml"
design = "$grade/src/fau_lane_1200.json"

# clk_half is clk_core passed by the top's root gate on every second edge, and
# both pins are tapped from one trunk, so the two keep a fixed phase
related_clocks = [["clk_core", "clk_half"]]

[vars]
grade = "build/grade"

[[mode]]
name = "func"
sdc = ["constraints/fau_lane_1200/func.sdc"]

[[mode]]
name = "shift"
# scan_clk keeps its 10 ns, so shift mode keeps release 1.1's constraints
sdc = ["constraints/fau_lane/shift.sdc"]

[files]
synth = "$grade/fau_lane/synth/fau_lane.v"
def = "$grade/fau_lane/fau_lane_final.def"
gds = "$grade/fau_lane/fau_lane.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 1 passes from the clk_core tree to the clk_half tree"

# port budgets, from the top's
# lanes: 450 ps at the chip's pins and 50 ps through the top's west strip
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# to and from the top's registers, which keep half the core cycle for their
# own clock-to-output or setup and the wire across up to half the die
[[timing.port]]
name = ["rst_n", "ef_*", "offset_*", "cfg_*", "sym_*", "pilot_*", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# chain ends to the top's scan outputs, whose wire across the die takes up to
# 120 ps of the 303 ps that the top's output budget leaves
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.62]

# descriptors to the tracker, whose order logic takes most of the clk_half cycle
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
output_ns = [0.0, 1.486]

# test controller: 3.0 ns at the chip's pins and 0.5 ns of the top's wires
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# clock sources
[[timing.port]]
name = ["clk_core", "clk_half"]
driver = "BUFx4_ASAP7_75t_R"

# environment of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
