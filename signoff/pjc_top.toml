# Oleron-PJC top level sign-off

include = "signoff/pjc_top.limits.toml"
design = "design.json"
name = "pjc_top"
patience = 4
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/pjc_top/synth/pjc_top.v"
def = "build/pjc_top/6_final.def"
gds = "build/pjc_top/6_final.gds"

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
gds = "build/pjc_lane/6_final.gds"
lib = { slow = "build/pjc_lane/views/pjc_lane_slow.lib", typical = "build/pjc_lane/views/pjc_lane_typ.lib", fast = "build/pjc_lane/views/pjc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane releases core_rst_n through its own pjc_reset_sync, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released by pjc_reset_sync in the domain it resets"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register file ignores address bits [1:0], as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a field above bit 16, so the upper data bits and the strobe of their byte go unread"

[power]
sources.VDD = [["M9", 19.58, 27.0], ["M9", 69.58, 27.0], ["M9", 119.58, 27.0], ["M9", 169.58, 27.0], ["M9", 219.58, 27.0], ["M9", 269.58, 27.0], ["M9", 319.58, 27.0], ["M9", 369.58, 27.0], ["M9", 419.58, 27.0], ["M9", 469.58, 27.0], ["M9", 19.58, 77.0], ["M9", 69.58, 77.0], ["M9", 119.58, 77.0], ["M9", 169.58, 77.0], ["M9", 219.58, 77.0], ["M9", 269.58, 77.0], ["M9", 319.58, 77.0], ["M9", 369.58, 77.0], ["M9", 419.58, 77.0], ["M9", 469.58, 77.0], ["M9", 19.58, 127.0], ["M9", 69.58, 127.0], ["M9", 119.58, 127.0], ["M9", 169.58, 127.0], ["M9", 219.58, 127.0], ["M9", 269.58, 127.0], ["M9", 319.58, 127.0], ["M9", 369.58, 127.0], ["M9", 419.58, 127.0], ["M9", 469.58, 127.0]]
sources.VSS = [["M9", 32.08, 27.0], ["M9", 82.08, 27.0], ["M9", 132.08, 27.0], ["M9", 182.08, 27.0], ["M9", 232.08, 27.0], ["M9", 282.08, 27.0], ["M9", 332.08, 27.0], ["M9", 382.08, 27.0], ["M9", 432.08, 27.0], ["M9", 32.08, 77.0], ["M9", 82.08, 77.0], ["M9", 132.08, 77.0], ["M9", 182.08, 77.0], ["M9", 232.08, 77.0], ["M9", 282.08, 77.0], ["M9", 332.08, 77.0], ["M9", 382.08, 77.0], ["M9", 432.08, 77.0], ["M9", 32.08, 127.0], ["M9", 82.08, 127.0], ["M9", 132.08, 127.0], ["M9", 182.08, 127.0], ["M9", 232.08, 127.0], ["M9", 282.08, 127.0], ["M9", 332.08, 127.0], ["M9", 382.08, 127.0], ["M9", 432.08, 127.0]]
