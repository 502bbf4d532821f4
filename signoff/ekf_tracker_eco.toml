# Top after the kit update
include = ["signoff/ekf_tracker.limits.toml", "signoff/ekf_tracker.bumps.toml"]
design = "design.json"
patience = 4

# Time other databases under the new rules with -D results=FOLDER -D lane_results=FOLDER
# -D lane_signoff=FOLDER (build/ekf_tracker, build/ekf_lane and build/signoff/ekf_lane for the closed ones)
[vars]
results = "build/ekf_tracker_eco"
lane_results = "build/ekf_lane_eco"
lane_signoff = "build/signoff/ekf_lane_eco"

[files]
synth = "build/ekf_tracker/synth.v"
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

# The ECO swaps and adds cells between the lanes only, so the chip's view of the top stays
[frozen]
start = "build/ekf_tracker/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
except = ["FILLER_*", "_*", "u_*DFF*", "rebuffer*", "remap*", "g_*DFF*", "angle*DFF*", "hold*", "eco_*", "load_*", "input*", "output*"]
reason = "the neighbours and the bumps are placed against the first closed outline and pins; the ECO swaps, splits, resizes and moves the synthesized gates (_*) and registers (u_*DFF*, g_*DFF*, and the top's copy of the preview's angles, angle*DFF*), adds and removes buffers and refills the rows, which the names under except cover; the six lane instances, the clock gates and every spare cell (spare_*) must keep their master and place, the spares for a later metal-only fix"

[[mode]]
name = "func"
sdc = ["constraints/ekf_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_tracker.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The lane's views and sign-off after its own ECO
[[macro]]
name = "ekf_lane"
lef = "$lane_results/ekf_lane.lef"
gds = "$lane_results/final.gds"
lib = { slow = "$lane_results/ekf_lane_ss.lib", typical = "$lane_results/ekf_lane_tt.lib", fast = "$lane_results/ekf_lane_ff.lib" }
report = "$lane_signoff/report.json"

# With six lanes the symbol positions 6 and 7 are not used, as the specification states
[[allow]]
what = "unread_input"
names = ["sym_data[192]", "sym_data[193]", "sym_data[194]", "sym_data[195]", "sym_data[196]", "sym_data[197]", "sym_data[198]", "sym_data[199]", "sym_data[200]", "sym_data[201]", "sym_data[202]", "sym_data[203]", "sym_data[204]", "sym_data[205]", "sym_data[206]", "sym_data[207]", "sym_data[208]", "sym_data[209]", "sym_data[210]", "sym_data[211]", "sym_data[212]", "sym_data[213]", "sym_data[214]", "sym_data[215]", "sym_data[216]", "sym_data[217]", "sym_data[218]", "sym_data[219]", "sym_data[220]", "sym_data[221]", "sym_data[222]", "sym_data[223]", "sym_data[224]", "sym_data[225]", "sym_data[226]", "sym_data[227]", "sym_data[228]", "sym_data[229]", "sym_data[230]", "sym_data[231]", "sym_data[232]", "sym_data[233]", "sym_data[234]", "sym_data[235]", "sym_data[236]", "sym_data[237]", "sym_data[238]", "sym_data[239]", "sym_data[240]", "sym_data[241]", "sym_data[242]", "sym_data[243]", "sym_data[244]", "sym_data[245]", "sym_data[246]", "sym_data[247]", "sym_data[248]", "sym_data[249]", "sym_data[250]", "sym_data[251]", "sym_data[252]", "sym_data[253]", "sym_data[254]", "sym_data[255]"]
reason = "symbol positions at or above NUM_LANES (6) carry no lane; the specification leaves them unused"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
