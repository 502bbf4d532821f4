include = ["signoff/ekf_tracker.limits.toml", "signoff/ekf_tracker.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ekf_tracker/synth.v"
def = "build/ekf_tracker/final.def"
gds = "build/ekf_tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ekf_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_tracker.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "ekf_lane"
lef = "build/ekf_lane/ekf_lane.lef"
gds = "build/ekf_lane/final.gds"
lib = { slow = "build/ekf_lane/ekf_lane_ss.lib", typical = "build/ekf_lane/ekf_lane_tt.lib", fast = "build/ekf_lane/ekf_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
