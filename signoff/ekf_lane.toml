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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
