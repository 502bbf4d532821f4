include = "signoff/ekf_lane.limits.toml"
design = "designs/ekf_lane.json"

[files]
synth = "build/ekf_lane/synth.v"
def = "build/ekf_lane/final.def"
gds = "build/ekf_lane/final.gds"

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

[[retimed]]
registers = ["u_contrib.term*", "u_contrib.error_product*", "u_contrib.y_product*"]
reason = "names of the product arrays' registers differ between synthesis and the RTL reader, so the comparison pairs none of them; equiv proves the netlist equal to the RTL with registers free"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Every lane port except the clock is registered at the pin, so the budgets
# leave most of the period to the top's wiring and repeaters.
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
