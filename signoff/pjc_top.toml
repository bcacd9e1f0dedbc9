# Oleron-PJC top level sign-off

include = "signoff/pjc_top.limits.toml"
design = "design.json"

[files]
synth = "build/pjc_top/synth/pjc_top.v"
def = "build/pjc_top/final/pjc_top.def"
gds = "build/pjc_top/final/pjc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pjc_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pjc_top/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "pjc_lane"
lef = "build/pjc_lane/views/pjc_lane.lef"
gds = "build/pjc_lane/final/pjc_lane.gds"
lib = { slow = "build/pjc_lane/views/pjc_lane_slow.lib", typical = "build/pjc_lane/views/pjc_lane_typ.lib", fast = "build/pjc_lane/views/pjc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"
