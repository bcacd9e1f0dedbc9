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

# Clock-domain crossings of the elastic buffer and the lane control
[[crossing]]
scheme = "synchroniser"
from = ["u_eb.write_gray", "u_eb.read_gray", "u_eb.overflow", "u_eb.started_out", "u_ctrl.enable_q", "u_ctrl.clear_q"]
reason = "Gray write and read pointers, the overflow flag and the started, enable and clear levels, each into a two-flop pjc_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ctrl.u_core_reset_sync.meta", "u_ctrl.u_core_reset_sync.rst_n_out", "u_ctrl.u_rx_reset_sync.meta", "u_ctrl.u_rx_reset_sync.rst_n_out"]
reason = "core_rst_n is asserted asynchronously and released by pjc_reset_sync in the core and rx_clk domains"

[[crossing]]
scheme = "qualified"
from = ["u_eb.buffer"]
to = ["u_eb.out_word"]
reason = "a buffer word is read into out_word only after the synchronized write pointer has passed it"

# Neighbor samples that the 13-tap derivative does not read
[[allow]]
what = "unread_input"
names = ["nb_west_in[0]", "nb_west_in[1]", "nb_west_in[2]", "nb_west_in[3]", "nb_west_in[4]", "nb_west_in[5]", "nb_west_in[6]", "nb_west_in[7]", "nb_east_in[40]", "nb_east_in[41]", "nb_east_in[42]", "nb_east_in[43]", "nb_east_in[44]", "nb_east_in[45]", "nb_east_in[46]", "nb_east_in[47]"]
reason = "at 13 taps the sixth derivative coefficient rounds to 0, so the outermost neighbor sample on each side is not read; the ports keep the interface's width"
