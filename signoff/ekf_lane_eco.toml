# Lane after the kit update
include = "signoff/ekf_lane.limits.toml"
design = "designs/ekf_lane.json"

# Time another database under the new rules with -D results=FOLDER (build/ekf_lane for the closed one)
[vars]
results = "build/ekf_lane_eco"

[files]
synth = "build/ekf_lane/synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

# Extract every corner with the update's wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# The ECO swaps and adds cells inside the lane only, so the top's view of it stays
[frozen]
start = "build/ekf_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
except = ["FILLER_*", "_*", "remap*", "rebuffer*", "u_*DFF*", "*_q*DFF*", "eco_*", "hold*", "input*", "matrix*", "output*"]
reason = "the top places the lane by its first closed outline and pins; the ECO swaps, splits, resizes and moves the synthesized gates (_*) and registers (u_*DFF*, and the pin registers *_q*DFF*), adds and removes buffers and refills the rows, which the names under except cover; the three SRAM macros, the clock gates and every spare cell (spare_*) must keep their master and place, the spares for a later metal-only fix"

[[mode]]
name = "func"
sdc = ["constraints/ekf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_lane.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The top always sends a unit-norm matrix, so only the lane's own bench drives the derotator into saturation
[[extra_bench]]
top = "ekf_lane_tb"
files = ["tb/ekf_lane_tb.sv"]
plusargs = ["+test=lane_saturation", "+test=lane_blocks", "+test=lane_preview"]

# Synthesis names the registers of the contribution's product arrays by element and bit, and the RTL comparison's
# reader by one flat index. The first closed lane's comparison pairs them by their logic, but the ECO's split cells
# hid that pairing (1,272 registers unpaired on each side), so they and what they feed rest on the random runs. The
# equiv check proves the ECO netlist equal to the synthesized one, register by register.
[[retimed]]
registers = ["u_contrib.term*", "u_contrib.error_product*", "u_contrib.y_product*"]
reason = "names of the product arrays' registers differ between synthesis and the RTL reader, and the ECO's split cells hide their pairing; equiv proves the ECO netlist equal to the synthesized one"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The port budgets are the first closure's, so the top's budgets still hold
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
