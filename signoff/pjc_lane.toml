# Oleron-PJC lane partition sign-off

include = "signoff/pjc_lane.limits.toml"
design = "designs/pjc_lane.json"

[files]
synth = "build/pjc_lane/synth/pjc_lane.v"
def = "build/pjc_lane/final/pjc_lane.def"
gds = "build/pjc_lane/final/pjc_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/pjc_lane/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pjc_lane/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"
