# Oleron-PJC lane partition sign-off

include = "signoff/pjc_lane.limits.toml"
design = "designs/pjc_lane.json"

[files]
synth = "build/pjc_lane/1_synth.v"
def = "build/pjc_lane/6_final.def"
gds = "build/pjc_lane/6_final.gds"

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

# Port budgets, derived in the floorplan document from the top's registers,
# the SRAM's clock-to-output and the channel crossings
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.15, 0.42]
against = "pin"

[[timing.port]]
name = ["est*", "cfg_*", "dm_valid"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["dm_rdata*"]
modes = ["func"]
input_ns = [0.15, 0.34]

[[timing.port]]
name = ["nb_west_in*", "nb_east_in*"]
modes = ["func"]
input_ns = [0.02, 0.60]

[[timing.port]]
name = ["ps_*", "mark_seen", "eb_status*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["dm_wdata*"]
modes = ["func"]
output_ns = [-0.06, 0.12]

[[timing.port]]
name = ["nb_west_out*", "nb_east_out*"]
modes = ["func"]
output_ns = [-0.02, 0.30]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
