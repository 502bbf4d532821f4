# Eight-lane top on the updated kit
include = ["signoff/ekf_tracker8.limits.toml", "signoff/ekf_tracker8.bumps.toml"]
design = "designs/ekf_tracker8.json"
patience = 5

[files]
synth = "build/ekf_tracker8/synth.v"
def = "build/ekf_tracker8_balanced/final.def"
gds = "build/ekf_tracker8_balanced/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/ekf_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_tracker.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The lane as it was signed off after the kit update ECO
[[macro]]
name = "ekf_lane"
lef = "build/ekf_lane_eco/ekf_lane.lef"
gds = "build/ekf_lane_eco/final.gds"
lib = { slow = "build/ekf_lane_eco/ekf_lane_ss.lib", typical = "build/ekf_lane_eco/ekf_lane_tt.lib", fast = "build/ekf_lane_eco/ekf_lane_ff.lib" }
report = "build/signoff/ekf_lane_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
